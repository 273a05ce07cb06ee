// Correlator multiplier
module corr_mul (
    input  logic               clk,
    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    output logic signed [35:0] product
);

    logic signed [17:0] a_q;
    logic signed [17:0] b_q;
    logic signed [27:0] low_q;
    logic signed [26:0] high_q;
    logic signed [35:0] product_q;

    // Split b at bit 9 so that each stage holds half of the partial products
    always_ff @(posedge clk) begin
        a_q       <= a;
        b_q       <= b;
        low_q     <= a_q * $signed({1'b0, b_q[8:0]});
        high_q    <= a_q * $signed(b_q[17:9]);
        product_q <= (36'(high_q) <<< 9) + 36'(low_q);
    end

    assign product = product_q;

endmodule
