// OpenRAM macro model, 512 x 32
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    clk0, csb0, web0, wmask0, addr0, din0, dout0,
    clk1, csb1, addr1, dout1
);

    parameter NUM_WMASKS = 4;
    parameter DATA_WIDTH = 32;
    parameter ADDR_WIDTH = 9;
    parameter RAM_DEPTH = 1 << ADDR_WIDTH;
    parameter DELAY = 3;
    parameter T_HOLD = 1;

    input                   clk0;
    input                   csb0;
    input                   web0;
    input  [NUM_WMASKS-1:0] wmask0;
    input  [ADDR_WIDTH-1:0] addr0;
    input  [DATA_WIDTH-1:0] din0;
    output [DATA_WIDTH-1:0] dout0;
    input                   clk1;
    input                   csb1;
    input  [ADDR_WIDTH-1:0] addr1;
    output [DATA_WIDTH-1:0] dout1;

    reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

    reg                  csb0_q;
    reg                  web0_q;
    reg [NUM_WMASKS-1:0] wmask0_q;
    reg [ADDR_WIDTH-1:0] addr0_q;
    reg [DATA_WIDTH-1:0] din0_q;
    reg [DATA_WIDTH-1:0] dout0_q;

    reg                  csb1_q;
    reg [ADDR_WIDTH-1:0] addr1_q;
    reg [DATA_WIDTH-1:0] dout1_q;

    integer byte_index;

    assign dout0 = dout0_q;
    assign dout1 = dout1_q;

    // capture port 0 inputs
    always @(posedge clk0) begin
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
        dout0_q  <= #(T_HOLD) {DATA_WIDTH{1'bx}};
    end

    // write and read port 0
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
                if (wmask0_q[byte_index]) begin
                    mem[addr0_q][byte_index*8 +: 8] <= din0_q[byte_index*8 +: 8];
                end
            end
        end
        if (!csb0_q && web0_q) begin
            dout0_q <= #(DELAY) mem[addr0_q];
        end
    end

    // capture port 1 inputs
    always @(posedge clk1) begin
        csb1_q  <= csb1;
        addr1_q <= addr1;
        dout1_q <= #(T_HOLD) {DATA_WIDTH{1'bx}};
    end

    // read port 1
    always @(negedge clk1) begin
        if (!csb1_q) begin
            dout1_q <= #(DELAY) mem[addr1_q];
        end
    end

endmodule
