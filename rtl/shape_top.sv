// Shared shaping engine
module shape_top
    import sla_pkg::shape_coeff;
    import sla_pkg::cqpsk_amplitude;
(
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_en,

    // engine command
    input  logic        eng_cmd,
    input  logic [2:0]  eng_carrier,
    input  logic [1:0]  eng_op,
    input  logic [23:0] eng_index,
    input  logic [15:0] eng_frac,
    input  logic        eng_cqpsk,
    output logic        eng_end,
    output logic [2:0]  eng_end_carrier,

    // dibit port
    output logic        dib_req,
    output logic [2:0]  dib_carrier,
    output logic [11:0] dib_skip,
    input  logic        dib_ack,
    input  logic [1:0]  dib_value,
    input  logic        dib_end,

    // lane input samples
    output logic [7:0]  lane_load,
    output logic [15:0] lane_in_i,
    output logic [15:0] lane_in_q
);

    localparam logic [1:0] OP_START = 2'd1;
    localparam logic [1:0] OP_RUN   = 2'd2;

    // the load is registered in slot cycle 249 and seen in cycle 250
    localparam logic [7:0] LOAD_AT = 8'd249;

    localparam logic [2:0] DRAIN_LAST  = 3'd6;
    localparam logic [5:0] FARROW_LAST = 6'd37;

    localparam logic [1:0] KIND_FIR  = 2'd0;
    localparam logic [1:0] KIND_T    = 2'd1;
    localparam logic [1:0] KIND_Z    = 2'd2;
    localparam logic [1:0] KIND_NONE = 2'd3;

    localparam logic [2:0] A_YM = 3'd0;
    localparam logic [2:0] A_Y0 = 3'd1;
    localparam logic [2:0] A_Y1 = 3'd2;
    localparam logic [2:0] A_Y2 = 3'd3;
    localparam logic [2:0] A_T  = 3'd4;

    localparam logic [3:0] B_MU    = 4'd0;
    localparam logic [3:0] B_SCALE = 4'd1;
    localparam logic [3:0] B_M1    = 4'd2;
    localparam logic [3:0] B_P1    = 4'd3;
    localparam logic [3:0] B_P3    = 4'd4;
    localparam logic [3:0] B_M3    = 4'd5;
    localparam logic [3:0] B_M6    = 4'd6;
    localparam logic [3:0] B_M2    = 4'd7;
    localparam logic [3:0] B_P6    = 4'd8;

    typedef struct packed {
        logic            ended;
        logic            known;
        logic            cqpsk;
        logic [23:0]     index;
        logic [23:0]     last;
        logic [15:0]     theta;
        logic [8:0][3:0] history;
    } carrier_state_t;

    typedef struct packed {
        logic [1:0] kind;
        logic       comp;
        logic       first;
        logic       last;
        logic       shift;
        logic       keep;
        logic       range;
    } mac_tag_t;

    typedef struct packed {
        logic [1:0] kind;
        logic       comp;
        logic [2:0] a_sel;
        logic [3:0] b_sel;
        logic       first;
        logic       last;
    } farrow_step_t;

    typedef enum logic [3:0] {
        ST_IDLE,
        ST_READ,
        ST_PLAN1,
        ST_PLAN2,
        ST_PLAN3,
        ST_PLAN4,
        ST_FETCH,
        ST_WAIT,
        ST_GEN,
        ST_DRAIN,
        ST_FARROW,
        ST_DONE
    } state_t;

    // Farrow program: the two components interleaved, y terms ahead of the
    // dependent product so that each t is written before it is read
    function automatic farrow_step_t farrow_program(input logic [5:0] step);
        farrow_step_t s;
        s = {KIND_NONE, 1'b0, A_YM, B_P1, 1'b0, 1'b0};
        case (step)
            6'd0:  s = {KIND_T, 1'b0, A_YM, B_M1,    1'b1, 1'b0};
            6'd1:  s = {KIND_T, 1'b0, A_Y0, B_P3,    1'b0, 1'b0};
            6'd2:  s = {KIND_T, 1'b0, A_Y1, B_M3,    1'b0, 1'b0};
            6'd3:  s = {KIND_T, 1'b0, A_Y2, B_P1,    1'b0, 1'b1};
            6'd4:  s = {KIND_T, 1'b1, A_YM, B_M1,    1'b1, 1'b0};
            6'd5:  s = {KIND_T, 1'b1, A_Y0, B_P3,    1'b0, 1'b0};
            6'd6:  s = {KIND_T, 1'b1, A_Y1, B_M3,    1'b0, 1'b0};
            6'd7:  s = {KIND_T, 1'b1, A_Y2, B_P1,    1'b0, 1'b1};
            6'd8:  s = {KIND_T, 1'b0, A_YM, B_P3,    1'b1, 1'b0};
            6'd9:  s = {KIND_T, 1'b0, A_Y0, B_M6,    1'b0, 1'b0};
            6'd10: s = {KIND_T, 1'b0, A_Y1, B_P3,    1'b0, 1'b0};
            6'd11: s = {KIND_T, 1'b0, A_T,  B_MU,    1'b0, 1'b1};
            6'd12: s = {KIND_T, 1'b1, A_YM, B_P3,    1'b1, 1'b0};
            6'd13: s = {KIND_T, 1'b1, A_Y0, B_M6,    1'b0, 1'b0};
            6'd14: s = {KIND_T, 1'b1, A_Y1, B_P3,    1'b0, 1'b0};
            6'd15: s = {KIND_T, 1'b1, A_T,  B_MU,    1'b0, 1'b1};
            6'd16: s = {KIND_T, 1'b0, A_YM, B_M2,    1'b1, 1'b0};
            6'd17: s = {KIND_T, 1'b0, A_Y0, B_M3,    1'b0, 1'b0};
            6'd18: s = {KIND_T, 1'b0, A_Y1, B_P6,    1'b0, 1'b0};
            6'd19: s = {KIND_T, 1'b0, A_Y2, B_M1,    1'b0, 1'b0};
            6'd20: s = {KIND_T, 1'b0, A_T,  B_MU,    1'b0, 1'b1};
            6'd21: s = {KIND_T, 1'b1, A_YM, B_M2,    1'b1, 1'b0};
            6'd22: s = {KIND_T, 1'b1, A_Y0, B_M3,    1'b0, 1'b0};
            6'd23: s = {KIND_T, 1'b1, A_Y1, B_P6,    1'b0, 1'b0};
            6'd24: s = {KIND_T, 1'b1, A_Y2, B_M1,    1'b0, 1'b0};
            6'd25: s = {KIND_T, 1'b1, A_T,  B_MU,    1'b0, 1'b1};
            6'd26: s = {KIND_T, 1'b0, A_Y0, B_P6,    1'b1, 1'b0};
            6'd27: s = {KIND_T, 1'b0, A_T,  B_MU,    1'b0, 1'b1};
            6'd28: s = {KIND_T, 1'b1, A_Y0, B_P6,    1'b1, 1'b0};
            6'd29: s = {KIND_T, 1'b1, A_T,  B_MU,    1'b0, 1'b1};
            6'd31: s = {KIND_Z, 1'b0, A_T,  B_SCALE, 1'b1, 1'b1};
            6'd33: s = {KIND_Z, 1'b1, A_T,  B_SCALE, 1'b1, 1'b1};
            default: ;
        endcase
        return s;
    endfunction

    function automatic logic signed [11:0] coefficient(input logic [5:0] tap);
        if (tap > 6'd56) begin
            return 12'sd0;
        end
        return shape_coeff(tap);
    endfunction

    function automatic logic signed [15:0] sat16(input logic signed [23:0] value);
        if (value > 24'sd32767) begin
            return 16'sd32767;
        end
        if (value < -24'sd32768) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

    state_t         state_q;
    logic           busy_q;
    logic [7:0]     slot_count_q;
    logic           load_now;
    logic           done;

    logic [1:0]     cmd_op_q;
    logic [2:0]     cmd_carrier_q;
    logic [23:0]    cmd_index_q;
    logic [15:0]    cmd_frac_q;
    logic           cmd_cqpsk_q;
    logic           cmd_gclk;

    carrier_state_t work_q;
    carrier_state_t stored;
    carrier_state_t cleared;
    logic           write_q;
    logic           zero_q;
    logic           end_now;

    logic [1:0]     advance_q;
    logic [1:0]     advance_used;
    logic [20:0]    top_old_q;
    logic [20:0]    top_new_q;
    logic [11:0]    skip_q;
    logic           skip_pending_q;
    logic           waiting_skip_q;
    logic [3:0]     takes_q;
    logic [20:0]    fetch_symbol_q;
    logic [2:0]     first_q;
    logic [2:0]     count_q;
    logic [2:0]     phase_top_q;

    logic           dib_req_q;
    logic [11:0]    dib_skip_q;

    logic [2:0]     gen_n_q;
    logic [2:0]     gen_k_q;
    logic [3:0]     gen_issue_q;
    logic [2:0]     drain_q;
    logic [5:0]     farrow_step_q;

    logic [3:0][15:0]   window_i_q;
    logic [3:0][15:0]   window_q_q;
    logic [1:0][23:0]   acc_q;
    logic [1:0][21:0]   t_q;
    logic [1:0][23:0]   z_q;

    logic           lane_gclk;
    logic [7:0]     lane_load_q;
    logic [15:0]    lane_in_i_q;
    logic [15:0]    lane_in_q_q;
    logic           eng_end_q;
    logic [2:0]     eng_end_carrier_q;

    logic               fm_keep;
    logic [15:0]        fm_theta;
    logic               fm_push;
    logic signed [15:0] fm_cos;
    logic signed [15:0] fm_sin;

    // count the slot cycles
    assign load_now = busy_q && slot_count_q == LOAD_AT;
    assign done     = state_q == ST_DONE;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q       <= 1'b0;
            slot_count_q <= '0;
        end else if (eng_cmd) begin
            busy_q       <= 1'b1;
            slot_count_q <= 8'd1;
        end else if (load_now) begin
            busy_q       <= 1'b0;
        end else if (busy_q) begin
            slot_count_q <= slot_count_q + 8'd1;
        end
    end

    // latch the command; the gate is open in reset, as in the store
    clk_gate u_cmd_gate (
        .clk     (core_clk),
        .enable  (eng_cmd || !rst_n),
        .test_en (test_en),
        .gclk    (cmd_gclk)
    );

    always_ff @(posedge cmd_gclk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_op_q      <= '0;
            cmd_carrier_q <= '0;
            cmd_index_q   <= '0;
            cmd_frac_q    <= '0;
            cmd_cqpsk_q   <= 1'b0;
        end else begin
            cmd_op_q      <= eng_op;
            cmd_carrier_q <= eng_carrier;
            cmd_index_q   <= eng_index;
            cmd_frac_q    <= eng_frac;
            cmd_cqpsk_q   <= eng_cqpsk;
        end
    end

    // keep the carrier states
    shape_store #(
        .WIDTH      ($bits(carrier_state_t)),
        .FLAGS      (3),
        .FLAG_RESET (3'b100)
    ) u_store (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .test_en       (test_en),
        .write         (load_now && done && write_q),
        .write_carrier (cmd_carrier_q),
        .write_data    (work_q),
        .read_carrier  (cmd_carrier_q),
        .read_data     (stored)
    );

    always_comb begin
        cleared         = '0;
        cleared.cqpsk   = cmd_cqpsk_q;
        cleared.index   = cmd_index_q;
    end

    // n_e - 1 > n_last, as a difference modulo 2^24
    logic [23:0] past_last;

    assign past_last = work_q.index - work_q.last - 24'd1;
    assign end_now   = work_q.known && !past_last[23] && past_last != 24'd0;

    assign advance_used = work_q.cqpsk ? 2'd0 : advance_q;

    // plan the slot
    logic [23:0]        index_step;
    logic signed [24:0] skip_base;
    logic signed [21:0] skip_symbol;
    logic [20:0]        span;
    logic [23:0]        index_plus_two;

    assign index_step     = cmd_index_q - work_q.index;
    assign index_plus_two = work_q.index + 24'd2;
    assign skip_base      = $signed({1'b0, work_q.index}) - 25'sd57;
    assign skip_symbol    = 22'(skip_base >>> 3);
    assign span           = top_new_q - 21'(skip_q);

    // code a fetched dibit
    logic [2:0] dibit_code;
    logic [3:0] fetched_entry;
    logic [2:0] phase_before;

    assign dibit_code    = {dib_value[1], dib_value[1] ^ dib_value[0], 1'b1};
    assign phase_before  = work_q.history[0][3] ? work_q.history[0][2:0] : 3'd0;
    assign fetched_entry = {1'b1, work_q.cqpsk ? phase_before + dibit_code : dibit_code};

    // sequence the slot
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q        <= ST_IDLE;
            dib_req_q      <= 1'b0;
            dib_skip_q     <= '0;
            write_q        <= 1'b0;
            zero_q         <= 1'b1;
            skip_pending_q <= 1'b0;
            waiting_skip_q <= 1'b0;
            takes_q        <= '0;
            gen_k_q        <= '0;
            gen_issue_q    <= '0;
            drain_q        <= '0;
            farrow_step_q  <= '0;
        end else begin
            dib_req_q <= 1'b0;

            case (state_q)
                ST_READ: begin
                    write_q <= 1'b0;
                    zero_q  <= 1'b1;
                    state_q <= ST_DONE;
                    if (cmd_op_q == OP_START) begin
                        write_q <= 1'b1;
                        zero_q  <= 1'b0;
                        state_q <= ST_PLAN1;
                    end else if (cmd_op_q == OP_RUN && !stored.ended) begin
                        write_q <= 1'b1;
                        zero_q  <= 1'b0;
                        state_q <= ST_PLAN1;
                    end
                end

                ST_PLAN1: begin
                    state_q <= ST_PLAN2;
                end

                ST_PLAN2: begin
                    state_q <= ST_PLAN3;
                end

                ST_PLAN3: begin
                    state_q <= ST_PLAN4;
                end

                ST_PLAN4: begin
                    if (cmd_op_q == OP_START) begin
                        skip_pending_q <= skip_q != '0;
                        takes_q        <= span >= 21'd8 ? 4'd9 : 4'(span) + 4'd1;
                    end else begin
                        skip_pending_q <= 1'b0;
                        takes_q        <= top_new_q != top_old_q ? 4'd1 : 4'd0;
                    end
                    gen_k_q     <= '0;
                    gen_issue_q <= '0;
                    state_q     <= ST_FETCH;
                end

                ST_FETCH: begin
                    if (skip_pending_q) begin
                        dib_req_q      <= 1'b1;
                        dib_skip_q     <= skip_q;
                        waiting_skip_q <= 1'b1;
                        state_q        <= ST_WAIT;
                    end else if (takes_q != '0) begin
                        if (work_q.known) begin
                            takes_q <= takes_q - 4'd1;
                        end else begin
                            dib_req_q      <= 1'b1;
                            dib_skip_q     <= '0;
                            waiting_skip_q <= 1'b0;
                            state_q        <= ST_WAIT;
                        end
                    end else begin
                        state_q <= ST_GEN;
                    end
                end

                ST_WAIT: begin
                    if (dib_ack) begin
                        if (waiting_skip_q) begin
                            skip_pending_q <= 1'b0;
                        end else begin
                            takes_q <= takes_q - 4'd1;
                        end
                        state_q <= ST_FETCH;
                    end
                end

                ST_GEN: begin
                    gen_issue_q <= gen_issue_q + 4'd1;
                    if (gen_issue_q == 4'd15) begin
                        gen_k_q <= gen_k_q + 3'd1;
                        if (gen_k_q == count_q - 3'd1) begin
                            drain_q <= '0;
                            state_q <= ST_DRAIN;
                        end
                    end
                end

                ST_DRAIN: begin
                    drain_q <= drain_q + 3'd1;
                    if (drain_q == DRAIN_LAST) begin
                        farrow_step_q <= '0;
                        state_q       <= ST_FARROW;
                    end
                end

                ST_FARROW: begin
                    farrow_step_q <= farrow_step_q + 6'd1;
                    if (farrow_step_q == FARROW_LAST) begin
                        state_q <= ST_DONE;
                    end
                end

                default: ;
            endcase

            // start a slot; end it at the load cycle whatever its state
            if (eng_cmd) begin
                state_q <= ST_READ;
            end else if (load_now) begin
                state_q <= ST_IDLE;
            end
        end
    end

    assign dib_req     = dib_req_q;
    assign dib_skip    = dib_skip_q;
    assign dib_carrier = cmd_carrier_q;

    // update the working copy
    always_ff @(posedge core_clk) begin
        case (state_q)
            ST_READ: begin
                work_q <= cmd_op_q == OP_START ? cleared : stored;
            end

            ST_PLAN1: begin
                if (cmd_op_q == OP_START || index_step[23]) begin
                    advance_q <= 2'd0;
                end else if (index_step > 24'd2) begin
                    advance_q <= 2'd2;
                end else begin
                    advance_q <= index_step[1:0];
                end
                top_old_q <= index_plus_two[23:3];
            end

            ST_PLAN2: begin
                work_q.index <= work_q.index + 24'(advance_q);
            end

            ST_PLAN3: begin
                top_new_q   <= index_plus_two[23:3];
                phase_top_q <= index_plus_two[2:0];
                first_q     <= work_q.index[2:0] - 3'd1 - 3'(advance_used);
                count_q     <= 3'd4 + 3'(advance_used);
                if (cmd_op_q != OP_START || skip_symbol < 22'sd0) begin
                    skip_q <= '0;
                end else if (skip_symbol > 22'sd4095) begin
                    skip_q <= 12'd4095;
                end else begin
                    skip_q <= skip_symbol[11:0];
                end
            end

            ST_PLAN4: begin
                fetch_symbol_q <= cmd_op_q == OP_START ? 21'(skip_q) : top_new_q;
                gen_n_q        <= first_q;
            end

            ST_GEN: begin
                work_q.ended <= end_now;
                if (gen_issue_q == 4'd15) begin
                    gen_n_q <= gen_n_q + 3'd1;
                end
            end

            ST_FETCH: begin
                if (!skip_pending_q && takes_q != '0 && work_q.known) begin
                    work_q.history <= {work_q.history[7:0], 4'b0000};
                end
            end

            // the stream has ended once a request finds the descriptor empty
            ST_WAIT: begin
                if (dib_ack) begin
                    if (dib_end) begin
                        work_q.known <= 1'b1;
                        work_q.last  <= {fetch_symbol_q, 3'b000} + 24'd48;
                    end
                    if (!waiting_skip_q) begin
                        work_q.history <= {work_q.history[7:0], dib_end ? 4'b0000 : fetched_entry};
                        fetch_symbol_q <= fetch_symbol_q + 21'd1;
                    end
                end
            end

            default: ;
        endcase

        if (fm_keep) begin
            work_q.theta <= fm_theta;
        end
    end

    // select the filter tap operands
    logic [2:0]         tap_phase;
    logic               tap_behind;
    logic [2:0]         tap_j;
    logic               tap_comp;
    logic [3:0]         tap_entry;
    logic [8:0][3:0]    history;
    logic [3:0]         symbol;
    logic signed [9:0]  symbol_value;
    logic               sample_range;

    assign tap_phase  = gen_n_q;
    assign tap_behind = tap_phase > phase_top_q;
    assign tap_j      = gen_issue_q[3:1];
    assign tap_comp   = gen_issue_q[0];
    assign tap_entry  = 4'(tap_behind) + 4'(tap_j);
    assign history    = work_q.history;
    assign symbol     = history[tap_entry];

    always_comb begin
        symbol_value = 10'sd0;
        if (symbol[3]) begin
            if (work_q.cqpsk) begin
                symbol_value = cqpsk_amplitude(symbol[2:0] - {tap_comp, 1'b0});
            end else begin
                symbol_value = 10'($signed(symbol[2:0]));
            end
        end
    end

    // A sample lies in the stream, 0 <= n <= n_last, exactly when one of its taps
    // holds a symbol of the stream. Test that instead of n, which wraps modulo 2^24.
    always_comb begin
        sample_range = 1'b0;
        for (int j = 0; j < 8; j++) begin
            if (j < 7 || tap_phase == 3'd0) begin
                sample_range = sample_range || history[4'(tap_behind) + 4'(j)][3];
            end
        end
    end

    // select the Farrow operands
    farrow_step_t       step;
    logic signed [15:0] window_term;
    logic signed [21:0] farrow_a;
    logic signed [16:0] farrow_b;

    assign step = farrow_program(farrow_step_q);

    always_comb begin
        case (step.a_sel)
            A_YM:    window_term = step.comp ? window_q_q[0] : window_i_q[0];
            A_Y0:    window_term = step.comp ? window_q_q[1] : window_i_q[1];
            A_Y1:    window_term = step.comp ? window_q_q[2] : window_i_q[2];
            default: window_term = step.comp ? window_q_q[3] : window_i_q[3];
        endcase

        farrow_a = step.a_sel == A_T ? $signed(t_q[step.comp]) : 22'(window_term);

        case (step.b_sel)
            B_MU:    farrow_b = $signed({1'b0, cmd_frac_q});
            B_SCALE: farrow_b = 17'sd10923;
            B_M1:    farrow_b = -17'sd1;
            B_P3:    farrow_b = 17'sd3;
            B_M3:    farrow_b = -17'sd3;
            B_M6:    farrow_b = -17'sd6;
            B_M2:    farrow_b = -17'sd2;
            B_P6:    farrow_b = 17'sd6;
            default: farrow_b = 17'sd1;
        endcase
    end

    // feed the multiplier
    logic signed [21:0] mac_a;
    logic signed [16:0] mac_b;
    mac_tag_t           mac_tag;
    logic signed [38:0] product;
    mac_tag_t           product_tag;

    always_comb begin
        mac_a   = 22'(coefficient({tap_j, tap_phase}));
        mac_b   = 17'(symbol_value);
        mac_tag.kind  = state_q == ST_GEN ? KIND_FIR : KIND_NONE;
        mac_tag.comp  = tap_comp;
        mac_tag.first = tap_j == 3'd0;
        mac_tag.last  = tap_j == 3'd7;
        mac_tag.shift = 1'b0;
        mac_tag.keep  = gen_k_q < 3'(advance_used);
        mac_tag.range = sample_range;
        if (state_q == ST_FARROW) begin
            mac_a         = farrow_a;
            mac_b         = farrow_b;
            mac_tag.kind  = step.kind;
            mac_tag.comp  = step.comp;
            mac_tag.first = step.first;
            mac_tag.last  = step.last;
            mac_tag.shift = step.b_sel == B_MU || step.b_sel == B_SCALE;
            mac_tag.keep  = 1'b0;
            mac_tag.range = 1'b0;
        end
    end

    shape_mac #(
        .TAG_WIDTH ($bits(mac_tag_t))
    ) u_mac (
        .core_clk    (core_clk),
        .a           (mac_a),
        .b           (mac_b),
        .tag         (mac_tag),
        .product     (product),
        .product_tag (product_tag)
    );

    // accumulate
    logic signed [23:0] term;
    logic signed [23:0] acc_next;
    logic               post_last;

    assign term            = product_tag.shift ? {product[38], product[38:16]} : product[23:0];
    assign acc_next        = (product_tag.first ? 24'sd0 : $signed(acc_q[product_tag.comp])) + term;
    assign post_last       = product_tag.kind != KIND_NONE && product_tag.last;

    always_ff @(posedge core_clk) begin
        if (product_tag.kind != KIND_NONE) begin
            acc_q[product_tag.comp] <= acc_next;
        end
        if (post_last && product_tag.kind == KIND_T) begin
            t_q[product_tag.comp] <= acc_next[21:0];
        end
        if (post_last && product_tag.kind == KIND_Z) begin
            z_q[product_tag.comp] <= acc_next;
        end
    end

    // form the C4FM samples
    shape_fm u_fm (
        .core_clk   (core_clk),
        .load       (state_q == ST_PLAN4),
        .theta_init (work_q.theta),
        .x_valid    (post_last && product_tag.kind == KIND_FIR && !product_tag.comp && !work_q.cqpsk),
        .x          (acc_next[15:0]),
        .x_keep     (product_tag.keep),
        .x_range    (product_tag.range),
        .keep       (fm_keep),
        .theta      (fm_theta),
        .push       (fm_push),
        .cos_value  (fm_cos),
        .sin_value  (fm_sin)
    );

    // shift the window, oldest sample first
    logic               push_i;
    logic               push_q;
    logic signed [15:0] new_i;
    logic signed [15:0] new_q;
    logic signed [15:0] cqpsk_sample;

    assign cqpsk_sample = product_tag.range ? acc_next[19:4] : 16'sd0;

    always_comb begin
        if (work_q.cqpsk) begin
            push_i = post_last && product_tag.kind == KIND_FIR && !product_tag.comp;
            push_q = post_last && product_tag.kind == KIND_FIR && product_tag.comp;
            new_i  = cqpsk_sample;
            new_q  = cqpsk_sample;
        end else begin
            push_i = fm_push;
            push_q = fm_push;
            new_i  = fm_cos;
            new_q  = fm_sin;
        end
    end

    always_ff @(posedge core_clk) begin
        if (push_i) begin
            window_i_q[0] <= window_i_q[1];
            window_i_q[1] <= window_i_q[2];
            window_i_q[2] <= window_i_q[3];
            window_i_q[3] <= new_i;
        end
        if (push_q) begin
            window_q_q[0] <= window_q_q[1];
            window_q_q[1] <= window_q_q[2];
            window_q_q[2] <= window_q_q[3];
            window_q_q[3] <= new_q;
        end
    end

    // present the lane sample
    clk_gate u_lane_gate (
        .clk     (core_clk),
        .enable  (load_now || !rst_n),
        .test_en (test_en),
        .gclk    (lane_gclk)
    );

    always_ff @(posedge lane_gclk or negedge rst_n) begin
        if (!rst_n) begin
            lane_in_i_q <= '0;
            lane_in_q_q <= '0;
        end else if (done && !zero_q) begin
            lane_in_i_q <= sat16($signed(z_q[0]));
            lane_in_q_q <= sat16($signed(z_q[1]));
        end else begin
            lane_in_i_q <= '0;
            lane_in_q_q <= '0;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_load_q       <= '0;
            eng_end_q         <= 1'b0;
            eng_end_carrier_q <= '0;
        end else begin
            lane_load_q <= load_now ? 8'(1) << cmd_carrier_q : 8'd0;
            eng_end_q   <= load_now && done && write_q && work_q.ended;
            if (load_now) begin
                eng_end_carrier_q <= cmd_carrier_q;
            end
        end
    end

    assign lane_load       = lane_load_q;
    assign lane_in_i       = lane_in_i_q;
    assign lane_in_q       = lane_in_q_q;
    assign eng_end         = eng_end_q;
    assign eng_end_carrier = eng_end_carrier_q;

endmodule
