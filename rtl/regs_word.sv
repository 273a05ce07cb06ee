// Clock-gated register word
module regs_word #(
    parameter int               WIDTH = 32,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_en,
    input  logic             load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    // The gate also opens in reset, so that a simulator that sees no falling
    // reset edge at time zero still resets these flip-flops on the gated clock.
    clk_gate u_gate (
        .clk     (clk),
        .enable  (load | ~rst_n),
        .test_en (test_en),
        .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_q <= RESET;
        end else begin
            word_q <= d;
        end
    end

    assign q = word_q;

endmodule
