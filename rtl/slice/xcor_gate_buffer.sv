// Gate buffer and drain sequencer

module xcor_gate_buffer #(
    parameter int LAGS = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_enable,
    input  logic                       copy,
    input  logic [LAGS-1:0][3:0][15:0] gate_sum_i,
    input  logic [LAGS-1:0][3:0][15:0] gate_sum_q,
    input  logic [5:0]                 copy_gate,
    input  logic                       copy_first,
    input  logic                       drain_step,
    output logic [1:0]                 drain_valid,
    output logic [9:0]                 drain_address,
    output logic                       drain_first,
    output logic [1:0][15:0]           drain_sum_i,
    output logic [1:0][15:0]           drain_sum_q
);

    logic [7:0][3:0][15:0] held_i;
    logic [7:0][3:0][15:0] held_q;
    logic [5:0]            held_gate;
    logic                  held_first;
    logic                  draining;
    logic [3:0]            count;
    logic [1:0]            count_pair;
    logic [1:0]            count_lag;
    logic                  clk_held;
    logic                  clk_drain;

    // Gate the held sums
    xcor_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (test_enable),
        .clk_gated   (clk_held)
    );

    // Hold the sums of every lag
    // Lags at or above LAGS have no accumulator and read as zero.
    for (genvar lag = 0; lag < 8; lag++) begin : g_lag
        if (lag < LAGS) begin : g_held
            always_ff @(posedge clk_held or negedge rst_n) begin
                if (!rst_n) begin
                    held_i[lag] <= '0;
                    held_q[lag] <= '0;
                end else begin
                    held_i[lag] <= gate_sum_i[lag];
                    held_q[lag] <= gate_sum_q[lag];
                end
            end
        end else begin : g_absent
            assign held_i[lag] = '0;
            assign held_q[lag] = '0;
        end
    end

    always_ff @(posedge clk_held or negedge rst_n) begin
        if (!rst_n) begin
            held_gate <= '0;
            held_first <= 1'b0;
        end else begin
            held_gate <= copy_gate;
            held_first <= copy_first;
        end
    end

    // Step through pair and low lag bits, one entry per bank each sample period
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draining <= 1'b0;
            count <= '0;
        end else if (copy) begin
            draining <= 1'b1;
            count <= '0;
        end else if (drain_step && draining) begin
            count <= count + 4'd1;
            if (count == 4'd15) begin
                draining <= 1'b0;
            end
        end
    end

    assign count_pair = count[3:2];
    assign count_lag = count[1:0];

    // Gate the bank requests
    xcor_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_step),
        .test_enable (test_enable),
        .clk_gated   (clk_drain)
    );

    // Load the bank requests
    always_ff @(posedge clk_drain or negedge rst_n) begin
        if (!rst_n) begin
            drain_valid <= '0;
            drain_address <= '0;
            drain_first <= 1'b0;
            drain_sum_i <= '0;
            drain_sum_q <= '0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                drain_valid[bank] <= draining && 4 * bank + int'(count_lag) < LAGS;
            end
            if (draining) begin
                drain_address <= {count_pair, count_lag, held_gate};
                drain_first <= held_first;
                for (int bank = 0; bank < 2; bank++) begin
                    drain_sum_i[bank] <= held_i[{bank[0], count_lag}][count_pair];
                    drain_sum_q[bank] <= held_q[{bank[0], count_lag}][count_pair];
                end
            end
        end
    end

endmodule
