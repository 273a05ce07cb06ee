// Ring delay line and packet service
module ring_line
    import sla_pkg::RING_NODE_ID;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,

    // crossing to the core
    input  logic        core_rst_n,
    output logic        req,
    output logic [40:0] req_hold,
    input  logic        ack,
    input  logic [31:0] rdata_hold
);

    logic [11:0][7:0] line_q;
    logic [2:0]       count_q;
    logic             mine_q;
    logic             write_q;
    logic             req_q;
    logic [40:0]      req_hold_q;
    logic             ack_delay_q;
    logic [5:0]       issued_q;
    logic             aborted_q;
    logic [4:0]       replace_q;
    logic [31:0]      read_q;
    logic             core_up;
    logic             ack_sync;
    logic             hold_clk;
    logic             read_clk;

    // see the core's reset and acknowledge
    clk_sync #(.WIDTH(1)) u_core_up_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_rst_n),
        .q     (core_up)
    );

    clk_sync #(.WIDTH(1)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // A core reset clears the acknowledge at once. It takes one stage more than
    // the reset copy, and core_up gates every use of it in the same cycle, so a
    // cleared acknowledge is never taken for a completed access. A second extra
    // stage would miss the done bit's deadline.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_delay_q <= 1'b0;
        end else begin
            ack_delay_q <= ack_sync;
        end
    end

    logic busy;
    logic command;
    logic last_byte;
    logic issue;
    logic complete;
    logic read_done;

    assign busy      = req_q != ack_delay_q;
    assign command   = (count_q == 3'd0) && ring_in[7];
    assign last_byte = count_q == 3'd5;
    assign issue     = last_byte && mine_q && core_up && !busy;
    assign complete  = issued_q[5] && !busy && !aborted_q && core_up;
    assign read_done = complete && !req_hold_q[40];

    // frame packets and raise requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q   <= 3'd0;
            mine_q    <= 1'b0;
            write_q   <= 1'b0;
            req_q     <= 1'b0;
            issued_q  <= 6'd0;
            aborted_q <= 1'b0;
            replace_q <= 5'd0;
        end else begin
            if (command) begin
                count_q <= 3'd1;
                mine_q  <= ring_in[4:0] == RING_NODE_ID && !ring_in[5];
                write_q <= ring_in[6];
            end else if (count_q != 3'd0) begin
                count_q <= last_byte ? 3'd0 : count_q + 3'd1;
            end

            // A core reset returns the request to the core's reset value.
            if (!core_up) begin
                req_q <= 1'b0;
            end else if (issue) begin
                req_q <= ~req_q;
            end

            aborted_q <= issue ? 1'b0 : aborted_q | !core_up;
            issued_q  <= {issued_q[4:0], issue};
            replace_q <= read_done ? 5'b11110 : replace_q >> 1;
        end
    end

    // hold the access for the core
    clk_gate u_hold_gate (
        .clk     (clk),
        .enable  (issue),
        .test_en (test_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        req_hold_q <= {write_q, line_q[3], line_q[2], line_q[1], line_q[0], ring_in};
    end

    // take the read data and shift it out
    clk_gate u_read_gate (
        .clk     (clk),
        .enable  (read_done | replace_q[0]),
        .test_en (test_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_q <= read_done ? rdata_hold : {read_q[23:0], 8'd0};
    end

    // delay line; the last stage sets done and inserts read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_q <= '0;
        end else begin
            line_q[0] <= ring_in;
            for (int k = 1; k < 11; k++) begin
                line_q[k] <= line_q[k-1];
            end
            line_q[11] <= replace_q[0] ? read_q[31:24] : line_q[10] | {2'b00, complete, 5'd0};
        end
    end

    assign ring_out = line_q[11];
    assign req      = req_q;
    assign req_hold = req_hold_q;

endmodule
