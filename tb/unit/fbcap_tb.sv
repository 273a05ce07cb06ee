// Feedback capture unit testbench
module fbcap_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 12.056;

    real fb_period;
    real core_phase;
    int  seed;
    int  spread;

    logic        fb_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        fb_rst_n = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fb_rst_n_sync;
    logic        core_rst_n_sync;
    logic [7:0]  fb_data = 8'd0;
    logic        fb_valid = 1'b0;
    logic        fb_sample_valid;
    logic [31:0] fb_sample;
    logic        fb_in_reset;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        spread = $urandom_range(0, 200);
        fb_period = 24.112 * (1.0 + (spread - 100) / 100000.0);
        core_phase = $urandom_range(0, 11000) / 1000.0;
    end

    initial begin
        #(1);
        forever #(fb_period / 2) fb_clk = ~fb_clk;
    end

    initial begin
        #(core_phase);
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    rst_sync u_fb_rst (
        .clk        (fb_clk),
        .rst_n      (fb_rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (fb_rst_n_sync)
    );

    rst_sync u_core_rst (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (core_rst_n_sync)
    );

    fbcap_top u_dut (
        .fb_clk          (fb_clk),
        .fb_rst_n        (fb_rst_n_sync),
        .fb_data         (fb_data),
        .fb_valid        (fb_valid),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n_sync),
        .test_en         (1'b0),
        .fb_sample_valid (fb_sample_valid),
        .fb_sample       (fb_sample),
        .fb_in_reset     (fb_in_reset)
    );

    // sent samples, with the time of their last beat, and reset windows
    logic [31:0] sent_value [$];
    real         sent_time [$];
    real         reset_from [$];
    real         reset_to [$];
    logic [31:0] received [$];
    real         received_time [$];
    int          errors = 0;
    real         latency_sum = 0.0;
    int          latency_count = 0;
    int          next_value = 1;

    always @(posedge core_clk) begin
        if (core_rst_n_sync && fb_sample_valid) begin
            received.push_back(fb_sample);
            received_time.push_back($realtime);
        end
    end

    // Drive one sample: beats launched at two rising and two falling edges,
    // each after the data path delay.
    task automatic send_sample();
        logic [31:0] value;
        real         skew;
        value = {8'(next_value >> 8) | 8'h80, 8'(next_value), 8'($urandom), 8'($urandom)};
        next_value++;
        skew = $urandom_range(500, 10500) / 1000.0;
        @(posedge fb_clk);
        for (int beat = 0; beat < 4; beat++) begin
            #(skew);
            fb_data = value[31 - 8 * beat -: 8];
            fb_valid = 1'b1;
            if (beat == 3) begin
                sent_value.push_back(value);
                sent_time.push_back($realtime - skew);
            end
            if (beat % 2 == 0) @(negedge fb_clk);
            else @(posedge fb_clk);
        end
        #(skew);
        fb_valid = 1'b0;
        fb_data = 8'($urandom);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge fb_clk);
    endtask

    // Assert one or both resets for ``width`` ns, ``lead`` ns from now.
    task automatic pulse_reset(input bit fb, input bit core, input real lead, input real width);
        #(lead);
        reset_from.push_back($realtime);
        if (fb) fb_rst_n = 1'b0;
        if (core) core_rst_n = 1'b0;
        fork
            begin
                // the correlator must see an fb reset within a few core cycles
                if (fb) begin
                    #(4 * CORE_PERIOD);
                    if (!fb_in_reset) begin
                        $display("fbcap_tb: fb_in_reset low %0.1f ns into an fb reset", 4 * CORE_PERIOD);
                        errors++;
                    end
                end
            end
        join_none
        #(width);
        if (fb) fb_rst_n = 1'b1;
        if (core) core_rst_n = 1'b1;
        reset_to.push_back($realtime + 4 * fb_period);
        if ($test$plusargs("trace")) $display("fbcap_tb: reset fb %0b core %0b from %0.1f to %0.1f", fb, core,
                                              reset_from[reset_from.size() - 1], $realtime);
    endtask

    function automatic bit disturbed(input real at);
        for (int k = 0; k < reset_from.size(); k++) begin
            if (at >= reset_from[k] - 6 * fb_period && at <= reset_to[k] + 2 * fb_period) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // every sample arrives once and in order; none is invented
    task automatic check_samples();
        int next = 0;
        int lost = 0;
        for (int r = 0; r < received.size(); r++) begin
            int match = -1;
            for (int s = next; s < sent_value.size(); s++) begin
                if (sent_value[s] == received[r]) begin
                    match = s;
                    break;
                end
            end
            if (match < 0) begin
                $display("fbcap_tb: sample %h arrived but was not sent after the last one", received[r]);
                errors++;
                continue;
            end
            for (int s = next; s < match; s++) begin
                if (!disturbed(sent_time[s])) begin
                    $display("fbcap_tb: sample %h lost outside a reset, sent at %0.1f", sent_value[s], sent_time[s]);
                    errors++;
                end
                lost++;
            end
            if (!disturbed(sent_time[match])) begin
                latency_sum += received_time[r] - sent_time[match];
                latency_count++;
            end
            next = match + 1;
        end
        $display("fbcap_tb: %0d samples sent, %0d received, %0d dropped in resets, mean latency %0.2f core cycles",
                 sent_value.size(), received.size(), lost + sent_value.size() - next,
                 latency_sum / latency_count / CORE_PERIOD);
    endtask

    initial begin
        #(300);
        fb_rst_n = 1'b1;
        core_rst_n = 1'b1;
        idle(8);

        $display("fbcap_tb: samples");
        for (int k = 0; k < 200; k++) begin
            send_sample();
            idle($urandom_range(12, 40));
        end

        // each reset alone and together, swept over a sample and its crossing
        for (int which = 0; which < 3; which++) begin
            if (which == 0) $display("fbcap_tb: fb reset sweep");
            if (which == 1) $display("fbcap_tb: core reset sweep");
            if (which == 2) $display("fbcap_tb: joint reset sweep");
            for (int offset = 0; offset < 80; offset++) begin
                fork
                    begin
                        send_sample();
                        idle(12);
                        send_sample();
                    end
                    pulse_reset(which != 1, which != 0, offset * 2.5,
                                which == 0 ? 200.0 : 400.0);
                join
                idle(14);
                send_sample();
                idle(14);
            end
        end

        // random resets
        $display("fbcap_tb: random resets");
        for (int k = 0; k < 100; k++) begin
            fork
                begin
                    repeat ($urandom_range(1, 4)) begin
                        send_sample();
                        idle($urandom_range(12, 20));
                    end
                end
                pulse_reset($urandom_range(0, 2) != 1, $urandom_range(0, 2) != 0,
                            $urandom_range(0, 150000) / 1000.0, $urandom_range(200, 1000));
            join
            idle(12);
        end

        idle(20);
        check_samples();
        if (errors != 0) begin
            $display("fbcap_tb: FAIL, %0d errors", errors);
        end else begin
            $display("fbcap_tb: PASS");
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("fbcap_tb: FAIL, watchdog");
        $finish;
    end

endmodule
