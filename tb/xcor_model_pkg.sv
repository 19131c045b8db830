// Correlator reference model

package xcor_model_pkg;

    localparam int BEAMS = 8;
    localparam int PAIRS = 16;
    localparam int GATES = 64;
    localparam int GATE_SAMPLES = 16;
    localparam int MAX_LAGS = 8;
    localparam int DRAIN_PERIODS = 32;

    // Sample edges from the last sample's launch to the window's end, and from a mismatched strobe's E0 to E8
    localparam int WINDOW_END_EDGES = 5;
    localparam int MISMATCH_TAKEN_EDGES = 2;

    localparam logic [15:0] ID_VALUE = 16'h5843;

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_INT_LENGTH = 8'h03;
    localparam logic [7:0] ADDR_GATE_START = 8'h04;
    localparam logic [7:0] ADDR_SHIFT = 8'h05;
    localparam logic [7:0] ADDR_BSN_LOW = 8'h06;
    localparam logic [7:0] ADDR_BSN_HIGH = 8'h07;
    localparam logic [7:0] ADDR_MISMATCH_COUNT = 8'h08;
    localparam logic [7:0] ADDR_DROP_COUNT = 8'h09;
    localparam logic [7:0] ADDR_OVERLAP_COUNT = 8'h0A;
    localparam logic [7:0] ADDR_LAGS = 8'h0B;
    localparam logic [7:0] ADDR_WEIGHT = 8'h40;
    localparam logic [7:0] ADDR_PAIR = 8'h80;

    localparam logic [15:0] CONTROL_COMMIT = 16'h0001;
    localparam logic [15:0] CONTROL_RESTART = 16'h0002;

    localparam logic [15:0] STATUS_PENDING = 16'h0001;
    localparam logic [15:0] STATUS_ALIGNED = 16'h0002;
    localparam logic [15:0] STATUS_INTEGRATING = 16'h0004;
    localparam logic [15:0] STATUS_READOUT = 16'h0008;
    localparam logic [15:0] STATUS_WINDOW = 16'h0010;

    typedef struct packed {
        logic [BEAMS-1:0][3:0][11:0] weight;
        logic [PAIRS-1:0][2:0] pair_a;
        logic [PAIRS-1:0][2:0] pair_b;
        logic [15:0] int_length;
        logic [15:0] gate_start;
        logic [3:0] shift;
    } xcor_config_t;

    typedef enum int {
        SEQ_IDLE,
        SEQ_INTEGRATING,
        SEQ_DRAINING,
        SEQ_READOUT
    } seq_state_t;

    typedef enum int {
        PULSE_ALIGN,
        PULSE_REALIGN,
        PULSE_ABANDON,
        PULSE_START,
        PULSE_NEXT,
        PULSE_OVERLAP,
        PULSE_DROP,
        PULSE_IGNORED,
        PULSE_AMBIGUOUS
    } pulse_kind_t;

    // Round half up and saturate symmetrically to +-31
    function automatic int requantize(int value, int shift);
        int rounded;
        if (shift == 0) begin
            rounded = value;
        end else begin
            rounded = (value + (1 <<< (shift - 1))) >>> shift;
        end
        if (rounded > 31) begin
            rounded = 31;
        end
        if (rounded < -31) begin
            rounded = -31;
        end
        return rounded;
    endfunction

    function automatic logic [95:0] beamform(logic [127:0] data, bit valid, xcor_config_t cfg);
        logic [95:0] beams;
        beams = '0;
        if (!valid) begin
            return beams;
        end
        for (int m = 0; m < BEAMS; m++) begin
            int sum_i;
            int sum_q;
            int result_i;
            int result_q;
            sum_i = 0;
            sum_q = 0;
            for (int k = 0; k < 4; k++) begin
                int s;
                int x_i;
                int x_q;
                int w_i;
                int w_q;
                s = 4 * (m % 2) + k;
                x_i = int'($signed(data[16*s+8 +: 8]));
                x_q = int'($signed(data[16*s +: 8]));
                w_i = int'($signed(cfg.weight[m][k][11:6]));
                w_q = int'($signed(cfg.weight[m][k][5:0]));
                sum_i += x_i * w_i - x_q * w_q;
                sum_q += x_i * w_q + x_q * w_i;
            end
            result_i = requantize(sum_i, int'(cfg.shift));
            result_q = requantize(sum_q, int'(cfg.shift));
            beams[12*m +: 12] = {result_i[5:0], result_q[5:0]};
        end
        return beams;
    endfunction

    // Form a[n] * conj(b[n-k]) for one lag
    function automatic void lag_product(logic [11:0] a, logic [11:0] b, output int re, output int im);
        int a_i;
        int a_q;
        int b_i;
        int b_q;
        a_i = int'($signed(a[11:6]));
        a_q = int'($signed(a[5:0]));
        b_i = int'($signed(b[11:6]));
        b_q = int'($signed(b[5:0]));
        re = a_i * b_i + a_q * b_q;
        im = a_q * b_i - a_i * b_q;
    endfunction

    function automatic logic [63:0] frame_header(int unsigned bsn, int lags, int pair, int gate);
        return {bsn[31:0], 8'h00, 8'(lags), 4'h0, 4'(pair), 2'b00, 6'(gate)};
    endfunction

    function automatic int effective_gate_start(int gate_start, int lags);
        return (gate_start < lags) ? lags : gate_start;
    endfunction

    function automatic int effective_length(int int_length);
        return (int_length == 0) ? 1 : int_length;
    endfunction

    function automatic xcor_config_t reset_config(int lags);
        xcor_config_t cfg;
        cfg = '0;
        for (int p = 0; p < PAIRS; p++) begin
            cfg.pair_a[p] = 3'(p % 8);
            cfg.pair_b[p] = 3'(p % 8);
        end
        cfg.int_length = 16'd1;
        cfg.gate_start = 16'(lags);
        cfg.shift = 4'd0;
        return cfg;
    endfunction

    function automatic string pulse_name(pulse_kind_t kind);
        case (kind)
            PULSE_ALIGN: return "align";
            PULSE_REALIGN: return "realign";
            PULSE_ABANDON: return "abandon";
            PULSE_START: return "start";
            PULSE_NEXT: return "next";
            PULSE_OVERLAP: return "overlap";
            PULSE_DROP: return "drop";
            PULSE_IGNORED: return "ignored";
            default: return "ambiguous";
        endcase
    endfunction

    class xcor_model;

        int lags;

        // Loop bounds are members, not constants, to keep Verilator from unrolling the window sums
        int pair_count;
        int gate_count;
        int gate_samples;

        // register file
        xcor_config_t staging;
        xcor_config_t active;
        bit commit_pending;

        // sequencer
        seq_state_t state;
        bit aligned;
        int unsigned bsn;
        int pulse_count;
        int pulses_needed;
        bit window_active;
        int window_start;
        int window_last;
        int last_window_last;
        int last_readout_end;
        bit finishing;
        xcor_config_t integration;
        int unsigned mismatch_count;
        int unsigned drop_count;
        int unsigned overlap_count;

        // sample log, indexed by neighbor sample edge
        logic [127:0] sample_data[$];
        bit sample_valid[$];
        logic [95:0] stream_beam[$];
        bit stream_check[$];
        int stream_skip_until;

        // accumulators and the expected readout
        int acc_i[PAIRS][MAX_LAGS][GATES];
        int acc_q[PAIRS][MAX_LAGS][GATES];
        logic [63:0] frame_words[$];
        int readout_pulses;
        longint sets_integrated;
        int gate_sum_overflows;

        function new(int lags_value);
            lags = lags_value;
            pair_count = PAIRS;
            gate_count = GATES;
            gate_samples = GATE_SAMPLES;
            stream_skip_until = -1;
            readout_pulses = 0;
            sets_integrated = 0;
            gate_sum_overflows = 0;
            reset();
        endfunction

        function void reset();
            staging = reset_config(lags);
            active = staging;
            integration = staging;
            commit_pending = 0;
            state = SEQ_IDLE;
            aligned = 0;
            bsn = 0;
            pulse_count = 0;
            pulses_needed = 1;
            window_active = 0;
            window_start = 0;
            window_last = -1000;
            last_window_last = -1000;
            last_readout_end = -1000;
            finishing = 0;
            mismatch_count = 0;
            drop_count = 0;
            overlap_count = 0;
            frame_words.delete();
        endfunction

        function void set_lags(int value);
            lags = value;
            staging.gate_start = 16'(value);
            active.gate_start = 16'(value);
        endfunction

        // Register port

        function logic [15:0] reg_read(logic [7:0] addr);
            logic [15:0] value;
            int m;
            int k;
            int p;
            value = '0;
            if (addr == ADDR_ID) begin
                value = ID_VALUE;
            end else if (addr == ADDR_STATUS) begin
                value = status();
            end else if (addr == ADDR_INT_LENGTH) begin
                value = staging.int_length;
            end else if (addr == ADDR_GATE_START) begin
                value = staging.gate_start;
            end else if (addr == ADDR_SHIFT) begin
                value = {12'h000, staging.shift};
            end else if (addr == ADDR_BSN_LOW) begin
                value = bsn[15:0];
            end else if (addr == ADDR_BSN_HIGH) begin
                value = bsn[31:16];
            end else if (addr == ADDR_MISMATCH_COUNT) begin
                value = 16'(mismatch_count);
            end else if (addr == ADDR_DROP_COUNT) begin
                value = 16'(drop_count);
            end else if (addr == ADDR_OVERLAP_COUNT) begin
                value = 16'(overlap_count);
            end else if (addr == ADDR_LAGS) begin
                value = 16'(lags);
            end else if (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT + 8'd32) begin
                m = (int'(addr) - int'(ADDR_WEIGHT)) / 4;
                k = (int'(addr) - int'(ADDR_WEIGHT)) % 4;
                value = {4'h0, staging.weight[m][k]};
            end else if (addr >= ADDR_PAIR && addr < ADDR_PAIR + 8'd16) begin
                p = (int'(addr) - int'(ADDR_PAIR));
                value = {9'h000, staging.pair_a[p], 1'b0, staging.pair_b[p]};
            end
            return value;
        endfunction

        function logic [15:0] status();
            logic [15:0] value;
            value = '0;
            if (commit_pending) value |= STATUS_PENDING;
            if (aligned) value |= STATUS_ALIGNED;
            if (state == SEQ_INTEGRATING || state == SEQ_DRAINING) value |= STATUS_INTEGRATING;
            if (state == SEQ_READOUT || finishing) value |= STATUS_READOUT;
            if (window_active) value |= STATUS_WINDOW;
            return value;
        endfunction

        function void reg_write(logic [7:0] addr, logic [15:0] data);
            int m;
            int k;
            int p;
            if (addr == ADDR_CONTROL) begin
                if (data[0]) begin
                    commit_pending = 1;
                end
                if (data[1]) begin
                    restart();
                end
            end else if (addr == ADDR_INT_LENGTH) begin
                staging.int_length = data;
                commit_pending = 0;
            end else if (addr == ADDR_GATE_START) begin
                staging.gate_start = data;
                commit_pending = 0;
            end else if (addr == ADDR_SHIFT) begin
                staging.shift = data[3:0];
                commit_pending = 0;
            end else if (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT + 8'd32) begin
                m = (int'(addr) - int'(ADDR_WEIGHT)) / 4;
                k = (int'(addr) - int'(ADDR_WEIGHT)) % 4;
                staging.weight[m][k] = data[11:0];
                commit_pending = 0;
            end else if (addr >= ADDR_PAIR && addr < ADDR_PAIR + 8'd16) begin
                p = (int'(addr) - int'(ADDR_PAIR));
                staging.pair_a[p] = data[6:4];
                staging.pair_b[p] = data[2:0];
                commit_pending = 0;
            end
        endfunction

        // Abandon keeps BSN, and the frames of the integration are never sent
        function void abandon();
            state = SEQ_IDLE;
            pulse_count = 0;
            window_active = 0;
            frame_words.delete();
        endfunction

        // Restart keeps registers and alignment
        function void restart();
            state = SEQ_IDLE;
            bsn = 0;
            pulse_count = 0;
            window_active = 0;
        endfunction

        // Sample log

        function int add_sample(logic [127:0] data, bit valid);
            int index;
            index = sample_data.size();
            sample_data.push_back(data);
            sample_valid.push_back(valid);
            stream_beam.push_back(beamform(data, valid, active));
            stream_check.push_back(index > stream_skip_until);
            return index;
        endfunction

        function logic [95:0] expected_beam(int index);
            return sample_valid[index] ? stream_beam[index] : 96'h0;
        endfunction

        // Sequencer

        // Classify a pulse sync launched at neighbor sample edge n
        function pulse_kind_t pulse(int n, bit phase_match);
            if (!aligned) begin
                aligned = 1;
                return PULSE_ALIGN;
            end
            if (!phase_match) begin
                if (mismatch_count < 16'hffff) begin
                    mismatch_count++;
                end

                // Judge the mismatch by the sequencer's state before E8
                // The last window ends on the fifth sample edge after its last sample, so a mismatch taken on that
                // edge still finds it running and abandons the integration.
                if (state == SEQ_INTEGRATING) begin
                    abandon();
                    return PULSE_ABANDON;
                end
                if (state == SEQ_DRAINING && n + MISMATCH_TAKEN_EDGES <= last_window_last + WINDOW_END_EDGES) begin
                    abandon();
                    return PULSE_ABANDON;
                end
                return PULSE_REALIGN;
            end

            // Refuse strobes near a window or readout end, where the outcome depends on pipeline depth
            if (n >= last_window_last - 2 && n <= last_window_last + 16) begin
                return PULSE_AMBIGUOUS;
            end
            if (state == SEQ_IDLE && n <= last_readout_end + 16) begin
                return PULSE_AMBIGUOUS;
            end

            // A frame that finishes after a restart keeps the framer busy until its last word transfers
            if (state == SEQ_DRAINING || state == SEQ_READOUT || finishing) begin
                if (drop_count < 16'hffff) begin
                    drop_count++;
                end
                return PULSE_DROP;
            end
            if (state == SEQ_INTEGRATING && window_active) begin
                if (overlap_count < 16'hffff) begin
                    overlap_count++;
                end
                return PULSE_OVERLAP;
            end
            if (state == SEQ_IDLE) begin
                if (commit_pending) begin
                    active = staging;
                    commit_pending = 0;
                    // The new set applies from sample 0; the sets still in the beamformer are left open
                    for (int j = n - 3; j < n; j++) begin
                        if (j >= 0 && j < stream_check.size()) begin
                            stream_check[j] = 0;
                        end
                    end
                end
                integration = active;
                pulses_needed = effective_length(int'(integration.int_length));
                state = SEQ_INTEGRATING;
                pulse_count = 1;
                open_window(n);
                return PULSE_START;
            end
            pulse_count++;
            open_window(n);
            return PULSE_NEXT;
        endfunction

        function void open_window(int n);
            window_active = 1;
            window_start = n;
            window_last = n + effective_gate_start(int'(integration.gate_start), lags) + GATES * GATE_SAMPLES - 1;
        endfunction

        // Advance after the set of edge n has been logged
        function void step(int n);
            if (window_active && n == window_last) begin
                integrate_window();
                window_active = 0;
                last_window_last = window_last;
                if (pulse_count >= pulses_needed) begin
                    state = SEQ_DRAINING;
                    build_frames();
                end
            end
        endfunction

        function void integrate_window();
            int gate_start;
            int length;
            logic [95:0] beams[];
            bit first;
            gate_start = effective_gate_start(int'(integration.gate_start), lags);
            length = gate_start + gate_count * gate_samples;
            beams = new[length];
            for (int n = 0; n < length; n++) begin
                beams[n] = beamform(sample_data[window_start + n], sample_valid[window_start + n], integration);
            end
            first = (pulse_count == 1);
            for (int p = 0; p < pair_count; p++) begin
                int beam_a;
                int beam_b;
                beam_a = int'(integration.pair_a[p]);
                beam_b = int'(integration.pair_b[p]);
                for (int g = 0; g < gate_count; g++) begin
                    for (int k = 0; k < lags; k++) begin
                        int sum_i;
                        int sum_q;
                        sum_i = 0;
                        sum_q = 0;
                        for (int i = 0; i < gate_samples; i++) begin
                            int n;
                            int re;
                            int im;
                            n = gate_start + gate_samples * g + i;
                            lag_product(beams[n][12*beam_a +: 12], beams[n - k][12*beam_b +: 12], re, im);
                            sum_i += re;
                            sum_q += im;
                        end
                        if (sum_i > 32767 || sum_i < -32768 || sum_q > 32767 || sum_q < -32768) begin
                            gate_sum_overflows++;
                        end
                        if (first) begin
                            acc_i[p][k][g] = sum_i;
                            acc_q[p][k][g] = sum_q;
                        end else begin
                            acc_i[p][k][g] += sum_i;
                            acc_q[p][k][g] += sum_q;
                        end
                    end
                end
            end
            sets_integrated += gate_count * gate_samples;
        endfunction

        function void build_frames();
            frame_words.delete();
            readout_pulses = pulse_count;
            for (int p = 0; p < pair_count; p++) begin
                for (int g = 0; g < gate_count; g++) begin
                    frame_words.push_back(frame_header(bsn, lags, p, g));
                    for (int k = 0; k < lags; k++) begin
                        frame_words.push_back({acc_i[p][k][g], acc_q[p][k][g]});
                    end
                end
            end
        endfunction

        function void readout_started();
            if (state == SEQ_DRAINING) begin
                state = SEQ_READOUT;
            end
        endfunction

        function void readout_done(int n);
            bsn++;
            state = SEQ_IDLE;
            pulse_count = 0;
            last_readout_end = n;
        endfunction

    endclass

endpackage
