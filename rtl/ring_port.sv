// Ring access port in the core domain
module ring_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    // crossing from the ring
    input  logic        ring_rst_n,
    input  logic        req,
    input  logic [40:0] req_hold,
    output logic        ack,
    output logic [31:0] rdata_hold,

    // register access
    output logic        acc_valid,
    output logic        acc_write,
    output logic [7:0]  acc_addr,
    output logic [31:0] acc_wdata,
    input  logic [31:0] acc_rdata
);

    logic        ring_up;
    logic        req_sync;
    logic [1:0]  req_delay_q;
    logic        seen_q;
    logic        ack_q;
    logic        valid_q;
    logic [40:0] access_q;
    logic [31:0] rdata_hold_q;
    logic        detect;
    logic        access_clk;
    logic        rdata_clk;

    // see the ring's reset and request
    clk_sync #(.WIDTH(1)) u_ring_up_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_rst_n),
        .q     (ring_up)
    );

    clk_sync #(.WIDTH(1)) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // The request takes two stages more than the reset copy, so that a ring
    // reset, which clears the request at once, blocks it here before it arrives.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_delay_q <= 2'd0;
        end else begin
            req_delay_q <= {req_delay_q[0], req_sync};
        end
    end

    assign detect = ring_up && (req_delay_q[1] != seen_q);

    // accept one access; the ring reset copy only blocks new ones
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_q  <= 1'b0;
            ack_q   <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            if (!ring_up) begin
                seen_q <= 1'b0;
            end else if (detect) begin
                seen_q <= req_delay_q[1];
            end

            ack_q   <= seen_q;
            valid_q <= detect;
        end
    end

    // take the held access
    clk_gate u_access_gate (
        .clk     (clk),
        .enable  (detect),
        .test_en (test_en),
        .gclk    (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_q <= req_hold;
    end

    // hold the read data for the ring
    clk_gate u_rdata_gate (
        .clk     (clk),
        .enable  (valid_q),
        .test_en (test_en),
        .gclk    (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rdata_hold_q <= acc_rdata;
    end

    assign acc_valid  = valid_q;
    assign acc_write  = access_q[40];
    assign acc_addr   = access_q[39:32];
    assign acc_wdata  = access_q[31:0];
    assign ack        = ack_q;
    assign rdata_hold = rdata_hold_q;

endmodule
