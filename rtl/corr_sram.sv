// Correlator capture SRAM wrapper
module corr_sram (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    input  logic [3:0]  wmask,
    output logic [31:0] rdata
);

    logic [31:0] dout;
    logic [31:0] dout1_unused;
    logic        read_q;
    logic [31:0] rdata_q;

    // port 0 only; port 1 is tied inactive
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (dout1_unused)
    );

    // The correlator reads a word long after its request, so the read data is
    // captured only at the edge after a read and held until the next read.
    always_ff @(posedge clk) begin
        read_q <= enable & ~write;
    end

    always_ff @(posedge clk) begin
        if (read_q) begin
            rdata_q <= dout;
        end
    end

    assign rdata = rdata_q;

endmodule
