// Shaping engine multiplier
module shape_mac #(
    parameter int TAG_WIDTH = 8
) (
    input  logic                 core_clk,
    input  logic signed [21:0]   a,
    input  logic signed [16:0]   b,
    input  logic [TAG_WIDTH-1:0] tag,
    output logic signed [38:0]   product,
    output logic [TAG_WIDTH-1:0] product_tag
);

    logic signed [21:0]   a_q;
    logic signed [16:0]   b_q;
    logic signed [29:0]   low_q;
    logic signed [30:0]   high_q;
    logic signed [38:0]   product_q;
    logic [TAG_WIDTH-1:0] tag_a_q;
    logic [TAG_WIDTH-1:0] tag_b_q;
    logic [TAG_WIDTH-1:0] tag_c_q;

    // register the operands
    always_ff @(posedge core_clk) begin
        a_q     <= a;
        b_q     <= b;
        tag_a_q <= tag;
    end

    // split b into an unsigned low byte and a signed high part
    always_ff @(posedge core_clk) begin
        low_q   <= a_q * $signed({1'b0, b_q[7:0]});
        high_q  <= a_q * $signed(b_q[16:8]);
        tag_b_q <= tag_a_q;
    end

    // add the two partial products
    always_ff @(posedge core_clk) begin
        product_q <= (39'(high_q) <<< 8) + 39'(low_q);
        tag_c_q   <= tag_b_q;
    end

    assign product     = product_q;
    assign product_tag = tag_c_q;

endmodule
