// Launch scheduler
module sched_top
    import sla_pkg::*;
#(
    parameter int CIC_ORDER = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_en,

    // time base
    input  logic [11:0]      tick_count,
    input  logic [63:0]      tick_time,
    input  logic [31:0]      tick_span,

    // registers
    input  logic [7:0]       modulation,
    output logic [7:0]       offset_pick,
    output logic [7:0]       trim_pick,
    input  logic [31:0]      picked_offset,
    input  logic [31:0]      picked_trim,

    // frame buffer descriptors
    output logic             desc_req,
    output logic [2:0]       desc_carrier,
    input  logic             desc_ack,
    input  logic             desc_valid,
    input  logic [63:0]      desc_ts,
    input  logic [7:0]       desc_present,

    // engine command per slot
    output logic             eng_cmd,
    output logic [2:0]       eng_carrier,
    output logic [1:0]       eng_op,
    output logic [23:0]      eng_index,
    output logic [15:0]      eng_frac,
    output logic             eng_cqpsk,
    input  logic             eng_end,
    input  logic [2:0]       eng_end_carrier,

    // carrier status
    output logic [7:0][1:0]  carrier_state,
    output logic [7:0]       carrier_cqpsk
);

    localparam logic [31:0] GROUP_DELAY = group_delay(CIC_ORDER);
    localparam logic [31:0] SLEW_DOWN   = 32'd0 - ADJ_SLEW;

    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] WAITING = 2'd1;
    localparam logic [1:0] ACTIVE  = 2'd2;

    localparam logic [1:0] OP_IDLE  = 2'd0;
    localparam logic [1:0] OP_START = 2'd1;
    localparam logic [1:0] OP_RUN   = 2'd2;

    // ALU operands
    localparam int A_M_LOW     = 0;
    localparam int A_ADJ       = 1;
    localparam int A_TS_LOW    = 2;
    localparam int A_TS_HIGH   = 3;
    localparam int A_BASE_LOW  = 4;
    localparam int A_BASE_HIGH = 5;
    localparam int A_W8_LOW    = 6;
    localparam int A_W8_HIGH   = 7;
    localparam int A_M4_LOW    = 8;
    localparam int A_M4_HIGH   = 9;
    localparam int A_M2_LOW    = 10;
    localparam int A_M2_HIGH   = 11;
    localparam int A_TIME_LOW  = 12;
    localparam int A_TIME_HIGH = 13;

    // Steps 9, 20 and 21 select their B operand with the step's A select, not
    // with a flip-flop of its own. Flat synthesis merges equal flip-flops, and
    // the comparison of the netlist with the RTL cannot pair merged selects.
    localparam int B_ADJ       = 0;
    localparam int B_W_LOW     = 1;
    localparam int B_W_HIGH    = 2;
    localparam int B_GROUP     = 3;

    logic [4:0]       step_q;
    logic [4:0]       step_next;
    logic [2:0]       carrier_q;
    logic [7:0]       offset_pick_q;
    logic [7:0]       trim_pick_q;
    logic [13:0]      a_pick_q;
    logic [3:0]       b_pick_q;
    logic             sub_q;
    logic             chain_q;
    logic             active_q;
    logic             have_q;
    logic             sign_q;
    logic             carry_q;
    logic [1:0]       shift_q;
    logic [31:0]      w_low_q;
    logic [31:0]      w_high_q;
    logic [31:0]      m_low_q;
    logic [14:0]      m_high_q;
    logic [31:0]      base_low_q;
    logic [31:0]      base_high_q;
    logic             desc_req_q;
    logic             cmd_q;
    logic [2:0]       cmd_carrier_q;
    logic [1:0]       op_q;
    logic [1:0]       next_state_q;
    logic             op_cqpsk_q;
    logic [7:0][1:0]  state_q;
    logic [7:0]       cqpsk_q;
    logic             gclk;
    logic             status_clk;

    logic             base_start;
    logic             compute_start;
    logic [2:0]       compute_carrier;
    logic             issue;
    logic [2:0]       issue_carrier;
    logic [63:0]      ts0;
    logic [31:0]      adj0;
    logic             load_adj;
    logic [31:0]      adj_next;

    logic [32:0]      target;

    logic [31:0]      alu_a;
    logic [31:0]      alu_b;
    logic             alu_sub;
    logic             alu_chain;
    logic [32:0]      alu_sum;
    logic [31:0]      alu_r;
    logic             alu_carry;
    logic             alu_sign;
    logic [31:0]      saturated;
    logic [31:0]      clamped;
    logic             fits_40;

    // tick schedule: predicted base at 2048, carrier c from 256c - 64, command at 256c
    assign base_start      = (tick_count == 12'd2048);
    assign compute_start   = ((tick_count[7:0] == 8'd192) && (tick_count[11:8] <= 4'd6)) || (tick_count == 12'd2096);
    assign compute_carrier = (tick_count == 12'd2096) ? 3'd0 : tick_count[10:8] + 3'd1;
    assign issue           = ((tick_count[7:0] == 8'd255) && (tick_count[11:8] <= 4'd6)) || (tick_count == 12'd2159);
    assign issue_carrier   = (tick_count == 12'd2159) ? 3'd0 : tick_count[10:8] + 3'd1;

    sched_bank u_bank (
        .clk       (clk),
        .test_en   (test_en),
        .rotate    (compute_start),
        .load_ts   ((step_q == 5'd2) && desc_ack && desc_valid),
        .ts_value  (desc_ts),
        .load_adj  (load_adj),
        .adj_value (adj_next),
        .ts        (ts0),
        .adj       (adj0)
    );

    // target offset - trim, on its own subtractor
    assign target = {picked_offset[31], picked_offset} - {picked_trim[31], picked_trim};

    // 32-bit adder shared by the other steps
    assign alu_a = ({32{a_pick_q[A_M_LOW]}} & m_low_q)
                 | ({32{a_pick_q[A_ADJ]}} & adj0)
                 | ({32{a_pick_q[A_TS_LOW]}} & ts0[31:0])
                 | ({32{a_pick_q[A_TS_HIGH]}} & ts0[63:32])
                 | ({32{a_pick_q[A_BASE_LOW]}} & base_low_q)
                 | ({32{a_pick_q[A_BASE_HIGH]}} & base_high_q)
                 | ({32{a_pick_q[A_W8_LOW]}} & {w_low_q[28:0], 3'd0})
                 | ({32{a_pick_q[A_W8_HIGH]}} & {w_high_q[28:0], w_low_q[31:29]})
                 | ({32{a_pick_q[A_M4_LOW]}} & {m_low_q[29:0], 2'd0})
                 | ({32{a_pick_q[A_M4_HIGH]}} & {17'd0, m_high_q[12:0], shift_q})
                 | ({32{a_pick_q[A_M2_LOW]}} & {m_low_q[30:0], 1'b0})
                 | ({32{a_pick_q[A_M2_HIGH]}} & {17'd0, m_high_q[13:0], shift_q[0]})
                 | ({32{a_pick_q[A_TIME_LOW]}} & tick_time[31:0])
                 | ({32{a_pick_q[A_TIME_HIGH]}} & tick_time[63:32]);

    assign alu_b = ({32{b_pick_q[B_ADJ]}} & adj0)
                 | ({32{b_pick_q[B_W_LOW]}} & w_low_q)
                 | ({32{a_pick_q[A_TS_HIGH]}} & {32{adj0[31]}})
                 | ({32{b_pick_q[B_W_HIGH]}} & w_high_q)
                 | ({32{a_pick_q[A_TIME_LOW]}} & {tick_span[30:0], 1'b0})
                 | ({32{a_pick_q[A_TIME_HIGH]}} & {31'd0, tick_span[31]})
                 | ({32{b_pick_q[B_GROUP]}} & GROUP_DELAY);

    assign alu_sub   = sub_q;
    assign alu_chain = chain_q;

    assign alu_sum   = {1'b0, alu_a} + {1'b0, alu_b ^ {32{alu_sub}}} + {32'd0, alu_chain ? carry_q : alu_sub};
    assign alu_r     = alu_sum[31:0];
    assign alu_carry = alu_sum[32];
    // bit 32 of the signed difference
    assign alu_sign  = alu_a[31] ^ ~alu_b[31] ^ alu_carry;

    // offset - trim saturated to 32 bits, and target - adj clamped to the slew
    assign saturated = (sign_q != w_low_q[31]) ? (sign_q ? 32'h8000_0000 : 32'h7FFF_FFFF) : w_low_q;
    always_comb begin
        if (!sign_q && (w_low_q > ADJ_SLEW)) begin
            clamped = ADJ_SLEW;
        end else if (sign_q && (w_low_q < SLEW_DOWN)) begin
            clamped = SLEW_DOWN;
        end else begin
            clamped = w_low_q;
        end
    end

    assign adj_next = active_q ? alu_r : m_low_q;
    assign load_adj = (step_q == 5'd7);
    assign fits_40  = (w_high_q[31:7] == {25{w_high_q[7]}});

    // step sequence
    always_comb begin
        step_next = step_q;
        if (compute_start) begin
            step_next = 5'd1;
        end else if (base_start) begin
            step_next = 5'd20;
        end else begin
            case (step_q)
                5'd0: begin
                end
                5'd1: begin
                    step_next = active_q ? 5'd3 : 5'd2;
                end
                5'd2: begin
                    if (desc_ack) begin
                        step_next = 5'd3;
                    end
                end
                5'd19, 5'd23: begin
                    step_next = 5'd0;
                end
                default: begin
                    step_next = step_q + 5'd1;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q     <= 5'd0;
            carrier_q  <= 3'd0;
            active_q   <= 1'b0;
            have_q     <= 1'b0;
            desc_req_q <= 1'b0;
        end else begin
            step_q     <= step_next;
            desc_req_q <= !compute_start && !base_start && (step_q == 5'd1) && !active_q;
            if (compute_start) begin
                carrier_q <= compute_carrier;
                active_q  <= (state_q[compute_carrier] == ACTIVE);
                have_q    <= 1'b1;
            end else if (!base_start && (step_q == 5'd2) && desc_ack) begin
                have_q <= desc_valid;
            end
        end
    end

    // The register file selects the offset and the trim with one-hot copies of
    // the carrier number, and registers them beside its banks. The target is
    // read only in step 3, at least two cycles after the copies load. Both are
    // kept, because flat synthesis would otherwise merge the two equal
    // registers into one.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_pick_q <= 8'd1;
            trim_pick_q   <= 8'd1;
        end else if (compute_start) begin
            offset_pick_q <= 8'd1 << compute_carrier;
            trim_pick_q   <= 8'd1 << compute_carrier;
        end
    end

    // Decode the ALU operands from the next step, so that the wide operand
    // multiplexers take registered one-hot selects instead of a decode of step_q.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_pick_q <= '0;
            b_pick_q <= '0;
            sub_q    <= 1'b0;
            chain_q  <= 1'b0;
        end else begin
            a_pick_q <= '0;
            b_pick_q <= '0;
            sub_q    <= 1'b0;
            chain_q  <= 1'b0;
            case (step_next)
                // target - adj, then adj + slew step
                5'd5: begin
                    a_pick_q[A_M_LOW] <= 1'b1;
                    b_pick_q[B_ADJ]   <= 1'b1;
                    sub_q             <= 1'b1;
                end
                5'd7: begin
                    a_pick_q[A_ADJ]   <= 1'b1;
                    b_pick_q[B_W_LOW] <= 1'b1;
                end
                // ts + adj
                5'd8: begin
                    a_pick_q[A_TS_LOW] <= 1'b1;
                    b_pick_q[B_ADJ]    <= 1'b1;
                end
                5'd9: begin
                    a_pick_q[A_TS_HIGH] <= 1'b1;
                    chain_q             <= 1'b1;
                end
                // d = base + G - ts - adj
                5'd10: begin
                    a_pick_q[A_BASE_LOW] <= 1'b1;
                    b_pick_q[B_W_LOW]    <= 1'b1;
                    sub_q                <= 1'b1;
                end
                5'd11: begin
                    a_pick_q[A_BASE_HIGH] <= 1'b1;
                    b_pick_q[B_W_HIGH]    <= 1'b1;
                    sub_q                 <= 1'b1;
                    chain_q               <= 1'b1;
                end
                // times 75 = ((9 * 4) + 1) * 2 + 1
                5'd13: begin
                    a_pick_q[A_W8_LOW] <= 1'b1;
                    b_pick_q[B_W_LOW]  <= 1'b1;
                end
                5'd14: begin
                    a_pick_q[A_W8_HIGH] <= 1'b1;
                    b_pick_q[B_W_HIGH]  <= 1'b1;
                    chain_q             <= 1'b1;
                end
                5'd15: begin
                    a_pick_q[A_M4_LOW] <= 1'b1;
                    b_pick_q[B_W_LOW]  <= 1'b1;
                end
                5'd16: begin
                    a_pick_q[A_M4_HIGH] <= 1'b1;
                    b_pick_q[B_W_HIGH]  <= 1'b1;
                    chain_q             <= 1'b1;
                end
                5'd17: begin
                    a_pick_q[A_M2_LOW] <= 1'b1;
                    b_pick_q[B_W_LOW]  <= 1'b1;
                end
                5'd18: begin
                    a_pick_q[A_M2_HIGH] <= 1'b1;
                    b_pick_q[B_W_HIGH]  <= 1'b1;
                    chain_q             <= 1'b1;
                end
                // predicted time of the tick after next, tick_time + 2 * span + G
                5'd20: begin
                    a_pick_q[A_TIME_LOW] <= 1'b1;
                end
                5'd21: begin
                    a_pick_q[A_TIME_HIGH] <= 1'b1;
                    chain_q               <= 1'b1;
                end
                5'd22: begin
                    a_pick_q[A_BASE_LOW] <= 1'b1;
                    b_pick_q[B_GROUP]    <= 1'b1;
                end
                5'd23: begin
                    a_pick_q[A_BASE_HIGH] <= 1'b1;
                    chain_q               <= 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    // arithmetic registers, clocked only while a step runs
    clk_gate u_gate (
        .clk     (clk),
        .enable  (step_q != 5'd0 || !rst_n),
        .test_en (test_en),
        .gclk    (gclk)
    );

    // clear the base during reset, while the gate is open, so that B is zero in the first period
    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            base_low_q  <= 32'd0;
            base_high_q <= 32'd0;
        end else begin
            case (step_q)
                5'd3: begin
                    w_low_q <= target[31:0];
                    sign_q  <= target[32];
                end
                5'd5: begin
                    w_low_q <= alu_r;
                    sign_q  <= alu_sign;
                end
                5'd4: begin
                    m_low_q <= saturated;
                end
                5'd6: begin
                    w_low_q <= clamped;
                end
                5'd8, 5'd10: begin
                    w_low_q <= alu_r;
                    carry_q <= alu_carry;
                end
                5'd9, 5'd11: begin
                    w_high_q <= alu_r;
                end
                // A running stream keeps d modulo 2^48, so its index wraps modulo 2^24
                // instead of sticking at the limit after 128 s.
                5'd12: begin
                    if (!fits_40 && !active_q) begin
                        w_high_q <= w_high_q[31] ? 32'hFFFF_FF80 : 32'h0000_007F;
                        w_low_q  <= w_high_q[31] ? 32'h0000_0000 : 32'hFFFF_FFFF;
                    end
                end
                5'd13, 5'd17: begin
                    m_low_q    <= alu_r;
                    carry_q    <= alu_carry;
                    shift_q[0] <= m_low_q[31];
                end
                5'd15: begin
                    m_low_q <= alu_r;
                    carry_q <= alu_carry;
                    shift_q <= m_low_q[31:30];
                end
                5'd14, 5'd16, 5'd18: begin
                    m_high_q <= alu_r[14:0];
                end
                5'd20, 5'd22: begin
                    base_low_q <= alu_r;
                    carry_q    <= alu_carry;
                end
                5'd21, 5'd23: begin
                    base_high_q <= alu_r;
                    carry_q     <= alu_carry;
                end
                default: begin
                end
            endcase
        end
    end

    // decide the slot's operation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_q         <= OP_IDLE;
            next_state_q <= IDLE;
            op_cqpsk_q   <= 1'b0;
        end else if (step_q == 5'd19) begin
            if (active_q) begin
                op_q         <= OP_RUN;
                next_state_q <= ACTIVE;
                op_cqpsk_q   <= cqpsk_q[carrier_q];
            end else if (have_q && !m_high_q[14]) begin
                op_q         <= OP_START;
                next_state_q <= ACTIVE;
                op_cqpsk_q   <= modulation[carrier_q];
            end else begin
                op_q         <= OP_IDLE;
                next_state_q <= (have_q || desc_present[carrier_q]) ? WAITING : IDLE;
                op_cqpsk_q   <= cqpsk_q[carrier_q];
            end
        end
    end

    // command at the slot start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_q         <= 1'b0;
            cmd_carrier_q <= 3'd0;
        end else begin
            cmd_q <= issue;
            if (issue) begin
                cmd_carrier_q <= issue_carrier;
            end
        end
    end

    // carrier state, changed by commands and stream ends
    clk_gate u_status_gate (
        .clk     (clk),
        .enable  (cmd_q || eng_end || !rst_n),
        .test_en (test_en),
        .gclk    (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= '0;
            cqpsk_q <= '0;
        end else begin
            if (cmd_q) begin
                state_q[cmd_carrier_q] <= next_state_q;
                if (op_q == OP_START) begin
                    cqpsk_q[cmd_carrier_q] <= op_cqpsk_q;
                end
            end
            if (eng_end) begin
                state_q[eng_end_carrier] <= desc_present[eng_end_carrier] ? WAITING : IDLE;
            end
        end
    end

    assign offset_pick  = offset_pick_q;
    assign trim_pick    = trim_pick_q;
    assign desc_req     = desc_req_q;
    assign desc_carrier = carrier_q;

    assign eng_cmd     = cmd_q;
    assign eng_carrier = cmd_carrier_q;
    assign eng_op      = op_q;
    assign eng_index   = {m_high_q[14:0], m_low_q[31:23]};
    assign eng_frac    = m_low_q[22:7];
    assign eng_cqpsk   = op_cqpsk_q;

    assign carrier_state = state_q;
    assign carrier_cqpsk = cqpsk_q;

endmodule
