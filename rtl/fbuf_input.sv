// Frame input buffer
module fbuf_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] frame_data,
    input  logic        frame_valid,
    output logic        frame_ready,
    input  logic        decide_busy,
    input  logic        pop,
    output logic        head_valid,
    output logic [63:0] head_data
);

    typedef enum logic [1:0] {
        EXPECT_HEADER,
        EXPECT_TIME,
        EXPECT_DIBITS
    } expect_t;

    logic [1:0][63:0] entry_q;
    logic             write_q;
    logic             read_q;
    logic [1:0]       fill_q;
    logic [1:0]       fill_next;
    logic             ready_q;
    logic             accept;
    expect_t          expect_q;
    expect_t          expect_next;
    logic [11:0]      count_q;
    logic [7:0]       words_q;
    logic [7:0]       words_next;
    logic [7:0]       frame_words;

    assign accept = frame_valid & ready_q;

    // store accepted words
    always_ff @(posedge clk) begin
        if (accept) begin
            entry_q[write_q] <= frame_data;
        end
    end

    // buffer pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            read_q  <= 1'b0;
            fill_q  <= 2'd0;
        end else begin
            if (accept) begin
                write_q <= ~write_q;
            end
            if (pop) begin
                read_q <= ~read_q;
            end
            fill_q <= fill_next;
        end
    end

    assign fill_next = fill_q + {1'b0, accept} - {1'b0, pop};

    // dibit words of the frame whose header was accepted
    assign frame_words = {1'b0, count_q[11:5]} + {7'd0, |count_q[4:0]};

    // follow the word type at the pins
    always_comb begin
        expect_next = expect_q;
        words_next  = words_q;
        if (accept) begin
            case (expect_q)
                EXPECT_HEADER: begin
                    expect_next = EXPECT_TIME;
                end
                EXPECT_TIME: begin
                    words_next  = frame_words;
                    expect_next = (frame_words == 8'd0) ? EXPECT_HEADER : EXPECT_DIBITS;
                end
                default: begin
                    words_next  = words_q - 8'd1;
                    expect_next = (words_q == 8'd1) ? EXPECT_HEADER : EXPECT_DIBITS;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_q <= EXPECT_HEADER;
            words_q  <= 8'd0;
            count_q  <= 12'd0;
        end else begin
            expect_q <= expect_next;
            words_q  <= words_next;
            if (accept && expect_q == EXPECT_HEADER) begin
                count_q <= frame_data[27:16];
            end
        end
    end

    // Take a header only into an empty buffer with the decision idle, so the
    // timestamp word always follows it in the next cycle when it is valid.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else if (expect_next == EXPECT_HEADER) begin
            ready_q <= (fill_next == 2'd0) && !decide_busy;
        end else begin
            ready_q <= (fill_next <= 2'd1);
        end
    end

    assign frame_ready = ready_q;
    assign head_valid  = (fill_q != 2'd0);
    assign head_data   = entry_q[read_q];

endmodule
