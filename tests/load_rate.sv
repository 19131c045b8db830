// Register load-rate monitor

module xcor_load_rate;

    localparam int GROUPS = 128;

    string       name [GROUPS];
    string       clock [GROUPS];
    string       enable [GROUPS];
    longint      edges [GROUPS];
    longint      loads [GROUPS];
    int          count = 0;
    longint      core_edges = 0;

    // Register one group's row
    function automatic int add(string group_name, string clock_name, string enable_name);
        if (count == GROUPS) begin
            $fatal(1, "load-rate: more than %0d groups", GROUPS);
        end
        name[count] = group_name;
        clock[count] = clock_name;
        enable[count] = enable_name;
        edges[count] = 0;
        loads[count] = 0;
        count++;
        return count - 1;
    endfunction

    // Count one group on one edge
    `define XCOR_RATE(CLK, GROUP, CLOCK, ENABLE, TERM) \
        int index_``GROUP; \
        initial index_``GROUP = add(`"GROUP`", CLOCK, ENABLE); \
        always @(posedge CLK) begin \
            edges[index_``GROUP]++; \
            if (TERM) loads[index_``GROUP]++; \
        end

    // Slice groups
    // Unenabled input registers are counted at the edges where their input differs from what they hold,
    // which is the most a load enable could save.
    `define XCOR_SLICE_RATES(S) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_inputs_beam, "clk_core", "beam_data changes", \
                   xcor_tb.dut.S.beam_data != xcor_tb.dut.S.beam_reg) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_inputs_sequence, "clk_core", "seq_* changes", \
                   {xcor_tb.dut.S.seq_sample, xcor_tb.dut.S.seq_gate_end, xcor_tb.dut.S.seq_gate, xcor_tb.dut.S.seq_first} != \
                   {xcor_tb.dut.S.sample_reg, xcor_tb.dut.S.gate_end_reg, xcor_tb.dut.S.gate_reg, xcor_tb.dut.S.first_reg}) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_inputs_pairs, "clk_core", "cfg_pair_* changes", \
                   {xcor_tb.dut.S.cfg_pair_a, xcor_tb.dut.S.cfg_pair_b} != {xcor_tb.dut.S.pair_a_reg, xcor_tb.dut.S.pair_b_reg}) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_inputs_read, "clk_core", "rd_* changes", \
                   {xcor_tb.dut.S.rd_valid, xcor_tb.dut.S.rd_pair, xcor_tb.dut.S.rd_lag, xcor_tb.dut.S.rd_gate} != \
                   {xcor_tb.dut.S.read_valid_reg, xcor_tb.dut.S.read_pair_reg, xcor_tb.dut.S.read_lag_reg, xcor_tb.dut.S.read_gate_reg}) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_history, "clk_core", "u_history.load", xcor_tb.dut.S.u_history.load) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_operands, "clk_core", "u_lags.issue", xcor_tb.dut.S.u_lags.issue) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_products, "clk_core", "u_lags.operand_valid", xcor_tb.dut.S.u_lags.operand_valid) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_rings, "clk_core", "u_lags.product_valid", xcor_tb.dut.S.u_lags.product_valid) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_held, "clk_core", "u_buffer.copy", xcor_tb.dut.S.u_buffer.copy) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_drain, "clk_core", "u_buffer.drain_step", xcor_tb.dut.S.u_buffer.drain_step) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_answer, "clk_core", "phase == 1", xcor_tb.dut.S.phase == 2'd1) \
        `XCOR_RATE(xcor_tb.dut.S.clk_core, S``_clk_acc, "clk_core", "clk_acc enabled", xcor_tb.dut.S.acc_enable) \
        `XCOR_RATE(xcor_tb.dut.S.clk_acc, S``_bank0_words, "clk_acc", "g_bank[0] reading", xcor_tb.dut.S.g_bank[0].u_bank.reading) \
        `XCOR_RATE(xcor_tb.dut.S.clk_acc, S``_bank1_words, "clk_acc", "g_bank[1] reading", xcor_tb.dut.S.g_bank[1].u_bank.reading)

    `XCOR_SLICE_RATES(u_slice0)
    `XCOR_SLICE_RATES(u_slice1)
    `XCOR_SLICE_RATES(u_slice2)
    `XCOR_SLICE_RATES(u_slice3)

    // Top groups
    `XCOR_RATE(xcor_tb.dut.clk_smp, top_ingest, "clk_smp", "smp_valid", xcor_tb.dut.smp_valid)
    `XCOR_RATE(xcor_tb.dut.clk_root, top_clk_smp, "clk_core", "clk_smp enabled", xcor_tb.dut.u_clock_gen.u_smp_gate.enable)
    `XCOR_RATE(xcor_tb.dut.clk_root, top_beam_operands, "clk_core", "u_beamformer.phase_step",
               xcor_tb.dut.u_beamformer.phase_step)
    `XCOR_RATE(xcor_tb.dut.clk_root, top_beam_macs, "clk_core", "u_beamformer.phase_step",
               xcor_tb.dut.u_beamformer.phase_step)
    `XCOR_RATE(xcor_tb.dut.clk_root, top_beam_results, "clk_core", "phase_step in phase 2",
               xcor_tb.dut.u_beamformer.phase_step && xcor_tb.dut.u_beamformer.phase == 2'd2)
    `XCOR_RATE(xcor_tb.dut.clk_smp, top_beam_outputs, "clk_smp", "u_beamformer.delay_valid",
               xcor_tb.dut.u_beamformer.delay_valid)
    `XCOR_RATE(xcor_tb.dut.clk_root, top_staged, "clk_core", "u_reg_file.staging_write",
               xcor_tb.dut.u_reg_file.staging_write)
    `XCOR_RATE(xcor_tb.dut.clk_smp, top_active, "clk_smp", "u_reg_file.active_enable",
               xcor_tb.dut.u_reg_file.active_enable)
    `XCOR_RATE(xcor_tb.dut.clk_root, top_register_read, "clk_core", "u_reg_port.request",
               xcor_tb.dut.u_reg_port.request)
    `XCOR_RATE(xcor_tb.dut.clk_root, top_register_return, "clk_core", "u_reg_port.read_taken",
               xcor_tb.dut.u_reg_port.read_taken)
    `XCOR_RATE(xcor_tb.dut.clk_smp, top_framer_capture, "clk_smp", "u_framer.flight_valid",
               xcor_tb.dut.u_framer.flight_valid)
    `XCOR_RATE(xcor_tb.dut.clk_smp, top_framer_fifo, "clk_smp", "u_framer.capture_valid",
               xcor_tb.dut.u_framer.capture_valid)
    `XCOR_RATE(xcor_tb.dut.clk_smp, top_framer_output, "clk_smp", "u_framer.pop and not discard",
               xcor_tb.dut.u_framer.pop && !xcor_tb.dut.u_framer.discard)

    // Report progress
    always @(posedge xcor_tb.dut.clk_root) begin
        core_edges++;
        if (core_edges % 10000 == 0) begin
            $display("load-rate: %0d core edges at %0t", core_edges, $time);
        end
    end

    // Print the table
    final begin
        $display("load-rate: group\tclock\tenable\tedges\tloads\trate");
        for (int index = 0; index < count; index++) begin
            $display("load-rate: %s\t%s\t%s\t%0d\t%0d\t%0.4f", name[index], clock[index], enable[index], edges[index],
                     loads[index], edges[index] == 0 ? 0.0 : real'(loads[index]) / real'(edges[index]));
        end
        $display("load-rate: %0d groups", count);
    end

endmodule

bind xcor_tb xcor_load_rate u_load_rate ();
