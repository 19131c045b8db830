// Pair select and beam history

module xcor_beam_history #(
    parameter int LAGS = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_enable,
    input  logic                       load,
    input  logic [95:0]                beam,
    input  logic [11:0]                pair_a,
    input  logic [11:0]                pair_b,
    input  logic                       sample,
    input  logic                       gate_end,
    input  logic [5:0]                 gate,
    input  logic                       first,
    output logic [3:0][11:0]           history_a,
    output logic [3:0][LAGS-1:0][11:0] history_b,
    output logic                       history_sample,
    output logic                       history_gate_end,
    output logic                       history_restart,
    output logic [5:0]                 history_gate,
    output logic                       history_first
);

    logic [7:0][11:0] beams;
    logic [3:0][11:0] selected_a;
    logic [3:0][11:0] selected_b;
    logic             gate_open;
    logic             clk_history;

    assign beams = beam;

    // Pick beams A and B of each pair
    always_comb begin
        for (int pair = 0; pair < 4; pair++) begin
            selected_a[pair] = beams[pair_a[3*pair +: 3]];
            selected_b[pair] = beams[pair_b[3*pair +: 3]];
        end
    end

    // Gate the history
    xcor_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .clk_gated   (clk_history)
    );

    // Shift in one sample set per period
    always_ff @(posedge clk_history or negedge rst_n) begin
        if (!rst_n) begin
            history_a <= '0;
            history_b <= '0;
        end else begin
            for (int pair = 0; pair < 4; pair++) begin
                history_a[pair] <= selected_a[pair];
                history_b[pair][0] <= selected_b[pair];
                for (int lag = 1; lag < LAGS; lag++) begin
                    history_b[pair][lag] <= history_b[pair][lag-1];
                end
            end
        end
    end

    // Mark the first sample of each gate
    always_ff @(posedge clk_history or negedge rst_n) begin
        if (!rst_n) begin
            gate_open <= 1'b0;
            history_sample <= 1'b0;
            history_gate_end <= 1'b0;
            history_restart <= 1'b0;
            history_gate <= '0;
            history_first <= 1'b0;
        end else begin
            gate_open <= sample && !gate_end;
            history_sample <= sample;
            history_gate_end <= gate_end;
            history_restart <= !gate_open;
            history_gate <= gate;
            history_first <= first;
        end
    end

endmodule
