// Correlator estimator and servo arithmetic
module corr_engine (
    input  logic               clk,
    input  logic               rst_n,

    // capture to estimate
    input  logic               start,
    input  logic [2:0]         carrier,
    input  logic signed [17:0] residue,
    input  logic signed [17:0] arrival_sum,
    input  logic [31:0]        nominal,
    input  logic [31:0]        trim,
    input  logic [31:0]        e_prev,
    input  logic [7:0]         kp,
    input  logic [7:0]         ki,

    // capture stores, read only
    output logic               ref_read,
    output logic [7:0]         ref_addr,
    input  logic [31:0]        ref_rdata,
    output logic               fb_read,
    output logic [7:0]         fb_addr,
    input  logic [31:0]        fb_rdata,

    // result
    output logic               done,
    output logic [2:0]         flags,
    output logic [4:0]         lag,
    output logic [15:0]        fraction,
    output logic [31:0]        delay,
    output logic [31:0]        error,
    output logic [31:0]        trim_new
);

    typedef enum logic [4:0] {
        S_IDLE,
        S_EVAL_FILL,
        S_EVAL_RUN,
        S_EVAL_DRAIN,
        S_NORM_FIXED,
        S_NORM_VARY,
        S_NORM_PARITY,
        S_NORM_CORR,
        S_SQUARE,
        S_QUOTIENT,
        S_QUOTIENT_WAIT,
        S_UPDATE,
        S_CHECK_EDGE,
        S_CHECK_FLAT,
        S_FINE_DECIDE,
        S_VERTEX,
        S_VERTEX_WAIT,
        S_TAU,
        S_SERVO,
        S_FINISH
    } state_t;

    typedef enum logic [1:0] {
        P_LAGS,
        P_SIDES,
        P_COARSE,
        P_FINE
    } phase_t;

    // destination of a product, carried along the multiplier pipeline
    typedef enum logic [3:0] {
        T_NONE,
        T_CORR_I,
        T_CORR_Q_ADD,
        T_CORR_Q_SUB,
        T_REF_ENERGY,
        T_FB_ENERGY,
        T_POWER,
        T_CROSS,
        T_TOTAL_LAG,
        T_TOTAL_FRACTION,
        T_TOTAL_RESIDUE,
        T_SMALL_HIGH,
        T_SMALL_LOW,
        T_STEP_HIGH,
        T_STEP_LOW
    } tag_t;

    // parabola vertex operands of one metric triple
    typedef struct packed {
        logic        start;
        logic        equal;
        logic        lower;
        logic [27:0] magnitude;
        logic [27:0] curvature;
    } vertex_t;

    localparam logic signed [17:0] SAMPLE_CYCLES = 18'sd2160;
    localparam logic signed [17:0] TAU_SCALE     = 18'sd106050;
    localparam logic signed [16:0] COARSE_STEP   = 17'sd4096;
    localparam logic signed [16:0] FINE_STEP     = 17'sd1024;

    state_t state_q;
    phase_t phase_q;

    logic [2:0]         carrier_q;
    logic signed [4:0]  eval_lag_q;
    logic signed [16:0] eval_fraction_q;
    logic [4:0]         index_q;
    logic [3:0]         slot_q;
    logic [5:0]         step_q;

    logic [31:0]        window_q [4];
    logic signed [17:0] shifted_i_q;
    logic signed [17:0] shifted_q_q;

    logic signed [39:0] corr_i_q;
    logic signed [39:0] corr_q_q;
    logic signed [39:0] ref_energy_q;
    logic signed [39:0] fb_energy_q;

    tag_t               tag0_q;
    tag_t               tag1_q;
    tag_t               tag2_q;

    logic [39:0]        fixed_q;
    logic [39:0]        vary_q;
    logic [5:0]         shift_q;
    logic [23:0]        fixed_mantissa_q;
    logic [26:0]        metric_q;

    logic signed [4:0]  best_lag_q;
    logic [26:0]        best_metric_q;
    logic [26:0]        side_metric_q;
    logic               side_upper_q;

    logic signed [4:0]  coarse_k_q;
    logic signed [4:0]  best_k_q;
    logic [26:0]        previous_q;
    logic [26:0]        before_q;
    logic [26:0]        centre_q;
    vertex_t            vertex_q;
    logic [1:0]         fine_count_q;
    logic               vertex_fine_q;
    logic signed [16:0] fraction_q;

    logic signed [32:0] difference_q;

    logic [2:0]         flags_q;
    logic [31:0]        delay_q;
    logic [31:0]        error_q;
    logic [31:0]        trim_new_q;

    // multiplier
    logic signed [17:0] mul_a;
    logic signed [17:0] mul_b;
    tag_t               mul_tag;
    logic signed [35:0] product;

    corr_mul u_mul (
        .clk     (clk),
        .a       (mul_a),
        .b       (mul_b),
        .product (product)
    );

    // divider
    logic        div_start;
    logic [49:0] div_dividend;
    logic [27:0] div_divisor;
    logic        div_busy;
    logic [26:0] div_quotient;

    corr_div u_div (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (div_start),
        .dividend (div_dividend),
        .divisor  (div_divisor),
        .busy     (div_busy),
        .quotient (div_quotient)
    );

    function automatic logic signed [17:0] sat18(input logic signed [20:0] value);
        if (value > 21'sd131071) begin
            return 18'sd131071;
        end
        if (value < -21'sd131072) begin
            return -18'sd131072;
        end
        return value[17:0];
    endfunction

    function automatic logic [31:0] sat32(input logic signed [37:0] value);
        if (value > 38'sd2147483647) begin
            return 32'h7FFF_FFFF;
        end
        if (value < -38'sd2147483648) begin
            return 32'h8000_0000;
        end
        return value[31:0];
    endfunction

    // reference sample reduced to 14 bits
    function automatic logic signed [18:0] reduce(input logic [15:0] sample);
        return 19'($signed(sample) >>> 2);
    endfunction

    // Farrow coefficients of the window, 6 times the cubic through four samples.
    // Slot 0 takes k3 of I and slot 1 that of Q. The Horner coefficient is formed a
    // slot ahead of its step and registered, which keeps the coefficient adders out
    // of the path from the multiplier output back to its input. Slots 2, 5 and 8
    // prepare I and the slot after each Q, so one set of adders serves both. The four
    // samples are selected and registered in the slot before their use, which keeps
    // the slot decode and the I/Q selects out of the coefficient adders.
    logic               use_next;
    logic signed [13:0] sample_q [4];
    logic signed [18:0] ym;
    logic signed [18:0] y0;
    logic signed [18:0] y1;
    logic signed [18:0] y2;
    logic signed [18:0] rise;
    logic signed [18:0] bend;
    logic signed [18:0] k3;
    logic signed [18:0] k2;
    logic signed [18:0] k1;
    logic signed [18:0] k0;

    assign use_next = state_q == S_EVAL_RUN && (slot_q == 4'd0 || slot_q == 4'd2 || slot_q == 4'd5 || slot_q == 4'd8);
    assign ym       = 19'(sample_q[0]);
    assign y0       = 19'(sample_q[1]);
    assign y1       = 19'(sample_q[2]);
    assign y2       = 19'(sample_q[3]);

    assign rise = y1 - y0;
    assign bend = (ym - y0) + rise;
    assign k3   = (y2 - ym) - (rise <<< 1) - rise;
    assign k2   = (bend <<< 1) + bend;
    assign k1   = (rise <<< 2) + (rise <<< 1) + (y0 <<< 1) + y0 - (ym <<< 1) - y2;
    assign k0   = (y0 <<< 2) + (y0 <<< 1);

    // position of the shifted reference: whole-sample offset and mu
    logic signed [16:0] negative_fraction;
    logic signed [4:0]  base_offset;
    logic signed [17:0] mu;

    assign negative_fraction = -eval_fraction_q;
    assign base_offset       = 5'(negative_fraction >>> 15);
    assign mu                = $signed({2'b00, negative_fraction[14:0], 1'b0});

    // Horner step: previous product plus the coefficient prepared in the slot before
    logic signed [18:0] horner_k_q;
    logic signed [17:0] horner;

    always_ff @(posedge clk) begin
        case (slot_q)
            4'd2, 4'd3: horner_k_q <= k2;
            4'd5, 4'd6: horner_k_q <= k1;
            default:    horner_k_q <= k0;
        endcase
    end

    assign horner = sat18(21'(product >>> 16) + 21'(horner_k_q));

    // feedback sample of the running evaluation
    logic signed [17:0] fb_i;
    logic signed [17:0] fb_q;

    assign fb_i = 18'($signed(fb_rdata[31:16]));
    assign fb_q = 18'($signed(fb_rdata[15:0]));

    // normalized correlation split for squaring
    logic signed [16:0] high_i;
    logic signed [16:0] high_q;
    logic signed [9:0]  low_i;
    logic signed [9:0]  low_q;

    assign high_i = corr_i_q[25:9];
    assign high_q = corr_q_q[25:9];
    assign low_i  = $signed({1'b0, corr_i_q[8:0]});
    assign low_q  = $signed({1'b0, corr_q_q[8:0]});

    // servo operands
    logic signed [17:0] kp_operand;
    logic signed [17:0] ki_operand;

    assign kp_operand = $signed({10'd0, kp});
    assign ki_operand = $signed({10'd0, ki});

    // multiplier operands by state and slot
    always_comb begin
        mul_a   = 18'sd0;
        mul_b   = 18'sd0;
        mul_tag = T_NONE;
        case (state_q)
            S_EVAL_RUN: begin
                case (slot_q)
                    4'd0, 4'd1: begin
                        mul_a = sat18(21'(k3));
                        mul_b = mu;
                    end
                    4'd2: begin
                        mul_a   = fb_i;
                        mul_b   = fb_i;
                        mul_tag = T_FB_ENERGY;
                    end
                    4'd3, 4'd4, 4'd6, 4'd7: begin
                        mul_a = horner;
                        mul_b = mu;
                    end
                    4'd5: begin
                        mul_a   = fb_q;
                        mul_b   = fb_q;
                        mul_tag = T_FB_ENERGY;
                    end
                    4'd9: begin
                        mul_a   = horner;
                        mul_b   = fb_i;
                        mul_tag = T_CORR_I;
                    end
                    4'd10: begin
                        mul_a   = horner;
                        mul_b   = fb_q;
                        mul_tag = T_CORR_I;
                    end
                    4'd11: begin
                        mul_a   = shifted_i_q;
                        mul_b   = fb_q;
                        mul_tag = T_CORR_Q_ADD;
                    end
                    4'd12: begin
                        mul_a   = shifted_q_q;
                        mul_b   = fb_i;
                        mul_tag = T_CORR_Q_SUB;
                    end
                    4'd13: begin
                        mul_a   = shifted_i_q;
                        mul_b   = shifted_i_q;
                        mul_tag = T_REF_ENERGY;
                    end
                    4'd14: begin
                        mul_a   = shifted_q_q;
                        mul_b   = shifted_q_q;
                        mul_tag = T_REF_ENERGY;
                    end
                    default: begin
                        mul_tag = T_NONE;
                    end
                endcase
            end
            S_SQUARE: begin
                case (step_q)
                    6'd0: begin
                        mul_a   = 18'(high_i);
                        mul_b   = 18'(high_i);
                        mul_tag = T_POWER;
                    end
                    6'd1: begin
                        mul_a   = 18'(high_q);
                        mul_b   = 18'(high_q);
                        mul_tag = T_POWER;
                    end
                    6'd2: begin
                        mul_a   = 18'(high_i);
                        mul_b   = 18'(low_i);
                        mul_tag = T_CROSS;
                    end
                    6'd3: begin
                        mul_a   = 18'(high_q);
                        mul_b   = 18'(low_q);
                        mul_tag = T_CROSS;
                    end
                    default: begin
                        mul_tag = T_NONE;
                    end
                endcase
            end
            S_TAU: begin
                case (step_q)
                    6'd0: begin
                        mul_a   = 18'(best_lag_q);
                        mul_b   = SAMPLE_CYCLES;
                        mul_tag = T_TOTAL_LAG;
                    end
                    6'd1: begin
                        mul_a   = 18'(fraction_q);
                        mul_b   = SAMPLE_CYCLES;
                        mul_tag = T_TOTAL_FRACTION;
                    end
                    6'd2: begin
                        mul_a   = residue;
                        mul_b   = SAMPLE_CYCLES;
                        mul_tag = T_TOTAL_RESIDUE;
                    end
                    6'd6: begin
                        mul_a   = 18'(corr_i_q >>> 15);
                        mul_b   = TAU_SCALE;
                        mul_tag = T_SMALL_HIGH;
                    end
                    6'd7: begin
                        mul_a   = $signed({3'b000, corr_i_q[14:0]});
                        mul_b   = TAU_SCALE;
                        mul_tag = T_SMALL_LOW;
                    end
                    default: begin
                        mul_tag = T_NONE;
                    end
                endcase
            end
            S_SERVO: begin
                case (step_q)
                    6'd1: begin
                        mul_a   = 18'(difference_q >>> 16);
                        mul_b   = kp_operand;
                        mul_tag = T_STEP_HIGH;
                    end
                    6'd2: begin
                        mul_a   = $signed({2'b00, difference_q[15:0]});
                        mul_b   = kp_operand;
                        mul_tag = T_STEP_LOW;
                    end
                    6'd3: begin
                        mul_a   = 18'($signed(error_q[31:16]));
                        mul_b   = ki_operand;
                        mul_tag = T_STEP_HIGH;
                    end
                    6'd4: begin
                        mul_a   = $signed({2'b00, error_q[15:0]});
                        mul_b   = ki_operand;
                        mul_tag = T_STEP_LOW;
                    end
                    default: begin
                        mul_tag = T_NONE;
                    end
                endcase
            end
            default: begin
                mul_tag = T_NONE;
            end
        endcase
    end

    // product destinations, three cycles after issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag0_q <= T_NONE;
            tag1_q <= T_NONE;
            tag2_q <= T_NONE;
        end else begin
            tag0_q <= mul_tag;
            tag1_q <= tag0_q;
            tag2_q <= tag1_q;
        end
    end

    // SRAM reads: window fill, then one reference and one feedback word per sample
    logic [4:0] fill_position;
    logic [4:0] next_position;
    logic [4:0] fb_position;

    assign fill_position = 5'd7 + base_offset + step_q[4:0];
    assign next_position = index_q + base_offset + 5'd3;
    assign fb_position   = index_q + eval_lag_q;

    assign ref_read = (state_q == S_EVAL_FILL && step_q < 6'd4) || (state_q == S_EVAL_RUN && slot_q == 4'd0);
    assign ref_addr = {carrier_q, (state_q == S_EVAL_FILL) ? fill_position : next_position};
    assign fb_read  = state_q == S_EVAL_RUN && slot_q == 4'd0;
    assign fb_addr  = {carrier_q, fb_position};

    // window and shifted reference
    logic        window_shift;
    logic [31:0] window_next [4];

    assign window_shift = (state_q == S_EVAL_FILL && step_q >= 6'd2) || (state_q == S_EVAL_RUN && slot_q == 4'd14);

    always_comb begin
        window_next = window_q;
        if (window_shift) begin
            window_next = '{window_q[1], window_q[2], window_q[3], ref_rdata};
        end
    end

    // samples of the next slot's component, I or Q
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            sample_q[i] <= 14'(reduce(use_next ? window_next[i][15:0] : window_next[i][31:16]));
        end
    end

    always_ff @(posedge clk) begin
        if (window_shift) begin
            window_q[0] <= window_q[1];
            window_q[1] <= window_q[2];
            window_q[2] <= window_q[3];
            window_q[3] <= ref_rdata;
        end
        if (state_q == S_EVAL_RUN && slot_q == 4'd9) begin
            shifted_i_q <= horner;
        end
        if (state_q == S_EVAL_RUN && slot_q == 4'd10) begin
            shifted_q_q <= horner;
        end
    end

    // delay, error and new trim
    logic signed [24:0] measured;
    logic signed [37:0] trim_sum;

    assign measured = 25'(corr_q_q >>> 11);
    assign trim_sum = 38'($signed(trim)) + $signed(ref_energy_q[37:0]);

    // Every product lands in one of four accumulators through one adder. The
    // accumulators hold the correlation and energies during an evaluation, the power
    // and cross terms while squaring (the energies are then in fixed_q and vary_q),
    // and the tau and servo sums at the end, the last with the trim added.
    logic               clear_sums;
    logic               shift_corr;
    logic [1:0]         sum_select;
    logic               sum_subtract;
    logic signed [39:0] sum_operand;
    logic signed [39:0] sum_old;
    logic signed [39:0] sum_new;

    assign clear_sums = state_q == S_EVAL_FILL && step_q == 6'd0;
    assign shift_corr = state_q == S_NORM_CORR && shift_q != 6'd0;

    always_comb begin
        sum_select   = 2'd0;
        sum_subtract = 1'b0;
        sum_operand  = 40'(product);
        case (tag2_q)
            T_CORR_Q_ADD, T_SMALL_HIGH: begin
                sum_select = 2'd1;
            end
            T_CORR_Q_SUB: begin
                sum_select   = 2'd1;
                sum_subtract = 1'b1;
            end
            T_REF_ENERGY, T_POWER: begin
                sum_select = 2'd2;
            end
            T_FB_ENERGY, T_CROSS: begin
                sum_select = 2'd3;
            end
            T_TOTAL_LAG: begin
                sum_operand = 40'(product) <<< 15;
            end
            T_TOTAL_RESIDUE: begin
                sum_subtract = 1'b1;
                sum_operand  = 40'(product >>> 3);
            end
            T_SMALL_LOW: begin
                sum_select  = 2'd1;
                sum_operand = 40'(product >>> 15);
            end
            T_STEP_HIGH: begin
                sum_select  = 2'd2;
                sum_operand = 40'(product) <<< 9;
            end
            T_STEP_LOW: begin
                sum_select  = 2'd2;
                sum_operand = 40'(product >>> 7);
            end
            default: begin
                sum_select = 2'd0;
            end
        endcase
    end

    always_comb begin
        case (sum_select)
            2'd0:    sum_old = corr_i_q;
            2'd1:    sum_old = corr_q_q;
            2'd2:    sum_old = ref_energy_q;
            default: sum_old = fb_energy_q;
        endcase
    end

    assign sum_new = sum_old + (sum_operand ^ {40{sum_subtract}}) + 40'(sum_subtract);

    always_ff @(posedge clk) begin
        if (clear_sums) begin
            corr_i_q     <= 40'sd0;
            corr_q_q     <= 40'sd0;
            ref_energy_q <= 40'sd0;
            fb_energy_q  <= 40'sd0;
        end else if (shift_corr) begin
            corr_i_q <= corr_i_q >>> 1;
            corr_q_q <= corr_q_q >>> 1;
        end else if (state_q == S_SQUARE && step_q == 6'd0) begin
            ref_energy_q <= 40'sd0;
            fb_energy_q  <= 40'sd0;
        end else if (state_q == S_TAU && step_q == 6'd0) begin
            corr_i_q <= 40'(arrival_sum) <<< 10;
        end else if (state_q == S_TAU && step_q == 6'd6) begin
            corr_q_q <= 40'sd0;
        end else if (state_q == S_SERVO && step_q == 6'd0) begin
            ref_energy_q <= 40'sd0;
        end else if (state_q == S_SERVO && step_q == 6'd8) begin
            ref_energy_q <= 40'(trim_sum);
        end else if (tag2_q != T_NONE) begin
            case (sum_select)
                2'd0:    corr_i_q     <= sum_new;
                2'd1:    corr_q_q     <= sum_new;
                2'd2:    ref_energy_q <= sum_new;
                default: fb_energy_q  <= sum_new;
            endcase
        end
    end

    logic signed [34:0] power_sum;
    logic [33:0]        power_clamped;

    assign power_sum     = $signed({1'b0, ref_energy_q[31:0], 2'b00}) + 35'($signed(fb_energy_q[26:0]) >>> 6);
    assign power_clamped = power_sum[34] ? 34'd0 : power_sum[33:0];

    // Vertex operands of the last three metrics (L, M, R), registered when the triple
    // is taken for a vertex. The divider start and the step direction then come from
    // registers, away from the subtractors. 2M - L - R > |L - R| holds exactly when M
    // is above both L and R, so the start needs only two compares.
    vertex_t            window_vertex;

    always_comb begin
        window_vertex.equal     = before_q == metric_q;
        window_vertex.lower     = before_q < metric_q;
        window_vertex.magnitude = window_vertex.lower ? 28'(metric_q - before_q) : 28'(before_q - metric_q);
        window_vertex.curvature = {previous_q, 1'b0} - 28'(before_q) - 28'(metric_q);
        window_vertex.start     = !window_vertex.equal && previous_q > before_q && previous_q > metric_q;
    end

    logic [11:0]        vertex_half;
    logic [11:0]        vertex_offset;
    logic signed [16:0] vertex_signed;

    assign vertex_half   = vertex_fine_q ? 12'd512 : 12'd2048;
    assign vertex_offset = (state_q == S_VERTEX) ? vertex_half : div_quotient[11:0];
    assign vertex_signed = vertex_q.equal ? 17'sd0
                           : vertex_q.lower ? $signed({5'd0, vertex_offset})
                                            : -$signed({5'd0, vertex_offset});

    logic signed [16:0] vertex_base;
    logic signed [16:0] vertex_target;

    assign vertex_base   = vertex_fine_q ? fraction_q : $signed({best_k_q, 12'd0});
    assign vertex_target = vertex_base + vertex_signed;

    // divider requests
    always_comb begin
        div_start    = 1'b0;
        div_dividend = {power_clamped, 16'd0};
        div_divisor  = {4'd0, vary_q[23:0]};
        if (state_q == S_QUOTIENT) begin
            div_start = 1'b1;
        end
        if (state_q == S_VERTEX) begin
            div_dividend = vertex_fine_q ? {13'd0, vertex_q.magnitude, 9'd0} : {11'd0, vertex_q.magnitude, 11'd0};
            div_divisor  = vertex_q.curvature;
            div_start    = vertex_q.start;
        end
    end

    // state machine
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q          <= S_IDLE;
            phase_q          <= P_LAGS;
            carrier_q        <= 3'd0;
            eval_lag_q       <= 5'sd0;
            eval_fraction_q  <= 17'sd0;
            index_q          <= 5'd0;
            slot_q           <= 4'd0;
            step_q           <= 6'd0;
            fixed_q          <= 40'd0;
            vary_q           <= 40'd0;
            shift_q          <= 6'd0;
            fixed_mantissa_q <= 24'd0;
            metric_q         <= 27'd0;
            best_lag_q       <= 5'sd0;
            best_metric_q    <= 27'd0;
            side_metric_q    <= 27'd0;
            side_upper_q     <= 1'b0;
            coarse_k_q       <= 5'sd0;
            best_k_q         <= 5'sd0;
            previous_q       <= 27'd0;
            before_q         <= 27'd0;
            centre_q         <= 27'd0;
            vertex_q         <= '0;
            fine_count_q     <= 2'd0;
            vertex_fine_q    <= 1'b0;
            fraction_q       <= 17'sd0;
            difference_q     <= 33'sd0;
            flags_q          <= 3'd0;
            delay_q          <= 32'd0;
            error_q          <= 32'd0;
            trim_new_q       <= 32'd0;
        end else begin
            case (state_q)
                S_IDLE: begin
                    if (start) begin
                        carrier_q       <= carrier;
                        phase_q         <= P_LAGS;
                        eval_lag_q      <= -5'sd8;
                        eval_fraction_q <= 17'sd0;
                        step_q          <= 6'd0;
                        state_q         <= S_EVAL_FILL;
                    end
                end

                // one evaluation of correlation and energies
                S_EVAL_FILL: begin
                    step_q <= step_q + 6'd1;
                    if (step_q == 6'd5) begin
                        index_q <= 5'd8;
                        slot_q  <= 4'd0;
                        state_q <= S_EVAL_RUN;
                    end
                end
                S_EVAL_RUN: begin
                    slot_q <= slot_q + 4'd1;
                    if (slot_q == 4'd14) begin
                        slot_q  <= 4'd0;
                        index_q <= index_q + 5'd1;
                        if (index_q == 5'd23) begin
                            step_q  <= 6'd0;
                            state_q <= S_EVAL_DRAIN;
                        end
                    end
                end
                S_EVAL_DRAIN: begin
                    step_q <= step_q + 6'd1;
                    if (step_q == 6'd3) begin
                        fixed_q <= (phase_q == P_COARSE || phase_q == P_FINE) ? fb_energy_q : ref_energy_q;
                        vary_q  <= (phase_q == P_COARSE || phase_q == P_FINE) ? ref_energy_q : fb_energy_q;
                        shift_q <= 6'd0;
                        state_q <= S_NORM_FIXED;
                    end
                end

                // normalize to 24-bit mantissas
                S_NORM_FIXED: begin
                    if (fixed_q[39:24] != 16'd0) begin
                        fixed_q <= fixed_q >> 1;
                        shift_q <= shift_q + 6'd1;
                    end else begin
                        state_q <= S_NORM_VARY;
                    end
                end
                S_NORM_VARY: begin
                    if (vary_q[39:24] != 16'd0) begin
                        vary_q  <= vary_q >> 1;
                        shift_q <= shift_q + 6'd1;
                    end else begin
                        state_q <= S_NORM_PARITY;
                    end
                end
                S_NORM_PARITY: begin
                    fixed_mantissa_q <= fixed_q[23:0];
                    if (shift_q[0]) begin
                        vary_q  <= vary_q >> 1;
                        shift_q <= (shift_q + 6'd1) >> 1;
                    end else begin
                        shift_q <= shift_q >> 1;
                    end
                    state_q <= S_NORM_CORR;
                end
                S_NORM_CORR: begin
                    if (shift_q != 6'd0) begin
                        shift_q <= shift_q - 6'd1;
                    end else if (vary_q == 40'd0) begin
                        metric_q <= 27'd0;
                        state_q  <= S_UPDATE;
                    end else begin
                        step_q  <= 6'd0;
                        state_q <= S_SQUARE;
                    end
                end
                S_SQUARE: begin
                    step_q <= step_q + 6'd1;
                    if (step_q == 6'd6) begin
                        state_q <= S_QUOTIENT;
                    end
                end
                S_QUOTIENT: begin
                    state_q <= S_QUOTIENT_WAIT;
                end
                S_QUOTIENT_WAIT: begin
                    if (!div_busy) begin
                        metric_q <= div_quotient;
                        state_q  <= S_UPDATE;
                    end
                end

                // use the metric according to the search phase
                S_UPDATE: begin
                    step_q  <= 6'd0;
                    state_q <= S_EVAL_FILL;
                    case (phase_q)
                        P_LAGS: begin
                            if (eval_lag_q == -5'sd8 || metric_q > best_metric_q) begin
                                best_metric_q <= metric_q;
                                best_lag_q    <= eval_lag_q;
                            end
                            eval_lag_q <= eval_lag_q + 5'sd1;
                            if (eval_lag_q == 5'sd7) begin
                                state_q <= S_CHECK_EDGE;
                            end
                        end
                        P_SIDES: begin
                            if (metric_q > side_metric_q) begin
                                side_metric_q <= metric_q;
                            end
                            if (!side_upper_q && best_lag_q <= 5'sd3) begin
                                side_upper_q <= 1'b1;
                                eval_lag_q   <= best_lag_q + 5'sd4;
                            end else begin
                                state_q <= S_CHECK_FLAT;
                            end
                        end
                        P_COARSE: begin
                            before_q   <= previous_q;
                            previous_q <= metric_q;
                            if (coarse_k_q >= -5'sd6
                                && (coarse_k_q == -5'sd6 || previous_q > centre_q)) begin
                                centre_q <= previous_q;
                                vertex_q <= window_vertex;
                                best_k_q <= coarse_k_q - 5'sd1;
                            end
                            coarse_k_q      <= coarse_k_q + 5'sd1;
                            eval_fraction_q <= eval_fraction_q + COARSE_STEP;
                            if (coarse_k_q == 5'sd8) begin
                                vertex_fine_q <= 1'b0;
                                state_q       <= S_VERTEX;
                            end
                        end
                        default: begin
                            fine_count_q    <= fine_count_q + 2'd1;
                            eval_fraction_q <= eval_fraction_q + FINE_STEP;
                            if (fine_count_q == 2'd2) begin
                                state_q <= S_FINE_DECIDE;
                            end else begin
                                before_q   <= previous_q;
                                previous_q <= metric_q;
                            end
                        end
                    endcase
                end

                // rejections
                S_CHECK_EDGE: begin
                    if (best_lag_q == -5'sd8 || best_lag_q == 5'sd7) begin
                        flags_q <= 3'b010;
                        state_q <= S_FINISH;
                    end else begin
                        phase_q       <= P_SIDES;
                        side_metric_q <= 27'd0;
                        step_q        <= 6'd0;
                        state_q       <= S_EVAL_FILL;
                        if (best_lag_q >= -5'sd4) begin
                            side_upper_q <= 1'b0;
                            eval_lag_q   <= best_lag_q - 5'sd4;
                        end else begin
                            side_upper_q <= 1'b1;
                            eval_lag_q   <= best_lag_q + 5'sd4;
                        end
                    end
                end
                S_CHECK_FLAT: begin
                    if ({side_metric_q, 4'd0} >= ({best_metric_q, 4'd0} - {4'd0, best_metric_q})
                        || {best_metric_q, 1'b0} < {4'd0, fixed_mantissa_q}) begin
                        flags_q <= 3'b100;
                        state_q <= S_FINISH;
                    end else begin
                        phase_q         <= P_COARSE;
                        eval_lag_q      <= best_lag_q;
                        eval_fraction_q <= -17'sd32768;
                        coarse_k_q      <= -5'sd8;
                        step_q          <= 6'd0;
                        state_q         <= S_EVAL_FILL;
                    end
                end

                // fractional refinement
                S_FINE_DECIDE: begin
                    vertex_q <= window_vertex;
                    if (previous_q >= before_q && previous_q >= metric_q) begin
                        vertex_fine_q <= 1'b1;
                        state_q       <= S_VERTEX;
                    end else begin
                        fraction_q <= (before_q >= metric_q) ? fraction_q - FINE_STEP : fraction_q + FINE_STEP;
                        step_q     <= 6'd0;
                        state_q    <= S_TAU;
                    end
                end
                S_VERTEX, S_VERTEX_WAIT: begin
                    if (state_q == S_VERTEX && div_start) begin
                        state_q <= S_VERTEX_WAIT;
                    end else if (state_q == S_VERTEX || !div_busy) begin
                        fraction_q <= vertex_target;
                        step_q     <= 6'd0;
                        if (vertex_fine_q) begin
                            state_q <= S_TAU;
                        end else begin
                            eval_fraction_q <= vertex_target - FINE_STEP;
                            phase_q         <= P_FINE;
                            fine_count_q    <= 2'd0;
                            state_q         <= S_EVAL_FILL;
                        end
                    end
                end

                // measured delay, error and servo
                S_TAU: begin
                    step_q <= step_q + 6'd1;
                    if (step_q == 6'd11) begin
                        delay_q      <= nominal + 32'(measured);
                        error_q      <= sat32(38'(measured) - 38'($signed(trim)));
                        step_q       <= 6'd0;
                        state_q      <= S_SERVO;
                    end
                end
                S_SERVO: begin
                    step_q <= step_q + 6'd1;
                    if (step_q == 6'd0) begin
                        difference_q <= 33'($signed(error_q)) - 33'($signed(e_prev));
                    end
                    // The trim is added in step 8 and saturated in step 9, because it
                    // arrives late from the register file through the carrier select.
                    if (step_q == 6'd9) begin
                        trim_new_q <= sat32(ref_energy_q[37:0]);
                        flags_q    <= 3'b001;
                        state_q    <= S_FINISH;
                    end
                end
                S_FINISH: begin
                    state_q <= S_IDLE;
                end
                default: begin
                    state_q <= S_IDLE;
                end
            endcase
        end
    end

    assign done     = state_q == S_FINISH;
    assign flags    = flags_q;
    assign lag      = best_lag_q;
    assign fraction = fraction_q[15:0];
    assign delay    = delay_q;
    assign error    = error_q;
    assign trim_new = trim_new_q;

endmodule
