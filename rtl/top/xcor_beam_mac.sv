// Beam complex multiply-accumulate

module xcor_beam_mac (
    input  logic               clk,
    input  logic [1:0]         phase,
    input  logic signed [7:0]  operand_i,
    input  logic signed [7:0]  operand_q,
    input  logic [47:0]        weights,
    output logic signed [16:0] sum_i,
    output logic signed [16:0] sum_q
);

    logic signed [5:0]  weight_i;
    logic signed [5:0]  weight_q;
    logic signed [13:0] product_ii;
    logic signed [13:0] product_qq;
    logic signed [13:0] product_iq;
    logic signed [13:0] product_qi;
    logic signed [16:0] term_i;
    logic signed [16:0] term_q;
    logic signed [16:0] base_i;
    logic signed [16:0] base_q;

    // Select the weight of this phase
    // The weight register is loaded with the operand so that both reach the multipliers together. The
    // data path has no reset, which keeps the reset tree short: a sum made before the first valid set is
    // dropped by the valid flag. The clock is gated off while the phase count holds.
    always_ff @(posedge clk) begin
        weight_i <= weights[12*phase+6 +: 6];
        weight_q <= weights[12*phase +: 6];
    end

    // Register the real products
    always_ff @(posedge clk) begin
        product_ii <= operand_i * weight_i;
        product_qq <= operand_q * weight_q;
        product_iq <= operand_i * weight_q;
        product_qi <= operand_q * weight_i;
    end

    // Accumulate four subarrays
    // Products of subarray 0 reach this stage in phase 2, which restarts the sum.
    assign term_i = 17'(product_ii) - 17'(product_qq);
    assign term_q = 17'(product_iq) + 17'(product_qi);
    assign base_i = (phase == 2'd2) ? 17'sd0 : sum_i;
    assign base_q = (phase == 2'd2) ? 17'sd0 : sum_q;

    always_ff @(posedge clk) begin
        sum_i <= base_i + term_i;
        sum_q <= base_q + term_q;
    end

endmodule
