// Feedback capture
module fbcap_top (
    input  logic        fb_clk,
    // Each reset is also sampled by a synchronizer of the other domain.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        fb_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic [7:0]  fb_data,
    input  logic        fb_valid,
    input  logic        core_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        test_en,
    output logic        fb_sample_valid,
    output logic [31:0] fb_sample,
    output logic        fb_in_reset
);

    logic        req;
    logic [31:0] sample_hold;
    logic        ack;

    fbcap_lane u_lane (
        .clk         (fb_clk),
        .rst_n       (fb_rst_n),
        .test_en     (test_en),
        .fb_data     (fb_data),
        .fb_valid    (fb_valid),
        .core_rst_n  (core_rst_n),
        .req         (req),
        .sample_hold (sample_hold),
        .ack         (ack)
    );

    fbcap_port u_port (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .test_en      (test_en),
        .fb_rst_n     (fb_rst_n),
        .req          (req),
        .sample_hold  (sample_hold),
        .ack          (ack),
        .sample_valid (fb_sample_valid),
        .sample       (fb_sample),
        .in_reset     (fb_in_reset)
    );

endmodule
