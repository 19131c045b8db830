// Register port handshake

module xcor_reg_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,
    output logic        write_strobe,
    output logic [7:0]  access_addr,
    output logic [15:0] access_data,
    output logic        access_active,
    input  logic [15:0] read_data
);

    typedef enum logic [2:0] {
        WAIT_LOW,
        IDLE,
        SETTLE,
        EXECUTE,
        ACK_DELAY,
        ACK
    } port_state_t;

    port_state_t state;
    logic        request;
    logic [2:0]  wait_count;
    logic        access_write;
    logic        access_load;
    logic        read_taken;
    logic        clk_access;
    logic        clk_read;

    // Synchronize the request
    xcor_sync2 u_req_sync (
        .clk      (clk),
        .async_in (reg_req),
        .sync_out (request)
    );

    // Sequence the handshake
    // Address and data are sampled four core cycles after the first synchronizer stage sees the request.
    // The register file takes three cycles to select read data, and the acknowledge follows reg_rdata by
    // four cycles, so the 20 ns bound covers both directions.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT_LOW;
            wait_count <= 3'd0;
            reg_ack <= 1'b0;
        end else begin
            case (state)
                WAIT_LOW: begin
                    if (!request) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    wait_count <= 3'd0;
                    if (request) begin
                        state <= SETTLE;
                    end
                end
                SETTLE: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd1) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    wait_count <= 3'd0;
                    state <= ACK_DELAY;
                end
                ACK_DELAY: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd5) begin
                        state <= ACK;
                        reg_ack <= 1'b1;
                    end
                end
                ACK: begin
                    if (!request) begin
                        state <= IDLE;
                        reg_ack <= 1'b0;
                    end
                end
                default: begin
                    state <= WAIT_LOW;
                end
            endcase
        end
    end

    // Mark the access in progress
    assign access_active = request;

    // Sample the held inputs
    assign access_load = (state == SETTLE) & (wait_count == 3'd1);

    // Access gate
    // Every gate here also opens while reset holds, so its flops are cleared by clock edges as well as
    // by the reset level, like those on the free-running clock.
    xcor_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_load | ~rst_n),
        .test_enable (test_mode),
        .clk_gated   (clk_access)
    );

    always_ff @(posedge clk_access or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_addr <= 8'd0;
            access_data <= 16'd0;
        end else begin
            access_write <= reg_write;
            access_addr <= reg_addr;
            access_data <= reg_wdata;
        end
    end

    assign write_strobe = (state == EXECUTE) & access_write;

    // Register the read data
    assign read_taken = (state == ACK_DELAY) & (wait_count == 3'd1) & ~access_write;

    // Read data gate
    xcor_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_taken | ~rst_n),
        .test_enable (test_mode),
        .clk_gated   (clk_read)
    );

    always_ff @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 16'd0;
        end else begin
            reg_rdata <= read_data;
        end
    end

endmodule
