// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

    localparam real PERIOD = 5.714;

    logic         clk_core = 1'b0;
    logic         rst_n = 1'b0;
    logic [127:0] smp_data = '0;
    logic         smp_valid = 1'b0;
    logic         smp_sync = 1'b0;
    logic         reg_req = 1'b0;
    wire  [95:0]  beam_data;
    wire          beam_valid;
    wire          beam_phase;
    wire  [63:0]  frm_data;
    wire          frm_valid;
    wire          frm_start;
    wire          frm_end;
    wire          frm_phase;
    wire          reg_ack;
    wire  [15:0]  reg_rdata;
    wire  [7:0]   scan_out;
    int           errors = 0;

    always #(PERIOD / 2) clk_core = ~clk_core;

    xcor_top dut (
        .clk_core   (clk_core),
        .scan_clk   (1'b0),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .smp_sync   (smp_sync),
        .beam_data  (beam_data),
        .beam_valid (beam_valid),
        .beam_phase (beam_phase),
        .frm_data   (frm_data),
        .frm_valid  (frm_valid),
        .frm_start  (frm_start),
        .frm_end    (frm_end),
        .frm_ready  (1'b1),
        .frm_phase  (frm_phase),
        .reg_req    (reg_req),
        .reg_write  (1'b0),
        .reg_addr   (8'h02),
        .reg_wdata  (16'd0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata)
    );

    // Check the control outputs
    task automatic check_controls(string when);
        logic [6:0] controls;
        controls = {beam_valid, beam_phase, frm_valid, frm_start, frm_end, frm_phase, reg_ack};
        if ($isunknown(controls)) begin
            if (errors < 5) $display("four_state: FAIL %s: beam_valid=%b beam_phase=%b frm_valid=%b frm_start=%b frm_end=%b frm_phase=%b reg_ack=%b",
                when, beam_valid, beam_phase, frm_valid, frm_start, frm_end, frm_phase, reg_ack);
            errors++;
        end
    endtask

    initial begin
        $display("four_state: reset asserted from an unknown start");
        #(3 * PERIOD);
        check_controls("in reset");

        // Release the reset off the clock edge
        #(PERIOD * 0.3);
        rst_n = 1'b1;
        $display("four_state: reset released");

        // Check every core cycle for a while
        repeat (64) begin
            @(negedge clk_core);
            check_controls("after reset");
        end

        // Pulse sync and a register read
        $display("four_state: pulse sync and a status read");
        smp_valid = 1'b1;
        smp_sync = 1'b1;
        repeat (4) @(posedge clk_core);
        smp_sync = 1'b0;
        reg_req = 1'b1;
        repeat (64) begin
            @(negedge clk_core);
            check_controls("after pulse sync");
        end
        reg_req = 1'b0;
        repeat (32) begin
            @(negedge clk_core);
            check_controls("after the read");
        end

        if (errors == 0) begin
            $display("four_state: 1 passed, 0 failed");
        end else begin
            $display("four_state: 0 passed, 1 failed (%0d unknown samples)", errors);
            $error("control outputs unknown after reset");
        end
        $finish;
    end

endmodule
