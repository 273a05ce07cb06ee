// Correlator unit testbench
`timescale 1ns / 1ps

module corr_tb;

    parameter int CIC_ORDER = 4;

    localparam int HEADER_WORDS  = 16;
    localparam int CAPTURE_WORDS = HEADER_WORDS + 96;
    localparam int MAX_CAPTURES  = 32;
    localparam int TICK          = 2160;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #6.028 clk = ~clk;

    // unit ports
    logic             tick;
    logic [7:0]       lane_load;
    logic [15:0]      lane_in_i;
    logic [15:0]      lane_in_q;
    logic             fb_sample_valid;
    logic [31:0]      fb_sample;
    logic             fb_in_reset;
    logic             capture_arm;
    logic [2:0]       capture_carrier;
    logic [7:0][31:0] nominal;
    logic [7:0][31:0] trim;
    logic [7:0]       servo_kp;
    logic [7:0]       servo_ki;
    logic             capture_busy;
    logic             capture_done;
    logic [2:0]       capture_last_carrier;
    logic [3:0]       capture_flags;
    logic             capture_arm_ignored;
    logic [31:0]      capture_delay;
    logic [31:0]      capture_error;
    logic [31:0]      capture_lag;
    logic [7:0]       servo_trim_wr;
    logic [31:0]      servo_trim_value;

    corr_top #(.CIC_ORDER(CIC_ORDER)) dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_en              (1'b0),
        .tick                 (tick),
        .lane_load            (lane_load),
        .lane_in_i            (lane_in_i),
        .lane_in_q            (lane_in_q),
        .fb_sample_valid      (fb_sample_valid),
        .fb_sample            (fb_sample),
        .fb_in_reset          (fb_in_reset),
        .capture_arm          (capture_arm),
        .capture_carrier      (capture_carrier),
        .nominal              (nominal),
        .trim                 (trim),
        .servo_kp             (servo_kp),
        .servo_ki             (servo_ki),
        .capture_busy         (capture_busy),
        .capture_done         (capture_done),
        .capture_last_carrier (capture_last_carrier),
        .capture_flags        (capture_flags),
        .capture_arm_ignored  (capture_arm_ignored),
        .capture_delay        (capture_delay),
        .capture_error        (capture_error),
        .capture_lag          (capture_lag),
        .servo_trim_wr        (servo_trim_wr),
        .servo_trim_value     (servo_trim_value)
    );

    logic [31:0] vectors [MAX_CAPTURES * CAPTURE_WORDS];
    int          captures;
    int          failures = 0;
    int          checks = 0;

    // stimulus state, set by the test sequence
    longint      cycle = 0;
    int          active_carrier = 0;
    int          active_base = 0;
    int          feed_index = 32;
    int          fb_next = 0;
    longint      fb_start_tick = -1;
    bit          fb_enable = 1'b0;
    bit          fb_stop = 1'b0;
    bit          arm_request = 1'b0;
    int          arm_carrier = 0;
    int          trim_writes = 0;
    int          ignored_pulses = 0;

    function automatic logic [31:0] vector(int capture, int offset);
        return vectors[capture * CAPTURE_WORDS + offset];
    endfunction

    function automatic logic [31:0] noise(longint seed);
        return 32'(seed * 64'd2654435761 + 64'd12345) ^ 32'(seed >> 7);
    endfunction

    // drive the inputs for the coming edge
    always @(negedge clk) begin
        automatic int phase = int'(cycle % TICK);
        automatic longint tick_index = cycle / TICK;

        tick            <= phase == 0;
        lane_load       <= 8'd0;
        lane_in_i       <= 16'(noise(cycle));
        lane_in_q       <= 16'(noise(cycle + 1));
        fb_sample_valid <= 1'b0;
        fb_sample       <= noise(cycle + 2);
        capture_arm     <= 1'b0;

        // every carrier loads once per tick period in its slot
        for (int c = 0; c < 8; c++) begin
            if (phase == 256 * c + 100) begin
                lane_load[c] <= 1'b1;
                if (c == active_carrier && feed_index < 32) begin
                    lane_in_i  <= vector(active_base, HEADER_WORDS + feed_index)[31:16];
                    lane_in_q  <= vector(active_base, HEADER_WORDS + feed_index)[15:0];
                    if (feed_index == 0) begin
                        fb_start_tick = tick_index + 1 + longint'(vector(active_base, 5));
                    end
                    feed_index = feed_index + 1;
                end
            end
        end

        // one feedback sample per tick, the capture's own at their arrival cycles
        if (fb_enable && !fb_stop) begin
            if (fb_start_tick < 0 || tick_index < fb_start_tick) begin
                if (phase == 1000 && (fb_start_tick < 0 || tick_index + 1 < fb_start_tick)) begin
                    fb_sample_valid <= 1'b1;
                end
            end else if (fb_next < 32) begin
                if (cycle == (fb_start_tick + fb_next) * TICK
                             + longint'($signed(vector(active_base, HEADER_WORDS + 64 + fb_next)))) begin
                    fb_sample_valid <= 1'b1;
                    fb_sample       <= vector(active_base, HEADER_WORDS + 32 + fb_next);
                    fb_next = fb_next + 1;
                end
            end else if (phase == 1000) begin
                fb_sample_valid <= 1'b1;
            end
        end

        if (arm_request && phase == 20) begin
            capture_arm     <= 1'b1;
            capture_carrier <= 3'(arm_carrier);
            arm_request = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int c = 0; c < 8; c++) begin
            if (rst_n && servo_trim_wr[c]) begin
                trim[c] <= servo_trim_value;
                trim_writes = trim_writes + 1;
            end
        end
        if (rst_n && capture_arm_ignored) begin
            ignored_pulses = ignored_pulses + 1;
        end
    end

    task automatic check(string name, logic [31:0] got, logic [31:0] want);
        checks = checks + 1;
        if (got !== want) begin
            failures = failures + 1;
            $display("  FAIL %s: got %0d (0x%08x), model %0d (0x%08x)", name, $signed(got), got, $signed(want), want);
        end
    endtask

    task automatic wait_done(int limit_ticks);
        automatic longint deadline = cycle + longint'(limit_ticks) * TICK;
        while (!(capture_done && !capture_busy) && cycle < deadline) begin
            @(posedge clk);
        end
        if (cycle >= deadline) begin
            failures = failures + 1;
            $display("  FAIL capture did not finish");
        end
    endtask

    // arm a capture of vector entry index and feed its samples
    task automatic start_capture(int index);
        active_base    = index;
        active_carrier = int'(vector(index, 0));
        fb_start_tick  = -1;
        fb_next        = 0;
        fb_enable      = 1'b1;
        fb_stop        = 1'b0;
        nominal[active_carrier] = vector(index, 1);
        servo_kp = vector(index, 3)[7:0];
        servo_ki = vector(index, 4)[7:0];
        while (cycle % TICK != 5) begin
            @(posedge clk);
        end
        arm_carrier = active_carrier;
        arm_request = 1'b1;
        @(posedge clk);
        while (!capture_busy) begin
            @(posedge clk);
        end
        feed_index = 0;
    endtask

    task automatic run_vector(int index);
        automatic int writes_before;
        automatic logic [31:0] flags;
        start_capture(index);
        writes_before = trim_writes;
        check("trim before", trim[active_carrier], vector(index, 2));
        wait_done(120);
        repeat (2) @(posedge clk);
        flags = vector(index, 6);
        $display("capture %0d: carrier %0d flags %b lag %0d fraction %0d", index, active_carrier,
                 capture_flags, $signed(capture_lag[4:0]), $signed(capture_lag[31:16]));
        check("flags", {28'd0, capture_flags}, flags);
        check("last carrier", {29'd0, capture_last_carrier}, 32'(active_carrier));
        if (flags == 32'd1) begin
            check("lag", capture_lag, vector(index, 7));
            check("delay", capture_delay, vector(index, 8));
            check("error", capture_error, vector(index, 9));
            check("trim write", 32'(trim_writes - writes_before), 32'd1);
            check("trim", trim[active_carrier], vector(index, 10));
        end else begin
            check("trim write", 32'(trim_writes - writes_before), 32'd0);
        end
        fb_enable = 1'b0;
    endtask

    initial begin
        automatic string path;
        automatic logic [31:0] delay_before;
        automatic int writes_before;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "give +vectors=FILE");
        end
        if (!$value$plusargs("captures=%d", captures)) begin
            $fatal(1, "give +captures=N");
        end
        $readmemh(path, vectors);
        $display("corr_tb: CIC_ORDER %0d, %0d captures from %s", CIC_ORDER, captures, path);

        nominal         = '0;
        trim            = '0;
        servo_kp        = 8'd0;
        servo_ki        = 8'd128;
        fb_in_reset     = 1'b0;
        capture_carrier = 3'd0;
        repeat (5) @(posedge clk);
        rst_n = 1'b1;

        // model vectors in order, the last one after the abort tests
        for (int index = 0; index < captures - 1; index++) begin
            run_vector(index);
        end

        // arm while busy is ignored and the capture goes on
        $display("arm while busy");
        start_capture(7);
        repeat (3 * TICK) @(posedge clk);
        arm_carrier = 2;
        arm_request = 1'b1;
        repeat (2 * TICK) @(posedge clk);
        check("arm ignored pulses", 32'(ignored_pulses), 32'd1);
        check("carrier kept", {29'd0, capture_last_carrier}, 32'(active_carrier));
        wait_done(120);
        check("flags after ignored arm", {28'd0, capture_flags}, vector(7, 6));
        fb_enable = 1'b0;

        // fb reset during the feedback capture aborts it
        $display("fb reset during the feedback capture");
        writes_before = trim_writes;
        delay_before  = capture_delay;
        start_capture(1);
        while (!(fb_start_tick >= 0 && cycle / TICK >= fb_start_tick + 10)) begin
            @(posedge clk);
        end
        fb_in_reset = 1'b1;
        repeat (20) @(posedge clk);
        fb_in_reset = 1'b0;
        wait_done(10);
        check("flags after fb reset", {28'd0, capture_flags}, 32'd8);
        check("no trim write after abort", 32'(trim_writes - writes_before), 32'd0);
        check("delay kept after abort", capture_delay, delay_before);
        fb_enable = 1'b0;

        // missing feedback samples abort the capture
        $display("feedback samples stop");
        start_capture(1);
        while (!(fb_start_tick >= 0 && cycle / TICK >= fb_start_tick + 5)) begin
            @(posedge clk);
        end
        fb_stop = 1'b1;
        wait_done(10);
        check("flags after missing samples", {28'd0, capture_flags}, 32'd8);
        fb_enable = 1'b0;

        // the carrier's next capture after the aborts
        $display("capture after the aborts");
        run_vector(captures - 1);

        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures == 0) begin
            $display("CORR UNIT PASS");
        end else begin
            $display("CORR UNIT FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #200ms;
        $display("CORR UNIT FAIL: watchdog");
        $finish;
    end

endmodule
