// Register ring node
module ring_node (
    input  logic        ring_clk,
    // Each reset is also sampled by a synchronizer of the other domain.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        ring_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,
    input  logic        core_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        test_en,
    output logic        acc_valid,
    output logic        acc_write,
    output logic [7:0]  acc_addr,
    output logic [31:0] acc_wdata,
    input  logic [31:0] acc_rdata
);

    logic        req;
    logic [40:0] req_hold;
    logic        ack;
    logic [31:0] rdata_hold;

    ring_line u_line (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_en    (test_en),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .core_rst_n (core_rst_n),
        .req        (req),
        .req_hold   (req_hold),
        .ack        (ack),
        .rdata_hold (rdata_hold)
    );

    ring_port u_port (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_en    (test_en),
        .ring_rst_n (ring_rst_n),
        .req        (req),
        .req_hold   (req_hold),
        .ack        (ack),
        .rdata_hold (rdata_hold),
        .acc_valid  (acc_valid),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_wdata  (acc_wdata),
        .acc_rdata  (acc_rdata)
    );

endmodule
