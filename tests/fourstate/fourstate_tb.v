// Four-state reset check of cleburne_sla
`timescale 1ns / 1ps
module fourstate_tb;

    reg          core_clk;
    reg          core_rst_n;
    reg  [63:0]  frame_data;
    reg          frame_valid;
    wire         frame_ready;
    reg          ring_clk;
    reg          ring_rst_n;
    reg  [7:0]   ring_in;
    wire [7:0]   ring_out;
    reg          pps_in;
    reg  [143:0] thru_in_data;
    reg          thru_in_valid;
    wire [143:0] thru_out_data;
    wire         thru_out_valid;
    wire [63:0]  lane_data;
    wire [7:0]   txclk;
    reg          fb_clk;
    reg          fb_rst_n;
    reg  [7:0]   fb_data;
    reg          fb_valid;
    reg          scan_en;
    reg          test_mode;
    reg  [7:0]   scan_in;
    wire [7:0]   scan_out;

    cleburne_sla u_dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .frame_data     (frame_data),
        .frame_valid    (frame_valid),
        .frame_ready    (frame_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in        (ring_in),
        .ring_out       (ring_out),
        .pps_in         (pps_in),
        .thru_in_data   (thru_in_data),
        .thru_in_valid  (thru_in_valid),
        .thru_out_data  (thru_out_data),
        .thru_out_valid (thru_out_valid),
        .lane_data      (lane_data),
        .txclk          (txclk),
        .fb_clk         (fb_clk),
        .fb_rst_n       (fb_rst_n),
        .fb_data        (fb_data),
        .fb_valid       (fb_valid),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // clocks with unrelated phases
    initial begin
        core_clk = 1'b0;
        forever #6.028 core_clk = ~core_clk;
    end

    initial begin
        fb_clk = 1'b0;
        #3.1;
        forever #12.056 fb_clk = ~fb_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #7.7;
        forever #25.0 ring_clk = ~ring_clk;
    end

    // Every register starts unknown. The resets fall at 1 ns, so that each
    // asynchronous reset sees an edge, and rise after their minimum lengths.
    localparam real RESET_END   = 1000.0;
    localparam real CHECK_START = 100.0;
    localparam real RUN_END     = 12000.0;

    integer errors;
    integer lane_unknown;
    integer ticks;

    initial begin
        errors = 0;
        lane_unknown = 0;
        frame_data = 64'd0;
        frame_valid = 1'b0;
        ring_in = 8'd0;
        pps_in = 1'b0;
        thru_in_data = 144'd0;
        thru_in_valid = 1'b0;
        fb_data = 8'd0;
        fb_valid = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'd0;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        fb_rst_n = 1'b1;
        #1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fb_rst_n = 1'b0;
        $display("fourstate: resets asserted");
        #(RESET_END - 1.0);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        fb_rst_n = 1'b1;
        $display("fourstate: resets released at %0.1f ns", $realtime);
    end

    // through-bus traffic with known data
    always @(posedge core_clk) begin
        thru_in_valid <= ~thru_in_valid;
        thru_in_data <= {thru_in_data[142:0], ~thru_in_data[143]};
    end

    // look at the control outputs on every edge of every clock
    task check_outputs;
        input [8*8-1:0] clock_name;
        begin
            if ($realtime >= CHECK_START) begin
                if (^{frame_ready, thru_out_valid, txclk, ring_out, scan_out} === 1'bx) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("fourstate: unknown control output at %0.3f ns (%0s): frame_ready %b thru_out_valid %b txclk %b ring_out %b scan_out %b",
                                 $realtime, clock_name, frame_ready, thru_out_valid, txclk, ring_out, scan_out);
                    end
                end
                if (^lane_data === 1'bx) begin
                    lane_unknown = lane_unknown + 1;
                end
            end
        end
    endtask

    always @(negedge core_clk) check_outputs("core_clk");
    always @(negedge fb_clk) check_outputs("fb_clk");
    always @(negedge ring_clk) check_outputs("ring_clk");

    // progress
    initial begin
        ticks = 0;
        #(RESET_END);
        while ($realtime < RUN_END) begin
            #2000.0;
            $display("fourstate: %0.0f ns, %0d unknown samples so far", $realtime, errors);
        end
        if (lane_unknown != 0) begin
            $display("fourstate: note: lane_data was unknown at %0d checks", lane_unknown);
        end
        if (errors != 0) begin
            $display("fourstate: FAIL, control outputs unknown at %0d checks", errors);
        end else begin
            $display("fourstate: PASS");
        end
        $finish;
    end

endmodule
