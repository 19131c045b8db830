{
  "top": "xcor_top",
  "files": [
    "rtl/cells/xcor_clock_gate.sv",
    "rtl/cells/xcor_clock_mux.sv",
    "rtl/cells/xcor_reset_sync.sv",
    "rtl/cells/xcor_sync2.sv",
    "rtl/cells/xcor_sram_2p.sv",
    "rtl/slice/xcor_beam_history.sv",
    "rtl/slice/xcor_lag_mac.sv",
    "rtl/slice/xcor_lag_array.sv",
    "rtl/slice/xcor_gate_buffer.sv",
    "rtl/slice/xcor_acc_bank.sv",
    "rtl/slice/xcor_slice.sv",
    "rtl/top/xcor_clock_gen.sv",
    "rtl/top/xcor_ingest.sv",
    "rtl/top/xcor_beam_mac.sv",
    "rtl/top/xcor_requantizer.sv",
    "rtl/top/xcor_beamformer.sv",
    "rtl/top/xcor_reg_port.sv",
    "rtl/top/xcor_reg_file.sv",
    "rtl/top/xcor_sequencer.sv",
    "rtl/top/xcor_framer.sv",
    "rtl/top/xcor_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 5.714, "target_ns": 5.714},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xcor_tb",
    "files": [
      "tb/xcor_model_pkg.sv",
      "tb/xcor_tb.sv"
    ],
    "inc": [],
    "plusargs": [
        "+test=workload",
        "+test=reset +verilator+rand+reset+2 +verilator+seed+2",
        "+test=testmode",
        "+test=restart +verilator+rand+reset+2 +verilator+seed+3",
        "+test=phase",
        "+test=fullscale",
        "+test=commit",
        "+test=registers +verilator+rand+reset+1",
        "+test=backpressure",
        "+test=cases +verilator+rand+reset+2 +verilator+seed+4",
        "+test=late +verilator+rand+reset+2 +verilator+seed+5",
        "+test=realign"
      ]
  },
  "spec": null,
  "model": null,
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "xcor_slice"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/xcor_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
