// Frame admission decision
module fbuf_admit
    import sla_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_en,

    // input buffer
    input  logic             head_valid,
    input  logic [63:0]      head_data,
    output logic             pop,

    // time base
    input  logic [63:0]      tod,
    input  logic             time_valid,

    // queue state
    input  logic [7:0][11:0] queue_used,
    input  logic [7:0][11:0] queue_remaining,
    input  logic [7:0][2:0]  queue_count,
    input  logic [7:0][2:0]  queue_head,
    input  logic [7:0][20:0] queue_dibits,
    input  logic [7:0][11:0] queue_write,
    input  logic             store_idle,
    input  logic             store_consuming,
    input  logic             port_busy,

    // descriptor reads
    output logic             read_req,
    output logic [10:0]      read_addr,
    input  logic             read_grant,
    input  logic [3:0][31:0] rdata,

    // decision
    output logic             busy,
    output logic             commit,
    output logic [2:0]       commit_carrier,
    output logic [7:0]       commit_select,
    output logic             commit_admit,
    output logic             commit_new,
    output logic [11:0]      commit_count,
    output logic [2:0]       commit_slot,
    output logic [11:0]      commit_write,
    output logic [11:0]      commit_write_next,
    output logic [20:0]      commit_dibits_next,
    output logic [11:0]      commit_used,
    output logic [11:0]      commit_remaining,
    output logic [2:0]       commit_queue_count,
    output logic [63:0]      timestamp,
    output logic [7:0]       frame_drop,
    output logic [7:0]       frame_admit
);

    localparam logic [31:0] AHEAD_BOUND = AHEAD_LIMIT + 32'd1;
    localparam logic [11:0] RING_DIBITS = 12'(STORE_DIBITS);

    typedef enum logic [1:0] {
        WAIT_HEADER,
        WAIT_TIME,
        RUN
    } state_t;

    state_t      state_q;
    logic [4:0]  step_q;
    logic [2:0]  carrier_q;
    logic [1:0]  read_bank_q;
    logic [11:0] count_q;
    logic        bad_length_q;
    logic        valid_q;
    logic        ahead_q;
    logic        ended_q;
    logic        match_q;
    logic        low_small_q;
    logic        low_negative_q;
    logic        has_tail_q;
    logic        carry_q;
    logic [1:0]  shift_q;
    logic [2:0]  read_pipe_q;
    logic [1:0]  read_count_q;
    logic [63:0] ts_q;
    logic [31:0] now_high_q;
    logic [31:0] w_low_q;
    logic [31:0] w_high_q;
    logic [31:0] m_low_q;
    logic [14:0] m_high_q;
    logic [11:0] write_next_q;
    logic [20:0] dibits_next_q;
    logic [11:0] queue_write_q;
    logic [20:0] queue_dibits_q;
    logic        decision_q;
    logic        unconsumed_q;
    logic [11:0] used_plus_q;
    logic [11:0] remaining_q;
    logic [11:0] remaining_plus_q;
    logic [2:0]  queue_count_q;
    logic [2:0]  queue_head_q;
    logic        commit_q;
    logic [7:0]  select_q;
    logic [7:0]  drop_q;
    logic [7:0]  admit_q;
    logic        gclk;
    logic        datapath_en;
    logic        hold_q;

    logic [31:0] alu_a;
    logic [31:0] alu_b;
    logic        alu_sub;
    logic        alu_chain;
    logic [32:0] alu_sum;
    logic [31:0] alu_r;
    logic        alu_carry;

    logic        take_header;
    logic        take_time;
    logic        data_valid;
    logic [31:0] read_word;
    logic [2:0]  tail_slot;
    logic [7:0]  tail_word;
    logic [12:0] write_sum;
    logic [12:0] room_sum;
    logic        extend;
    logic        unconsumed;
    logic        admit;
    logic        decide;
    logic [11:0] sel_used;
    logic [11:0] sel_remaining;
    logic [2:0]  sel_count;
    logic [2:0]  sel_head;
    logic [15:0] count_wide;

    assign count_wide = {4'd0, count_q};

    // carrier under decision
    assign sel_used      = queue_used[carrier_q];
    assign sel_remaining = queue_remaining[carrier_q];
    assign sel_count     = queue_count[carrier_q];
    assign sel_head      = queue_head[carrier_q];

    assign take_header = (state_q == WAIT_HEADER) && head_valid && !store_consuming;
    assign take_time   = (state_q == WAIT_TIME) && head_valid;
    assign pop         = take_header || take_time;

    // descriptor slots, mod 5
    function automatic logic [2:0] slot_add(input logic [2:0] slot, input logic [2:0] offset);
        logic [3:0] sum;
        sum = {1'b0, slot} + {1'b0, offset};
        return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
    endfunction

    assign tail_slot = slot_add(sel_head, sel_count - 3'd1);
    assign tail_word = 8'd240 + {4'd0, tail_slot, 1'b0} + {5'd0, tail_slot};

    // Read both words of the tail descriptor's timestamp back to back, without
    // waiting for the first, so that the commit stays within 40 cycles of the header.
    assign read_req   = (state_q == RUN) && (step_q == 5'd18 || step_q == 5'd19) && has_tail_q
                        && store_idle && !read_count_q[1];
    assign read_addr  = {read_bank_q, carrier_q[0], tail_word + {7'd0, read_count_q[0]}};
    assign data_valid = read_pipe_q[2];
    assign read_word  = rdata[carrier_q[2:1]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe_q  <= 3'b000;
            read_count_q <= 2'd0;
        end else begin
            read_pipe_q <= {read_pipe_q[1:0], read_req && read_grant};
            if (read_req && read_grant) begin
                read_count_q <= read_count_q + 2'd1;
            end else if (step_q == 5'd17) begin
                read_count_q <= 2'd0;
            end
        end
    end

    // 32-bit adder shared by every step
    always_comb begin
        alu_a     = 32'd0;
        alu_b     = 32'd0;
        alu_sub   = 1'b0;
        alu_chain = 1'b0;
        if (take_time) begin
            alu_a   = head_data[31:0];
            alu_b   = tod[31:0];
            alu_sub = 1'b1;
        end else begin
            case (step_q)
                // difference ts - now
                5'd1: begin
                    alu_a     = ts_q[63:32];
                    alu_b     = now_high_q;
                    alu_sub   = 1'b1;
                    alu_chain = 1'b1;
                end
                // launch more than the limit ahead
                5'd2: begin
                    alu_a   = w_low_q;
                    alu_b   = AHEAD_BOUND;
                    alu_sub = 1'b1;
                end
                5'd3: begin
                    alu_a     = w_high_q;
                    alu_sub   = 1'b1;
                    alu_chain = 1'b1;
                end
                // frame end, difference plus D symbols
                5'd16: begin
                    alu_a = w_low_q;
                    alu_b = m_low_q;
                end
                5'd17: begin
                    alu_a     = w_high_q;
                    alu_chain = 1'b1;
                end
                // ts minus the tail's stream timestamp
                5'd18: begin
                    alu_a   = ts_q[31:0];
                    alu_b   = read_word;
                    alu_sub = 1'b1;
                end
                5'd19: begin
                    alu_a     = ts_q[63:32];
                    alu_b     = read_word;
                    alu_sub   = 1'b1;
                    alu_chain = 1'b1;
                end
                // times 75 = ((9 * 4) + 1) * 2 + 1
                5'd20: begin
                    alu_a = {w_low_q[28:0], 3'd0};
                    alu_b = w_low_q;
                end
                5'd21: begin
                    alu_a     = {w_high_q[28:0], w_low_q[31:29]};
                    alu_b     = w_high_q;
                    alu_chain = 1'b1;
                end
                5'd22: begin
                    alu_a = {m_low_q[29:0], 2'd0};
                    alu_b = w_low_q;
                end
                5'd23: begin
                    alu_a     = {17'd0, m_high_q[12:0], shift_q};
                    alu_b     = w_high_q;
                    alu_chain = 1'b1;
                end
                5'd24: begin
                    alu_a = {m_low_q[30:0], 1'b0};
                    alu_b = w_low_q;
                end
                5'd25: begin
                    alu_a     = {17'd0, m_high_q[13:0], shift_q[0]};
                    alu_b     = w_high_q;
                    alu_chain = 1'b1;
                end
                // minus the stream's dibits times 2^26, all modulo 2^47
                5'd26: begin
                    alu_a   = m_low_q;
                    alu_b   = {queue_dibits_q[5:0], 26'd0};
                    alu_sub = 1'b1;
                end
                5'd27: begin
                    alu_a     = {17'd0, m_high_q};
                    alu_b     = {17'd0, queue_dibits_q[20:6]};
                    alu_sub   = 1'b1;
                    alu_chain = 1'b1;
                end
                // D times one symbol, most significant bit first
                default: begin
                    alu_a = (step_q == 5'd4) ? 32'd0 : {m_low_q[30:0], 1'b0};
                    alu_b = count_wide[4'd15 - step_q[3:0]] ? SYMBOL_UNITS : 32'd0;
                end
            endcase
        end
    end

    assign alu_sum   = {1'b0, alu_a} + {1'b0, alu_b ^ {32{alu_sub}}} + {32'd0, alu_chain ? carry_q : alu_sub};
    assign alu_r     = alu_sum[31:0];
    assign alu_carry = alu_sum[32];

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= WAIT_HEADER;
            step_q  <= 5'd0;
        end else begin
            case (state_q)
                WAIT_HEADER: begin
                    if (take_header) begin
                        state_q <= WAIT_TIME;
                    end
                end
                WAIT_TIME: begin
                    if (take_time) begin
                        state_q <= RUN;
                        step_q  <= 5'd1;
                    end
                end
                default: begin
                    if (step_q == 5'd18 && !has_tail_q) begin
                        step_q <= 5'd28;
                    end else if (step_q == 5'd18 || step_q == 5'd19) begin
                        if (data_valid) begin
                            step_q <= step_q + 5'd1;
                        end
                    end else if (step_q == 5'd28) begin
                        if (store_idle && !port_busy) begin
                            step_q <= 5'd29;
                        end
                    end else if (step_q == 5'd29) begin
                        state_q <= WAIT_HEADER;
                        step_q  <= 5'd0;
                    end else begin
                        step_q <= step_q + 5'd1;
                    end
                end
            endcase
        end
    end

    // decision datapath, clocked only while a frame is decided
    assign datapath_en = take_header || take_time || (state_q == RUN);

    // Keep the clock running in reset from a flip-flop, since the released reset
    // reaches the gate's enable too late through its tree. It runs one cycle longer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_q <= 1'b1;
        end else begin
            hold_q <= 1'b0;
        end
    end

    clk_gate u_gate (
        .clk     (clk),
        .enable  (datapath_en || hold_q),
        .test_en (test_en),
        .gclk    (gclk)
    );

    // The SRAM bank of the tail read takes its own copy of the carrier's upper
    // bits, away from the buffer tree of carrier_q to the queue selects. Both
    // are kept, because flat synthesis would otherwise merge the copy.
    (* keep *)
    always_ff @(posedge gclk) begin
        if (take_header) begin
            carrier_q   <= head_data[2:0];
            read_bank_q <= head_data[2:1];
        end
    end

    always_ff @(posedge gclk) begin
        // Only this unit's own commit moves the carrier's write pointer and dibit
        // count, so they are sampled every cycle, from the timestamp word on.
        queue_write_q  <= queue_write[carrier_q];
        queue_dibits_q <= queue_dibits[carrier_q];

        if (take_header) begin
            count_q      <= head_data[27:16];
            bad_length_q <= (head_data[27:16] == 12'd0) || (head_data[27:16] > RING_DIBITS);
        end

        if (take_time) begin
            ts_q       <= head_data;
            now_high_q <= tod[63:32];
            valid_q    <= time_valid;
            w_low_q    <= alu_r;
            carry_q    <= alu_carry;
        end

        if (state_q == RUN) begin
            case (step_q)
                5'd1: begin
                    w_high_q     <= alu_r;
                    write_next_q <= (write_sum >= {1'b0, RING_DIBITS}) ? 12'(write_sum - {1'b0, RING_DIBITS})
                                                                      : write_sum[11:0];
                    dibits_next_q <= queue_dibits_q + {9'd0, count_q};
                end
                5'd2: begin
                    carry_q <= alu_carry;
                end
                5'd3: begin
                    ahead_q <= w_high_q[31] ^ alu_carry;
                end
                5'd16: begin
                    carry_q <= alu_carry;
                end
                5'd17: begin
                    ended_q    <= alu_r[31];
                    has_tail_q <= (sel_count != 3'd0);
                    match_q    <= 1'b0;
                end
                5'd18: begin
                    if (data_valid) begin
                        w_low_q <= alu_r;
                        carry_q <= alu_carry;
                    end
                end
                5'd19: begin
                    if (data_valid) begin
                        w_high_q <= alu_r;
                    end
                end
                5'd20, 5'd24: begin
                    m_low_q    <= alu_r;
                    carry_q    <= alu_carry;
                    shift_q[0] <= m_low_q[31];
                end
                5'd22: begin
                    m_low_q <= alu_r;
                    carry_q <= alu_carry;
                    shift_q <= m_low_q[31:30];
                end
                5'd21, 5'd23, 5'd25: begin
                    m_high_q <= alu_r[14:0];
                end
                5'd26: begin
                    carry_q        <= alu_carry;
                    low_small_q    <= (alu_r[31:22] == 10'd0);
                    low_negative_q <= (alu_r[31:22] == 10'h3FF) && (alu_r[21:0] != 22'd0);
                end
                5'd27: begin
                    match_q <= ((alu_r[14:0] == 15'd0) && low_small_q) || ((alu_r[14:0] == 15'h7FFF) && low_negative_q);
                end
                5'd28: begin
                    decision_q       <= admit;
                    unconsumed_q     <= unconsumed;
                    used_plus_q      <= room_sum[11:0];
                    remaining_q      <= sel_remaining;
                    remaining_plus_q <= sel_remaining + count_q;
                    queue_count_q    <= sel_count;
                    queue_head_q     <= sel_head;
                end
                default: begin
                    if (step_q >= 5'd4 && step_q <= 5'd15) begin
                        m_low_q <= alu_r;
                    end
                end
            endcase
        end
    end

    assign write_sum = {1'b0, queue_write_q} + {1'b0, count_q};
    assign room_sum  = {1'b0, sel_used} + {1'b0, count_q};

    // decide in the last cycle of step 28
    assign unconsumed = (sel_count >= 3'd2) || ((sel_count == 3'd1) && (sel_remaining != 12'd0));
    assign admit      = valid_q && !bad_length_q && !ahead_q && !ended_q && (room_sum <= {1'b0, RING_DIBITS})
                        && ((unconsumed && match_q) || (sel_count < 3'd5));
    assign decide     = (state_q == RUN) && (step_q == 5'd28) && store_idle && !port_busy;
    assign extend     = unconsumed_q && match_q;

    // Commit in step 29 from flip-flops, with the admitted carrier one-hot, so that
    // the queue's clock-gate enables start at a flip-flop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_q <= 1'b0;
            select_q <= 8'd0;
        end else begin
            commit_q <= decide;
            select_q <= (decide && admit) ? (8'd1 << carrier_q) : 8'd0;
        end
    end

    // The port is idle from the sample to the commit, so the sampled state is exact.
    assign commit             = commit_q;
    assign commit_carrier     = carrier_q;
    assign commit_select      = select_q;
    assign commit_admit       = decision_q;
    assign commit_new         = decision_q && !extend;
    assign commit_count       = count_q;
    assign commit_slot        = slot_add(queue_head_q, extend ? queue_count_q - 3'd1 : queue_count_q);
    assign commit_write       = queue_write_q;
    assign commit_used        = used_plus_q;
    assign commit_queue_count = queue_count_q + {2'd0, !extend};
    assign commit_remaining   = ((!extend && queue_count_q == 3'd0) || (extend && queue_count_q == 3'd1))
                                ? remaining_plus_q : remaining_q;
    assign commit_write_next  = write_next_q;
    assign commit_dibits_next = extend ? dibits_next_q : {9'd0, count_q};
    assign timestamp          = ts_q;
    assign busy               = (state_q != WAIT_HEADER);

    // count pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_q  <= 8'd0;
            admit_q <= 8'd0;
        end else begin
            drop_q  <= (commit_q && !decision_q) ? (8'd1 << carrier_q) : 8'd0;
            admit_q <= select_q;
        end
    end

    assign frame_drop  = drop_q;
    assign frame_admit = admit_q;

endmodule
