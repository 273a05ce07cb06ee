// CIC integrator section
module lane_integ #(
    parameter int CIC_ORDER = 4,
    parameter int WIDTH     = 46,
    parameter int SHIFT     = 28,
    parameter int IN_WIDTH  = 18 + CIC_ORDER
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic [3:0]                 segment_clk,
    input  logic [1:0]                 segment,
    input  logic                       inject,
    input  logic signed [IN_WIDTH-1:0] u,
    output logic signed [WIDTH-SHIFT-1:0] value
);

    localparam int SEG     = (WIDTH + 3) / 4;
    localparam int TOP_SEG = WIDTH - 3 * SEG;

    logic [4*SEG-1:0]   u_wide;
    logic [SEG-1:0]     u_part;
    logic [SEG-1:0]     own [CIC_ORDER];
    logic [SEG-1:0]     feed [CIC_ORDER];
    logic [SEG+1:0]     wide_sum [CIC_ORDER];
    logic [SEG:0]       sum [CIC_ORDER];
    logic               carry_in [CIC_ORDER];
    logic               carry_q [CIC_ORDER];
    logic [SEG-1:0]     seg0_q [CIC_ORDER];
    logic [SEG-1:0]     seg1_q [CIC_ORDER];
    logic [SEG-1:0]     seg2_q [CIC_ORDER];
    logic [TOP_SEG-1:0] seg3_q [CIC_ORDER];

    // select the input segment
    assign u_wide = inject ? (4*SEG)'(u) : '0;

    always_comb begin
        case (segment)
            2'd0:    u_part = u_wide[0*SEG +: SEG];
            2'd1:    u_part = u_wide[1*SEG +: SEG];
            2'd2:    u_part = u_wide[2*SEG +: SEG];
            default: u_part = u_wide[3*SEG +: SEG];
        endcase
    end

    // Every stage adds one segment per cycle, segment 0 first, so the whole
    // addition takes the four cycles of an output sample. A stage reads its
    // predecessor's segment before that segment is written in the same cycle,
    // which gives A_i[t] = A_i[t-1] + A_{i-1}[t-1].
    for (genvar i = 0; i < CIC_ORDER; i++) begin : g_stage
        always_comb begin
            case (segment)
                2'd0:    own[i] = seg0_q[i];
                2'd1:    own[i] = seg1_q[i];
                2'd2:    own[i] = seg2_q[i];
                default: own[i] = SEG'(seg3_q[i]);
            endcase
        end

        if (i == 0) begin : g_first
            assign feed[i] = u_part;
        end else begin : g_next
            assign feed[i] = own[i-1];
        end

        // Put the carry in below bit 0, so that this stays one two-operand adder
        // rather than a chain of full adders.
        assign carry_in[i] = (segment != 2'd0) && carry_q[i];
        assign wide_sum[i] = {1'b0, own[i], 1'b1} + {1'b0, feed[i], carry_in[i]};
        assign sum[i]      = wide_sum[i][SEG+1:1];

        // carry into the next segment
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                carry_q[i] <= 1'b0;
            end else begin
                carry_q[i] <= sum[i][SEG];
            end
        end

        always_ff @(posedge segment_clk[0] or negedge rst_n) begin
            if (!rst_n) begin
                seg0_q[i] <= '0;
            end else begin
                seg0_q[i] <= sum[i][SEG-1:0];
            end
        end

        always_ff @(posedge segment_clk[1] or negedge rst_n) begin
            if (!rst_n) begin
                seg1_q[i] <= '0;
            end else begin
                seg1_q[i] <= sum[i][SEG-1:0];
            end
        end

        always_ff @(posedge segment_clk[2] or negedge rst_n) begin
            if (!rst_n) begin
                seg2_q[i] <= '0;
            end else begin
                seg2_q[i] <= sum[i][SEG-1:0];
            end
        end

        always_ff @(posedge segment_clk[3] or negedge rst_n) begin
            if (!rst_n) begin
                seg3_q[i] <= '0;
            end else begin
                seg3_q[i] <= sum[i][TOP_SEG-1:0];
            end
        end
    end

    // output A >>> S of the last stage
    assign value = (WIDTH-SHIFT)'({seg3_q[CIC_ORDER-1], seg2_q[CIC_ORDER-1], seg1_q[CIC_ORDER-1], seg0_q[CIC_ORDER-1]} >> SHIFT);

endmodule
