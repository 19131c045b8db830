// Clock generator and pulse-sync alignment

module xcor_clock_gen (
    input  logic        clk_core,
    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        rst_n,
    input  logic        first_rst_n,
    input  logic        smp_sync,
    output logic        clk_root,
    output logic        clk_smp,
    output logic [1:0]  phase,
    output logic [1:0]  slice_phase,
    output logic        phase_step,
    output logic        sample_edge,
    output logic        aligned,
    output logic        pulse_pending,
    output logic        abandon_pending,
    output logic [15:0] mismatch_count
);

    logic [1:0] lead_phase;
    logic [1:0] lead_phase_next;
    logic [1:0] hold_remaining;
    logic [1:0] hold_pending;
    logic       hold;
    logic       lead_step;
    logic       sync_capture;
    logic       sync_delayed;
    logic       sync_rise;
    logic       clk_mismatch;
    logic       rise_matches;
    logic       mismatch;
    logic       smp_enable;

    // Select the root clock
    xcor_clock_mux u_root_mux (
        .clk_func    (clk_core),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (clk_root)
    );

    // Capture pulse sync beside the pin
    // The port has a two-cycle setup multicycle, so the rise is always seen two core edges after the neighbor's sample edge.
    // The capture flop has no reset and keeps sampling in reset, and the delayed copy resets high, so a strobe
    // already high at release is not a rise and one that rises in the first cycle after release is.
    always_ff @(posedge clk_root) begin
        sync_capture <= smp_sync;
    end

    always_ff @(posedge clk_root or negedge rst_n) begin
        if (!rst_n) begin
            sync_delayed <= 1'b1;
        end else begin
            sync_delayed <= sync_capture;
        end
    end

    assign sync_rise = sync_capture & ~sync_delayed;

    // Compare with the aligned phase
    // The lead count runs one cycle ahead of the phase, so an aligned rise finds it at 3.
    assign rise_matches = (lead_phase == 2'd3);
    assign mismatch = sync_rise & aligned & ~rise_matches;

    // Hold the lead count at 0 or 2 only
    // A rise needs lead_phase + 1 extra cycles (mod 4) to move the next sample edge to the aligned one.
    assign hold_pending = sync_rise ? lead_phase + 2'd1 : hold_remaining;
    assign hold = ~lead_phase[0] & (hold_pending != 2'd0);
    assign lead_phase_next = hold ? lead_phase : lead_phase + 2'd1;

    // Count phases
    always_ff @(posedge clk_root or negedge rst_n) begin
        if (!rst_n) begin
            lead_phase <= 2'd1;
            hold_remaining <= 2'd0;
            lead_step <= 1'b1;
            phase <= 2'd0;
            phase_step <= 1'b1;
            sample_edge <= 1'b0;
        end else begin
            lead_phase <= lead_phase_next;
            hold_remaining <= hold ? hold_pending - 2'd1 : hold_pending;
            lead_step <= ~hold;
            phase <= lead_phase;
            phase_step <= lead_step;
            sample_edge <= (lead_phase == 2'd3);
        end
    end

    // Lead the phase by one cycle for the slices
    assign slice_phase = lead_phase;

    // Gate the sample clock
    // clk_smp also runs at the core rate while the first reset stage holds, so every sample-clock flop is
    // cleared by clock edges as well as by its reset level. It stops two core edges before the units leave
    // reset, so the first sample edge after reset is unchanged.
    assign smp_enable = sample_edge | ~first_rst_n;

    xcor_clock_gate u_smp_gate (
        .clk         (clk_root),
        .enable      (smp_enable),
        .test_enable (test_mode),
        .clk_gated   (clk_smp)
    );

    // Track alignment and pulse events
    // Events are held until the next sample edge, where the sequencer takes them.
    always_ff @(posedge clk_root or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            pulse_pending <= 1'b0;
            abandon_pending <= 1'b0;
        end else begin
            aligned <= aligned | sync_rise;
            pulse_pending <= (sync_rise & aligned & rise_matches) | (pulse_pending & ~sample_edge);
            abandon_pending <= mismatch | (abandon_pending & ~sample_edge);
        end
    end

    // Count mismatches
    // The gate opens on a mismatch alone, so the saturation test stays at the flops and out of the
    // enable path. It also opens while reset holds, so the count is cleared by clock edges as well as
    // by the reset level.
    xcor_clock_gate u_mismatch_gate (
        .clk         (clk_root),
        .enable      (mismatch | ~rst_n),
        .test_enable (test_mode),
        .clk_gated   (clk_mismatch)
    );

    always_ff @(posedge clk_mismatch or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_count <= 16'd0;
        end else if (mismatch_count != 16'hffff) begin
            mismatch_count <= mismatch_count + 16'd1;
        end
    end

    // Check sample gate spacing
    smp_gate_spacing : assert property (
        @(posedge clk_root) disable iff (!rst_n || test_mode)
        sample_edge |-> !$past(sample_edge, 1) && !$past(sample_edge, 2) && !$past(sample_edge, 3)
    );

    // Check that no clk_smp edge comes in the three core edges after the reset's release
    // The constraints give the release of every unit's reset four core cycles to the clk_smp flops.
    // While the first stage holds, clk_smp runs on purpose and the units are still in reset.
    smp_after_release : assert property (
        @(posedge clk_root) disable iff (test_mode || !first_rst_n)
        (rst_n && !$past(rst_n, 3)) |-> !smp_enable
    );

    // Check that odd phases never hold
    phase_one_advances : assert property (
        @(posedge clk_root) disable iff (!rst_n || test_mode)
        (phase == 2'd1) |=> (phase == 2'd2)
    );

    phase_three_advances : assert property (
        @(posedge clk_root) disable iff (!rst_n || test_mode)
        (phase == 2'd3) |=> (phase == 2'd0)
    );

endmodule
