// Frame buffer SRAM wrapper
module fbuf_sram (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    input  logic [3:0]  wmask,
    output logic [31:0] rdata
);

    logic [31:0] dout;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] port1_dout;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] rdata_q;

    // port 0 only; port 1 is tied inactive
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (dout),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (port1_dout)
    );

    // capture read data at the edge after the request
    always_ff @(posedge clk) begin
        rdata_q <= dout;
    end

    assign rdata = rdata_q;

endmodule
