// Correlator divider
module corr_div (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [49:0] dividend,
    input  logic [27:0] divisor,
    output logic        busy,
    output logic [26:0] quotient
);

    logic        busy_q;
    logic [5:0]  count_q;
    logic [27:0] remainder_q;
    logic [49:0] work_q;
    logic [27:0] divisor_q;
    logic [28:0] shifted;
    logic [27:0] difference;
    logic        take;

    // one restoring step per cycle, quotient bits shift in behind the dividend
    assign shifted    = {remainder_q[27:0], work_q[49]};
    assign take       = shifted >= {1'b0, divisor_q};
    assign difference = shifted[27:0] - divisor_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q  <= 1'b0;
            count_q <= 6'd0;
        end else if (start) begin
            busy_q  <= 1'b1;
            count_q <= 6'd49;
        end else if (busy_q) begin
            busy_q  <= count_q != 6'd0;
            count_q <= count_q - 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remainder_q <= 28'd0;
            work_q      <= dividend;
            divisor_q   <= divisor;
        end else if (busy_q) begin
            remainder_q <= take ? difference : shifted[27:0];
            work_q      <= {work_q[48:0], take};
        end
    end

    assign busy     = busy_q;
    assign quotient = work_q[26:0];

endmodule
