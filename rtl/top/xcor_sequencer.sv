// Window and integration sequencer

module xcor_sequencer #(
    parameter int LAGS = 8
) (
    input  logic        clk_smp,
    input  logic        rst_n,
    input  logic        pulse_pending,
    input  logic        abandon_pending,
    input  logic        restart_pending,
    input  logic        commit_pending,
    input  logic [15:0] active_int_length,
    input  logic [15:0] active_gate_start,
    input  logic [15:0] staged_gate_start,
    input  logic        framer_busy,
    output logic        integration_start,
    output logic        readout_start,
    output logic        seq_sample,
    output logic        seq_gate_end,
    output logic [5:0]  seq_gate,
    output logic        seq_first,
    output logic [31:0] bsn,
    output logic [15:0] drop_count,
    output logic [15:0] overlap_count,
    output logic        integrating,
    output logic        window_active
);

    typedef enum logic [1:0] {
        IDLE,
        INTEGRATE,
        DRAIN,
        READOUT
    } sequence_state_t;

    typedef enum logic [1:0] {
        WINDOW_OFF,
        WINDOW_LEAD,
        WINDOW_GATES
    } window_state_t;

    sequence_state_t state;
    window_state_t   window_state;
    logic [15:0]     pulse_count;
    logic [15:0]     last_pulse;
    logic [4:0]      drain_count;
    logic [16:0]     lead_count;
    logic [3:0]      sample_in_gate;
    logic [15:0]     gate_start_chosen;
    logic [15:0]     gate_start_floor;
    logic            pulse;
    logic            window_start;
    logic            window_end;
    logic            overlap;
    logic            drop;

    // Classify the aligned pulse
    // Restart and a mismatch take the pulse's place, so an aligned pulse in the same period is dropped without a count.
    assign pulse = pulse_pending & ~restart_pending & ~abandon_pending;
    assign window_active = (window_state != WINDOW_OFF);
    assign integration_start = pulse & ~window_active & (state == IDLE) & ~framer_busy;
    assign window_start = pulse & ~window_active & ((state == IDLE & ~framer_busy) | (state == INTEGRATE));
    assign overlap = pulse & window_active;
    assign drop = pulse & ~window_active & ((state == DRAIN) | (state == READOUT) | (state == IDLE & framer_busy));
    assign window_end = (window_state == WINDOW_GATES) & (sample_in_gate == 4'd15) & (seq_gate == 6'd63);
    assign readout_start = (state == DRAIN) & (drain_count == 5'd31) & ~restart_pending;
    assign integrating = (state == INTEGRATE) | (state == DRAIN);

    // Apply the floor of LAGS to the gate start
    // An integration start with a commit pending takes the staged value, which becomes active on the same edge.
    // Every later window of the integration keeps the active value, whatever has been staged since.
    assign gate_start_chosen = (integration_start & commit_pending) ? staged_gate_start : active_gate_start;
    assign gate_start_floor = (gate_start_chosen < 16'(LAGS)) ? 16'(LAGS) : gate_start_chosen;

    // Find the last pulse of the integration
    assign last_pulse = (active_int_length == 16'd0) ? 16'd0 : active_int_length - 16'd1;

    // Step the integration
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pulse_count <= 16'd0;
            drain_count <= 5'd0;
            bsn <= 32'd0;
        end else if (restart_pending) begin
            state <= IDLE;
            pulse_count <= 16'd0;
            bsn <= 32'd0;
        end else if (abandon_pending && state == INTEGRATE) begin
            state <= IDLE;
            pulse_count <= 16'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (integration_start) begin
                        state <= INTEGRATE;
                        pulse_count <= 16'd0;
                    end
                end
                INTEGRATE: begin
                    if (window_start) begin
                        pulse_count <= pulse_count + 16'd1;
                    end
                    if (window_end && pulse_count == last_pulse) begin
                        state <= DRAIN;
                        drain_count <= 5'd0;
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count + 5'd1;
                    if (readout_start) begin
                        state <= READOUT;
                    end
                end
                READOUT: begin
                    if (!framer_busy) begin
                        state <= IDLE;
                        bsn <= bsn + 32'd1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Step the window
    // A restart or an abandoned integration stops the window at once. The slice loads a fresh sum at the
    // first sample of every gate, so a gate cut short leaves nothing behind, and a gate already copied
    // drains into words that the next integration's first pulse writes over.
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            window_state <= WINDOW_OFF;
            lead_count <= 17'd0;
            sample_in_gate <= 4'd0;
            seq_sample <= 1'b0;
            seq_gate_end <= 1'b0;
            seq_gate <= 6'd0;
            seq_first <= 1'b0;
        end else if (restart_pending || (abandon_pending && state == INTEGRATE)) begin
            window_state <= WINDOW_OFF;
            seq_sample <= 1'b0;
            seq_gate_end <= 1'b0;
        end else begin
            case (window_state)
                WINDOW_OFF: begin
                    if (window_start) begin
                        window_state <= WINDOW_LEAD;
                        lead_count <= 17'(gate_start_floor) + 17'd2;
                        seq_first <= integration_start;
                    end
                end
                WINDOW_LEAD: begin
                    lead_count <= lead_count - 17'd1;
                    if (lead_count == 17'd0) begin
                        window_state <= WINDOW_GATES;
                        sample_in_gate <= 4'd0;
                        seq_sample <= 1'b1;
                        seq_gate <= 6'd0;
                    end
                end
                WINDOW_GATES: begin
                    sample_in_gate <= sample_in_gate + 4'd1;
                    seq_gate_end <= (sample_in_gate == 4'd14);
                    if (sample_in_gate == 4'd15) begin
                        seq_gate <= seq_gate + 6'd1;
                        if (seq_gate == 6'd63) begin
                            window_state <= WINDOW_OFF;
                            seq_sample <= 1'b0;
                        end
                    end
                end
                default: begin
                    window_state <= WINDOW_OFF;
                end
            endcase
        end
    end

    // Count lost pulses
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 16'd0;
            overlap_count <= 16'd0;
        end else begin
            if (drop && drop_count != 16'hffff) begin
                drop_count <= drop_count + 16'd1;
            end
            if (overlap && overlap_count != 16'hffff) begin
                overlap_count <= overlap_count + 16'd1;
            end
        end
    end

endmodule
