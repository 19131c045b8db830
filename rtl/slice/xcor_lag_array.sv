// Lag multiply-accumulators

module xcor_lag_array #(
    parameter int LAGS = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_enable,
    input  logic [1:0]                 phase,
    input  logic                       phase_step,
    input  logic [3:0][11:0]           history_a,
    input  logic [3:0][LAGS-1:0][11:0] history_b,
    input  logic                       history_sample,
    input  logic                       history_gate_end,
    input  logic                       history_restart,
    input  logic [5:0]                 history_gate,
    input  logic                       history_first,
    output logic [LAGS-1:0][3:0][15:0] gate_sum_i,
    output logic [LAGS-1:0][3:0][15:0] gate_sum_q,
    output logic                       copy,
    output logic [5:0]                 copy_gate,
    output logic                       copy_first
);

    logic [1:0]            pair;
    logic                  issue;
    logic                  clk_operand;
    logic [11:0]           operand_a;
    logic [LAGS-1:0][11:0] operand_b;
    logic                  operand_valid;
    logic [1:0]            operand_pair;
    logic                  operand_restart;
    logic                  operand_gate_end;
    logic                  product_valid;
    logic [1:0]            product_pair;
    logic                  product_restart;
    logic                  product_gate_end;

    // Work on pair 0 in phase 2, after the history has loaded, through pair 3 in phase 1
    assign pair = phase ^ 2'b10;

    // Issue once per phase so that an alignment hold adds nothing twice
    assign issue = phase_step && history_sample;

    // Gate the operands
    xcor_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (test_enable),
        .clk_gated   (clk_operand)
    );

    // Select operands
    always_ff @(posedge clk_operand or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= '0;
            operand_b <= '0;
            operand_pair <= '0;
            operand_restart <= 1'b0;
            operand_gate_end <= 1'b0;
        end else begin
            operand_a <= history_a[pair];
            operand_b <= history_b[pair];
            operand_pair <= pair;
            operand_restart <= history_restart;
            operand_gate_end <= history_gate_end;
        end
    end

    // Track the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            product_pair <= '0;
            product_restart <= 1'b0;
            product_gate_end <= 1'b0;
        end else begin
            operand_valid <= issue;
            product_valid <= operand_valid;
            if (operand_valid) begin
                product_pair <= operand_pair;
                product_restart <= operand_restart;
                product_gate_end <= operand_gate_end;
            end
        end
    end

    // Compute every lag
    for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
        xcor_lag_mac u_mac (
            .clk             (clk),
            .rst_n           (rst_n),
            .test_enable     (test_enable),
            .operand_a       (operand_a),
            .operand_b       (operand_b[lag]),
            .operand_valid   (operand_valid),
            .product_valid   (product_valid),
            .product_restart (product_restart),
            .gate_sum_i      (gate_sum_i[lag]),
            .gate_sum_q      (gate_sum_q[lag])
        );
    end

    // Tag the gate when its last pair issues
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_gate <= '0;
            copy_first <= 1'b0;
        end else if (issue && pair == 2'd3 && history_gate_end) begin
            copy_gate <= history_gate;
            copy_first <= history_first;
        end
    end

    // Copy in the cycle after pair 3 of the gate's last sample is added
    // The next sample's pair 0 may shift the rings in that same cycle, so the buffer still takes the finished sums.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy <= 1'b0;
        end else begin
            copy <= product_valid && product_pair == 2'd3 && product_gate_end;
        end
    end

endmodule
