// Complex lag multiply-accumulator

module xcor_lag_mac (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic [11:0]      operand_a,
    input  logic [11:0]      operand_b,
    input  logic             operand_valid,
    input  logic             product_valid,
    input  logic             product_restart,
    output logic [3:0][15:0] gate_sum_i,
    output logic [3:0][15:0] gate_sum_q
);

    logic signed [5:0]  a_i;
    logic signed [5:0]  a_q;
    logic signed [5:0]  b_i;
    logic signed [5:0]  b_q;
    logic signed [11:0] product_ii;
    logic signed [11:0] product_qq;
    logic signed [11:0] product_qi;
    logic signed [11:0] product_iq;
    logic [3:0][15:0]   ring_i;
    logic [3:0][15:0]   ring_q;
    logic signed [15:0] base_i;
    logic signed [15:0] base_q;
    logic signed [15:0] next_i;
    logic signed [15:0] next_q;
    logic               clk_product;
    logic               clk_ring;

    assign a_i = operand_a[11:6];
    assign a_q = operand_a[5:0];
    assign b_i = operand_b[11:6];
    assign b_q = operand_b[5:0];

    // Gate the products
    xcor_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (operand_valid),
        .test_enable (test_enable),
        .clk_gated   (clk_product)
    );

    // Register the four real products
    // The sums of a times conj(b) are left to the accumulator's adder, to keep this stage to one multiply.
    always_ff @(posedge clk_product or negedge rst_n) begin
        if (!rst_n) begin
            product_ii <= '0;
            product_qq <= '0;
            product_qi <= '0;
            product_iq <= '0;
        end else begin
            product_ii <= 12'(a_i) * 12'(b_i);
            product_qq <= 12'(a_q) * 12'(b_q);
            product_qi <= 12'(a_q) * 12'(b_i);
            product_iq <= 12'(a_i) * 12'(b_q);
        end
    end

    // Gate the ring
    xcor_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (test_enable),
        .clk_gated   (clk_ring)
    );

    // Add a times conj(b) to the pair's gate sum, or load it on the first sample
    // Pairs arrive in the order 0 to 3 for every sample, so the four sums circulate in a ring and
    // the one leaving the ring always belongs to the pair being added.
    assign base_i = product_restart ? 16'sd0 : ring_i[3];
    assign base_q = product_restart ? 16'sd0 : ring_q[3];
    assign next_i = base_i + 16'(product_ii) + 16'(product_qq);
    assign next_q = base_q + 16'(product_qi) - 16'(product_iq);

    always_ff @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            ring_i <= '0;
            ring_q <= '0;
        end else begin
            ring_i <= {ring_i[2:0], next_i};
            ring_q <= {ring_q[2:0], next_q};
        end
    end

    // Order the sums by pair once pair 3 is in
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        assign gate_sum_i[pair] = ring_i[3 - pair];
        assign gate_sum_q[pair] = ring_q[3 - pair];
    end

endmodule
