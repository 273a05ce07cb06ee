// Correlator, capture control and servo
module corr_top
    import sla_pkg::*;
#(
    parameter int CIC_ORDER = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_en,

    // time base
    input  logic             tick,

    // lane input samples
    input  logic [7:0]       lane_load,
    input  logic [15:0]      lane_in_i,
    input  logic [15:0]      lane_in_q,

    // feedback samples
    input  logic             fb_sample_valid,
    input  logic [31:0]      fb_sample,
    input  logic             fb_in_reset,

    // registers
    input  logic             capture_arm,
    input  logic [2:0]       capture_carrier,
    input  logic [7:0][31:0] nominal,
    input  logic [7:0][31:0] trim,
    input  logic [7:0]       servo_kp,
    input  logic [7:0]       servo_ki,

    // status
    output logic             capture_busy,
    output logic             capture_done,
    output logic [2:0]       capture_last_carrier,
    output logic [3:0]       capture_flags,
    output logic             capture_arm_ignored,
    output logic [31:0]      capture_delay,
    output logic [31:0]      capture_error,
    output logic [31:0]      capture_lag,

    // trim write port
    output logic [7:0]       servo_trim_wr,
    output logic [31:0]      servo_trim_value
);

    // Feedback arrival is counted from the core cycle of fb_sample_valid, less the
    // crossing latency from the feedback pins; a sample missing for 1.5 ticks aborts.
    localparam logic signed [13:0] FB_LATENCY  = 14'sd8;
    localparam logic signed [13:0] FB_TIMEOUT  = 14'sd3240;
    localparam logic signed [13:0] TICK_LENGTH = 14'(TICK_CYCLES);
    localparam logic [32:0]        LANE_DELAY  = 33'(lane_delay(CIC_ORDER));

    logic        arm_accept;
    logic        busy_q;
    logic        done_q;
    logic [3:0]  flags_q;
    logic        arm_ignored_q;

    logic [2:0]  setup_q;
    logic        ref_active_q;
    logic        ref_started_q;
    logic [5:0]  ref_count_q;
    logic        fb_wait_q;
    logic        fb_active_q;
    logic        fb_done_q;
    logic [5:0]  fb_count_q;
    logic [17:0] ticks_left_q;
    logic        one_tick_left_q;
    logic        ticks_loaded_q;
    logic signed [13:0] relative_q;
    logic signed [17:0] arrival_sum_q;
    logic        engine_running_q;

    logic [7:0]  trim_wr_q;

    assign arm_accept = capture_arm & ~busy_q;

    // latch the carrier and its nominal delay at the arm
    logic        arm_gclk;
    logic [2:0]  carrier_q;
    logic [31:0] nominal_q;

    clk_gate u_gate_arm (
        .clk     (clk),
        .enable  (arm_accept || !rst_n),
        .test_en (test_en),
        .gclk    (arm_gclk)
    );

    always_ff @(posedge arm_gclk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_q <= 3'd0;
            nominal_q <= 32'd0;
        end else begin
            carrier_q <= capture_carrier;
            nominal_q <= nominal[capture_carrier];
        end
    end

    // nominal lag n0 = round((NOMINAL + D_lane) * 38400 / 2^32) and its residue.
    // 38400 = 75 * 2^9, so n0 is (75 V + 2^22) >> 23 with V = NOMINAL + D_lane,
    // accumulated as V + 2V + 8V + 64V over four cycles.
    logic        setup_gclk;
    logic [32:0] lane_sum;
    logic [39:0] scaled_q;
    logic [39:0] scaled_add;
    logic signed [17:0] residue;

    clk_gate u_gate_setup (
        .clk     (clk),
        .enable  (setup_q != 3'd0 || !rst_n),
        .test_en (test_en),
        .gclk    (setup_gclk)
    );

    assign lane_sum = {1'b0, nominal_q} + LANE_DELAY;

    always_comb begin
        case (setup_q)
            3'd1:    scaled_add = 40'h40_0000;
            3'd2:    scaled_add = 40'(lane_sum) << 1;
            3'd3:    scaled_add = 40'(lane_sum) << 3;
            default: scaled_add = 40'(lane_sum) << 6;
        endcase
    end

    always_ff @(posedge setup_gclk) begin
        scaled_q <= ((setup_q == 3'd1) ? 40'(lane_sum) : scaled_q) + scaled_add;
    end

    // residue (75 V + 2^22) mod 2^23 - 2^22, in units of 2^14
    assign residue = $signed({~scaled_q[22], scaled_q[21:5]});

    // reference capture from the lane input bus
    logic ref_write;

    assign ref_write = ref_active_q & lane_load[carrier_q];

    // feedback capture from n0 ticks after the reference's first tick
    logic               fb_start;
    logic               collecting;
    logic               fb_take;
    logic               timed_out;
    logic               abort;
    logic signed [13:0] relative_step;
    logic signed [13:0] relative_wrap;
    logic signed [13:0] relative_next;
    logic signed [17:0] arrival_next;

    assign fb_start   = fb_wait_q & ref_started_q & one_tick_left_q & (setup_q == 3'd0) & tick;
    assign collecting = fb_active_q | fb_start;

    // The first cycle counts from -FB_LATENCY, which never times out, so the
    // timeout compare reads relative_q and the tick only masks it.
    assign timed_out = relative_q > FB_TIMEOUT;
    assign abort     = collecting & (fb_in_reset | (~fb_start & timed_out));
    assign fb_take   = collecting & fb_sample_valid & ~abort;

    // form both arrival counts ahead of the tick and the take
    assign relative_step = relative_q + 14'sd1;
    assign relative_wrap = relative_q + 14'sd1 - TICK_LENGTH;

    always_comb begin
        if (fb_start) begin
            relative_next = fb_take ? -FB_LATENCY + 14'sd1 - TICK_LENGTH : -FB_LATENCY + 14'sd1;
        end else begin
            relative_next = fb_take ? relative_wrap : relative_step;
        end
    end

    assign arrival_next = fb_start ? arrival_sum_q + 18'(-FB_LATENCY) : arrival_sum_q + 18'(relative_q);

    // estimator
    logic        engine_start;
    logic        engine_done;
    logic [2:0]  engine_flags;
    logic [4:0]  engine_lag;
    logic [15:0] engine_fraction;
    logic [31:0] engine_delay;
    logic [31:0] engine_error;
    logic [31:0] engine_trim;
    logic        engine_ref_read;
    logic [7:0]  engine_ref_addr;
    logic        engine_fb_read;
    logic [7:0]  engine_fb_addr;
    logic [31:0] ref_rdata;
    logic [31:0] fb_rdata;
    logic [31:0] e_prev [8];

    assign engine_start = busy_q & ref_started_q & ~ref_active_q & fb_done_q & ~engine_running_q;

    corr_engine u_engine (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (engine_start),
        .carrier     (carrier_q),
        .residue     (residue),
        .arrival_sum (arrival_sum_q),
        .nominal     (nominal_q),
        .trim        (trim[carrier_q]),
        .e_prev      (e_prev[carrier_q]),
        .kp          (servo_kp),
        .ki          (servo_ki),
        .ref_read    (engine_ref_read),
        .ref_addr    (engine_ref_addr),
        .ref_rdata   (ref_rdata),
        .fb_read     (engine_fb_read),
        .fb_addr     (engine_fb_addr),
        .fb_rdata    (fb_rdata),
        .done        (engine_done),
        .flags       (engine_flags),
        .lag         (engine_lag),
        .fraction    (engine_fraction),
        .delay       (engine_delay),
        .error       (engine_error),
        .trim_new    (engine_trim)
    );

    // capture stores, carrier c in words 32c to 32c + 31
    corr_sram u_cr_ref (
        .clk    (clk),
        .enable (ref_write | engine_ref_read),
        .write  (ref_write),
        .addr   (ref_write ? {carrier_q, ref_count_q[4:0]} : engine_ref_addr),
        .wdata  ({lane_in_i, lane_in_q}),
        .wmask  (4'hF),
        .rdata  (ref_rdata)
    );

    corr_sram u_cr_fb (
        .clk    (clk),
        .enable (fb_take | engine_fb_read),
        .write  (fb_take),
        .addr   ((fb_wait_q | fb_active_q) ? {carrier_q, fb_count_q[4:0]} : engine_fb_addr),
        .wdata  (fb_sample),
        .wmask  (4'hF),
        .rdata  (fb_rdata)
    );

    // capture control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q           <= 1'b0;
            done_q           <= 1'b0;
            flags_q          <= 4'd0;
            arm_ignored_q    <= 1'b0;
            setup_q          <= 3'd0;
            ref_active_q     <= 1'b0;
            ref_started_q    <= 1'b0;
            ref_count_q      <= 6'd0;
            fb_wait_q        <= 1'b0;
            fb_active_q      <= 1'b0;
            fb_done_q        <= 1'b0;
            fb_count_q       <= 6'd0;
            ticks_left_q     <= 18'd0;
            one_tick_left_q  <= 1'b0;
            ticks_loaded_q   <= 1'b0;
            relative_q       <= 14'sd0;
            arrival_sum_q    <= 18'sd0;
            engine_running_q <= 1'b0;
            trim_wr_q        <= 8'd0;
        end else begin
            arm_ignored_q <= capture_arm & busy_q;
            trim_wr_q     <= 8'd0;

            // arm
            if (arm_accept) begin
                busy_q        <= 1'b1;
                done_q        <= 1'b0;
                flags_q       <= 4'd0;
                setup_q       <= 3'd1;
                ref_active_q  <= 1'b1;
                ref_started_q <= 1'b0;
                ref_count_q   <= 6'd0;
                fb_wait_q     <= 1'b1;
                fb_active_q   <= 1'b0;
                fb_done_q     <= 1'b0;
                fb_count_q    <= 6'd0;
                arrival_sum_q <= 18'sd0;
                ticks_loaded_q <= 1'b0;
            end

            // nominal lag, four cycles
            if (setup_q != 3'd0) begin
                setup_q <= (setup_q == 3'd4) ? 3'd0 : setup_q + 3'd1;
            end

            // reference samples
            if (ref_write) begin
                ref_count_q   <= ref_count_q + 6'd1;
                ref_started_q <= 1'b1;
                if (ref_count_q == 6'd31) begin
                    ref_active_q <= 1'b0;
                end
            end

            // ticks to the feedback start
            if (setup_q == 3'd0 && fb_wait_q && !ticks_loaded_q) begin
                ticks_left_q    <= {1'b0, scaled_q[39:23]} + 18'd1;
                one_tick_left_q <= (scaled_q[39:23] == 17'd0);
                ticks_loaded_q  <= 1'b1;
            end else if (fb_wait_q && ref_started_q && tick && setup_q == 3'd0) begin
                ticks_left_q    <= ticks_left_q - 18'd1;
                one_tick_left_q <= (ticks_left_q == 18'd2);
            end

            // feedback samples and their arrival
            if (fb_start) begin
                fb_wait_q   <= 1'b0;
                fb_active_q <= 1'b1;
            end
            if (collecting) begin
                relative_q <= relative_next;
            end
            if (fb_take) begin
                fb_count_q    <= fb_count_q + 6'd1;
                arrival_sum_q <= arrival_next;
                if (fb_count_q == 6'd31) begin
                    fb_active_q <= 1'b0;
                    fb_done_q   <= 1'b1;
                end
            end

            // abort on an fb reset or a missing sample
            if (abort) begin
                busy_q       <= 1'b0;
                done_q       <= 1'b1;
                flags_q      <= 4'b1000;
                ref_active_q <= 1'b0;
                fb_active_q  <= 1'b0;
                fb_wait_q    <= 1'b0;
            end

            // estimate
            if (engine_start) begin
                engine_running_q <= 1'b1;
            end
            if (engine_done) begin
                engine_running_q <= 1'b0;
                busy_q           <= 1'b0;
                done_q           <= 1'b1;
                flags_q          <= {1'b0, engine_flags};
                trim_wr_q        <= engine_flags[0] ? 8'd1 << carrier_q : 8'd0;
            end
        end
    end

    // results of an accepted capture
    logic        result_load;
    logic        result_gclk;
    logic [31:0] delay_q;
    logic [31:0] error_q;
    logic [31:0] lag_q;
    logic [31:0] trim_value_q;

    assign result_load = engine_done & engine_flags[0];

    clk_gate u_gate_result (
        .clk     (clk),
        .enable  (result_load || !rst_n),
        .test_en (test_en),
        .gclk    (result_gclk)
    );

    always_ff @(posedge result_gclk or negedge rst_n) begin
        if (!rst_n) begin
            delay_q      <= 32'd0;
            error_q      <= 32'd0;
            lag_q        <= 32'd0;
            trim_value_q <= 32'd0;
        end else begin
            delay_q      <= engine_delay;
            error_q      <= engine_error;
            lag_q        <= {engine_fraction, 11'd0, engine_lag};
            trim_value_q <= engine_trim;
        end
    end

    // previous accepted error of each carrier
    for (genvar c = 0; c < 8; c++) begin : g_prev
        logic prev_gclk;

        clk_gate u_gate_prev (
            .clk     (clk),
            .enable  (result_load && carrier_q == 3'(c) || !rst_n),
            .test_en (test_en),
            .gclk    (prev_gclk)
        );

        logic [31:0] value_q;

        always_ff @(posedge prev_gclk or negedge rst_n) begin
            if (!rst_n) begin
                value_q <= 32'd0;
            end else begin
                value_q <= engine_error;
            end
        end

        assign e_prev[c] = value_q;
    end

    assign capture_busy         = busy_q;
    assign capture_done         = done_q;
    assign capture_last_carrier = carrier_q;
    assign capture_flags        = flags_q;
    assign capture_arm_ignored  = arm_ignored_q;
    assign capture_delay        = delay_q;
    assign capture_error        = error_q;
    assign capture_lag          = lag_q;
    assign servo_trim_wr        = trim_wr_q;
    assign servo_trim_value     = trim_value_q;

endmodule
