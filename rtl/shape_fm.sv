// C4FM phase and sine lookup
module shape_fm (
    input  logic               core_clk,
    input  logic               load,
    input  logic [15:0]        theta_init,
    input  logic               x_valid,
    input  logic [15:0]        x,
    input  logic               x_keep,
    input  logic               x_range,
    output logic               keep,
    output logic [15:0]        theta,
    output logic               push,
    output logic signed [15:0] cos_value,
    output logic signed [15:0] sin_value
);

    logic [15:0] x_q;
    logic [15:0] theta_q;
    logic [4:1]  valid_q;
    logic [4:1]  range_q;
    logic [2:1]  keep_q;
    logic [13:0] rom_q;
    logic        negative_q;
    logic signed [15:0] cos_q;

    logic [1:0]  quadrant;
    logic [7:0]  offset;
    logic [8:0]  index;
    logic [13:0] rom_value;
    logic signed [15:0] rom_signed;

    // take the frequency sample
    always_ff @(posedge core_clk) begin
        x_q        <= x;
        valid_q[1] <= x_valid;
        range_q[1] <= x_range;
        keep_q[1]  <= x_keep;
    end

    // accumulate the phase
    always_ff @(posedge core_clk) begin
        if (load) begin
            theta_q <= theta_init;
        end else if (valid_q[1]) begin
            theta_q <= theta_q + x_q;
        end
        valid_q[2] <= valid_q[1];
        range_q[2] <= range_q[1];
        keep_q[2]  <= valid_q[1] && keep_q[1];
    end

    assign keep  = keep_q[2];
    assign theta = theta_q;

    // look up the cosine, then the sine, of theta[15:6]
    always_comb begin
        quadrant = theta_q[15:14];
        if (valid_q[2]) begin
            quadrant = theta_q[15:14] + 2'd1;
        end
        offset = theta_q[13:6];
        index  = quadrant[0] ? 9'd256 - 9'(offset) : 9'(offset);
    end

    shape_sine_rom u_rom (
        .index (index),
        .value (rom_value)
    );

    always_ff @(posedge core_clk) begin
        rom_q      <= rom_value;
        negative_q <= quadrant[1];
        valid_q[3] <= valid_q[2];
        range_q[3] <= range_q[2];
    end

    assign rom_signed = negative_q ? -$signed({2'b00, rom_q}) : $signed({2'b00, rom_q});

    // hold the cosine while the sine is read
    always_ff @(posedge core_clk) begin
        cos_q      <= rom_signed;
        valid_q[4] <= valid_q[3];
        range_q[4] <= range_q[3];
    end

    // zero the samples outside the stream
    assign push      = valid_q[4];
    assign cos_value = range_q[4] ? cos_q : 16'sd0;
    assign sin_value = range_q[4] ? rom_signed : 16'sd0;

endmodule
