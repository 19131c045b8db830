// Two-flop synchronizer

module xcor_sync2 (
    input  logic clk,
    input  logic async_in,
    output logic sync_out
);

    logic stage1;
    logic stage2;

    // Leave both stages without reset
    // They keep sampling while the block is in reset, so the output shows the true input level at the
    // first edge after release, and a request held through reset is told from one raised after it.
    always_ff @(posedge clk) begin
        stage1 <= async_in;
        stage2 <= stage1;
    end

    assign sync_out = stage2;

endmodule
