// Beamformer and beam register

module xcor_beamformer (
    input  logic         clk_root,
    input  logic         clk_smp,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [1:0]   phase,
    input  logic         phase_step,
    input  logic [127:0] sample_data,
    input  logic         sample_valid,
    input  logic [383:0] weights,
    input  logic [3:0]   shift,
    output logic [95:0]  beam_data,
    output logic         beam_valid,
    output logic         beam_phase,
    output logic [95:0]  slice_beam_data [4]
);

    logic [15:0]        operand [2];
    logic               operand_valid;
    logic               clk_operand;
    logic               result_load;
    logic               clk_result;
    logic signed [16:0] sum_i [8];
    logic signed [16:0] sum_q [8];
    logic [5:0]         level_i [8];
    logic [5:0]         level_q [8];
    logic [3:0]         shift_applied;
    logic [95:0]        result_data;
    logic               result_valid;
    logic [95:0]        delay_data;
    logic               delay_valid;

    // Load the subarray operands
    // Beams of one half share a subarray in each phase, so one operand register serves four beams. The
    // data path has no reset, which keeps the reset tree short, and the valid flags clear what it holds.
    xcor_clock_gate u_operand_gate (
        .clk         (clk_root),
        .enable      (phase_step),
        .test_enable (test_mode),
        .clk_gated   (clk_operand)
    );

    always_ff @(posedge clk_operand) begin
        operand[0] <= sample_data[16*phase +: 16];
        operand[1] <= sample_data[64+16*phase +: 16];
    end

    // Keep the valid flag of the set in flight
    always_ff @(posedge clk_root or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else if (phase_step && phase == 2'd3) begin
            operand_valid <= sample_valid;
        end
    end

    // Form the beams
    // The step enable is low only while alignment holds the phase count. The gate replaces the hold
    // multiplexers in front of the products and sums, which sit at the end of the multiplier paths.
    for (genvar m = 0; m < 8; m++) begin : gen_beam
        logic clk_beam;

        // Beam gate
        xcor_clock_gate u_mac_gate (
            .clk         (clk_root),
            .enable      (phase_step),
            .test_enable (test_mode),
            .clk_gated   (clk_beam)
        );

        xcor_beam_mac u_mac (
            .clk        (clk_beam),
            .phase      (phase),
            .operand_i  (operand[m%2][15:8]),
            .operand_q  (operand[m%2][7:0]),
            .weights    (weights[48*m +: 48]),
            .sum_i      (sum_i[m]),
            .sum_q      (sum_q[m])
        );

        xcor_requantizer u_requant_i (
            .value  (sum_i[m]),
            .shift  (shift_applied),
            .result (level_i[m])
        );

        xcor_requantizer u_requant_q (
            .value  (sum_q[m]),
            .shift  (shift_applied),
            .result (level_q[m])
        );
    end

    // Delay the shift by one sample period
    // The active set changes on the edge that captures sample 0, and the set before it is still one period from its requantizer.
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            shift_applied <= 4'd0;
        end else begin
            shift_applied <= shift;
        end
    end

    // Register the requantized beams
    // The sums are complete in phase 2, and an invalid set gives zero beams.
    assign result_load = phase_step & (phase == 2'd2);

    // Result gate
    xcor_clock_gate u_result_gate (
        .clk         (clk_root),
        .enable      (result_load),
        .test_enable (test_mode),
        .clk_gated   (clk_result)
    );

    always_ff @(posedge clk_result) begin
        for (int m = 0; m < 8; m++) begin
            result_data[12*m +: 12] <= operand_valid ? {level_i[m], level_q[m]} : 12'd0;
        end
    end

    always_ff @(posedge clk_root or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else if (result_load) begin
            result_valid <= operand_valid;
        end
    end

    // Delay one sample period
    // This stage sets the latency from the ingest edge to the beam register at exactly three sample periods.
    always_ff @(posedge clk_smp) begin
        delay_data <= result_data;
    end

    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= 1'b0;
        end else begin
            delay_valid <= result_valid;
        end
    end

    // Register the beams for the east pins and the slices
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            beam_data <= 96'd0;
            beam_valid <= 1'b0;
            beam_phase <= 1'b0;
        end else begin
            beam_data <= delay_valid ? delay_data : 96'd0;
            beam_valid <= delay_valid;
            beam_phase <= ~beam_phase;
        end
    end

    // Register one copy of the beams for each slice
    // The slices take the beams on the clk_core edge after the sample edge, and one register driving the
    // east pins and all four slices across 3.7 mm missed that edge by 0.99 ns. Each copy is placed beside
    // its slice's pins, so the long wires run between clk_smp registers, where a whole sample period is
    // free. The copies are kept apart through synthesis.
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                slice_beam_data[s] <= 96'd0;
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                slice_beam_data[s] <= delay_valid ? delay_data : 96'd0;
            end
        end
    end

endmodule
