// Compensation filter
module lane_fir
    import sla_pkg::*;
#(
    parameter int CIC_ORDER = 4
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_en,
    input  logic               tick,
    input  logic               lane_load,
    input  logic signed [15:0] lane_in_i,
    input  logic signed [15:0] lane_in_q,
    input  logic [3:0]         step,
    input  logic               fir_enable,
    input  logic               fir_i_done,
    input  logic               fir_q_done,
    output logic signed [17:0] w_i,
    output logic signed [17:0] w_q
);

    localparam logic signed [15:0] COEFF0 = comp_coeff(CIC_ORDER, 0);
    localparam logic signed [15:0] COEFF1 = comp_coeff(CIC_ORDER, 1);
    localparam logic signed [15:0] COEFF2 = comp_coeff(CIC_ORDER, 2);
    localparam logic signed [15:0] COEFF3 = comp_coeff(CIC_ORDER, 3);

    logic               load_clk;
    logic               history_clk;
    logic               fir_clk;
    logic               i_done_clk;
    logic               q_done_clk;
    logic signed [15:0] sample_q [2];
    logic signed [15:0] history_q [2][6];
    logic               part;
    logic [1:0]         tap;
    logic               low_byte;
    logic signed [15:0] coeff;
    logic signed [8:0]  coeff_byte;
    logic signed [15:0] near;
    logic signed [15:0] far;
    logic signed [16:0] pre_sum;
    logic signed [25:0] product;
    logic [1:0]         product_tag;
    logic signed [32:0] addend;
    logic signed [32:0] acc_q;
    logic signed [19:0] scaled;
    logic signed [17:0] result;
    logic signed [17:0] w_i_q;
    logic signed [17:0] w_q_q;

    // clock gates
    clk_gate u_load_gate (
        .clk     (clk),
        .enable  (lane_load || !rst_n),
        .test_en (test_en),
        .gclk    (load_clk)
    );

    clk_gate u_history_gate (
        .clk     (clk),
        .enable  (tick || !rst_n),
        .test_en (test_en),
        .gclk    (history_clk)
    );

    clk_gate u_fir_gate (
        .clk     (clk),
        .enable  (fir_enable || !rst_n),
        .test_en (test_en),
        .gclk    (fir_clk)
    );

    clk_gate u_i_done_gate (
        .clk     (clk),
        .enable  (fir_i_done || !rst_n),
        .test_en (test_en),
        .gclk    (i_done_clk)
    );

    clk_gate u_q_done_gate (
        .clk     (clk),
        .enable  (fir_q_done || !rst_n),
        .test_en (test_en),
        .gclk    (q_done_clk)
    );

    // hold the sample for the next tick
    always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_q[0] <= '0;
            sample_q[1] <= '0;
        end else begin
            sample_q[0] <= lane_in_i;
            sample_q[1] <= lane_in_q;
        end
    end

    // shift the sample into the history at the tick
    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 2; c++) begin
                for (int n = 0; n < 6; n++) begin
                    history_q[c][n] <= '0;
                end
            end
        end else begin
            for (int c = 0; c < 2; c++) begin
                history_q[c][0] <= sample_q[c];
                for (int n = 1; n < 6; n++) begin
                    history_q[c][n] <= history_q[c][n-1];
                end
            end
        end
    end

    // pair the taps of the symmetric filter
    assign part     = step[3];
    assign tap      = step[2:1];
    assign low_byte = step[0];

    always_comb begin
        case (tap)
            2'd0: begin
                near = history_q[part][2];
                far  = '0;
            end
            2'd1: begin
                near = history_q[part][1];
                far  = history_q[part][3];
            end
            2'd2: begin
                near = history_q[part][0];
                far  = history_q[part][4];
            end
            default: begin
                near = sample_q[part];
                far  = history_q[part][5];
            end
        endcase
    end

    assign pre_sum = 17'(near) + 17'(far);

    // Each coefficient is applied in two passes, its signed high byte and then its
    // low byte, which halves the multiplier.
    always_comb begin
        case (tap)
            2'd0:    coeff = COEFF0;
            2'd1:    coeff = COEFF1;
            2'd2:    coeff = COEFF2;
            default: coeff = COEFF3;
        endcase
    end

    assign coeff_byte = low_byte ? {1'b0, coeff[7:0]} : {coeff[15], coeff[15:8]};

    lane_mult #(
        .TAG_WIDTH (2)
    ) u_mult (
        .clk         (fir_clk),
        .a           (pre_sum),
        .b           (coeff_byte),
        .tag         ({tap == 2'd0 && !low_byte, low_byte}),
        .product     (product),
        .product_tag (product_tag)
    );

    // accumulate four taps, restarting with the high byte of tap 0
    assign addend = product_tag[0] ? 33'(product) : 33'(product) <<< 8;

    always_ff @(posedge fir_clk) begin
        if (product_tag[1]) begin
            acc_q <= addend;
        end else begin
            acc_q <= acc_q + addend;
        end
    end

    // scale and saturate to 18 bits
    assign scaled = 20'(acc_q >>> 13);

    always_comb begin
        if (scaled > 20'sd131071) begin
            result = 18'sd131071;
        end else if (scaled < -20'sd131072) begin
            result = -18'sd131072;
        end else begin
            result = scaled[17:0];
        end
    end

    always_ff @(posedge i_done_clk or negedge rst_n) begin
        if (!rst_n) begin
            w_i_q <= '0;
        end else begin
            w_i_q <= result;
        end
    end

    always_ff @(posedge q_done_clk or negedge rst_n) begin
        if (!rst_n) begin
            w_q_q <= '0;
        end else begin
            w_q_q <= result;
        end
    end

    assign w_i = w_i_q;
    assign w_q = w_q_q;

endmodule
