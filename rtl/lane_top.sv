// Carrier lane
module lane_top
    import sla_pkg::*;
#(
    parameter int CIC_ORDER = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic        tick,
    input  logic [11:0] tick_count,
    input  logic        lane_load,
    input  logic [15:0] lane_in_i,
    input  logic [15:0] lane_in_q,
    input  logic        txphase,
    output logic [7:0]  lane_data,
    output logic        txclk
);

    localparam int SHIFT      = cic_shift(CIC_ORDER);
    localparam int WIDTH      = (CIC_ORDER == 3) ? 37 : (CIC_ORDER == 4) ? 46 : 55;
    localparam int COMB_WIDTH = 18 + CIC_ORDER;

    logic [3:0]                   fir_step;
    logic                         fir_enable;
    logic                         fir_i_done;
    logic                         fir_q_done;
    logic                         comb_enable;
    logic                         comb_first;
    logic [1:0]                   segment;
    logic [3:0]                   segment_enable;
    logic                         inject;
    logic signed [17:0]           w_i;
    logic signed [17:0]           w_q;
    logic                         comb_clk;
    logic signed [COMB_WIDTH-1:0] comb_i;
    logic signed [COMB_WIDTH-1:0] comb_q;
    logic [3:0]                   segment_clk;
    logic signed [WIDTH-SHIFT-1:0] acc_i;
    logic signed [WIDTH-SHIFT-1:0] acc_q;
    logic [31:0]                  sample_q;
    logic [7:0]                   beat_q;

    lane_ctrl #(
        .CIC_ORDER (CIC_ORDER)
    ) u_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .tick_count     (tick_count),
        .fir_step       (fir_step),
        .fir_enable     (fir_enable),
        .fir_i_done     (fir_i_done),
        .fir_q_done     (fir_q_done),
        .comb_enable    (comb_enable),
        .comb_first     (comb_first),
        .segment        (segment),
        .segment_enable (segment_enable),
        .inject         (inject)
    );

    // compensation filter
    lane_fir #(
        .CIC_ORDER (CIC_ORDER)
    ) u_fir (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_en    (test_en),
        .tick       (tick),
        .lane_load  (lane_load),
        .lane_in_i  (lane_in_i),
        .lane_in_q  (lane_in_q),
        .step       (fir_step),
        .fir_enable (fir_enable),
        .fir_i_done (fir_i_done),
        .fir_q_done (fir_q_done),
        .w_i        (w_i),
        .w_q        (w_q)
    );

    // combs, once per tick
    clk_gate u_comb_gate (
        .clk     (clk),
        .enable  (comb_enable || !rst_n),
        .test_en (test_en),
        .gclk    (comb_clk)
    );

    lane_comb #(
        .CIC_ORDER (CIC_ORDER)
    ) u_comb_i (
        .clk   (comb_clk),
        .rst_n (rst_n),
        .first (comb_first),
        .w     (w_i),
        .value (comb_i)
    );

    lane_comb #(
        .CIC_ORDER (CIC_ORDER)
    ) u_comb_q (
        .clk   (comb_clk),
        .rst_n (rst_n),
        .first (comb_first),
        .w     (w_q),
        .value (comb_q)
    );

    // integrators, one segment per cycle
    for (genvar s = 0; s < 4; s++) begin : g_segment
        clk_gate u_gate (
            .clk     (clk),
            .enable  (segment_enable[s] || !rst_n),
            .test_en (test_en),
            .gclk    (segment_clk[s])
        );
    end

    lane_integ #(
        .CIC_ORDER (CIC_ORDER),
        .WIDTH     (WIDTH),
        .SHIFT     (SHIFT)
    ) u_integ_i (
        .clk         (clk),
        .rst_n       (rst_n),
        .segment_clk (segment_clk),
        .segment     (segment),
        .inject      (inject),
        .u           (comb_i),
        .value       (acc_i)
    );

    lane_integ #(
        .CIC_ORDER (CIC_ORDER),
        .WIDTH     (WIDTH),
        .SHIFT     (SHIFT)
    ) u_integ_q (
        .clk         (clk),
        .rst_n       (rst_n),
        .segment_clk (segment_clk),
        .segment     (segment),
        .inject      (inject),
        .u           (comb_q),
        .value       (acc_q)
    );

    // take the finished sample as segment 0 of the next one is written
    always_ff @(posedge segment_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            sample_q <= '0;
        end else begin
            sample_q <= {saturate(acc_i), saturate(acc_q)};
        end
    end

    // serialize I[15:8], I[7:0], Q[15:8], Q[7:0]
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_q <= '0;
        end else begin
            case (segment)
                2'd1:    beat_q <= sample_q[31:24];
                2'd2:    beat_q <= sample_q[23:16];
                2'd3:    beat_q <= sample_q[15:8];
                default: beat_q <= sample_q[7:0];
            endcase
        end
    end

    lane_out u_out (
        .clk       (clk),
        .beat      (beat_q),
        .txphase   (txphase),
        .lane_data (lane_data),
        .txclk     (txclk)
    );

    // saturate A >>> S to 16 bits
    function automatic logic [15:0] saturate(input logic signed [WIDTH-SHIFT-1:0] shifted);
        if (shifted > (WIDTH-SHIFT)'(32767)) begin
            return 16'h7FFF;
        end else if (shifted < -(WIDTH-SHIFT)'(32768)) begin
            return 16'h8000;
        end
        return shifted[15:0];
    endfunction

endmodule
