// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb #(
    parameter int LENGTH0 = 1,
    parameter int LENGTH1 = 1
);

    localparam real PERIOD = 40.0;
    localparam int EXTRA = 200;
    localparam int LONGEST = LENGTH0 > LENGTH1 ? LENGTH0 : LENGTH1;
    localparam int SHIFTS = LONGEST + EXTRA;

    logic        clk_core = 1'b0;
    logic [1:0]  scan_in = 2'b00;
    logic [1:0]  scan_out;
    logic [63:0] rd_data;

    logic [SHIFTS:1] pattern0;
    logic [SHIFTS:1] pattern1;
    int errors [2];
    int checked [2];

    // Hold the slice in shift mode
    // Reset stays released and every functional input stays low, so only the chains move.
    xcor_slice dut (
        .clk_core     (clk_core),
        .rst_n        (1'b1),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .smp_phase    (2'b00),
        .beam_data    (96'd0),
        .seq_sample   (1'b0),
        .seq_gate_end (1'b0),
        .seq_gate     (6'd0),
        .seq_first    (1'b0),
        .cfg_pair_a   (12'd0),
        .cfg_pair_b   (12'd0),
        .rd_valid     (1'b0),
        .rd_pair      (2'd0),
        .rd_lag       (3'd0),
        .rd_gate      (6'd0),
        .rd_data      (rd_data)
    );

    always #(PERIOD / 2) clk_core = ~clk_core;

    // Compare one output with the bit shifted in its chain length earlier
    task automatic check_bit(input int chain, input int shift, input int length, input logic actual,
                             input logic expected);
        if (shift >= length) begin
            checked[chain]++;
            if (actual !== expected) begin
                errors[chain]++;
                if (errors[chain] <= 5) begin
                    $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b", chain, shift, actual,
                             expected);
                end
            end
        end
    endtask

    initial begin
        // Draw a different pattern for each chain
        for (int bit_index = 1; bit_index <= SHIFTS; bit_index++) begin
            pattern0[bit_index] = $urandom_range(0, 1);
            pattern1[bit_index] = $urandom_range(0, 1);
        end
        $display("scan_shift: chains of %0d and %0d flops, %0d shifts at %.0f ns", LENGTH0, LENGTH1, SHIFTS, PERIOD);

        // Shift: scan_in changes on the falling edge, scan_out is read just before it
        for (int shift = 1; shift <= SHIFTS; shift++) begin
            @(negedge clk_core);
            if (shift > 1) begin
                check_bit(0, shift - 1, LENGTH0, scan_out[0], pattern0[shift - LENGTH0 > 0 ? shift - LENGTH0 : 1]);
                check_bit(1, shift - 1, LENGTH1, scan_out[1], pattern1[shift - LENGTH1 > 0 ? shift - LENGTH1 : 1]);
            end
            scan_in = {pattern1[shift], pattern0[shift]};
            if (shift % 500 == 0) begin
                $display("scan_shift: %0d shifts, %0d and %0d bits checked, %0d and %0d wrong", shift, checked[0],
                         checked[1], errors[0], errors[1]);
            end
        end

        // Report each chain
        for (int chain = 0; chain < 2; chain++) begin
            if (errors[chain] > 0 || checked[chain] < EXTRA - 1) begin
                $error("scan_shift: chain %0d FAILED, %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
            end else begin
                $display("scan_shift: chain %0d passed, %0d bits", chain, checked[chain]);
            end
        end
        $finish;
    end

endmodule
