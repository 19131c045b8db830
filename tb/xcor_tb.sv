// Correlator top-level testbench

module xcor_tb;

    import xcor_model_pkg::*;

    logic         clk_core;
    logic         scan_clk;
    logic         rst_n = 1'b1;
    logic         test_mode;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;
    logic [127:0] smp_data;
    logic         smp_valid;
    logic         smp_sync;
    logic [95:0]  beam_data;
    logic         beam_valid;
    logic         beam_phase;
    logic [63:0]  frm_data;
    logic         frm_valid;
    logic         frm_start;
    logic         frm_end;
    logic         frm_ready;
    logic         frm_phase;
    logic         reg_req;
    logic         reg_write;
    logic [7:0]   reg_addr;
    logic [15:0]  reg_wdata;
    logic         reg_ack;
    logic [15:0]  reg_rdata;

    xcor_top dut (
        .clk_core   (clk_core),
        .scan_clk   (scan_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .smp_sync   (smp_sync),
        .beam_data  (beam_data),
        .beam_valid (beam_valid),
        .beam_phase (beam_phase),
        .frm_data   (frm_data),
        .frm_valid  (frm_valid),
        .frm_start  (frm_start),
        .frm_end    (frm_end),
        .frm_ready  (frm_ready),
        .frm_phase  (frm_phase),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata)
    );

    // Lone slice, shifted in test mode by the testmode run
    logic        lone_clk = 1'b0;
    logic        lone_rst_n = 1'b1;
    logic [1:0]  lone_phase = 2'd0;
    logic [1:0]  lone_scan_in = 2'd0;
    logic [1:0]  lone_scan_out;
    logic [63:0] lone_rd_data;

    xcor_slice u_lone_slice (
        .clk_core     (lone_clk),
        .rst_n        (lone_rst_n),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (lone_scan_in),
        .scan_out     (lone_scan_out),
        .smp_phase    (lone_phase),
        .beam_data    (96'd0),
        .seq_sample   (1'b0),
        .seq_gate_end (1'b0),
        .seq_gate     (6'd0),
        .seq_first    (1'b0),
        .cfg_pair_a   (12'd0),
        .cfg_pair_b   (12'd0),
        .rd_valid     (1'b0),
        .rd_pair      (2'd0),
        .rd_lag       (3'd0),
        .rd_gate      (6'd0),
        .rd_data      (lone_rd_data)
    );

    localparam int BEAM_DELAY_EDGES = 5;
    localparam int RELEASE_EDGES = 4;
    localparam int ERROR_LIMIT = 40;

    typedef enum int {
        DATA_RANDOM,
        DATA_FULLSCALE
    } data_mode_t;

    typedef enum int {
        READY_HIGH,
        READY_LOW,
        READY_RANDOM,
        READY_BURSTS
    } ready_mode_t;

    string test_name;
    real period_ns;
    real half_period_ns;
    real watchdog_ns;
    bit scan_clock_on = 0;
    int seed;
    int errors;
    xcor_model model;

    // Neighbor sample clock
    longint cycle;
    int edge_countdown;
    int stretch_cycles;
    bit sample_edge_now;
    int sample_index;
    realtime sample_edge_time;
    longint sample_edge_cycle;
    realtime core_edge_time;
    bit phase_match;

    // Down-converter
    data_mode_t data_mode;
    bit invalid_set[int];
    bit pulse_requested;
    bit pulse_held;
    real pulse_delay_ns;
    int pulse_width;
    real sync_delay_ns;
    int sync_fall_countdown;
    int last_pulse_edge;
    pulse_kind_t last_pulse_kind;
    bit sync_watch;
    logic [127:0] steady_data;
    int steady_from;
    int steady_to;

    // Recorder
    logic [95:0] seen_beam_data;
    logic seen_beam_valid;
    logic [95:0] observed_beam[$];
    bit observed_valid[$];
    bit stream_check_on;
    int stream_check_from;
    int beam_low_until;
    longint beams_checked = 0;
    longint steady_beams_checked = 0;

    // Phase outputs
    bit phase_tracking;
    bit phase_check_on;
    int phase_check_from;
    logic last_beam_phase;
    logic last_frm_phase;
    longint last_toggle_cycle;
    longint release_cycle;
    longint first_toggle_after_reset;
    longint sample_edges_checked = 0;

    // Link block
    ready_mode_t ready_mode;
    int ready_percent;
    int ready_low_left;
    logic [63:0] seen_frm_data;
    logic seen_frm_valid;
    logic seen_frm_start;
    logic seen_frm_end;
    logic seen_frm_ready;
    bit link_on;
    bit hold_pending;
    logic [65:0] held_word;
    int word_in_frame;
    int frame_pair;
    int frame_gate;
    int frames_in_readout;
    int words_in_readout;
    int readouts_done;
    int readout_first_edge;
    int readout_last_edge;
    int header_checked_for;
    bit schedule_shifted;
    int readout_bubbles;
    longint lag_words_verified = 0;
    longint lag_products_verified = 0;
    bit restart_cut_armed;
    bit cut_after_frame;
    longint restart_after_cycle;
    bit stray_valid_seen;
    // Outputs are defined only once rst_n has been low
    bit reset_applied = 0;
    logic [63:0] first_lag_word[PAIRS];

    // Register port
    realtime rdata_change_time = 0.0;
    int reg_accesses = 0;
    longint request_edge_cycle;
    logic [15:0] status_history[64];

    function automatic void fail(string message);
        errors++;
        if (errors <= ERROR_LIMIT) begin
            $display("[%0.3f ns] ERROR %s", $realtime, message);
        end
    endfunction

    function automatic void note(string message);
        $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
    endfunction

    function automatic string beam_text(logic [95:0] beams);
        string text;
        text = "";
        for (int m = 0; m < BEAMS; m++) begin
            text = {text, $sformatf(" (%0d,%0d)", $signed(beams[12*m+6 +: 6]), $signed(beams[12*m +: 6]))};
        end
        return text;
    endfunction

    // Core clock and neighbor sample edges

    initial begin
        real period;
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 5.714;
        end
        clk_core = 1'b0;
        forever begin
            #(period / 2.0);
            clk_core = 1'b1;
            #(period / 2.0);
            clk_core = 1'b0;
        end
    end

    // Run scan_clk at its own period in functional mode, where the clock mux must ignore it
    initial begin
        scan_clk = 1'b0;
        wait (scan_clock_on);
        forever begin
            #(20.0);
            scan_clk = ~scan_clk;
        end
    end

    initial begin
        #(1.0);
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // Assert reset before the first clock edge
    // A falling edge right after time zero clears every flop at once, whatever value it powered up with.
    initial begin
        #(0.1);
        rst_n = 1'b0;
    end

    // Clear the lone slice at once and leave it released with its clock stopped
    initial begin
        #(0.1);
        lone_rst_n = 1'b0;
        #(0.9);
        lone_rst_n = 1'b1;
    end

    always @(posedge clk_core) begin
        cycle++;
        core_edge_time = $realtime;
        status_history[cycle % 64] = model.status();

        // Release the pulse-sync strobe
        if (sync_fall_countdown > 0) begin
            sync_fall_countdown--;
            if (sync_fall_countdown == 0) begin
                smp_sync <= #(sync_delay_ns) 1'b0;
            end
        end

        sample_edge_now = (edge_countdown == 0);
        if (sample_edge_now) begin
            edge_countdown = 3 + stretch_cycles;
            stretch_cycles = 0;
            sample_index++;
            sample_edge_time = $realtime;
            sample_edge_cycle = cycle;
            on_sample_edge(sample_index);

            // Take a restart at the first sample edge after its write, and judge the frame port one edge later
            if (restart_after_cycle >= 0 && cycle > restart_after_cycle) begin
                restart_after_cycle = -1;
                restart_cut_armed = 1;
                note($sformatf("restart taken at edge %0d", sample_index));
            end
        end else begin
            edge_countdown--;
        end
    end

    task automatic on_sample_edge(int n);
        logic [127:0] data;
        bit valid;
        int index;
        real data_delay_ns;

        observe_beams(n);
        observe_frames(n);

        // Launch pulse sync one core cycle after this edge
        if (pulse_requested) begin
            launch_pulse(n);
            pulse_requested = 0;
        end

        // Launch this edge's sample set
        if (n >= steady_from && n <= steady_to) begin
            data = steady_data;
        end else if (data_mode == DATA_FULLSCALE) begin
            data = {8{16'h8080}};
        end else begin
            data = {$urandom, $urandom, $urandom, $urandom};
        end
        valid = !invalid_set.exists(n);
        index = model.add_sample(data, valid);
        if (index != n) begin
            fail($sformatf("bench: sample log at %0d, edge %0d", index, n));
        end
        data_delay_ns = 0.5 + real'($urandom_range(0, 98)) / 10.0;
        smp_data <= #(data_delay_ns) data;
        smp_valid <= #(data_delay_ns) valid;
        model.step(n);

        frm_ready <= #(2.0) next_ready();
    endtask

    task automatic launch_pulse(int n);
        pulse_kind_t kind;
        if (sync_fall_countdown != 0) begin
            fail("bench: pulse sync requested before the previous strobe ended");
        end
        kind = pulse_held ? PULSE_IGNORED : model.pulse(n, phase_match);
        pulse_held = 0;
        sync_delay_ns = pulse_delay_ns;
        smp_sync <= #(sync_delay_ns) 1'b1;
        sync_fall_countdown = pulse_width;
        last_pulse_edge = n;
        last_pulse_kind = kind;

        // Alignment makes clk_smp rise on E8, so the first aligned capture is edge n+2
        if (kind == PULSE_ALIGN || kind == PULSE_REALIGN || kind == PULSE_ABANDON) begin
            phase_match = 1;
            stream_check_on = 1;
            stream_check_from = n + 1 + BEAM_DELAY_EDGES;
            phase_check_on = 1;
            phase_check_from = n + 2;
            link_on = 1;
        end
        if (kind == PULSE_ALIGN) begin
            beam_low_until = n + 2;
        end
        if (kind == PULSE_REALIGN || kind == PULSE_ABANDON) begin
            schedule_shifted = 1;
        end
        if (kind == PULSE_START) begin
            schedule_shifted = 0;
        end
        if (kind == PULSE_AMBIGUOUS) begin
            fail($sformatf("bench: pulse sync at edge %0d falls where the outcome is not specified", n));
        end
        note($sformatf("pulse sync at edge %0d, %0.1f ns, %0d cycles wide: %s", n, sync_delay_ns,
                       pulse_width, pulse_name(kind)));
    endtask

    // Pulse-sync capture window at the port (multicycle 2 into one core flop)
    always @(smp_sync) begin
        if (sync_watch) begin
            real since_edge;
            real since_sample_edge;
            since_edge = $realtime - core_edge_time;
            since_sample_edge = $realtime - sample_edge_time;
            if (since_edge < 6.0 - period_ns - 0.001 || since_edge > 10.3 - period_ns + 0.001) begin
                fail($sformatf("smp_sync changed %0.3f ns after a core edge, outside the capture window", since_edge));
            end
            if (smp_sync && (since_sample_edge < 5.999 || since_sample_edge > 10.301)) begin
                fail($sformatf("smp_sync rose %0.3f ns after the sample edge", since_sample_edge));
            end
        end
    end

    // Output sampling between core edges

    always @(negedge clk_core) begin
        seen_beam_data = beam_data;
        seen_beam_valid = beam_valid;
        seen_frm_data = frm_data;
        seen_frm_valid = frm_valid;
        seen_frm_start = frm_start;
        seen_frm_end = frm_end;
        seen_frm_ready = frm_ready;

        // Check that no port accepts a transfer in reset
        if (!rst_n) begin
            reset_applied = 1;
        end
        if (!rst_n) begin
            if (beam_valid || frm_valid || reg_ack) begin
                fail($sformatf("transfer during reset: beam_valid %0b frm_valid %0b reg_ack %0b",
                               beam_valid, frm_valid, reg_ack));
            end
            if (beam_data != '0 || beam_phase || frm_phase) begin
                fail($sformatf("in reset: beam_data %h beam_phase %0b frm_phase %0b", beam_data, beam_phase,
                               frm_phase));
            end
        end

        // Check that frm_valid stays low while no frame is due, aligned or not
        if (reset_applied && rst_n && frm_valid && word_in_frame == 0 && model.frame_words.size() == 0) begin
            if (!stray_valid_seen) begin
                fail($sformatf("frm_valid high in cycle %0d with no frame due", cycle));
            end
            stray_valid_seen = 1;
        end else begin
            stray_valid_seen = 0;
        end

        check_phase_outputs();
    end

    task automatic check_phase_outputs();
        bit beam_toggle;
        bit frm_toggle;
        if (!rst_n) begin
            phase_tracking = 0;
            return;
        end
        if (!phase_tracking) begin
            phase_tracking = 1;
            last_beam_phase = beam_phase;
            last_frm_phase = frm_phase;
            last_toggle_cycle = -100;
            return;
        end
        beam_toggle = (beam_phase != last_beam_phase);
        frm_toggle = (frm_phase != last_frm_phase);
        last_beam_phase = beam_phase;
        last_frm_phase = frm_phase;

        if (beam_toggle != frm_toggle) begin
            fail($sformatf("beam_phase toggled %0b but frm_phase %0b in cycle %0d", beam_toggle, frm_toggle, cycle));
        end
        if (beam_toggle) begin
            if (cycle - last_toggle_cycle < 4) begin
                fail($sformatf("clk_smp edges %0d core cycles apart (cycle %0d)", cycle - last_toggle_cycle, cycle));
            end
            if (first_toggle_after_reset < 0) begin
                first_toggle_after_reset = cycle - release_cycle;
            end
            last_toggle_cycle = cycle;
        end
        if (phase_check_on && sample_index >= phase_check_from) begin
            if (sample_edge_now && !beam_toggle) begin
                fail($sformatf("no clk_smp edge at neighbor sample edge %0d", sample_index));
            end
            if (!sample_edge_now && beam_toggle) begin
                fail($sformatf("clk_smp edge off the neighbor sample edges, cycle %0d after edge %0d",
                               cycle, sample_index));
            end
            if (sample_edge_now) begin
                sample_edges_checked++;
            end
        end
    endtask

    // Recorder on the beam stream

    task automatic observe_beams(int n);
        int set_index;
        logic [95:0] expected;
        observed_beam.push_back(seen_beam_data);
        observed_valid.push_back(seen_beam_valid);
        if (!rst_n || !reset_applied) begin
            return;
        end
        if (!seen_beam_valid && seen_beam_data != '0) begin
            fail($sformatf("beam_data not zero with beam_valid low at edge %0d", n));
        end
        if (n <= beam_low_until && seen_beam_valid) begin
            fail($sformatf("beam_valid high before the first alignment completed (edge %0d)", n));
        end

        // Check the steady span, whatever edge captured each of its sets
        // Every set launched from steady_from to steady_to is the same, so a set captured at a misaligned
        // edge has a known value too. The first and last edges of the span are left as margin.
        if (n >= steady_from + BEAM_DELAY_EDGES + 1 && n <= steady_to + BEAM_DELAY_EDGES - 1) begin
            expected = beamform(steady_data, 1'b1, model.active);
            if (!seen_beam_valid || seen_beam_data != expected) begin
                fail($sformatf("steady beams at edge %0d: valid %0b%s, expected%s", n, seen_beam_valid,
                               beam_text(seen_beam_data), beam_text(expected)));
            end else begin
                steady_beams_checked++;
            end
        end

        if (!stream_check_on || n < stream_check_from) begin
            return;
        end
        set_index = n - BEAM_DELAY_EDGES;
        if (set_index < 0 || !model.stream_check[set_index]) begin
            return;
        end
        expected = model.expected_beam(set_index);
        if (seen_beam_valid != model.sample_valid[set_index] || seen_beam_data != expected) begin
            fail($sformatf("beam of set %0d at edge %0d: valid %0b%s, expected valid %0b%s", set_index, n,
                           seen_beam_valid, beam_text(seen_beam_data), model.sample_valid[set_index],
                           beam_text(expected)));
        end else begin
            beams_checked++;
        end
    endtask

    // Find the pin-to-pin latency from the recorded stream
    function automatic int measure_latency(int from_edge, int count);
        for (int delay = 2; delay <= 10; delay++) begin
            int hits;
            int compared;
            hits = 0;
            compared = 0;
            for (int n = from_edge; n < from_edge + count; n++) begin
                int set_index;
                set_index = n - delay;
                if (n < observed_beam.size() && set_index >= 0 && model.stream_check[set_index]
                    && model.sample_valid[set_index] && model.expected_beam(set_index) != '0) begin
                    compared++;
                    if (observed_valid[n] && observed_beam[n] == model.expected_beam(set_index)) begin
                        hits++;
                    end
                end
            end
            if (compared >= count / 2 && hits == compared) begin
                return delay - 2;
            end
        end
        return -1;
    endfunction

    // Link block on the frame port

    function automatic bit next_ready();
        if (ready_low_left > 0) begin
            ready_low_left--;
            return 1'b0;
        end
        case (ready_mode)
            READY_LOW: return 1'b0;
            READY_RANDOM: return ($urandom_range(0, 99) < ready_percent);
            READY_BURSTS: begin
                if ($urandom_range(0, 99) < 100 - ready_percent) begin
                    ready_low_left = $urandom_range(0, 7);
                    return 1'b0;
                end
                return 1'b1;
            end
            default: return 1'b1;
        endcase
    endfunction

    task automatic reset_link();
        hold_pending = 0;
        word_in_frame = 0;
        restart_cut_armed = 0;
        cut_after_frame = 0;
        restart_after_cycle = -1;
        stray_valid_seen = 0;
        link_on = 0;
    endtask

    task automatic observe_frames(int n);
        logic [65:0] word;
        bit header_offered;
        if (!rst_n || !link_on) begin
            hold_pending = 0;
            return;
        end
        word = {seen_frm_start, seen_frm_end, seen_frm_data};
        header_offered = seen_frm_valid && seen_frm_start;

        // Check that the first header is offered 42 periods after the last sample's launch
        if (header_offered && model.frame_words.size() > 0 && header_checked_for != model.last_window_last) begin
            header_checked_for = model.last_window_last;
            if (!schedule_shifted && n != model.last_window_last + 43) begin
                fail($sformatf("first header offered at edge %0d, %0d periods after the last sample's launch, expected 42",
                               n - 1, n - 1 - model.last_window_last));
            end else if (!schedule_shifted) begin
                note($sformatf("first header offered 42 periods after the last sample's launch (edge %0d)", n - 1));
            end
        end

        // Check the stall rules
        if (hold_pending) begin
            if (!seen_frm_valid) begin
                fail($sformatf("frm_valid fell at edge %0d before its word was taken", n));
            end else if (word != held_word) begin
                fail($sformatf("frame word changed at edge %0d while frm_ready was low", n));
            end
        end
        hold_pending = seen_frm_valid && !seen_frm_ready;
        held_word = word;

        if (seen_frm_valid && word_in_frame == 0 && model.frame_words.size() == 0) begin
            hold_pending = 0;
        end else if (seen_frm_valid && seen_frm_ready) begin
            accept_word(n);
        end else if (!seen_frm_valid && seen_frm_ready && words_in_readout > 0 && model.frame_words.size() > 0) begin
            readout_bubbles++;
        end

        // Let the frame in progress finish after a restart, then expect silence
        if (restart_cut_armed) begin
            restart_cut_armed = 0;
            if (word_in_frame > 0 || header_offered) begin
                cut_after_frame = 1;
                model.finishing = 1;
                note($sformatf("restart seen at edge %0d, frame pair %0d gate %0d to complete", n,
                               word_in_frame > 0 ? frame_pair : int'(seen_frm_data[11:8]),
                               word_in_frame > 0 ? frame_gate : int'(seen_frm_data[5:0])));
            end else begin
                model.frame_words.delete();
                note($sformatf("restart seen at edge %0d between frames", n));
            end
        end
    endtask

    task automatic accept_word(int n);
        logic [63:0] expected;
        bit last;
        last = (word_in_frame == model.lags);
        if ((word_in_frame == 0) != seen_frm_start) begin
            fail($sformatf("frm_start %0b on word %0d of a frame (edge %0d)", seen_frm_start, word_in_frame, n));
        end
        if (last != seen_frm_end) begin
            fail($sformatf("frm_end %0b on word %0d of a frame (edge %0d)", seen_frm_end, word_in_frame, n));
        end
        expected = model.frame_words.pop_front();
        if (words_in_readout == 0) begin
            readout_first_edge = n;
            model.readout_started();
            note($sformatf("readout of BSN %0d starts at edge %0d", expected[63:32], n));
        end
        words_in_readout++;
        if (word_in_frame == 0) begin
            frame_pair = int'(expected[11:8]);
            frame_gate = int'(expected[5:0]);
        end
        if (seen_frm_data != expected) begin
            if (word_in_frame == 0) begin
                fail($sformatf("header %h, expected %h (pair %0d gate %0d)", seen_frm_data, expected, frame_pair,
                               frame_gate));
            end else begin
                fail($sformatf("pair %0d gate %0d lag %0d: I %0d Q %0d, expected I %0d Q %0d", frame_pair,
                               frame_gate, word_in_frame - 1, $signed(seen_frm_data[63:32]),
                               $signed(seen_frm_data[31:0]), $signed(expected[63:32]), $signed(expected[31:0])));
            end
        end else if (word_in_frame > 0) begin
            lag_words_verified++;
            lag_products_verified += GATE_SAMPLES * model.readout_pulses;
            if (frame_gate == 0 && word_in_frame == 1) begin
                first_lag_word[frame_pair] = seen_frm_data;
            end
        end

        if (last) begin
            word_in_frame = 0;
            frames_in_readout++;
            if (cut_after_frame) begin
                cut_after_frame = 0;
                model.finishing = 0;
                model.frame_words.delete();
                note($sformatf("frame in progress completed at edge %0d after restart", n));
            end else if (model.frame_words.size() == 0) begin
                readout_last_edge = n;
                readouts_done++;
                model.readout_done(n);
                note($sformatf("readout complete at edge %0d: %0d frames in %0d periods, %0d gaps", n,
                               frames_in_readout, n - readout_first_edge + 1, readout_bubbles));
            end
        end else begin
            word_in_frame++;
        end
    endtask

    // Register-port controller

    always @(reg_rdata) begin
        rdata_change_time = $realtime;
    end

    // Wake on every change of reg_ack, so the caller sees the time of the change
    task automatic wait_ack(logic level, int limit, output bit ok);
        for (int i = 0; i < limit && reg_ack != level; i++) begin
            @(reg_ack or posedge clk_core);
        end
        ok = (reg_ack == level);
    endtask

    task automatic reg_access(bit write, logic [7:0] addr, logic [15:0] wdata, output logic [15:0] rdata,
                              input real setup_ns = -1.0, input bit quick = 0);
        realtime ack_time;
        realtime req_rise_time;
        realtime req_fall_time;
        realtime first_edge_time;
        int edges;
        bit edge_clear;
        bit ok;
        reg_addr = addr;
        reg_write = write;
        reg_wdata = wdata;
        if (setup_ns < 0.0) begin
            setup_ns = 0.5 + real'($urandom_range(0, 145)) / 10.0;
        end
        #(setup_ns);
        reg_req = 1'b1;
        req_rise_time = $realtime;
        first_edge_time = core_edge_time + period_ns;
        edge_clear = (req_rise_time - core_edge_time > 0.01);

        // Note C0, and the edge C0 + 5 at which a restart takes effect
        request_edge_cycle = cycle + 1;
        if (write && addr == ADDR_CONTROL && wdata[1]) begin
            restart_after_cycle = request_edge_cycle + 5;
        end
        wait_ack(1'b1, 400, ok);
        if (!ok) begin
            fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", addr));
            reg_req = 1'b0;
            rdata = 'x;
            return;
        end
        ack_time = $realtime;
        if (ack_time - req_rise_time > 17.0 * period_ns + 0.001) begin
            fail($sformatf("reg_ack rose %0.3f ns after reg_req (address %h)", ack_time - req_rise_time, addr));
        end

        // Check that reg_ack rises exactly eleven core edges after the first stage sees the request
        // A request that rises within 10 ps of a core edge is left out, because the edge that sees it is undecided.
        edges = int'((ack_time - first_edge_time) / period_ns);
        if (edge_clear && edges != 11) begin
            fail($sformatf("reg_ack rose at C0 + %0d, expected C0 + 11 (address %h)", edges, addr));
        end

        // Check the read data settled four core cycles before the acknowledge
        if (!write && ack_time - rdata_change_time < 4.0 * period_ns - 0.001) begin
            fail($sformatf("reg_rdata changed %0.3f ns before reg_ack rose (address %h)", ack_time - rdata_change_time,
                           addr));
        end
        if (write) begin
            model.reg_write(addr, wdata);
        end

        // Sample the data after the port's full return budget
        // A quick access takes the shortest waits, so that a test can place the next one to the core cycle.
        #(quick ? 1.0 : 1.0 + real'($urandom_range(0, 190)) / 10.0);
        if (!write && rdata_change_time > ack_time) begin
            fail($sformatf("reg_rdata changed while reg_ack was high (address %h)", addr));
        end
        rdata = reg_rdata;

        // Release the held lines once the acknowledge is seen
        reg_addr = 8'($urandom);
        reg_wdata = 16'($urandom);
        reg_write = 1'($urandom);
        #(quick ? 0.5 : 0.5 + real'($urandom_range(0, 40)) / 10.0);
        reg_req = 1'b0;
        req_fall_time = $realtime;
        first_edge_time = core_edge_time + period_ns;
        edge_clear = (req_fall_time - core_edge_time > 0.01);
        wait_ack(1'b0, 400, ok);
        edges = int'(($realtime - first_edge_time) / period_ns);
        if (!ok) begin
            fail($sformatf("reg_ack stuck high after %s of address %h", write ? "write" : "read", addr));
        end else if (edge_clear && edges != 2) begin
            fail($sformatf("reg_ack fell at C0 + %0d after reg_req fell, expected C0 + 2 (address %h)", edges, addr));
        end
        if (!write && rdata_change_time > ack_time && rdata_change_time < $realtime) begin
            fail($sformatf("reg_rdata changed before reg_ack fell (address %h)", addr));
        end
        reg_accesses++;
        #(quick ? 1.0 : 1.0 + real'($urandom_range(0, 100)) / 10.0);
    endtask

    task automatic reg_write_word(logic [7:0] addr, logic [15:0] data, input real setup_ns = -1.0, input bit quick = 0);
        logic [15:0] unused;
        reg_access(1'b1, addr, data, unused, setup_ns, quick);
    endtask

    task automatic reg_check(logic [7:0] addr, string what = "");
        logic [15:0] value;
        logic [15:0] expected;
        reg_access(1'b0, addr, 16'h0000, value);
        expected = model.reg_read(addr);
        if (value !== expected) begin
            fail($sformatf("register %h %s reads %h, expected %h", addr, what, value, expected));
        end
    endtask

    // Read STATUS and compare it with the model as it stood in the cycle before C0 + 6, which registers the read
    task automatic status_check(string what, input real setup_ns = -1.0);
        logic [15:0] value;
        logic [15:0] expected;
        longint sampled;
        reg_access(1'b0, ADDR_STATUS, 16'h0000, value, setup_ns);
        sampled = request_edge_cycle + 6;
        expected = status_history[sampled % 64];
        if (value !== expected) begin
            fail($sformatf("STATUS %s reads %h, expected %h (registered at core edge %0d)", what, value, expected,
                           sampled));
        end else begin
            note($sformatf("STATUS %s reads %h", what, value));
        end
    endtask

    // Wait for the negedge that follows core edge count after sample edge target
    task automatic wait_after_edge(int target, int count);
        wait_until_edge(target);
        if (sample_index != target || cycle > sample_edge_cycle + count) begin
            fail($sformatf("bench: core edge %0d after sample edge %0d already passed", count, target));
        end
        while (cycle < sample_edge_cycle + count) begin
            @(negedge clk_core);
        end
    endtask

    task automatic write_config(xcor_config_t cfg, bit changes_only = 0);
        for (int m = 0; m < BEAMS; m++) begin
            for (int k = 0; k < 4; k++) begin
                if (!changes_only || cfg.weight[m][k] != model.staging.weight[m][k]) begin
                    reg_write_word(ADDR_WEIGHT + 8'(4 * m + k), {4'h0, cfg.weight[m][k]});
                end
            end
        end
        for (int p = 0; p < PAIRS; p++) begin
            if (!changes_only || cfg.pair_a[p] != model.staging.pair_a[p] || cfg.pair_b[p] != model.staging.pair_b[p]) begin
                reg_write_word(ADDR_PAIR + 8'(p), {9'h000, cfg.pair_a[p], 1'b0, cfg.pair_b[p]});
            end
        end
        reg_write_word(ADDR_INT_LENGTH, cfg.int_length);
        reg_write_word(ADDR_GATE_START, cfg.gate_start);
        reg_write_word(ADDR_SHIFT, {12'h000, cfg.shift});
    endtask

    task automatic commit();
        reg_write_word(ADDR_CONTROL, CONTROL_COMMIT);
        reg_check(ADDR_STATUS, "after commit");
    endtask

    function automatic xcor_config_t random_config(int shift, int gate_start, int int_length);
        xcor_config_t cfg;
        cfg = reset_config(model.lags);
        for (int m = 0; m < BEAMS; m++) begin
            for (int k = 0; k < 4; k++) begin
                cfg.weight[m][k] = 12'($urandom);
            end
        end
        for (int p = 0; p < PAIRS; p++) begin
            cfg.pair_a[p] = 3'($urandom);
            cfg.pair_b[p] = 3'($urandom);
        end
        cfg.shift = 4'(shift);
        cfg.gate_start = 16'(gate_start);
        cfg.int_length = 16'(int_length);
        return cfg;
    endfunction

    // Sequencing tasks

    task automatic wait_edges(int count);
        int target;
        target = sample_index + count;
        while (sample_index < target) begin
            @(negedge clk_core);
        end
    endtask

    task automatic wait_until_edge(int target);
        while (sample_index < target) begin
            @(negedge clk_core);
        end
    endtask

    task automatic pulse(real delay_ns, int width, pulse_kind_t expected, output int edge_index);
        pulse_delay_ns = delay_ns;
        pulse_width = width;
        pulse_requested = 1;
        while (pulse_requested) begin
            @(negedge clk_core);
        end
        edge_index = last_pulse_edge;
        if (last_pulse_kind != expected) begin
            fail($sformatf("bench: pulse sync at edge %0d taken as %s, planned as %s", edge_index,
                           pulse_name(last_pulse_kind), pulse_name(expected)));
        end
    endtask

    function automatic int window_periods();
        return effective_gate_start(int'(model.integration.gate_start), model.lags) + GATES * GATE_SAMPLES;
    endfunction

    // Start the next window a little after the current one has ended
    task automatic pulse_after_window(int window_edge, real delay_ns, pulse_kind_t expected, output int edge_index);
        wait_until_edge(window_edge + window_periods() + 24);
        pulse(delay_ns, 4, expected, edge_index);
    endtask

    task automatic wait_readout(int done_count);
        int limit;
        limit = sample_index + 40000;
        while (readouts_done == done_count && sample_index < limit) begin
            @(negedge clk_core);
        end
        if (readouts_done == done_count) begin
            fail($sformatf("readout did not complete, %0d frames received", frames_in_readout));
        end
    endtask

    task automatic begin_readout_count();
        frames_in_readout = 0;
        words_in_readout = 0;
        readout_bubbles = 0;
    endtask

    task automatic assert_reset();
        #(0.37 * period_ns);
        rst_n = 1'b0;
        model.reset();
        reset_link();
        phase_match = 0;
        stream_check_on = 0;
        phase_check_on = 0;
        beam_low_until = 32'h7fffffff;
        note("rst_n asserted");
    endtask

    task automatic release_reset();
        rst_n = 1'b1;
        release_cycle = cycle;
        first_toggle_after_reset = -1;
    endtask

    // Reset asynchronously; release so that the neighbor edge falls offset cycles after it
    task automatic apply_reset(int low_cycles, int release_offset);
        assert_reset();
        repeat (low_cycles) begin
            @(negedge clk_core);
        end
        while (!sample_edge_now) begin
            @(negedge clk_core);
        end
        repeat (release_offset) begin
            @(negedge clk_core);
        end
        #(0.7);
        release_reset();
        note($sformatf("rst_n released %0d core cycles after a sample edge", release_offset));
        wait_release_edges(RELEASE_EDGES);
    endtask

    // Wait for the negedge that follows core edge count after rst_n rose
    task automatic wait_release_edges(int count);
        while (cycle < release_cycle + count) begin
            @(negedge clk_core);
        end
    endtask

    // Release reset so that the strobe is already high at release and must be ignored
    // rst_n rises 1.03 ns before a strobe launched 10.3 ns after its sample edge, so the strobe is high at both
    // synchronizer edges.
    task automatic reset_with_held_strobe();
        assert_reset();
        repeat (6) begin
            @(negedge clk_core);
        end
        while (edge_countdown != 0) begin
            @(negedge clk_core);
        end
        pulse_delay_ns = 10.3;
        pulse_width = 4;
        pulse_held = 1;
        pulse_requested = 1;
        @(negedge clk_core);
        @(negedge clk_core);
        #(0.7);
        release_reset();
        note("rst_n released in the core cycle in which smp_sync rises");
    endtask

    // Release reset so that the strobe rises in the first core cycle after release
    // The neighbor's sample edge is the core edge before release, so a strobe 6.0 to 10.3 ns after it rises
    // 0.29 to 4.59 ns after release.
    task automatic reset_with_early_strobe(real delay_ns);
        assert_reset();
        repeat (6) begin
            @(negedge clk_core);
        end
        while (edge_countdown != RELEASE_EDGES - 2) begin
            @(negedge clk_core);
        end
        pulse_delay_ns = delay_ns;
        pulse_width = 3;
        pulse_requested = 1;
        #(0.7);
        release_reset();
        note("rst_n released so that the strobe's sample edge is the core edge before release");
        while (pulse_requested) begin
            @(negedge clk_core);
        end
        if (last_pulse_kind != PULSE_ALIGN) begin
            fail("bench: strobe in the first cycle after release not planned as the aligning pulse");
        end
    endtask

    // Raise a request that the port must ignore, then lower it after 40 core cycles
    task automatic held_request(string what);
        bit ok;
        reg_req = 1'b1;
        repeat (40) begin
            @(negedge clk_core);
            if (reg_ack) begin
                fail($sformatf("reg_ack rose for a request %s", what));
                break;
            end
        end
        reg_req = 1'b0;
        wait_ack(1'b0, 400, ok);
        repeat (10) begin
            @(negedge clk_core);
            if (reg_ack) begin
                fail($sformatf("reg_ack rose after a request %s was lowered", what));
                break;
            end
        end
    endtask

    task automatic start_run(int release_offset);
        logic [15:0] lags_value;
        apply_reset(8, release_offset);
        reg_access(1'b0, ADDR_LAGS, 16'h0000, lags_value);
        if (lags_value < 6 || lags_value > 8) begin
            fail($sformatf("LAGS reads %0d", lags_value));
            lags_value = 8;
        end
        model.set_lags(int'(lags_value));
        note($sformatf("LAGS %0d", lags_value));
        reg_check(ADDR_ID, "ID");
    endtask

    task automatic align(real delay_ns = 6.0);
        int edge_index;
        pulse(delay_ns, 4, PULSE_ALIGN, edge_index);
        wait_edges(10);
    endtask

    task automatic check_counters();
        reg_check(ADDR_STATUS, "STATUS");
        reg_check(ADDR_BSN_LOW, "BSN_LOW");
        reg_check(ADDR_BSN_HIGH, "BSN_HIGH");
        reg_check(ADDR_MISMATCH_COUNT, "MISMATCH_COUNT");
        reg_check(ADDR_DROP_COUNT, "DROP_COUNT");
        reg_check(ADDR_OVERLAP_COUNT, "OVERLAP_COUNT");
    endtask

    // Runs

    task automatic test_workload();
        xcor_config_t cfg;
        int first_edge;
        int second_edge;
        int latency;
        real products_per_set;

        start_run(0);
        cfg = random_config(8, 10, 2);
        cfg.pair_a[0] = 3'd3;
        cfg.pair_b[0] = 3'd3;
        cfg.pair_a[9] = 3'd6;
        cfg.pair_b[9] = 3'd6;
        write_config(cfg);
        commit();
        ready_mode = READY_HIGH;

        align(6.0);
        pulse(10.3, 4, PULSE_START, first_edge);
        wait_edges(200);
        check_counters();
        pulse_after_window(first_edge, 6.0, PULSE_NEXT, second_edge);
        begin_readout_count();
        wait_readout(0);
        check_counters();

        latency = measure_latency(first_edge + 12, 64);
        if (latency != 3) begin
            fail($sformatf("beam latency measured as %0d sample periods", latency));
        end
        if (readout_bubbles != 0) begin
            fail($sformatf("%0d idle periods in the readout with frm_ready high", readout_bubbles));
        end
        products_per_set = real'(lag_products_verified) / real'(model.sets_integrated);
        $display("FIGURE lags %0d", model.lags);
        $display("FIGURE lag_products_per_set %0.1f", products_per_set);
        $display("FIGURE beam_latency_periods %0d", latency);
        note($sformatf("%0d lag words verified, %0d sets integrated, readout of %0d words in %0d periods",
                       lag_words_verified, model.sets_integrated, words_in_readout,
                       readout_last_edge - readout_first_edge + 1));
    endtask

    task automatic test_reset();
        xcor_config_t cfg;
        int edge_index;
        bit ok;

        start_run(0);
        cfg = random_config(7, 8, 1);
        write_config(cfg);
        commit();
        ready_mode = READY_HIGH;
        align(10.3);
        pulse(6.0, 4, PULSE_START, edge_index);

        // Reset in the middle of gate 20
        wait_until_edge(edge_index + 8 + 16 * 20 + 5);
        apply_reset(5, 1);

        // Write in the first core cycle after release
        wait_release_edges(RELEASE_EDGES);
        reg_write_word(ADDR_GATE_START, 16'd12, 0.5);
        reg_check(ADDR_GATE_START, "written in the first cycle after release");
        reg_check(ADDR_ID, "ID");
        check_counters();

        cfg = random_config(9, 12, 1);
        write_config(cfg);
        commit();
        align(6.0);
        pulse(10.3, 4, PULSE_START, edge_index);
        begin_readout_count();
        while (frames_in_readout < 300) begin
            @(negedge clk_core);
        end

        // Hold a read request through a reset in mid-readout
        reg_addr = ADDR_ID;
        reg_write = 1'b0;
        #(2.0);
        reg_req = 1'b1;
        wait_ack(1'b1, 400, ok);
        if (!ok) begin
            fail("no reg_ack before the mid-readout reset");
        end
        apply_reset(5, 2);
        held_request("held through reset");
        reg_check(ADDR_ID, "ID after the held request");
        check_counters();

        // Run a complete integration over the stale accumulators
        cfg = random_config(8, 9, 1);
        cfg.pair_a[4] = 3'd2;
        cfg.pair_b[4] = 3'd2;
        write_config(cfg);
        commit();
        align(10.3);
        pulse(6.0, 4, PULSE_START, edge_index);
        begin_readout_count();
        wait_readout(0);
        check_counters();

        // Strobe and request that are already high at release
        reg_addr = ADDR_STATUS;
        reg_write = 1'b0;
        reset_with_held_strobe();
        #(0.4);
        held_request("raised before the first core edge after rst_n");
        wait_edges(4);
        check_counters();
        align(6.0);
        check_counters();
    endtask

    task automatic test_release();
        real delays[2];
        start_run(2);
        delays = '{6.0, 10.3};
        foreach (delays[i]) begin
            reg_write_word(ADDR_SHIFT, 16'(i + 5));

            // Strobe in the first core cycle after release
            // A request raised in the core cycle before release may be taken or ignored, so none is raised here.
            reset_with_early_strobe(delays[i]);
            wait_edges(12);
            check_counters();
            reg_check(ADDR_SHIFT, "SHIFT after reset");
        end
    endtask

    task automatic shift_lone_slice(int cycles);
        lone_rst_n = 1'b0;
        #(5.0);
        lone_rst_n = 1'b1;
        note($sformatf("lone slice in shift mode for %0d scan_clk cycles, smp_phase 1, 3, 1, 3", cycles));
        for (int i = 0; i < cycles; i++) begin
            lone_phase = (i % 2 == 0) ? 2'd1 : 2'd3;
            lone_scan_in = 2'($urandom);
            #(20.0);
            lone_clk = 1'b1;
            #(20.0);
            lone_clk = 1'b0;
        end
    endtask

    task automatic test_testmode();
        logic expected;

        // Hold reset with scan_clk as the root clock
        // scan_en stays low, so a netlist with scan flops captures as the RTL does.
        assert_reset();
        test_mode = 1'b1;
        scan_clock_on = 1;
        repeat (4) begin
            @(posedge scan_clk);
        end

        // Release between scan_clk edges, with the synchronizer bypassed
        @(negedge scan_clk);
        #(5.0);
        release_reset();
        note("rst_n released in test mode");
        expected = 1'b0;
        for (int i = 0; i < 12; i++) begin
            @(posedge scan_clk);
            #(2.0);
            expected = ~expected;
            if (beam_phase !== expected || frm_phase !== expected) begin
                fail($sformatf("scan_clk edge %0d after release in test mode: beam_phase %b frm_phase %b, expected %b",
                               i + 1, beam_phase, frm_phase, expected));
            end
        end

        // Assert reset between scan_clk edges, which must clear the outputs without a clock
        @(negedge scan_clk);
        #(3.0);
        rst_n = 1'b0;
        #(1.0);
        if (beam_phase !== 1'b0 || frm_phase !== 1'b0) begin
            fail("phase outputs not cleared at once by rst_n in test mode");
        end
        assert_reset();
        repeat (3) begin
            @(posedge scan_clk);
        end

        // Shift the lone slice with smp_phase stepping between odd values, as shift data can
        // Every clock gate passes every edge in test mode, so no clk_acc spacing may be checked.
        shift_lone_slice(24);

        // Return to functional mode inside reset
        test_mode = 1'b0;
        note("test mode off");
        start_run(1);
        reg_write_word(ADDR_INT_LENGTH, 16'd3);
        align(10.3);
        if (first_toggle_after_reset != RELEASE_EDGES + 4) begin
            fail($sformatf("first clk_smp edge %0d core edges after rst_n rose, expected %0d", first_toggle_after_reset,
                           RELEASE_EDGES + 4));
        end
        check_counters();
        reg_check(ADDR_INT_LENGTH, "INT_LENGTH");
    endtask

    task automatic test_restart();
        xcor_config_t cfg;
        int edge_index;
        int last_sample;

        start_run(0);
        cfg = random_config(8, 9, 1);
        write_config(cfg);
        commit();
        ready_mode = READY_HIGH;
        align(6.0);

        // Restart in mid-window
        pulse(10.3, 4, PULSE_START, edge_index);
        wait_until_edge(edge_index + 9 + 16 * 30 + 7);
        reg_write_word(ADDR_CONTROL, CONTROL_RESTART);
        wait_edges(20);
        check_counters();

        // Complete an integration so that BSN moves on
        pulse(6.0, 4, PULSE_START, edge_index);
        begin_readout_count();
        wait_readout(0);
        check_counters();

        // Restart in mid-readout with a frame stalled half way
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        pulse(10.3, 4, PULSE_START, edge_index);
        begin_readout_count();
        while (!(frames_in_readout >= 150 && word_in_frame == 4)) begin
            @(negedge clk_core);
        end
        ready_mode = READY_LOW;
        wait_edges(6);
        reg_write_word(ADDR_CONTROL, CONTROL_RESTART);
        wait_edges(12);
        ready_mode = READY_RANDOM;
        wait_edges(400);
        if (cut_after_frame || model.frame_words.size() != 0) begin
            fail("the frame in progress at restart did not complete");
        end
        note($sformatf("%0d frames before the restart took effect", frames_in_readout));
        check_counters();

        // Restart twice on the last frame, held by frm_ready low, and drop a strobe while it waits
        ready_mode = READY_HIGH;
        pulse(6.0, 4, PULSE_START, edge_index);
        begin_readout_count();
        while (!(frames_in_readout == PAIRS * GATES - 1 && word_in_frame == 3)) begin
            @(negedge clk_core);
        end
        ready_mode = READY_LOW;
        reg_write_word(ADDR_CONTROL, CONTROL_RESTART);
        wait_edges(2);
        reg_write_word(ADDR_CONTROL, CONTROL_RESTART);
        wait_edges(2);
        status_check("with the last frame held after two restarts");
        pulse(10.3, 4, PULSE_DROP, edge_index);
        wait_edges(4);
        ready_mode = READY_HIGH;
        wait_edges(20);
        if (cut_after_frame || model.frame_words.size() != 0) begin
            fail("the last frame did not complete after two restarts");
        end
        check_counters();

        // Restart at L + 40, after the drain wait and before the first header at L + 42
        // The framer is idle from the edge that takes it, so a strobe at L + 44 starts an integration with BSN 0.
        pulse(10.3, 4, PULSE_START, edge_index);
        last_sample = model.window_last;
        begin_readout_count();
        wait_until_edge(last_sample + 38);
        reg_write_word(ADDR_CONTROL, CONTROL_RESTART, 0.5, 1);
        fork
            status_check("after a restart before the first header", 0.5);
            begin
                wait_until_edge(last_sample + 43);
                pulse(6.0, 4, PULSE_START, edge_index);
            end
        join

        // Restart at L + 48, while frame 0 is on the port
        // Frame 0 finishes and its last word transfers at L + 51. STATUS registered at L + 53 shows the
        // framer idle, and a strobe at L + 54 starts an integration with BSN 0.
        last_sample = model.window_last;
        wait_until_edge(last_sample + 46);
        reg_write_word(ADDR_CONTROL, CONTROL_RESTART, 0.5, 1);
        wait_after_edge(last_sample + 51, 1);
        fork
            status_check("after frame 0 finished behind a restart", 0.5);
            begin
                wait_until_edge(last_sample + 53);
                pulse(10.3, 4, PULSE_START, edge_index);
            end
        join
        if (frames_in_readout != 1 || cut_after_frame) begin
            fail($sformatf("%0d frames sent after a restart at L + 48, expected frame 0 alone", frames_in_readout));
        end

        // Restart at L + 42, on the edge that launches the first header
        // That header counts as offered, so frame 0 must be read to its end, which transfers at L + 51.
        last_sample = model.window_last;
        begin_readout_count();
        wait_until_edge(last_sample + 40);
        reg_write_word(ADDR_CONTROL, CONTROL_RESTART, 0.5, 1);
        wait_until_edge(last_sample + 51);
        status_check("after frame 0 finished behind a restart on its header");
        if (frames_in_readout != 1 || cut_after_frame) begin
            fail($sformatf("%0d frames sent after a restart at L + 42, expected frame 0 alone", frames_in_readout));
        end
        pulse(6.0, 4, PULSE_START, edge_index);

        // Run a complete integration after the restart
        begin_readout_count();
        wait_readout(1);
        check_counters();
    endtask

    // Lengthen one neighbor sample period and stop checking what the misaligned block sends
    task automatic shift_neighbor(int cycles);
        stretch_cycles = cycles;
        phase_match = 0;
        stream_check_on = 0;
        phase_check_on = 0;
        link_on = 0;
    endtask

    task automatic test_phase();
        xcor_config_t cfg;
        int edge_index;
        int shifts[3];
        longint first_toggle[4];
        real delay_ns;

        for (int offset = 0; offset < 4; offset++) begin
            if (offset == 0) begin
                start_run(offset);
            end else begin
                apply_reset(6, offset);
            end
            cfg = model.staging;
            for (int m = 0; m < BEAMS; m++) begin
                cfg.weight[m][0] = 12'($urandom);
                cfg.weight[m][2] = 12'($urandom);
            end
            cfg.shift = 4'd6;
            write_config(cfg, 1);
            reg_write_word(ADDR_INT_LENGTH, 16'd1000);
            commit();

            delay_ns = (offset % 2 == 0) ? 6.0 : 10.3;
            align(delay_ns);
            first_toggle[offset] = first_toggle_after_reset;
            note($sformatf("first clk_smp edge %0d core cycles after reset release", first_toggle_after_reset));
            pulse(16.3 - delay_ns, 2, PULSE_START, edge_index);
            wait_edges(24);
            check_counters();

            // Move the neighbor's sample clock by one, two and three core cycles
            shifts[0] = 1 + offset % 3;
            shifts[1] = 1 + (offset + 1) % 3;
            shifts[2] = 1 + (offset + 2) % 3;
            foreach (shifts[i]) begin
                shift_neighbor(shifts[i]);
                wait_edges(6);
                delay_ns = (i % 2 == 0) ? 10.3 : 6.0;
                pulse(delay_ns, 1 + i, (i == 0) ? PULSE_ABANDON : PULSE_REALIGN, edge_index);
                wait_edges(24);
                reg_check(ADDR_MISMATCH_COUNT, "MISMATCH_COUNT");
            end
            pulse(6.0, 4, PULSE_START, edge_index);
            wait_edges(24);
            check_counters();
        end
        if (first_toggle[0] != RELEASE_EDGES + 4) begin
            fail($sformatf("first clk_smp edge %0d core edges after rst_n rose, expected %0d", first_toggle[0],
                           RELEASE_EDGES + 4));
        end
        for (int offset = 1; offset < 4; offset++) begin
            if (first_toggle[offset] != first_toggle[0]) begin
                fail($sformatf("first clk_smp edge after reset at cycle %0d for offset %0d, %0d for offset 0",
                               first_toggle[offset], offset, first_toggle[0]));
            end
        end
        note($sformatf("%0d neighbor sample edges checked against clk_smp", sample_edges_checked));
    endtask

    task automatic test_fullscale();
        xcor_config_t cfg;
        int edge_index;

        start_run(0);
        data_mode = DATA_FULLSCALE;
        cfg = random_config(0, 8, 0);
        for (int k = 0; k < 4; k++) begin
            cfg.weight[0][k] = {6'sd31, 6'sd0};
            cfg.weight[1][k] = {-6'sd32, 6'sd0};
            cfg.weight[2][k] = {6'sd0, 6'sd31};
            cfg.weight[3][k] = {6'sd0, -6'sd32};
            cfg.weight[4][k] = {6'sd1, 6'sd0};
            cfg.weight[5][k] = {-6'sd1, 6'sd1};
            cfg.weight[6][k] = {6'sd0, 6'sd0};
        end
        cfg.pair_a[0] = 3'd0;
        cfg.pair_b[0] = 3'd0;
        cfg.pair_a[1] = 3'd1;
        cfg.pair_b[1] = 3'd1;
        cfg.pair_a[2] = 3'd0;
        cfg.pair_b[2] = 3'd1;
        cfg.pair_a[3] = 3'd2;
        cfg.pair_b[3] = 3'd0;
        cfg.pair_a[4] = 3'd3;
        cfg.pair_b[4] = 3'd3;
        write_config(cfg);
        commit();
        ready_mode = READY_HIGH;
        align(6.0);
        pulse(10.3, 4, PULSE_START, edge_index);
        begin_readout_count();
        wait_readout(0);

        if (model.acc_i[0][0][0] != 30752 || model.gate_sum_overflows != 0) begin
            fail($sformatf("model: full-scale auto pair gives %0d, %0d gate sums out of 16 bits", model.acc_i[0][0][0],
                           model.gate_sum_overflows));
        end
        if (first_lag_word[0] != {32'sd30752, 32'sd0} || first_lag_word[1] != {32'sd30752, 32'sd0}) begin
            fail($sformatf("full-scale auto pairs, gate 0 lag 0: %h and %h", first_lag_word[0], first_lag_word[1]));
        end
        if (first_lag_word[2] != {-32'sd30752, 32'sd0} || first_lag_word[3] != {32'sd0, 32'sd30752}) begin
            fail($sformatf("full-scale cross pairs, gate 0 lag 0: %h and %h", first_lag_word[2], first_lag_word[3]));
        end
        note($sformatf("pair 0 gate 0 lag 0 reads I %0d Q %0d", $signed(first_lag_word[0][63:32]),
                       $signed(first_lag_word[0][31:0])));
        check_counters();
    endtask

    task automatic test_commit();
        xcor_config_t set_a;
        xcor_config_t set_b;
        int edge_index;

        start_run(0);
        set_a = random_config(7, 8, 1);
        set_b = random_config(9, 2, 1);
        write_config(set_a);
        commit();
        ready_mode = READY_HIGH;
        align(6.0);

        // Stage half of set B while the first integration runs on set A
        pulse(10.3, 4, PULSE_START, edge_index);
        wait_edges(100);
        reg_check(ADDR_STATUS, "STATUS in the first window");
        for (int m = 0; m < BEAMS / 2; m++) begin
            for (int k = 0; k < 4; k++) begin
                reg_write_word(ADDR_WEIGHT + 8'(4 * m + k), {4'h0, set_b.weight[m][k]});
            end
        end
        reg_write_word(ADDR_SHIFT, {12'h000, set_b.shift});
        reg_check(ADDR_WEIGHT + 8'd5, "staged weight");
        begin_readout_count();
        wait_readout(0);
        check_counters();

        // Start without a commit: set A stays active
        write_config(set_b, 1);
        reg_write_word(ADDR_INT_LENGTH, set_b.int_length);
        reg_write_word(ADDR_GATE_START, set_b.gate_start);
        reg_check(ADDR_STATUS, "STATUS with set B staged");
        pulse(6.0, 4, PULSE_START, edge_index);
        wait_edges(60);
        reg_write_word(ADDR_CONTROL, CONTROL_RESTART);
        wait_edges(30);

        // A staging write after the commit cancels it
        commit();
        reg_write_word(ADDR_GATE_START, set_b.gate_start);
        reg_check(ADDR_STATUS, "STATUS after a write behind the commit");
        pulse(10.3, 4, PULSE_START, edge_index);
        wait_edges(60);
        reg_write_word(ADDR_CONTROL, CONTROL_RESTART);
        wait_edges(30);

        // Commit again: the next integration runs on set B
        commit();
        pulse(6.0, 4, PULSE_START, edge_index);
        wait_edges(60);
        reg_check(ADDR_STATUS, "STATUS in the set B window");
        begin_readout_count();
        wait_readout(1);
        check_counters();

        // Commit a new gate start in the first window of two
        // The second window keeps the integration's gate start of 30, so the first header comes 42 periods
        // after its last sample, and the commit waits for the next integration start.
        reg_write_word(ADDR_INT_LENGTH, 16'd2);
        reg_write_word(ADDR_GATE_START, 16'd30);
        commit();
        pulse(10.3, 4, PULSE_START, edge_index);
        wait_edges(100);
        reg_write_word(ADDR_GATE_START, 16'd8);
        commit();
        pulse_after_window(edge_index, 6.0, PULSE_NEXT, edge_index);
        wait_edges(60);
        reg_check(ADDR_STATUS, "STATUS in the second window with a commit pending");
        note($sformatf("second window started at edge %0d, last sample at edge %0d", edge_index, model.window_last));
        begin_readout_count();
        wait_readout(2);
        check_counters();
        pulse(6.0, 4, PULSE_START, edge_index);
        wait_edges(20);
        reg_check(ADDR_STATUS, "STATUS after the next integration start");
        reg_check(ADDR_GATE_START, "GATE_START");
    endtask

    task automatic test_registers();
        logic [7:0] unlisted[8];
        logic [7:0] read_only[9];
        logic [15:0] pattern;

        scan_clock_on = 1;
        start_run(0);
        note("reset values of all 256 addresses");
        for (int addr = 0; addr < 256; addr++) begin
            reg_check(8'(addr), "after reset");
        end

        note("staged registers");
        for (int round = 0; round < 3; round++) begin
            for (int addr = 0; addr < 256; addr++) begin
                if ((addr >= 3 && addr <= 5) || (addr >= 8'h40 && addr < 8'h60) || (addr >= 8'h80 && addr < 8'h90)) begin
                    case (round)
                        0: pattern = 16'hffff;
                        1: pattern = 16'(addr * 16'h0101) ^ 16'h5a5a;
                        default: pattern = 16'($urandom);
                    endcase
                    reg_write_word(8'(addr), pattern);
                    reg_check(8'(addr), "read back");
                end
            end
        end

        note("read-only and unlisted addresses ignore writes");
        read_only = '{8'h00, 8'h02, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h01};
        unlisted = '{8'h0c, 8'h1f, 8'h3f, 8'h60, 8'h7f, 8'h90, 8'hc3, 8'hff};
        foreach (read_only[i]) begin
            reg_write_word(read_only[i], 16'hfffc);
        end
        foreach (unlisted[i]) begin
            reg_write_word(unlisted[i], 16'hffff);
        end
        for (int addr = 0; addr < 256; addr++) begin
            reg_check(8'(addr), "after writes to read-only addresses");
        end

        note("commit and cancel");
        commit();
        reg_check(ADDR_CONTROL, "CONTROL");
        reg_write_word(ADDR_WEIGHT + 8'd17, 16'h0123);
        reg_check(ADDR_STATUS, "after a weight write");
        commit();
        reg_write_word(ADDR_CONTROL, CONTROL_RESTART);
        reg_check(ADDR_STATUS, "after restart");
        reg_write_word(ADDR_PAIR + 8'd7, 16'h0025);
        reg_check(ADDR_STATUS, "after a pair write");
        commit();
        reg_write_word(ADDR_INT_LENGTH, 16'h0000);
        reg_check(ADDR_STATUS, "after an INT_LENGTH write");
        commit();
        reg_write_word(ADDR_SHIFT, 16'h0003);
        reg_check(ADDR_STATUS, "after a SHIFT write");
        commit();

        align(10.3);
        check_counters();
        for (int addr = 0; addr < 256; addr++) begin
            reg_check(8'(addr), "final");
        end
        note($sformatf("%0d register accesses", reg_accesses));
    endtask

    task automatic test_backpressure();
        xcor_config_t cfg;
        int edge_index;

        start_run(0);
        cfg = random_config(8, 8, 1);
        write_config(cfg);
        commit();
        ready_mode = READY_HIGH;
        align(6.0);
        pulse(10.3, 4, PULSE_START, edge_index);
        begin_readout_count();

        // Hold the first header, then stall twice in mid-frame between random bursts
        while (model.state != SEQ_DRAINING) begin
            @(negedge clk_core);
        end
        ready_mode = READY_BURSTS;
        ready_percent = 80;
        ready_low_left = 300;
        while (words_in_readout < 4001) begin
            @(negedge clk_core);
        end
        ready_low_left = 400;
        while (words_in_readout < 8500) begin
            @(negedge clk_core);
        end
        ready_low_left = 250;
        wait_readout(0);
        check_counters();
    endtask

    task automatic test_cases();
        xcor_config_t cfg;
        int first_edge;
        int second_edge;
        int edge_index;
        int gate0;

        start_run(0);
        cfg = random_config(8, 3, 2);
        cfg.pair_a[6] = 3'd5;
        cfg.pair_b[6] = 3'd5;
        write_config(cfg);
        commit();
        reg_check(ADDR_GATE_START, "GATE_START below LAGS");
        ready_mode = READY_HIGH;
        align(6.0);

        // Invalid sets inside gates and inside the lag history of gate 0
        pulse(10.3, 4, PULSE_START, first_edge);
        gate0 = first_edge + effective_gate_start(3, model.lags);
        invalid_set[gate0 - 3] = 1;
        invalid_set[gate0 + 16 * 2 + 7] = 1;
        invalid_set[gate0 + 16 * 5] = 1;
        invalid_set[gate0 + 16 * 5 + 15] = 1;
        for (int i = 3; i < 6; i++) begin
            invalid_set[gate0 + 16 * 40 + i] = 1;
        end
        wait_edges(300);
        check_counters();

        // Pulse sync inside the second window
        pulse_after_window(first_edge, 6.0, PULSE_NEXT, second_edge);
        invalid_set[second_edge + effective_gate_start(3, model.lags) + 16 * 63 + 15] = 1;
        wait_edges(500);
        pulse(10.3, 3, PULSE_OVERLAP, edge_index);
        wait_edges(20);
        check_counters();

        // Move the neighbor while the last gate drains, which realigns without abandoning the integration
        // A shift of three core cycles holds the count at 2 for an odd number of cycles, so the drain and the
        // accumulator banks see a hold in mid-drain.
        begin_readout_count();
        wait_until_edge(second_edge + window_periods() + 5);
        shift_neighbor(3);
        wait_edges(2);
        pulse(10.3, 2, PULSE_REALIGN, edge_index);

        // Pulse sync while the last gate drains, then during readout
        wait_until_edge(second_edge + window_periods() + 19);
        if (words_in_readout == 0) begin
            pulse(6.0, 2, PULSE_DROP, edge_index);
        end else begin
            fail("readout started within 20 periods of the window end");
        end
        while (frames_in_readout < 100) begin
            @(negedge clk_core);
        end
        pulse(6.0, 4, PULSE_DROP, edge_index);
        wait_edges(20);
        check_counters();

        // Move the neighbor in mid-readout with frm_ready held low across the realignment
        ready_mode = READY_LOW;
        wait_edges(3);
        shift_neighbor(1);
        wait_edges(2);
        pulse(6.0, 3, PULSE_REALIGN, edge_index);
        wait_edges(12);
        ready_mode = READY_HIGH;
        check_counters();
        wait_readout(0);
        check_counters();
        reg_check(ADDR_GATE_START, "GATE_START");
    endtask

    // Move the neighbor by some core cycles and realign with a strobe at edge target
    // The stretch is requested before edge target - 1, so the period after that edge is the one lengthened.
    task automatic realign_at(int target, int cycles = 3, pulse_kind_t expected = PULSE_REALIGN, real delay_ns = 10.3);
        int edge_index;
        wait_until_edge(target - 2);
        shift_neighbor(cycles);
        wait_until_edge(target - 1);
        pulse(delay_ns, 2, expected, edge_index);
        if (edge_index != target) begin
            fail($sformatf("bench: realigning strobe at edge %0d, planned for edge %0d", edge_index, target));
        end
    endtask

    task automatic test_realign();
        xcor_config_t cfg;
        int edge_index;
        int last_sample;
        logic signed [5:0] weight_i[4];
        logic signed [5:0] weight_q[4];
        logic signed [7:0] data_i[8];
        logic signed [7:0] data_q[8];

        start_run(0);
        cfg = random_config(8, 8, 1);

        // Give beam 6 a different product in each phase, so a product taken in a held cycle changes its sum
        weight_i = '{6'sd9, 6'sd21, 6'sd31, -6'sd17};
        weight_q = '{6'sd5, -6'sd3, 6'sd2, 6'sd11};
        for (int k = 0; k < 4; k++) begin
            cfg.weight[6][k] = {weight_i[k], weight_q[k]};
        end
        write_config(cfg);
        commit();
        ready_mode = READY_HIGH;
        align(6.0);
        pulse(10.3, 4, PULSE_START, edge_index);
        last_sample = model.window_last;
        note($sformatf("window of one pulse, last sample launched at edge %0d", last_sample));

        // Hold the data steady from the window's end across both realignments
        data_i = '{8'sd12, -8'sd40, 8'sd96, -8'sd70, 8'sd55, -8'sd23, 8'sd81, -8'sd99};
        data_q = '{-8'sd60, 8'sd33, -8'sd8, 8'sd77, -8'sd91, 8'sd45, 8'sd20, -8'sd15};
        for (int s = 0; s < 8; s++) begin
            steady_data[16*s +: 16] = {data_i[s], data_q[s]};
        end
        steady_from = last_sample + 1;
        steady_to = last_sample + 30;

        // Realign with a hold between the first and second drain steps of the last gate
        // The last gate is copied in phase 0 of the period that starts at edge last_sample + 6, and the count is
        // then held for three core cycles in phase 2, so the held sums must keep their value through held cycles.
        realign_at(last_sample + 5);
        note("realigned between the first two drain steps of the last gate");

        // Realign again with a hold after the last drain step
        // The bank reads that step's entry on the clk_acc edge after the held cycles, so the request must hold.
        realign_at(last_sample + 20);
        note("realigned in the period of the last drain step");

        begin_readout_count();
        wait_readout(0);
        check_counters();
        note($sformatf("%0d beams of the steady span checked", steady_beams_checked));
        if (steady_beams_checked < 20) begin
            fail($sformatf("only %0d beams of the steady span checked", steady_beams_checked));
        end

        // Realign by one core cycle while the last sample of the window is still issuing
        // A strobe four periods after that sample is taken in the drain wait, and it holds phase 0 for one core
        // cycle while the sample's pairs 2 and 3 are still to be added, so a pair issued twice shows in gate 63.
        wait_edges(20);
        pulse(6.0, 4, PULSE_START, edge_index);
        last_sample = model.window_last;
        note($sformatf("second window, last sample launched at edge %0d", last_sample));
        realign_at(last_sample + 4, 1);
        note("realigned by one core cycle while the last sample issues");
        begin_readout_count();
        wait_readout(1);
        check_counters();
    endtask

    // Mismatch strobes one to five periods after the last sample of an integration
    // Spacings of one to three abandon the integration, the third on the edge at which its last window ends, and
    // the next start runs it again with the same BSN. Spacings of four and five realign in the drain wait.
    task automatic test_late();
        xcor_config_t cfg;
        int edge_index;
        int last_sample;
        int spacings[7];
        int moves[7];
        real delay_ns;
        pulse_kind_t planned;

        start_run(1);
        cfg = random_config(8, 9, 2);
        write_config(cfg);
        commit();
        ready_mode = READY_HIGH;
        align(10.3);

        spacings = '{1, 2, 3, 3, 3, 4, 5};
        moves = '{2, 3, 1, 2, 3, 3, 2};
        foreach (spacings[i]) begin
            planned = (spacings[i] <= 3) ? PULSE_ABANDON : PULSE_REALIGN;
            delay_ns = (i % 2 == 0) ? 6.0 : 10.3;
            pulse(delay_ns, 4, PULSE_START, edge_index);
            pulse_after_window(edge_index, 16.3 - delay_ns, PULSE_NEXT, edge_index);
            last_sample = model.window_last;
            note($sformatf("BSN %0d, last sample at edge %0d, mismatch %0d periods later, neighbor moved %0d cycles",
                           model.bsn, last_sample, spacings[i], moves[i]));
            begin_readout_count();
            realign_at(last_sample + spacings[i], moves[i], planned, delay_ns);
            wait_edges(12);
            check_counters();

            // Check that an abandoned integration sends nothing where its first header would be due
            if (planned == PULSE_ABANDON) begin
                wait_until_edge(last_sample + 60);
                check_counters();
            end else begin
                wait_readout(readouts_done);
                wait_edges(20);
                check_counters();
            end
        end
        if (readouts_done != 2) begin
            fail($sformatf("%0d readouts, expected 2", readouts_done));
        end
    endtask

    // Main sequence

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 5.714;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        half_period_ns = period_ns / 2.0;
        watchdog_ns = 2.0e6;

        model = new(MAX_LAGS);
        errors = 0;
        cycle = 0;
        edge_countdown = 2;
        stretch_cycles = 0;
        sample_index = -1;
        sample_edge_now = 0;
        phase_match = 0;
        data_mode = DATA_RANDOM;
        pulse_requested = 0;
        pulse_held = 0;
        sync_fall_countdown = 0;
        sync_watch = 0;
        steady_from = -1;
        steady_to = -2;
        stream_check_on = 0;
        beam_low_until = 32'h7fffffff;
        phase_tracking = 0;
        phase_check_on = 0;
        first_toggle_after_reset = -1;
        ready_mode = READY_HIGH;
        ready_percent = 100;
        ready_low_left = 0;
        readouts_done = 0;
        header_checked_for = -1;
        schedule_shifted = 0;
        reset_link();
        begin_readout_count();

        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        rst_n = 1'b1;
        smp_data = '0;
        smp_valid = 1'b0;
        smp_sync = 1'b0;
        frm_ready = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;

        $display("xcor_tb: test %s, core period %0.3f ns, seed %0d", test_name, period_ns, seed);
        #(1.0);
        sync_watch = 1;

        case (test_name)
            "workload": test_workload();
            "reset": begin
                test_reset();
                test_release();
            end
            "release": test_release();
            "late": test_late();
            "testmode": test_testmode();
            "restart": test_restart();
            "phase": test_phase();
            "fullscale": test_fullscale();
            "commit": test_commit();
            "registers": test_registers();
            "backpressure": test_backpressure();
            "cases": test_cases();
            "realign": test_realign();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        note($sformatf("%0d beams and %0d lag words checked, %0d readouts, %0d register accesses", beams_checked,
                       lag_words_verified, readouts_done, reg_accesses));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
