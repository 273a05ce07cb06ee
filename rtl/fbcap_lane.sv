// Feedback lane capture and assembly
module fbcap_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic [7:0]  fb_data,
    input  logic        fb_valid,

    // crossing to the core
    input  logic        core_rst_n,
    output logic        req,
    output logic [31:0] sample_hold,
    input  logic        ack
);

    logic [7:0]  fall_q;
    logic        fall_valid_q;
    logic [7:0]  rise_q;
    logic        rise_valid_q;
    logic [7:0]  early_q;
    logic        early_valid_q;
    logic [15:0] first_q;
    logic        have_first_q;
    logic        req_q;
    logic [31:0] sample_hold_q;
    logic [1:0]  ack_delay_q;
    logic        core_up;
    logic        ack_sync;
    logic        first_clk;
    logic        hold_clk;

    // capture the beat launched at each rising edge on the falling edge
    always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fall_valid_q <= 1'b0;
        end else begin
            fall_valid_q <= fb_valid;
        end
    end

    always_ff @(negedge clk) begin
        fall_q <= fb_data;
    end

    // capture the beat launched at each falling edge, and pair it with the one before
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rise_valid_q  <= 1'b0;
            early_valid_q <= 1'b0;
        end else begin
            rise_valid_q  <= fb_valid;
            early_valid_q <= fall_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        rise_q  <= fb_data;
        early_q <= fall_q;
    end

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

    // The acknowledge takes two stages more than the reset copy, so that a core
    // reset, which clears the acknowledge at once, is seen here first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_delay_q <= 2'd0;
        end else begin
            ack_delay_q <= {ack_delay_q[0], ack_sync};
        end
    end

    // assemble two pairs into a sample
    logic pair_valid;
    logic take_first;
    logic send;

    assign pair_valid = early_valid_q && rise_valid_q;
    assign take_first = pair_valid && !have_first_q;
    assign send       = pair_valid && have_first_q && core_up && (req_q == ack_delay_q[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_first_q <= 1'b0;
            req_q        <= 1'b0;
        end else begin
            have_first_q <= take_first;

            // A core reset returns the request to the core's reset value.
            if (!core_up) begin
                req_q <= 1'b0;
            end else if (send) begin
                req_q <= ~req_q;
            end
        end
    end

    clk_gate u_first_gate (
        .clk     (clk),
        .enable  (take_first),
        .test_en (test_en),
        .gclk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_q <= {early_q, rise_q};
    end

    // hold the sample for the core; a sample that finds the crossing busy is dropped
    clk_gate u_hold_gate (
        .clk     (clk),
        .enable  (send),
        .test_en (test_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        sample_hold_q <= {first_q, early_q, rise_q};
    end

    assign req         = req_q;
    assign sample_hold = sample_hold_q;

endmodule
