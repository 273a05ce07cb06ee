// Frame store writer
module fbuf_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_en,

    // decision
    input  logic             commit,
    input  logic [2:0]       commit_carrier,
    input  logic             commit_admit,
    input  logic             commit_new,
    input  logic [11:0]      commit_count,
    input  logic [2:0]       commit_slot,
    input  logic [11:0]      commit_write,
    input  logic [11:0]      commit_dibits_next,
    input  logic [63:0]      timestamp,

    // input buffer
    input  logic             head_valid,
    input  logic [63:0]      head_data,
    output logic             pop,

    // tail word reads
    output logic             read_req,
    output logic [10:0]      read_addr,
    input  logic             read_grant,
    input  logic [3:0][31:0] rdata,

    // SRAM writes
    output logic             write_req,
    output logic [10:0]      write_addr,
    output logic [31:0]      write_data,
    output logic [3:0]       write_mask,
    input  logic             write_grant,

    // status
    output logic             idle,
    output logic             consuming,
    output logic             busy_new,
    output logic [2:0]       busy_carrier,
    output logic [2:0]       busy_slot
);

    typedef enum logic [2:0] {
        IDLE,
        DISCARD,
        READ_FIRST,
        READ_LAST,
        DESCRIPTOR,
        DIBITS
    } state_t;

    state_t      state_q;
    logic [2:0]  carrier_q;
    logic        new_q;
    logic [11:0] count_q;
    logic [2:0]  slot_q;
    logic [11:0] start_q;
    logic [11:0] dibits_q;
    logic [7:0]  words_q;
    logic        words_left_q;
    logic [6:0]  total_q;
    logic [7:0]  part_q;
    logic [7:0]  last_part_q;
    logic        need_input_q;
    logic        last_q;
    logic [3:0]  end_dibit_q;
    logic [7:0]  word_q;
    logic [7:0]  last_word_q;
    logic [1:0]  desc_q;
    logic [31:0] carry_q;
    logic [31:0] tail_q;
    logic [2:0]  pipe_q;
    logic        wait_q;
    logic        pending_q;
    logic [10:0] addr_q;
    logic [31:0] data_q;
    logic [3:0]  mask_q;
    logic        gclk;

    logic [7:0]  frame_words;
    logic [11:0] last_rel;
    logic [8:0]  last_sum;
    logic        data_valid;
    logic [31:0] word;
    logic        slot_open;
    logic [7:0]  part_next;
    logic [31:0] half;
    logic [31:0] rotated;
    logic [31:0] low_mask;
    logic [31:0] high_mask;
    logic [31:0] merged;
    logic [31:0] dibit_word;
    logic        emit;
    logic [7:0]  desc_word;

    assign frame_words = {1'b0, commit_count[11:5]} + {7'd0, |commit_count[4:0]};
    assign last_rel    = {8'd0, commit_write[3:0]} + commit_count - 12'd1;
    assign last_sum    = {1'b0, commit_write[11:4]} + {1'b0, last_rel[11:4]};

    assign data_valid = pipe_q[2];
    assign word       = rdata[carrier_q[2:1]];

    // output register free this cycle
    assign slot_open = !pending_q || write_grant;

    // rotate a word left by a whole number of dibits
    function automatic logic [31:0] rotate_dibits(input logic [31:0] value, input logic [3:0] dibits);
        logic [31:0] result;
        result = value;
        if (dibits[0]) result = {result[29:0], result[31:30]};
        if (dibits[1]) result = {result[27:0], result[31:28]};
        if (dibits[2]) result = {result[23:0], result[31:24]};
        if (dibits[3]) result = {result[15:0], result[31:16]};
        return result;
    endfunction

    // partial word merge: rotate by the start offset, old dibits below it and
    // past the frame's last dibit
    assign half    = need_input_q ? (part_q[0] ? head_data[63:32] : head_data[31:0]) : 32'd0;
    assign rotated = rotate_dibits(half, start_q[3:0]);

    // dibits below a position, as a bit mask
    function automatic logic [31:0] below(input logic [4:0] position);
        logic [31:0] mask;
        for (int j = 0; j < 16; j++) begin
            mask[2*j +: 2] = {2{5'(j) < position}};
        end
        return mask;
    endfunction

    assign low_mask  = below({1'b0, start_q[3:0]});
    assign high_mask = ~below({1'b0, end_dibit_q} + 5'd1);

    assign merged      = (rotated & ~low_mask) | (carry_q & low_mask);
    assign dibit_word  = last_q ? ((merged & ~high_mask) | (tail_q & high_mask)) : merged;

    assign desc_word = 8'd240 + {4'd0, slot_q, 1'b0} + {5'd0, slot_q} + (new_q ? {6'd0, desc_q} : 8'd2);

    assign emit = (state_q == DIBITS) && slot_open && (!need_input_q || head_valid);

    always_comb begin
        pop = 1'b0;
        if (state_q == DISCARD) begin
            pop = head_valid;
        end else if (emit && need_input_q) begin
            pop = part_q[0] || last_q;
        end
    end

    assign part_next = part_q + 8'd1;

    // tail reads
    assign read_req  = (state_q == READ_FIRST || state_q == READ_LAST) && !wait_q;
    assign read_addr = {carrier_q, (state_q == READ_LAST) ? last_word_q : word_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_q <= 3'b000;
            wait_q <= 1'b0;
        end else begin
            pipe_q <= {pipe_q[1:0], read_req && read_grant};
            if (read_req && read_grant) begin
                wait_q <= 1'b1;
            end else if (data_valid) begin
                wait_q <= 1'b0;
            end
        end
    end

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q      <= IDLE;
            pending_q    <= 1'b0;
            carrier_q    <= 3'd0;
            new_q        <= 1'b0;
            slot_q       <= 3'd0;
            words_q      <= 8'd0;
            words_left_q <= 1'b0;
            total_q      <= 7'd0;
            part_q       <= 8'd0;
            desc_q       <= 2'd0;
            need_input_q <= 1'b0;
            last_q       <= 1'b0;
        end else begin
            if (write_grant) begin
                pending_q <= 1'b0;
            end

            case (state_q)
                IDLE: begin
                    if (commit) begin
                        carrier_q    <= commit_carrier;
                        new_q        <= commit_new;
                        slot_q       <= commit_slot;
                        words_q      <= frame_words;
                        total_q      <= frame_words[6:0];
                        part_q       <= 8'd0;
                        desc_q       <= 2'd0;
                        // Track the words left, the part's input need and the last part
                        // in flip-flops, which keeps the comparators out of pop and
                        // frame_ready.
                        words_left_q <= (frame_words != 8'd0);
                        need_input_q <= (frame_words[6:0] != 7'd0);
                        last_q       <= (last_rel[11:4] == 8'd0);
                        if (commit_admit) begin
                            state_q <= READ_FIRST;
                        end else if (frame_words != 8'd0) begin
                            state_q <= DISCARD;
                        end
                    end
                end
                DISCARD: begin
                    if (head_valid) begin
                        words_q      <= words_q - 8'd1;
                        words_left_q <= (words_q != 8'd1);
                        if (words_q == 8'd1) begin
                            state_q <= IDLE;
                        end
                    end
                end
                READ_FIRST: begin
                    if (data_valid) begin
                        state_q <= READ_LAST;
                    end
                end
                READ_LAST: begin
                    if (data_valid) begin
                        state_q <= DESCRIPTOR;
                    end
                end
                DESCRIPTOR: begin
                    if (slot_open) begin
                        pending_q <= 1'b1;
                        desc_q    <= desc_q + 2'd1;
                        if (!new_q || desc_q == 2'd2) begin
                            state_q <= DIBITS;
                        end
                    end
                end
                DIBITS: begin
                    if (pop) begin
                        words_q      <= words_q - 8'd1;
                        words_left_q <= (words_q != 8'd1);
                    end
                    if (emit) begin
                        pending_q    <= 1'b1;
                        part_q       <= part_next;
                        need_input_q <= (part_next[7:1] < total_q);
                        last_q       <= (part_next == last_part_q);
                        if (last_q) begin
                            state_q <= IDLE;
                        end
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // frame context and merge registers, clocked while a frame is stored
    clk_gate u_gate (
        .clk     (clk),
        .enable  (commit || (state_q != IDLE) || pending_q || !rst_n),
        .test_en (test_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        if (state_q == IDLE && commit) begin
            count_q     <= commit_count;
            start_q     <= commit_write;
            dibits_q    <= commit_dibits_next;
            word_q      <= commit_write[11:4];
            last_part_q <= last_rel[11:4];
            end_dibit_q <= last_rel[3:0];
            last_word_q <= (last_sum >= 9'd240) ? 8'(last_sum - 9'd240) : last_sum[7:0];
        end

        if (state_q == READ_FIRST && data_valid) begin
            carry_q <= word;
        end
        if (state_q == READ_LAST && data_valid) begin
            tail_q <= word;
        end

        // descriptor words: timestamp low and high, then count and start
        if (state_q == DESCRIPTOR && slot_open) begin
            addr_q <= {carrier_q, desc_word};
            if (!new_q) begin
                data_q <= {4'd0, dibits_q, 16'd0};
                mask_q <= 4'b1100;
            end else begin
                case (desc_q)
                    2'd0:    data_q <= timestamp[31:0];
                    2'd1:    data_q <= timestamp[63:32];
                    default: data_q <= {4'd0, count_q, 4'd0, start_q};
                endcase
                mask_q <= 4'b1111;
            end
        end

        if (emit) begin
            addr_q  <= {carrier_q, word_q};
            data_q  <= dibit_word;
            mask_q  <= 4'b1111;
            carry_q <= rotated;
            word_q  <= (word_q == 8'd239) ? 8'd0 : word_q + 8'd1;
            // A frame of the whole ring ends in its own first word, which now
            // holds the frame's first dibits.
            if (word_q == last_word_q && !last_q) begin
                tail_q <= dibit_word;
            end
        end
    end

    assign write_req  = pending_q;
    assign write_addr = addr_q;
    assign write_data = data_q;
    assign write_mask = mask_q;

    assign idle         = (state_q == IDLE) && !pending_q;
    assign consuming    = (state_q != IDLE) && words_left_q;
    assign busy_new     = ((state_q != IDLE) || pending_q) && new_q;
    assign busy_carrier = carrier_q;
    assign busy_slot    = slot_q;

endmodule
