// Foothill-XCOR top level

module xcor_top #(
    parameter int LAGS = 8
) (
    input  logic         clk_core,
    input  logic         scan_clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    input  logic [127:0] smp_data,
    input  logic         smp_valid,
    input  logic         smp_sync,
    output logic [95:0]  beam_data,
    output logic         beam_valid,
    output logic         beam_phase,
    output logic [63:0]  frm_data,
    output logic         frm_valid,
    output logic         frm_start,
    output logic         frm_end,
    input  logic         frm_ready,
    output logic         frm_phase,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [15:0]  reg_wdata,
    output logic         reg_ack,
    output logic [15:0]  reg_rdata
);

    logic         clk_root;
    logic         clk_smp;
    logic         rst_n_sync;
    logic [3:0]   slice_rst_n;
    logic [95:0]  slice_beam_data [4];
    logic         east_rst_n;
    logic         clock_rst_n;
    logic         ingest_rst_n;
    logic         beam_rst_n;
    logic         register_rst_n;
    logic         sequence_rst_n;
    logic [1:0]   phase;
    logic [1:0]   slice_phase;
    logic         phase_step;
    logic         sample_edge;
    logic         aligned;
    logic         pulse_pending;
    logic         abandon_pending;
    logic [15:0]  mismatch_count;

    logic [127:0] sample_data;
    logic         sample_valid;

    logic         write_strobe;
    logic [7:0]   access_addr;
    logic [15:0]  access_data;
    logic         access_active;
    logic [15:0]  read_data;
    logic         commit_pending;
    logic         restart_pending;
    logic [15:0]  staged_gate_start;
    logic [383:0] active_weights;
    logic [95:0]  active_pairs;
    logic [15:0]  active_int_length;
    logic [15:0]  active_gate_start;
    logic [3:0]   active_shift;

    logic         integration_start;
    logic         readout_start;
    logic         seq_sample;
    logic         seq_gate_end;
    logic [5:0]   seq_gate;
    logic         seq_first;
    logic [31:0]  bsn;
    logic [15:0]  drop_count;
    logic [15:0]  overlap_count;
    logic         integrating;
    logic         window_active;

    logic [3:0]   rd_valid;
    logic [1:0]   rd_pair;
    logic [2:0]   rd_lag;
    logic [5:0]   rd_gate;
    logic [63:0]  rd_data [4];
    logic         framer_busy;

    logic [11:0]  pair_a [4];
    logic [11:0]  pair_b [4];
    logic [1:0]   slice_scan_out [4];

    // Clocks
    xcor_clock_gen u_clock_gen (
        .clk_core        (clk_core),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .rst_n           (clock_rst_n),
        .first_rst_n     (rst_n_sync),
        .smp_sync        (smp_sync),
        .clk_root        (clk_root),
        .clk_smp         (clk_smp),
        .phase           (phase),
        .slice_phase     (slice_phase),
        .phase_step      (phase_step),
        .sample_edge     (sample_edge),
        .aligned         (aligned),
        .pulse_pending   (pulse_pending),
        .abandon_pending (abandon_pending),
        .mismatch_count  (mismatch_count)
    );

    // Reset
    xcor_reset_sync u_reset_sync (
        .clk         (clk_root),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (rst_n_sync)
    );

    // West ingest
    xcor_ingest u_ingest (
        .clk_smp      (clk_smp),
        .rst_n        (ingest_rst_n),
        .smp_data     (smp_data),
        .smp_valid    (smp_valid),
        .aligned      (aligned),
        .sample_data  (sample_data),
        .sample_valid (sample_valid)
    );

    // Beamformer
    xcor_beamformer u_beamformer (
        .clk_root     (clk_root),
        .clk_smp      (clk_smp),
        .rst_n        (beam_rst_n),
        .test_mode    (test_mode),
        .phase        (phase),
        .phase_step   (phase_step),
        .sample_data  (sample_data),
        .sample_valid (sample_valid),
        .weights      (active_weights),
        .shift        (active_shift),
        .beam_data    (beam_data),
        .beam_valid   (beam_valid),
        .beam_phase   (beam_phase),
        .slice_beam_data (slice_beam_data)
    );

    // Register port
    xcor_reg_port u_reg_port (
        .clk           (clk_root),
        .rst_n         (register_rst_n),
        .test_mode     (test_mode),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .write_strobe  (write_strobe),
        .access_addr   (access_addr),
        .access_data   (access_data),
        .access_active (access_active),
        .read_data     (read_data)
    );

    xcor_reg_file #(
        .LAGS (LAGS)
    ) u_reg_file (
        .clk_root          (clk_root),
        .clk_smp           (clk_smp),
        .rst_n             (register_rst_n),
        .test_mode         (test_mode),
        .write_strobe      (write_strobe),
        .access_addr       (access_addr),
        .access_data       (access_data),
        .access_active     (access_active),
        .read_data         (read_data),
        .sample_edge       (sample_edge),
        .integration_start (integration_start),
        .aligned           (aligned),
        .integrating       (integrating),
        .readout_active    (framer_busy),
        .window_active     (window_active),
        .bsn               (bsn),
        .mismatch_count    (mismatch_count),
        .drop_count        (drop_count),
        .overlap_count     (overlap_count),
        .commit_pending    (commit_pending),
        .restart_pending   (restart_pending),
        .staged_gate_start (staged_gate_start),
        .active_weights    (active_weights),
        .active_pairs      (active_pairs),
        .active_int_length (active_int_length),
        .active_gate_start (active_gate_start),
        .active_shift      (active_shift)
    );

    // Sequencer
    xcor_sequencer #(
        .LAGS (LAGS)
    ) u_sequencer (
        .clk_smp           (clk_smp),
        .rst_n             (sequence_rst_n),
        .pulse_pending     (pulse_pending),
        .abandon_pending   (abandon_pending),
        .restart_pending   (restart_pending),
        .commit_pending    (commit_pending),
        .active_int_length (active_int_length),
        .active_gate_start (active_gate_start),
        .staged_gate_start (staged_gate_start),
        .framer_busy       (framer_busy),
        .integration_start (integration_start),
        .readout_start     (readout_start),
        .seq_sample        (seq_sample),
        .seq_gate_end      (seq_gate_end),
        .seq_gate          (seq_gate),
        .seq_first         (seq_first),
        .bsn               (bsn),
        .drop_count        (drop_count),
        .overlap_count     (overlap_count),
        .integrating       (integrating),
        .window_active     (window_active)
    );

    // Output framer
    xcor_framer #(
        .LAGS (LAGS)
    ) u_framer (
        .clk_smp       (clk_smp),
        .rst_n         (east_rst_n),
        .readout_start (readout_start),
        .readout_abort (restart_pending),
        .bsn           (bsn),
        .rd_valid      (rd_valid),
        .rd_pair       (rd_pair),
        .rd_lag        (rd_lag),
        .rd_gate       (rd_gate),
        .rd_data_0     (rd_data[0]),
        .rd_data_1     (rd_data[1]),
        .rd_data_2     (rd_data[2]),
        .rd_data_3     (rd_data[3]),
        .frm_data      (frm_data),
        .frm_valid     (frm_valid),
        .frm_start     (frm_start),
        .frm_end       (frm_end),
        .frm_ready     (frm_ready),
        .busy          (framer_busy)
    );

    // Frame port phase
    always_ff @(posedge clk_smp or negedge east_rst_n) begin
        if (!east_rst_n) begin
            frm_phase <= 1'b0;
        end else begin
            frm_phase <= ~frm_phase;
        end
    end

    // Split the pair map by slice
    for (genvar s = 0; s < 4; s++) begin : gen_pair_map
        for (genvar p = 0; p < 4; p++) begin : gen_pair
            assign pair_a[s][3*p +: 3] = active_pairs[6*(4*s+p)+3 +: 3];
            assign pair_b[s][3*p +: 3] = active_pairs[6*(4*s+p) +: 3];
        end
    end

    // Correlator slices
    // Synchronize the reset again beside each unit
    // One synchronized reset reaching every flop across the die missed recovery by up to 2 ns through
    // long buffer chains. The top's synchronizer now drives only a second stage for each unit, placed
    // beside the unit, and every unit and slice leaves reset at the same edge, two core cycles later.
    xcor_reset_sync u_clock_reset (
        .clk         (clk_root),
        .rst_n_async (rst_n_sync),
        .test_mode   (test_mode),
        .rst_n_sync  (clock_rst_n)
    );

    xcor_reset_sync u_ingest_reset (
        .clk         (clk_root),
        .rst_n_async (rst_n_sync),
        .test_mode   (test_mode),
        .rst_n_sync  (ingest_rst_n)
    );

    xcor_reset_sync u_beam_reset (
        .clk         (clk_root),
        .rst_n_async (rst_n_sync),
        .test_mode   (test_mode),
        .rst_n_sync  (beam_rst_n)
    );

    xcor_reset_sync u_register_reset (
        .clk         (clk_root),
        .rst_n_async (rst_n_sync),
        .test_mode   (test_mode),
        .rst_n_sync  (register_rst_n)
    );

    xcor_reset_sync u_sequence_reset (
        .clk         (clk_root),
        .rst_n_async (rst_n_sync),
        .test_mode   (test_mode),
        .rst_n_sync  (sequence_rst_n)
    );

    xcor_reset_sync u_east_reset (
        .clk         (clk_root),
        .rst_n_async (rst_n_sync),
        .test_mode   (test_mode),
        .rst_n_sync  (east_rst_n)
    );

    // Check that every unit and slice leaves reset on the same core edge
    // The constraints give each unit's release four core cycles to the clk_smp flops on that ground.
    units_leave_reset_together : assert property (
        @(posedge clk_root) disable iff (!rst_n_sync || test_mode)
        {ingest_rst_n, beam_rst_n, register_rst_n, sequence_rst_n, east_rst_n, slice_rst_n} == {9{clock_rst_n}}
    );

    // Check that nothing reaches the register file in the first core cycles after its release
    // The constraints give the register unit's reset release two core cycles into the register file's
    // clk_core flops. Its staged set holds while no write arrives, and its read pipeline is refilled long
    // before the register port takes read data.
    register_file_quiet : assert property (
        @(posedge clk_root) disable iff (!rst_n_sync || test_mode)
        (register_rst_n && !$past(register_rst_n, 3)) |-> (!write_strobe && access_addr == 8'd0 && access_data == 16'd0)
    );

    register_read_late : assert property (
        @(posedge clk_root) disable iff (!rst_n_sync || test_mode)
        (register_rst_n && !$past(register_rst_n, 6)) |-> !u_reg_port.read_taken
    );

    // Synchronize the reset again beside each slice
    for (genvar s = 0; s < 4; s++) begin : gen_slice_reset
        xcor_reset_sync u_slice_reset (
            .clk         (clk_root),
            .rst_n_async (rst_n_sync),
            .test_mode   (test_mode),
            .rst_n_sync  (slice_rst_n[s])
        );
    end

    xcor_slice u_slice0 (
        .clk_core     (clk_root),
        .rst_n        (slice_rst_n[0]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .scan_out     (slice_scan_out[0]),
        .smp_phase    (slice_phase),
        .beam_data    (slice_beam_data[0]),
        .seq_sample   (seq_sample),
        .seq_gate_end (seq_gate_end),
        .seq_gate     (seq_gate),
        .seq_first    (seq_first),
        .cfg_pair_a   (pair_a[0]),
        .cfg_pair_b   (pair_b[0]),
        .rd_valid     (rd_valid[0]),
        .rd_pair      (rd_pair),
        .rd_lag       (rd_lag),
        .rd_gate      (rd_gate),
        .rd_data      (rd_data[0])
    );

    xcor_slice u_slice1 (
        .clk_core     (clk_root),
        .rst_n        (slice_rst_n[1]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (slice_scan_out[1]),
        .smp_phase    (slice_phase),
        .beam_data    (slice_beam_data[1]),
        .seq_sample   (seq_sample),
        .seq_gate_end (seq_gate_end),
        .seq_gate     (seq_gate),
        .seq_first    (seq_first),
        .cfg_pair_a   (pair_a[1]),
        .cfg_pair_b   (pair_b[1]),
        .rd_valid     (rd_valid[1]),
        .rd_pair      (rd_pair),
        .rd_lag       (rd_lag),
        .rd_gate      (rd_gate),
        .rd_data      (rd_data[1])
    );

    xcor_slice u_slice2 (
        .clk_core     (clk_root),
        .rst_n        (slice_rst_n[2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:4]),
        .scan_out     (slice_scan_out[2]),
        .smp_phase    (slice_phase),
        .beam_data    (slice_beam_data[2]),
        .seq_sample   (seq_sample),
        .seq_gate_end (seq_gate_end),
        .seq_gate     (seq_gate),
        .seq_first    (seq_first),
        .cfg_pair_a   (pair_a[2]),
        .cfg_pair_b   (pair_b[2]),
        .rd_valid     (rd_valid[2]),
        .rd_pair      (rd_pair),
        .rd_lag       (rd_lag),
        .rd_gate      (rd_gate),
        .rd_data      (rd_data[2])
    );

    xcor_slice u_slice3 (
        .clk_core     (clk_root),
        .rst_n        (slice_rst_n[3]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:6]),
        .scan_out     (slice_scan_out[3]),
        .smp_phase    (slice_phase),
        .beam_data    (slice_beam_data[3]),
        .seq_sample   (seq_sample),
        .seq_gate_end (seq_gate_end),
        .seq_gate     (seq_gate),
        .seq_first    (seq_first),
        .cfg_pair_a   (pair_a[3]),
        .cfg_pair_b   (pair_b[3]),
        .rd_valid     (rd_valid[3]),
        .rd_pair      (rd_pair),
        .rd_lag       (rd_lag),
        .rd_gate      (rd_gate),
        .rd_data      (rd_data[3])
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
