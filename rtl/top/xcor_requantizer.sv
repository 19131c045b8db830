// Beam requantizer

module xcor_requantizer (
    input  logic signed [16:0] value,
    input  logic [3:0]         shift,
    output logic [5:0]         result
);

    logic signed [17:0] doubled;
    logic signed [17:0] shifted;
    logic signed [17:0] rounded;
    logic signed [16:0] halved;

    // Round half up
    // Shifting twice the value by S and halving after adding 1 equals (v + 2^(S-1)) >>> S, and gives v itself for S = 0.
    assign doubled = {value, 1'b0};
    assign shifted = doubled >>> shift;
    assign rounded = shifted + 18'(shift != 4'd0);
    assign halved = 17'(rounded >>> 1);

    // Saturate to plus or minus 31
    always_comb begin
        if (halved > 17'sd31) begin
            result = 6'sd31;
        end else if (halved < -17'sd31) begin
            result = -6'sd31;
        end else begin
            result = halved[5:0];
        end
    end

endmodule
