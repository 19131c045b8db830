// Readout framer

module xcor_framer #(
    parameter int LAGS = 8
) (
    input  logic        clk_smp,
    input  logic        rst_n,
    input  logic        readout_start,
    input  logic        readout_abort,
    input  logic [31:0] bsn,
    output logic [3:0]  rd_valid,
    output logic [1:0]  rd_pair,
    output logic [2:0]  rd_lag,
    output logic [5:0]  rd_gate,
    input  logic [63:0] rd_data_0,
    input  logic [63:0] rd_data_1,
    input  logic [63:0] rd_data_2,
    input  logic [63:0] rd_data_3,
    output logic [63:0] frm_data,
    output logic        frm_valid,
    output logic        frm_start,
    output logic        frm_end,
    input  logic        frm_ready,
    output logic        busy
);

    localparam int DEPTH = 4;

    logic        issuing;
    logic        stopping;
    logic        stop;
    logic        halt;
    logic        end_queued;
    logic        frame_opening;
    logic        finish_frame;
    logic [3:0]  issue_pair;
    logic [5:0]  issue_gate;
    logic [3:0]  issue_word;
    logic        frame_last_word;
    logic        readout_last_word;
    logic        issue;
    logic [2:0]  outstanding;
    logic [2:0]  outstanding_after_pop;

    logic        request_valid;
    logic        request_header;
    logic        request_end;
    logic [3:0]  request_pair;
    logic [5:0]  request_gate;
    logic        flight_valid;
    logic        flight_header;
    logic        flight_end;
    logic [3:0]  flight_pair;
    logic [5:0]  flight_gate;
    logic [63:0] slice_data;

    logic        capture_valid;
    logic [63:0] capture_data;
    logic        capture_start;
    logic        capture_end;

    logic [63:0] fifo_data [DEPTH];
    logic        fifo_start [DEPTH];
    logic        fifo_end [DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  fifo_count;

    logic        flushing;
    logic        output_in_frame;
    logic        output_free;
    logic        discard;
    logic        pop;

    // Pop the FIFO into the output register
    // After a restart, words that follow the end of the frame on the port are dropped.
    assign output_free = ~frm_valid | frm_ready;
    assign discard = flushing & ~output_in_frame;
    assign pop = (fifo_count != 3'd0) & (output_free | discard);

    // Decide what a restart lets through
    // The issue counters run up to five words ahead of the port. They are still inside the frame on the port
    // only when that frame is open, or its header pops on this edge, and no frame end has been issued since.
    // That frame is then issued to its end, and otherwise the reads stop at once.
    assign frame_opening = pop & ~discard & fifo_start[read_pointer];
    assign finish_frame = (output_in_frame | frame_opening) & ~end_queued;
    assign halt = readout_abort & ~finish_frame;

    // Issue a word when its place in the FIFO is free
    // Words in flight count against the FIFO, so the slices' fixed read latency never overruns it.
    assign outstanding_after_pop = outstanding - 3'(pop);
    assign stop = readout_abort | stopping;
    assign frame_last_word = (issue_word == 4'(LAGS));
    assign readout_last_word = frame_last_word & (issue_gate == 6'd63) & (issue_pair == 4'd15);
    assign issue = issuing & (outstanding_after_pop < 3'(DEPTH)) & ~halt & ~(stop & (issue_word == 4'd0));

    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            stopping <= 1'b0;
            issue_pair <= 4'd0;
            issue_gate <= 6'd0;
            issue_word <= 4'd0;
        end else if (readout_start) begin
            issuing <= 1'b1;
            stopping <= 1'b0;
            issue_pair <= 4'd0;
            issue_gate <= 6'd0;
            issue_word <= 4'd0;
        end else begin
            if (halt) begin
                issuing <= 1'b0;
                stopping <= 1'b0;
            end else if (readout_abort && issuing) begin
                stopping <= 1'b1;
            end
            if (stop && issue_word == 4'd0) begin
                issuing <= 1'b0;
                stopping <= 1'b0;
            end
            if (issue) begin
                if (frame_last_word) begin
                    issue_word <= 4'd0;
                    issue_gate <= issue_gate + 6'd1;
                    if (issue_gate == 6'd63) begin
                        issue_pair <= issue_pair + 4'd1;
                    end
                    if (stop || readout_last_word) begin
                        issuing <= 1'b0;
                        stopping <= 1'b0;
                    end
                end else begin
                    issue_word <= issue_word + 4'd1;
                end
            end
        end
    end

    // Count words issued and not yet popped
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding_after_pop + 3'(issue);
        end
    end

    // Track a frame end issued and not yet popped
    // A frame is longer than the words in flight, so at most one end is queued at a time.
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            end_queued <= 1'b0;
        end else if (issue && frame_last_word) begin
            end_queued <= 1'b1;
        end else if (pop && fifo_end[read_pointer]) begin
            end_queued <= 1'b0;
        end
    end

    // Launch the read request
    // Header words take a slot in the pipeline without a read, so every word has the same latency.
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 4'd0;
            rd_pair <= 2'd0;
            rd_lag <= 3'd0;
            rd_gate <= 6'd0;
            request_valid <= 1'b0;
            request_header <= 1'b0;
            request_end <= 1'b0;
            request_pair <= 4'd0;
            request_gate <= 6'd0;
        end else begin
            rd_valid <= 4'd0;
            request_valid <= issue;
            if (issue) begin
                if (issue_word != 4'd0) begin
                    rd_valid[issue_pair[3:2]] <= 1'b1;
                end
                rd_pair <= issue_pair[1:0];
                rd_lag <= 3'(issue_word - 4'd1);
                rd_gate <= issue_gate;
                request_header <= (issue_word == 4'd0);
                request_end <= frame_last_word;
                request_pair <= issue_pair;
                request_gate <= issue_gate;
            end
        end
    end

    // Follow the request through the slice
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= 1'b0;
            flight_header <= 1'b0;
            flight_end <= 1'b0;
            flight_pair <= 4'd0;
            flight_gate <= 6'd0;
        end else begin
            flight_valid <= request_valid;
            flight_header <= request_header;
            flight_end <= request_end;
            flight_pair <= request_pair;
            flight_gate <= request_gate;
        end
    end

    // Select the answering slice
    always_comb begin
        case (flight_pair[3:2])
            2'd0: slice_data = rd_data_0;
            2'd1: slice_data = rd_data_1;
            2'd2: slice_data = rd_data_2;
            default: slice_data = rd_data_3;
        endcase
    end

    // Capture the read data or build the header
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_data <= 64'd0;
            capture_start <= 1'b0;
            capture_end <= 1'b0;
        end else begin
            capture_valid <= flight_valid;
            capture_start <= flight_header;
            capture_end <= flight_end;
            if (flight_header) begin
                capture_data <= {bsn, 8'h00, 8'(LAGS), 4'h0, flight_pair, 2'b00, flight_gate};
            end else begin
                capture_data <= slice_data;
            end
        end
    end

    // Queue the words
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < DEPTH; index++) begin
                fifo_data[index] <= 64'd0;
                fifo_start[index] <= 1'b0;
                fifo_end[index] <= 1'b0;
            end
        end else if (capture_valid) begin
            fifo_data[write_pointer] <= capture_data;
            fifo_start[write_pointer] <= capture_start;
            fifo_end[write_pointer] <= capture_end;
        end
    end

    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (capture_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fifo_count <= fifo_count + 3'(capture_valid) - 3'(pop);
        end
    end

    // Drive the frame port
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            frm_data <= 64'd0;
            frm_valid <= 1'b0;
            frm_start <= 1'b0;
            frm_end <= 1'b0;
            output_in_frame <= 1'b0;
        end else if (pop && !discard) begin
            frm_data <= fifo_data[read_pointer];
            frm_valid <= 1'b1;
            frm_start <= fifo_start[read_pointer];
            frm_end <= fifo_end[read_pointer];
            if (fifo_start[read_pointer]) begin
                output_in_frame <= 1'b1;
            end
            if (fifo_end[read_pointer]) begin
                output_in_frame <= 1'b0;
            end
        end else if (frm_ready) begin
            frm_valid <= 1'b0;
        end
    end

    // Track a restart
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            flushing <= 1'b0;
        end else if (readout_start) begin
            flushing <= 1'b0;
        end else if (readout_abort) begin
            flushing <= 1'b1;
        end
    end

    // Report busy
    // After a restart only the frame on the port counts. Words read for later frames are dropped without holding it.
    assign busy = flushing ? (output_in_frame | frm_valid) : (issuing | (outstanding != 3'd0) | frm_valid);

endmodule
