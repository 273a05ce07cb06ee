// Prefix adder
module tbase_add #(
    parameter int WIDTH = 56
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum,
    output logic             carry
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] gen [LEVELS+1];
    logic [WIDTH-1:0] prop [LEVELS+1];

    // bit generate and propagate
    assign gen[0] = a & b;
    assign prop[0] = a ^ b;

    // Kogge-Stone carry tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << level;
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
            if (bit_index >= SPAN) begin : g_merge
                assign gen[level+1][bit_index] = gen[level][bit_index] | (prop[level][bit_index] & gen[level][bit_index-SPAN]);
                assign prop[level+1][bit_index] = prop[level][bit_index] & prop[level][bit_index-SPAN];
            end else begin : g_pass
                assign gen[level+1][bit_index] = gen[level][bit_index];
                assign prop[level+1][bit_index] = prop[level][bit_index];
            end
        end
    end

    // sum from the group carries
    assign sum[0] = prop[0][0];
    assign sum[WIDTH-1:1] = prop[0][WIDTH-1:1] ^ gen[LEVELS][WIDTH-2:0];
    assign carry = gen[LEVELS][WIDTH-1];

endmodule
