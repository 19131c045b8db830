// Accumulator bank

module xcor_acc_bank (
    input  logic        clk_acc,
    input  logic        rst_n,
    input  logic        read,
    input  logic [9:0]  address,
    input  logic        clear,
    input  logic        first,
    input  logic [15:0] addend_i,
    input  logic [15:0] addend_q,
    output logic [31:0] word_i,
    output logic [31:0] word_q
);

    logic        reading;
    logic [31:0] read_data_i;
    logic [31:0] read_data_q;
    logic        writing;
    logic [9:0]  write_address;
    logic        write_add;
    logic [15:0] write_addend_i;
    logic [15:0] write_addend_q;
    logic [31:0] write_data_i;
    logic [31:0] write_data_q;

    // Follow the read
    always_ff @(posedge clk_acc or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
        end else begin
            reading <= read;
        end
    end

    // Register read data and the write request
    // Address and addends are taken one clk_acc edge after the read. The clk_core requests hold for
    // a whole sample period, so they are still those of the read.
    always_ff @(posedge clk_acc or negedge rst_n) begin
        if (!rst_n) begin
            writing <= 1'b0;
            word_i <= '0;
            word_q <= '0;
            write_address <= '0;
            write_add <= 1'b0;
            write_addend_i <= '0;
            write_addend_q <= '0;
        end else begin
            writing <= reading;
            if (reading) begin
                word_i <= read_data_i;
                word_q <= read_data_q;
                write_address <= address;
                write_add <= !clear && !first;
                write_addend_i <= clear ? 16'd0 : addend_i;
                write_addend_q <= clear ? 16'd0 : addend_q;
            end
        end
    end

    // Add the sign-extended gate sum, write it alone on the first pulse, or clear behind a readout
    assign write_data_i = (write_add ? word_i : 32'd0) + 32'(signed'(write_addend_i));
    assign write_data_q = (write_add ? word_q : 32'd0) + 32'(signed'(write_addend_q));

    // Store I and Q
    xcor_sram_2p u_memory_i (
        .clk           (clk_acc),
        .read_enable   (read),
        .read_address  (address),
        .read_data     (read_data_i),
        .write_enable  (writing),
        .write_address (write_address),
        .write_data    (write_data_i)
    );

    xcor_sram_2p u_memory_q (
        .clk           (clk_acc),
        .read_enable   (read),
        .read_address  (address),
        .read_data     (read_data_q),
        .write_enable  (writing),
        .write_address (write_address),
        .write_data    (write_data_q)
    );

    // Check that the ports never meet on one word
    assert property (@(posedge clk_acc) disable iff (!rst_n) !(read && writing && address == write_address));

endmodule
