// West sample ingest

module xcor_ingest (
    input  logic         clk_smp,
    input  logic         rst_n,
    input  logic [127:0] smp_data,
    input  logic         smp_valid,
    input  logic         aligned,
    output logic [127:0] sample_data,
    output logic         sample_valid
);

    // Register the sample set
    // Sets captured before the first alignment are marked invalid because the capture edge may not be the neighbors' one.
    always_ff @(posedge clk_smp or negedge rst_n) begin
        if (!rst_n) begin
            sample_data <= 128'd0;
            sample_valid <= 1'b0;
        end else begin
            sample_data <= smp_data;
            sample_valid <= smp_valid & aligned;
        end
    end

endmodule
