// Compensation multiplier
module lane_mult #(
    parameter int TAG_WIDTH = 2
) (
    input  logic                 clk,
    input  logic signed [16:0]   a,
    input  logic signed [8:0]    b,
    input  logic [TAG_WIDTH-1:0] tag,
    output logic signed [25:0]   product,
    output logic [TAG_WIDTH-1:0] product_tag
);

    logic signed [16:0]   a_q;
    logic signed [8:0]    b_q;
    logic signed [21:0]   low_q;
    logic signed [21:0]   high_q;
    logic signed [25:0]   product_q;
    logic [TAG_WIDTH-1:0] tag_q [3];

    // split b at bit 4 so that each stage holds half of the partial products
    always_ff @(posedge clk) begin
        a_q       <= a;
        b_q       <= b;
        low_q     <= a_q * $signed({1'b0, b_q[3:0]});
        high_q    <= a_q * $signed(b_q[8:4]);
        product_q <= (26'(high_q) <<< 4) + 26'(low_q);
        tag_q[0]  <= tag;
        tag_q[1]  <= tag_q[0];
        tag_q[2]  <= tag_q[1];
    end

    assign product     = product_q;
    assign product_tag = tag_q[2];

endmodule
