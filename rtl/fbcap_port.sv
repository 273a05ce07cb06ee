// Feedback sample port in the core domain
module fbcap_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    // crossing from the feedback lane
    input  logic        fb_rst_n,
    input  logic        req,
    input  logic [31:0] sample_hold,
    output logic        ack,

    // samples to the correlator
    output logic        sample_valid,
    output logic [31:0] sample,
    output logic        in_reset
);

    logic        fb_up;
    logic        req_sync;
    logic [1:0]  req_delay_q;
    logic        seen_q;
    logic        valid_q;
    logic [31:0] sample_q;
    logic        detect;
    logic        sample_clk;

    // see the feedback lane's reset and request
    clk_sync #(.WIDTH(1)) u_fb_up_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fb_rst_n),
        .q     (fb_up)
    );

    clk_sync #(.WIDTH(1)) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // The request takes two stages more than the reset copy, so that an fb
    // reset, which clears the request at once, blocks it here before it arrives.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_delay_q <= 2'd0;
        end else begin
            req_delay_q <= {req_delay_q[0], req_sync};
        end
    end

    assign detect = fb_up && (req_delay_q[1] != seen_q);

    // accept one sample; the fb reset copy only blocks new ones
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_q  <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            if (!fb_up) begin
                seen_q <= 1'b0;
            end else if (detect) begin
                seen_q <= req_delay_q[1];
            end

            valid_q <= detect;
        end
    end

    clk_gate u_sample_gate (
        .clk     (clk),
        .enable  (detect),
        .test_en (test_en),
        .gclk    (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        sample_q <= sample_hold;
    end

    assign ack          = seen_q;
    assign sample_valid = valid_q;
    assign sample       = sample_q;
    assign in_reset     = !fb_up;

endmodule
