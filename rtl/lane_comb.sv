// CIC comb section
module lane_comb #(
    parameter int CIC_ORDER = 4,
    parameter int WIDTH     = 18 + CIC_ORDER
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    first,
    input  logic signed [17:0]      w,
    output logic signed [WIDTH-1:0] value
);

    logic signed [WIDTH-1:0] value_q;
    logic signed [WIDTH-1:0] delay_q [CIC_ORDER];
    logic signed [WIDTH-1:0] operand;

    // One subtractor serves every stage. The delays rotate past it, so after
    // CIC_ORDER steps each holds its stage's input again.
    assign operand = first ? WIDTH'(w) : value_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value_q <= '0;
            for (int n = 0; n < CIC_ORDER; n++) begin
                delay_q[n] <= '0;
            end
        end else begin
            value_q <= operand - delay_q[0];
            for (int n = 0; n < CIC_ORDER - 1; n++) begin
                delay_q[n] <= delay_q[n+1];
            end
            delay_q[CIC_ORDER-1] <= operand;
        end
    end

    assign value = value_q;

endmodule
