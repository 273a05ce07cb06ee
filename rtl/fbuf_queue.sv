// Per-carrier queue state
module fbuf_queue (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_en,

    // engine take, skip or retire, with the carrier's new state
    input  logic             take,
    input  logic [2:0]       take_carrier,
    input  logic [11:0]      take_used,
    input  logic [11:0]      take_remaining,
    input  logic [11:0]      take_read,
    input  logic [2:0]       take_count,
    input  logic [2:0]       take_head,
    input  logic             take_pending,

    // head count read after a retire
    input  logic             load,
    input  logic [11:0]      load_value,

    // admitted frame, with the carrier's new state
    input  logic             commit,
    input  logic [7:0]       commit_select,
    input  logic [11:0]      commit_used,
    input  logic [11:0]      commit_remaining,
    input  logic [2:0]       commit_count,
    input  logic [11:0]      commit_write,
    input  logic [20:0]      commit_dibits,

    output logic [7:0][11:0] used,
    output logic [7:0][11:0] remaining,
    output logic [7:0][11:0] read_ptr,
    output logic [7:0][11:0] write_ptr,
    output logic [7:0][2:0]  count,
    output logic [7:0][2:0]  head,
    output logic [7:0][20:0] dibits
);

    logic [11:0] used_value;
    logic [2:0]  count_value;
    logic [11:0] remaining_value;

    // The port and the admission never update the queue in the same cycle,
    // so one shared value feeds every carrier's registers.
    assign used_value      = take ? take_used : commit_used;
    assign count_value     = take ? take_count : commit_count;
    assign remaining_value = take ? take_remaining : (commit ? commit_remaining : load_value);

    for (genvar c = 0; c < 8; c++) begin : g_carrier
        logic        by_take;
        logic        by_load;
        logic        by_commit;
        logic        count_clk;
        logic        remaining_clk;
        logic        read_clk;
        logic        write_clk;
        logic [11:0] used_q;
        logic [11:0] remaining_q;
        logic [11:0] read_q;
        logic [11:0] write_q;
        logic [2:0]  count_q;
        logic [2:0]  head_q;
        logic [20:0] dibits_q;
        logic        pending_q;

        assign by_take   = take && (take_carrier == 3'(c));
        assign by_load   = load && (take_carrier == 3'(c)) && pending_q;
        assign by_commit = commit_select[c];

        clk_gate u_count_gate (
            .clk     (clk),
            .enable  (by_take || by_commit || !rst_n),
            .test_en (test_en),
            .gclk    (count_clk)
        );

        clk_gate u_remaining_gate (
            .clk     (clk),
            .enable  (by_take || by_commit || by_load || !rst_n),
            .test_en (test_en),
            .gclk    (remaining_clk)
        );

        clk_gate u_read_gate (
            .clk     (clk),
            .enable  (by_take || !rst_n),
            .test_en (test_en),
            .gclk    (read_clk)
        );

        clk_gate u_write_gate (
            .clk     (clk),
            .enable  (by_commit || !rst_n),
            .test_en (test_en),
            .gclk    (write_clk)
        );

        // used dibits and descriptors
        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                used_q  <= 12'd0;
                count_q <= 3'd0;
            end else begin
                used_q  <= used_value;
                count_q <= count_value;
            end
        end

        // head descriptor's dibits left
        always_ff @(posedge remaining_clk or negedge rst_n) begin
            if (!rst_n) begin
                remaining_q <= 12'd0;
                pending_q   <= 1'b0;
            end else begin
                remaining_q <= remaining_value;
                pending_q   <= by_take ? take_pending : (by_commit ? pending_q : 1'b0);
            end
        end

        // read side
        always_ff @(posedge read_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_q <= 12'd0;
                head_q <= 3'd0;
            end else begin
                read_q <= take_read;
                head_q <= take_head;
            end
        end

        // write side
        always_ff @(posedge write_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_q  <= 12'd0;
                dibits_q <= 21'd0;
            end else begin
                write_q  <= commit_write;
                dibits_q <= commit_dibits;
            end
        end

        assign used[c]      = used_q;
        assign remaining[c] = remaining_q;
        assign read_ptr[c]  = read_q;
        assign write_ptr[c] = write_q;
        assign count[c]     = count_q;
        assign head[c]      = head_q;
        assign dibits[c]    = dibits_q;
    end

endmodule
