// 1PPS discipline
module tbase_pps (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic        pps_in,
    input  logic [87:0] acc,
    input  logic [31:0] inc,
    input  logic        time_valid,
    input  logic        tod_set,
    input  logic [63:0] tod_set_value,
    input  logic [31:0] pps_window,
    input  logic [3:0]  pps_reacquire,
    input  logic [31:0] gps_second,
    input  logic        gps_second_wr,
    output logic        load,
    output logic [87:0] load_value,
    output logic        acquire,
    output logic        correct,
    output logic [31:0] inc_corrected,
    output logic        second_pending,
    output logic [7:0]  pps_rejects,
    output logic [7:0]  pps_accepts
);

    logic        pps_sync;
    logic        pps_prev_q;
    logic        pps_edge;
    logic        stage_clk;
    logic        decide_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [55:0] predict;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        predict_carry;
    logic [33:0] inc_triple;
    logic [31:0] frac_q;
    logic [31:0] second_q;
    logic [1:0]  second_step_q;
    logic signed [32:0] error_q;
    logic signed [31:0] spread_q;
    logic [33:0] inc_triple_q;
    logic [31:0] inc_up_q;
    logic [31:0] inc_down_q;
    logic [31:0] prev_frac_q;
    logic        prev_clk;
    logic        pending_q;
    logic [3:0]  run_q;
    logic [7:0]  rejects_q;
    logic [7:0]  accepts_q;

    // synchronize the pin and find its rising edge
    clk_sync #(.WIDTH(1)) u_pps_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pps_in),
        .q     (pps_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pps_prev_q <= 1'b0;
        end else begin
            pps_prev_q <= pps_sync;
        end
    end

    assign pps_edge = pps_sync & ~pps_prev_q;

    // Predict the accumulator of the load cycle, two increments on. A time set
    // in this cycle is followed, so the prediction starts from the set value.
    logic [55:0] predict_base;
    logic [55:0] predict_step;
    logic [31:0] second_base;

    assign predict_base = tod_set ? {tod_set_value[31:0], 24'd0} : acc[55:0];
    assign predict_step = tod_set ? {24'd0, inc} : {23'd0, inc, 1'b0};
    assign second_base  = tod_set ? tod_set_value[63:32] : acc[87:56];

    tbase_add #(.WIDTH(56)) u_predict (
        .a     (predict_base),
        .b     (predict_step),
        .sum   (predict),
        .carry (predict_carry)
    );

    assign inc_triple = {2'd0, inc} + {1'b0, inc, 1'b0};

    // Take the phase error and the spread from their own sums of the prediction's
    // operands, so both are registered at the edge and the decision cycle only
    // compares them with the window. The error's sign needs a borrow that depends
    // on whether the prediction wrapped. The last rejected phase is safe to read
    // here because two edges are at least two cycles apart.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [57:0]        error_sum;
    logic [55:0]        spread_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               error_borrow;
    logic signed [32:0] error;

    assign error_sum    = {2'd0, predict_base} + {2'd0, predict_step} - {24'd0, inc_triple[33:24], 24'd0};
    assign error_borrow = predict_carry ? ~error_sum[56] : error_sum[57];
    assign error        = {predict[55] | error_borrow, error_sum[55:24]};
    assign spread_sum   = predict_base + predict_step - {prev_frac_q, 24'd0};

    // capture the prediction at the edge
    clk_gate u_stage_gate (
        .clk     (clk),
        .enable  (pps_edge),
        .test_en (test_en),
        .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        frac_q        <= predict[55:24];
        second_q      <= second_base;
        second_step_q <= {1'b0, predict_carry} + {1'b0, predict[55]};
        error_q       <= error;
        spread_q      <= spread_sum[55:24];
        inc_triple_q  <= inc_triple;
        inc_up_q      <= inc + 32'd65536;
        inc_down_q    <= inc - 32'd65535;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_q <= 1'b0;
        end else begin
            decide_q <= pps_edge;
        end
    end

    // judge the edge
    logic signed [34:0] error_wide;
    logic signed [34:0] spread_wide;
    logic signed [34:0] window_wide;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] error_high;
    logic signed [34:0] error_low;
    logic signed [34:0] spread_high;
    logic signed [34:0] spread_low;
    logic signed [34:0] clamp_high;
    logic signed [34:0] clamp_low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               in_window;
    logic               consistent;

    assign error_wide  = 35'(error_q);
    assign spread_wide = 35'(spread_q);
    assign window_wide = {3'd0, pps_window};

    assign error_high  = window_wide - error_wide;
    assign error_low   = window_wide + error_wide;
    assign spread_high = window_wide - spread_wide;
    assign spread_low  = window_wide + spread_wide;
    assign clamp_high  = error_wide - 35'sd262144;
    assign clamp_low   = error_wide + 35'sd262144;

    assign in_window  = ~error_high[34] & ~error_low[34];
    assign consistent = pps_window[31] | (~spread_high[34] & ~spread_low[34]);

    // unclamped correction inc - (e >>> 2)
    logic [31:0] inc_fine;

    assign inc_fine = inc - 32'(error_q >>> 2);

    // choose the action
    logic       acquire_now;
    logic       accept_now;
    logic       reject_now;
    logic       reacquire_now;
    logic       use_gps;
    logic [3:0] run_next;
    logic [31:0] nearest;
    logic [31:0] load_second;

    assign acquire_now   = decide_q & ~time_valid & pending_q;
    assign accept_now    = decide_q & time_valid & in_window;
    assign reject_now    = decide_q & time_valid & ~in_window;
    assign run_next      = !consistent ? 4'd1 : (run_q == 4'd15) ? run_q : run_q + 4'd1;
    assign reacquire_now = reject_now & (pps_reacquire != 4'd0) & (run_next >= pps_reacquire);
    assign use_gps       = acquire_now | (reacquire_now & pending_q);
    assign nearest       = second_q + {30'd0, second_step_q};
    assign load_second   = use_gps ? gps_second : nearest;

    assign load          = acquire_now | accept_now | reacquire_now;
    assign load_value    = {load_second, 22'd0, inc_triple_q};
    assign acquire       = acquire_now;
    assign correct       = accept_now;
    assign inc_corrected = !clamp_high[34] ? inc_down_q : clamp_low[34] ? inc_up_q : inc_fine;

    // keep the rejected edge's phase
    clk_gate u_prev_gate (
        .clk     (clk),
        .enable  (reject_now),
        .test_en (test_en),
        .gclk    (prev_clk)
    );

    always_ff @(posedge prev_clk) begin
        prev_frac_q <= frac_q;
    end

    // pending second, run of consistent rejects and status counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 1'b0;
            run_q     <= 4'd0;
            rejects_q <= 8'd0;
            accepts_q <= 8'd0;
        end else begin
            if (gps_second_wr) begin
                pending_q <= 1'b1;
            end else if (use_gps) begin
                pending_q <= 1'b0;
            end

            if (accept_now || reacquire_now) begin
                run_q <= 4'd0;
            end else if (reject_now) begin
                run_q <= run_next;
            end

            if (gps_second_wr) begin
                rejects_q <= {7'd0, reject_now};
            end else if (reject_now && rejects_q != 8'd255) begin
                rejects_q <= rejects_q + 8'd1;
            end

            if (gps_second_wr) begin
                accepts_q <= {7'd0, accept_now};
            end else if (accept_now && accepts_q != 8'd255) begin
                accepts_q <= accepts_q + 8'd1;
            end
        end
    end

    assign second_pending = pending_q;
    assign pps_rejects    = rejects_q;
    assign pps_accepts    = accepts_q;

endmodule
