// Top scan shift testbench

`timescale 1ns/10ps

module scan_shift_top_tb #(
    parameter int LENGTH0 = 1,
    parameter int LENGTH1 = 1,
    parameter int LENGTH2 = 1,
    parameter int LENGTH3 = 1,
    parameter int LENGTH4 = 1,
    parameter int LENGTH5 = 1,
    parameter int LENGTH6 = 1,
    parameter int LENGTH7 = 1
);

    localparam real PERIOD = 40.0;
    localparam int CHAINS = 8;
    localparam int EXTRA = 200;
    localparam int LENGTHS [CHAINS] = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3, LENGTH4, LENGTH5, LENGTH6, LENGTH7};

    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTHS[chain] > longest) begin
                longest = LENGTHS[chain];
            end
        end
        return longest;
    endfunction

    localparam int SHIFTS = longest_chain() + EXTRA;

    logic       scan_clk = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;

    logic sent [CHAINS][SHIFTS + 1];
    logic received [CHAINS][SHIFTS + 1];
    int   passed = 0;

    // Hold the top in shift mode
    // The core clock stays low and reset released, so scan_clk reaches every flop through the clock
    // mux and the clock gates, and only the chains move.
    xcor_top dut (
        .clk_core   (1'b0),
        .scan_clk   (scan_clk),
        .rst_n      (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .smp_data   (128'd0),
        .smp_valid  (1'b0),
        .smp_sync   (1'b0),
        .beam_data  (),
        .beam_valid (),
        .beam_phase (),
        .frm_data   (),
        .frm_valid  (),
        .frm_start  (),
        .frm_end    (),
        .frm_phase  (),
        .frm_ready  (1'b0),
        .reg_req    (1'b0),
        .reg_write  (1'b0),
        .reg_addr   (8'd0),
        .reg_wdata  (16'd0),
        .reg_ack    (),
        .reg_rdata  ()
    );

    always #(PERIOD / 2) scan_clk = ~scan_clk;

    // Find the delay at which a chain returns its own pattern
    // The smallest delay that matches every later bit is the measured length, 0 when none does.
    function automatic int measured_length(input int chain);
        for (int delay = 1; delay <= SHIFTS - EXTRA / 2; delay++) begin
            bit match = 1'b1;
            for (int shift = delay + 1; shift <= SHIFTS && match; shift++) begin
                match = received[chain][shift] === sent[chain][shift - delay];
            end
            if (match) begin
                return delay;
            end
        end
        return 0;
    endfunction

    initial begin
        // Draw one pattern per chain from a 16-bit LFSR
        // Every chain starts from a seed of its own, to show a link into another chain as a wrong pattern.
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic logic [15:0] lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
            sent[chain][0] = 1'b0;
            for (int shift = 1; shift <= SHIFTS; shift++) begin
                sent[chain][shift] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
        end
        $display("scan_shift_top: chains of %0d %0d %0d %0d %0d %0d %0d %0d flops, %0d shifts at %.0f ns",
                 LENGTH0, LENGTH1, LENGTH2, LENGTH3, LENGTH4, LENGTH5, LENGTH6, LENGTH7, SHIFTS, PERIOD);

        // Shift: scan_out is read on the falling edge, then scan_in changes
        for (int shift = 1; shift <= SHIFTS; shift++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][shift] = scan_out[chain];
                scan_in[chain] = sent[chain][shift];
            end
            if (shift % 500 == 0) begin
                $display("scan_shift_top: %0d shifts", shift);
            end
        end

        // Judge each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int length = measured_length(chain);
            automatic int expected = LENGTHS[chain];
            if (length == expected) begin
                passed++;
                $display("scan_shift_top: chain %0d PASS, length %0d, %0d bits in order", chain, length,
                         SHIFTS - length);
            end else if (length > 0) begin
                $error("scan_shift_top: chain %0d FAILED, measured length %0d is %0d %s %0d", chain, length,
                       length < expected ? expected - length : length - expected,
                       length < expected ? "short of" : "over", expected);
            end else begin
                automatic int first_wrong = 0;
                for (int shift = SHIFTS; shift > expected; shift--) begin
                    if (received[chain][shift] !== sent[chain][shift - expected]) begin
                        first_wrong = shift;
                    end
                end
                $error("scan_shift_top: chain %0d FAILED, pattern out of order from shift %0d", chain, first_wrong);
            end
        end
        $display("scan_shift_top: %0d of %0d chains passed", passed, CHAINS);
        $finish;
    end

endmodule
