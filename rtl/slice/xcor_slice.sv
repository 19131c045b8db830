// Correlator slice

module xcor_slice #(
    parameter int LAGS = 8
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,
    input  logic [1:0]  smp_phase,
    input  logic [95:0] beam_data,
    input  logic        seq_sample,
    input  logic        seq_gate_end,
    input  logic [5:0]  seq_gate,
    input  logic        seq_first,
    input  logic [11:0] cfg_pair_a,
    input  logic [11:0] cfg_pair_b,
    input  logic        rd_valid,
    input  logic [1:0]  rd_pair,
    input  logic [2:0]  rd_lag,
    input  logic [5:0]  rd_gate,
    output logic [63:0] rd_data
);

    logic [1:0]  phase;
    logic [1:0]  phase_last;
    logic        phase_step;
    logic        acc_enable;
    logic        clk_acc;
    logic        early_slot;

    logic [95:0] beam_reg;
    logic        sample_reg;
    logic        gate_end_reg;
    logic [5:0]  gate_reg;
    logic        first_reg;
    logic [11:0] pair_a_reg;
    logic [11:0] pair_b_reg;
    logic        read_valid_reg;
    logic [1:0]  read_pair_reg;
    logic [2:0]  read_lag_reg;
    logic [5:0]  read_gate_reg;

    logic [3:0][11:0]           history_a;
    logic [3:0][LAGS-1:0][11:0] history_b;
    logic                       history_sample;
    logic                       history_gate_end;
    logic                       history_restart;
    logic [5:0]                 history_gate;
    logic                       history_first;

    logic [LAGS-1:0][3:0][15:0] gate_sum_i;
    logic [LAGS-1:0][3:0][15:0] gate_sum_q;
    logic                       copy;
    logic [5:0]                 copy_gate;
    logic                       copy_first;

    logic [1:0]       drain_valid;
    logic [9:0]       drain_address;
    logic             drain_first;
    logic [1:0][15:0] drain_sum_i;
    logic [1:0][15:0] drain_sum_q;

    logic [9:0]       access_address;
    logic [1:0]       bank_read;
    logic [1:0][31:0] word_i;
    logic [1:0][31:0] word_q;
    logic             answer_valid;
    logic             answer_bank;
    logic             clk_answer;

    // Leave scan to the flow
    assign scan_out = 2'b00;

    // Register the phase
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            phase_last <= 2'd0;
        end else begin
            phase <= smp_phase;
            phase_last <= phase;
        end
    end

    assign phase_step = phase != phase_last;

    // Gate clk_acc in phases 1 and 3
    assign acc_enable = phase[0];

    xcor_clock_gate u_acc_gate (
        .clk         (clk_core),
        .enable      (acc_enable),
        .test_enable (test_mode),
        .clk_gated   (clk_acc)
    );

    // The flop changes only at the edges that end phases 0 and 2, where clk_acc never rises,
    // so it is high across every clk_acc edge that ends phase 1 and low across those that end phase 3.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            early_slot <= 1'b0;
        end else begin
            early_slot <= ~phase[1];
        end
    end

    // Register the inputs
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            beam_reg <= '0;
            sample_reg <= 1'b0;
            gate_end_reg <= 1'b0;
            gate_reg <= '0;
            first_reg <= 1'b0;
            pair_a_reg <= '0;
            pair_b_reg <= '0;
            read_valid_reg <= 1'b0;
            read_pair_reg <= '0;
            read_lag_reg <= '0;
            read_gate_reg <= '0;
        end else begin
            beam_reg <= beam_data;
            sample_reg <= seq_sample;
            gate_end_reg <= seq_gate_end;
            gate_reg <= seq_gate;
            first_reg <= seq_first;
            pair_a_reg <= cfg_pair_a;
            pair_b_reg <= cfg_pair_b;
            read_valid_reg <= rd_valid;
            read_pair_reg <= rd_pair;
            read_lag_reg <= rd_lag;
            read_gate_reg <= rd_gate;
        end
    end

    // Select pairs and keep history
    xcor_beam_history #(
        .LAGS (LAGS)
    ) u_history (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .test_enable      (test_mode),
        .load             (phase == 2'd1),
        .beam             (beam_reg),
        .pair_a           (pair_a_reg),
        .pair_b           (pair_b_reg),
        .sample           (sample_reg),
        .gate_end         (gate_end_reg),
        .gate             (gate_reg),
        .first            (first_reg),
        .history_a        (history_a),
        .history_b        (history_b),
        .history_sample   (history_sample),
        .history_gate_end (history_gate_end),
        .history_restart  (history_restart),
        .history_gate     (history_gate),
        .history_first    (history_first)
    );

    // Multiply and sum over the gate
    xcor_lag_array #(
        .LAGS (LAGS)
    ) u_lags (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .test_enable      (test_mode),
        .phase            (phase),
        .phase_step       (phase_step),
        .history_a        (history_a),
        .history_b        (history_b),
        .history_sample   (history_sample),
        .history_gate_end (history_gate_end),
        .history_restart  (history_restart),
        .history_gate     (history_gate),
        .history_first    (history_first),
        .gate_sum_i       (gate_sum_i),
        .gate_sum_q       (gate_sum_q),
        .copy             (copy),
        .copy_gate        (copy_gate),
        .copy_first       (copy_first)
    );

    // Hold gate sums for the drain
    xcor_gate_buffer #(
        .LAGS (LAGS)
    ) u_buffer (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .test_enable   (test_mode),
        .copy          (copy),
        .gate_sum_i    (gate_sum_i),
        .gate_sum_q    (gate_sum_q),
        .copy_gate     (copy_gate),
        .copy_first    (copy_first),
        .drain_step    (phase_step && phase == 2'd2),
        .drain_valid   (drain_valid),
        .drain_address (drain_address),
        .drain_first   (drain_first),
        .drain_sum_i   (drain_sum_i),
        .drain_sum_q   (drain_sum_q)
    );

    // Share port A between readout and drain
    // The readout reads on the clk_acc edge that ends phase 1 and the drain on the one that ends phase 3.
    // Every term below comes from clk_core flops that change only at the edges ending phases 0 and 2.
    assign access_address = read_valid_reg ? {read_pair_reg, read_lag_reg[1:0], read_gate_reg} : drain_address;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            if (early_slot) begin
                bank_read[bank] = read_valid_reg && read_lag_reg[2] == bank[0];
            end else begin
                bank_read[bank] = drain_valid[bank];
            end
        end
    end

    // Accumulate in the banks
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        xcor_acc_bank u_bank (
            .clk_acc  (clk_acc),
            .rst_n    (rst_n),
            .read     (bank_read[bank]),
            .address  (access_address),
            .clear    (read_valid_reg),
            .first    (drain_first),
            .addend_i (drain_sum_i[bank]),
            .addend_q (drain_sum_q[bank]),
            .word_i   (word_i[bank]),
            .word_q   (word_q[bank])
        );
    end

    // Gate the answer
    xcor_clock_gate u_answer_gate (
        .clk         (clk_core),
        .enable      (phase == 2'd1),
        .test_enable (test_mode),
        .clk_gated   (clk_answer)
    );

    // Answer the readout
    // A read issued in phase 1 of period k lands in the bank's word register at the end of phase 3,
    // and is taken here at the end of phase 1 of period k+1, two core cycles after it settled.
    always_ff @(posedge clk_answer or negedge rst_n) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
            answer_bank <= 1'b0;
            rd_data <= '0;
        end else begin
            answer_valid <= read_valid_reg;
            answer_bank <= read_lag_reg[2];
            if (answer_valid) begin
                rd_data <= {word_i[answer_bank], word_q[answer_bank]};
            end else begin
                rd_data <= '0;
            end
        end
    end

    // Check clk_acc spacing
    // In test mode every clock gate passes every edge and smp_phase carries shift data, so the check is off.
    acc_spacing : assert property (@(posedge clk_core) disable iff (!rst_n || test_mode) acc_enable |=> !acc_enable);

endmodule
