// cleburne-sla testbench
`timescale 1ns/1ps

module cleburne_sla_tb;

    // specification constants
    localparam int          TICK_CYCLES   = 2160;
    localparam int          TICK_SAMPLES  = 540;
    localparam int          LANE_LATENCY  = 22;
    localparam int          RING_DELAY    = 12;
    localparam logic [4:0]  NODE_ID       = 5'h0A;
    localparam longint      INC_NOM       = 868749928;
    localparam real         SAMPLE_UNITS  = 4294967296.0 / 38400.0;
    localparam real         UNITS_PER_NS  = 4.294967296;
    localparam int          FB_SAMPLE_FB_CYCLES = 1080;

    // register addresses
    localparam logic [7:0] REG_ID              = 8'h00;
    localparam logic [7:0] REG_MODULATION      = 8'h01;
    localparam logic [7:0] REG_PPS_WINDOW      = 8'h02;
    localparam logic [7:0] REG_PPS_REACQUIRE   = 8'h03;
    localparam logic [7:0] REG_GPS_SECOND      = 8'h04;
    localparam logic [7:0] REG_TIME_STATUS     = 8'h05;
    localparam logic [7:0] REG_TOD_SECONDS     = 8'h06;
    localparam logic [7:0] REG_TOD_FRACTION    = 8'h07;
    localparam logic [7:0] REG_INCREMENT       = 8'h08;
    localparam logic [7:0] REG_SERVO_GAIN      = 8'h09;
    localparam logic [7:0] REG_CAPTURE_CONTROL = 8'h0A;
    localparam logic [7:0] REG_CAPTURE_STATUS  = 8'h0B;
    localparam logic [7:0] REG_CAPTURE_DELAY   = 8'h0C;
    localparam logic [7:0] REG_CAPTURE_ERROR   = 8'h0D;
    localparam logic [7:0] REG_CAPTURE_LAG     = 8'h0E;
    localparam logic [7:0] REG_OFFSET          = 8'h10;
    localparam logic [7:0] REG_TRIM            = 8'h18;
    localparam logic [7:0] REG_NOMINAL         = 8'h20;
    localparam logic [7:0] REG_CARRIER_STATUS  = 8'h28;

    // design ports
    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic [63:0]  frame_data = '0;
    logic         frame_valid = 1'b0;
    logic         frame_ready;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [7:0]   ring_in = '0;
    logic [7:0]   ring_out;
    logic         pps_in = 1'b0;
    logic [143:0] thru_in_data = '0;
    logic         thru_in_valid = 1'b0;
    logic [143:0] thru_out_data;
    logic         thru_out_valid;
    logic [63:0]  lane_data;
    logic [7:0]   txclk;
    logic         fb_clk = 1'b0;
    logic         fb_rst_n = 1'b0;
    logic [7:0]   fb_data = '0;
    logic         fb_valid = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    cleburne_sla dut (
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

    // ------------------------------------------------------------------
    // run control
    // ------------------------------------------------------------------

    string  test_name = "workload";
    int     seed = 1;
    real    core_period = 12.056;
    real    fb_period = 24.112;
    real    fb_phase = 0.0;
    real    fb_skew = 0.1;
    real    ring_period = 50.0;
    real    ring_phase = 0.0;
    real    watchdog_ns = 2.0e6;
    int     errors = 0;
    int     error_prints = 0;
    int     error_print_limit = 40;
    int     dump_lane = -1;
    int     dump_from = 0;
    int     dump_ticks = 0;
    int     cic_order = 4;
    bit     core_clk_stopped = 1'b0;
    int unsigned rng_state = 32'h1234_5678;

    // R1 to R7 and other named checks
    string  check_names [$];
    int     check_fails [$];

    function automatic int unsigned rnd();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 17;
        rng_state ^= rng_state << 5;
        return rng_state;
    endfunction

    function automatic int rnd_range(int low, int high);
        return low + int'(rnd() % (high - low + 1));
    endfunction

    function automatic void fail(string message);
        errors++;
        if (error_prints < error_print_limit) begin
            $display("ERROR: cycle %0d (%0.0f ns): %s", cyc, now_ns(), message);
            error_prints++;
        end
    endfunction

    function automatic void progress(string message);
        $display("[%0.0f ns] %s: %s", now_ns(), test_name, message);
    endfunction

    // Record a named check; its result is printed at the end
    function automatic void named_check(string name, bit ok, string detail);
        check_names.push_back(name);
        check_fails.push_back(ok ? 0 : 1);
        if (ok) begin
            $display("CHECK %s pass: %s", name, detail);
        end else begin
            fail($sformatf("CHECK %s failed: %s", name, detail));
        end
    endfunction

    task automatic finish_run();
        repeat (4) @(posedge core_clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors in %s", errors, test_name);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        if ($test$plusargs("heartbeat")) begin
            forever begin
                #(100000.0);
                $display("HEARTBEAT cycle %0d ring cycle %0d fb samples %0d", cyc, rcyc, fb_samples_sent);
            end
        end
    end

    // Measure the unit of $realtime once, so times are in ns whatever it is
    real time_unit = 1.0;

    function automatic real now_ns();
        return $realtime / time_unit;
    endfunction

    initial begin
        real start;
        start = $realtime;
        #(1.0);
        time_unit = $realtime - start;
        while (now_ns() < watchdog_ns) #(10000.0);
        $display("ERROR: watchdog expired after %0.0f ns", watchdog_ns);
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------
    // clocks
    // ------------------------------------------------------------------

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("errors=%d", error_print_limit));
        void'($value$plusargs("dump_lane=%d", dump_lane));
        void'($value$plusargs("dump_from=%d", dump_from));
        void'($value$plusargs("dump_ticks=%d", dump_ticks));
        rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
        repeat (8) void'(rnd());

        // Offset the feedback clock by up to 20 ppm and give it its own phase
        fb_period = 2.0 * core_period * (1.0 + (rnd_range(-20, 20) * 1.0e-6));
        fb_phase = (rnd() % 1000) * fb_period / 1000.0;
        fb_skew = 0.05 + (rnd() % 30) * 0.01;
        ring_phase = (rnd() % 1000) * ring_period / 1000.0;
        $display("[0 ns] %s: seed %0d, core_clk %0.3f ns, fb_clk %0.6f ns phase %0.3f ns, fb data %0.2f ns after the edge",
                 test_name, seed, core_period, fb_period, fb_phase, fb_skew);

        fork
            forever begin
                #(core_period / 2.0);
                if (!core_clk_stopped || core_clk) core_clk = ~core_clk;
            end
            begin
                #(fb_phase);
                forever begin
                    #(fb_period / 2.0);
                    fb_clk = ~fb_clk;
                end
            end
            begin
                #(ring_phase);
                forever begin
                    #(ring_period / 2.0);
                    ring_clk = ~ring_clk;
                end
            end
        join_none
    end

    // ------------------------------------------------------------------
    // core cycle count: cycle 0 is the first cycle after the core reset
    // is released, and the tick counter is 0 in it
    // ------------------------------------------------------------------

    longint cyc = -1000;
    int     release_edges = 0;
    int     reset_cycles = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            release_edges = 0;
            reset_cycles++;
            cyc = -1000;
        end else begin
            release_edges++;
            reset_cycles = 0;
            cyc = release_edges - 2;
        end
    end

    // restart the count at the assertion too, for a reset taken while core_clk is stopped
    always @(negedge core_rst_n) begin
        release_edges = 0;
        cyc = -1000;
    end

    task automatic wait_cycle(longint target);
        while (cyc < target) @(posedge core_clk);
    endtask

    task automatic wait_ticks(int count);
        repeat (count * TICK_CYCLES) @(posedge core_clk);
    endtask

    // ------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------

    localparam real CORE_RESET_NS = 400.0;
    localparam real RING_RESET_NS = 400.0;
    localparam real FB_RESET_NS   = 200.0;

    longint core_release_cycle_edge = 0;
    int     ring_release_rcyc = 0;
    int     fb_resets = 0;

    task automatic pulse_core_reset(real length_ns);
        core_rst_n = 1'b0;
        #(length_ns);
        @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_ring_reset(real length_ns);
        ring_rst_n = 1'b0;
        #(length_ns);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
    endtask

    task automatic pulse_fb_reset(real length_ns);
        fb_rst_n = 1'b0;
        fb_resets++;
        #(length_ns);
        @(negedge fb_clk);
        fb_rst_n = 1'b1;
    endtask

    // Assert all three resets together and release them at core_clk, ring_clk
    // and fb_clk negedges, so cycle 0 is known.
    task automatic reset_all(real length_ns);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fb_rst_n = 1'b0;
        #(length_ns);
        fork
            begin
                @(negedge fb_clk);
                fb_rst_n = 1'b1;
            end
            begin
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
            begin
                @(negedge core_clk);
                core_rst_n = 1'b1;
            end
        join
        wait_cycle(0);
        repeat (4) @(posedge ring_clk);
    endtask

    // ------------------------------------------------------------------
    // frame source
    // ------------------------------------------------------------------

    bit frame_busy = 1'b0;
    bit frame_abort = 1'b0;
    int frames_sent = 0;

    // Drive one word at a core_clk negedge; it moves at the next edge if ready
    task automatic frame_word(input logic [63:0] word);
        frame_data = word;
        frame_valid = 1'b1;
        forever begin
            bit taken;
            taken = frame_ready;
            @(negedge core_clk);
            if (taken || frame_abort) break;
        end
    endtask

    task automatic send_frame(input logic [63:0] words [$]);
        while (frame_busy) @(negedge core_clk);
        frame_busy = 1'b1;
        @(negedge core_clk);
        foreach (words[i]) begin
            if (frame_abort) break;
            frame_word(words[i]);
        end
        frame_valid = 1'b0;
        frame_data = {rnd(), rnd()};
        frames_sent++;
        frame_busy = 1'b0;
    endtask

    // Build a frame of random dibits
    function automatic void make_frame(input int carrier, input logic [63:0] ts, input int dibits,
                                       output logic [63:0] words [$]);
        int count;
        words = {};
        words.push_back({36'd0, dibits[11:0], 13'd0, carrier[2:0]});
        words.push_back(ts);
        count = (dibits + 31) / 32;
        for (int w = 0; w < count; w++) begin
            words.push_back({rnd(), rnd()});
        end
    endfunction

    // ------------------------------------------------------------------
    // register ring master and checker
    // ------------------------------------------------------------------

    int unsigned rcyc = 0;
    logic [7:0]  ring_sent [0:255];
    logic [7:0]  ring_seen [0:255];
    bit          ring_busy = 1'b0;
    int          ring_packets = 0;
    int          ring_served = 0;
    int          ring_checked_bytes = 0;

    int ring_reset_edges = 0;

    always @(posedge ring_clk) begin
        ring_sent[rcyc % 256] = ring_in;
        rcyc++;
        ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
    end

    always @(negedge ring_clk) begin
        ring_seen[rcyc % 256] = ring_out;
    end

    // Follow the packets on ring_in as the node does, and compare every byte
    // that comes back with what went in, allowing only the changes of a
    // packet that this node serves.
    int  chk_position = 0;
    bit  chk_ours = 1'b0;
    bit  chk_read = 1'b0;
    int unsigned ring_valid_from = 32'hFFFF_FFFF;

    always @(negedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_valid_from = 32'hFFFF_FFFF;
            chk_position = 0;
            if (ring_out !== 8'h00 && ring_reset_edges >= 1) begin
                fail($sformatf("ring_out 0x%02x while ring_rst_n is low", ring_out));
            end
        end else begin
            int unsigned sent_at;
            logic [7:0] sent;
            logic [7:0] allowed;
            if (ring_valid_from == 32'hFFFF_FFFF) begin
                // bytes sampled from the fourth edge after release pass
                ring_valid_from = rcyc + 3;
            end
            if (rcyc >= ring_valid_from + RING_DELAY) begin
                sent_at = rcyc - RING_DELAY;
                sent = ring_sent[sent_at % 256];
                allowed = 8'h00;
                if (chk_position == 0) begin
                    if (sent[7]) begin
                        chk_ours = (sent[4:0] == NODE_ID) && !sent[5];
                        chk_read = !sent[6];
                        chk_position = 1;
                        if (chk_ours) allowed = 8'h20;
                    end
                end else begin
                    if (chk_ours && chk_read && chk_position >= 2) allowed = 8'hFF;
                    chk_position = (chk_position == 5) ? 0 : chk_position + 1;
                end
                if (((ring_out ^ sent) & ~allowed) != 8'h00) begin
                    fail($sformatf("ring byte sent in ring cycle %0d as 0x%02x came back as 0x%02x",
                                   sent_at, sent, ring_out));
                end
                ring_checked_bytes++;
            end
        end
    end

    // Send one packet starting at the next ring_clk negedge and collect it
    // RING_DELAY cycles later. The caller holds the ring.
    task automatic ring_packet_now(input logic [7:0] command, input logic [7:0] address,
                                   input logic [31:0] data, output logic [7:0] rcommand,
                                   output logic [31:0] rdata, output int unsigned start);
        logic [7:0] bytes [6];
        logic [7:0] back [6];
        bytes = '{command, address, data[31:24], data[23:16], data[15:8], data[7:0]};
        @(negedge ring_clk);
        start = rcyc;
        for (int i = 0; i < 6; i++) begin
            ring_in = bytes[i];
            @(negedge ring_clk);
        end
        ring_in = 8'h00;
        while (rcyc < start + RING_DELAY + 5) @(negedge ring_clk);
        #(0.001);
        for (int i = 0; i < 6; i++) back[i] = ring_seen[(start + RING_DELAY + i) % 256];
        rcommand = back[0];
        rdata = {back[2], back[3], back[4], back[5]};
        ring_packets++;
        if (rcommand[5] && !command[5]) ring_served++;
    endtask

    task automatic ring_lock();
        while (ring_busy) @(negedge ring_clk);
        ring_busy = 1'b1;
    endtask

    task automatic ring_unlock();
        ring_busy = 1'b0;
    endtask

    // One access through the node; done tells whether the node served it.
    // A packet that a ring reset may cut is sent with intact clear.
    task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] rdata, output bit done, input bit intact = 1'b1);
        logic [7:0] command;
        logic [7:0] rcommand;
        int unsigned start;
        command = {1'b1, write, 1'b0, NODE_ID};
        ring_lock();
        ring_packet_now(command, address, data, rcommand, rdata, start);
        ring_unlock();
        done = rcommand[5];
        if (!intact) return;
        if (rcommand[7:6] != command[7:6] || rcommand[4:0] != command[4:0]) begin
            fail($sformatf("packet to 0x%02x came back with command 0x%02x", address, rcommand));
        end
        if (write && rdata != data) begin
            fail($sformatf("write packet to 0x%02x came back with data 0x%08x", address, rdata));
        end
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit done;
        ring_access(1'b1, address, data, rdata, done);
        if (!done) fail($sformatf("write of 0x%08x to 0x%02x was not served", data, address));
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        bit done;
        ring_access(1'b0, address, 32'h0, data, done);
        if (!done) fail($sformatf("read of 0x%02x was not served", address));
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) != (value & mask)) begin
            fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x (mask 0x%08x)",
                           what, address, data, value, mask));
        end
    endtask

    // ------------------------------------------------------------------
    // time of day, as the bench expects it
    // ------------------------------------------------------------------

    // anchor: the ToD in 2^-32 s at a known core cycle, and the increment
    logic [63:0] tod_anchor = '0;
    longint      tod_anchor_cycle = 0;
    longint      tod_inc = INC_NOM;

    function automatic logic [63:0] tod_at(longint at_cycle);
        logic [127:0] ahead;
        ahead = 128'(at_cycle - tod_anchor_cycle) * 128'(tod_inc);
        return tod_anchor + 64'(ahead >> 24);
    endfunction

    // Write TOD_SECONDS and TOD_FRACTION. The write lands in the core a few
    // tens of core cycles after its packet starts; the anchor takes the
    // middle of that window, so reads of the time are checked to 1 us.
    localparam int RING_LAND_CYCLES = 30;

    task automatic set_time(input logic [31:0] seconds, input logic [31:0] fraction);
        longint start_cycle;
        reg_write(REG_TOD_SECONDS, seconds);
        ring_lock();
        @(negedge ring_clk);
        start_cycle = cyc;
        ring_unlock();
        reg_write(REG_TOD_FRACTION, fraction);
        tod_anchor = {seconds, fraction};
        tod_anchor_cycle = start_cycle + RING_LAND_CYCLES;
    endtask

    task automatic read_time(output logic [63:0] tod, output longint read_cycle);
        logic [31:0] seconds;
        logic [31:0] fraction;
        read_cycle = cyc + RING_LAND_CYCLES;
        reg_read(REG_TOD_SECONDS, seconds);
        reg_read(REG_TOD_FRACTION, fraction);
        tod = {seconds, fraction};
    endtask

    task automatic check_time(input string what, input real tolerance_ns);
        logic [63:0] tod;
        longint read_cycle;
        longint difference;
        read_time(tod, read_cycle);
        difference = longint'(tod - tod_at(read_cycle));
        if (difference > longint'(tolerance_ns * UNITS_PER_NS) || difference < -longint'(tolerance_ns * UNITS_PER_NS)) begin
            fail($sformatf("%s: ToD 0x%016x is %0.1f ns from the expected 0x%016x",
                           what, tod, difference / UNITS_PER_NS, tod_at(read_cycle)));
        end
    endtask

    // ------------------------------------------------------------------
    // 1PPS
    // ------------------------------------------------------------------

    // Raise pps_in so that the first synchronizer flip-flop samples it high
    // at the edge that starts the given cycle, and hold it for 40 cycles.
    // Wait on falling edges: the cycle counter and a rising-edge wait race in the same time step.
    task automatic pps_edge_at(longint at_cycle);
        while (cyc < at_cycle - 1) @(negedge core_clk);
        pps_in = 1'b1;
        repeat (40) @(negedge core_clk);
        pps_in = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // through bus
    // ------------------------------------------------------------------

    logic [144:0] thru_history [0:3];
    longint       thru_checked = 0;
    bit           thru_drive = 1'b1;

    always @(negedge core_clk) begin
        logic [144:0] expected;
        if (!core_rst_n) begin
            if (reset_cycles >= 1 && thru_out_valid !== 1'b0) fail("thru_out_valid is high during core reset");
        end else if (cyc >= 2) begin
            expected = thru_history[(cyc - 2) % 4];
            if (thru_out_valid !== expected[144]) begin
                fail($sformatf("thru_out_valid %b, expected %b two cycles after the input", thru_out_valid, expected[144]));
            end else if (thru_out_data !== expected[143:0]) begin
                fail("thru_out_data differs from thru_in_data two cycles earlier");
            end
            thru_checked++;
        end else if (cyc >= 0) begin
            if (thru_out_valid !== 1'b0) fail("thru_out_valid high before input from after the reset arrived");
        end
        if (thru_drive) begin
            thru_in_data = {rnd(), rnd(), rnd(), rnd(), 16'(rnd())};
            thru_in_valid = rnd() % 4 != 0;
        end
        if (cyc >= 0) thru_history[cyc % 4] = {thru_in_valid, thru_in_data};
    end

    // ------------------------------------------------------------------
    // lane monitor
    // ------------------------------------------------------------------

    localparam int MAX_TICKS = 1024;
    localparam int VEC_WORDS = 1 << 21;

    logic [31:0] vec [0:VEC_WORDS-1];
    bit          scenario_active = 1'b0;
    int          scenario_ticks = 0;
    int          sums_base = 0;
    int          window_base [8][MAX_TICKS];

    bit          lane_started [8];
    int          lane_phase [8];
    logic [7:0]  lane_beats [8][4];
    logic [31:0] lane_hash [8];
    longint      lane_rises [8];
    longint      lane_count_from = -1;
    longint      lane_count_to = -1;
    longint      lane_samples_checked = 0;
    longint      lane_sums_checked = 0;
    int          lane_mismatches = 0;
    int          lane_errors [8];

    // launch bookkeeping: time-match tick, first nonzero sample of the model
    int          launch_lane [$];
    int          launch_tick [$];
    int          launch_first [$];
    int          launch_group [$];
    longint      launch_start_cycle [$];
    int          launch_next [8];
    bit          launch_waiting [8];

    // feedback receiver's copy of one lane
    int          fb_lane = -1;
    logic [31:0] fb_history [8][0:16383];
    longint      fb_last_sample = -1;
    real         fb_last_time = 0.0;

    // monitor a lane for a nonzero beat (bench-built launch checks)
    longint      lane_first_nonzero [8];

    function automatic void lane_sample(int lane, longint t, logic [31:0] word, longint beat0_cycle);
        int tick;
        int slot;
        if (t >= 0) begin
            fb_history[lane][t % 16384] = word;
            fb_last_sample = t;
            fb_last_time = now_ns() - 3.5 * core_period;
        end
        if (word != 0 && lane_first_nonzero[lane] < 0) lane_first_nonzero[lane] = beat0_cycle;
        if (lane == dump_lane && t >= longint'(dump_from) * TICK_SAMPLES && t < longint'(dump_from + dump_ticks) * TICK_SAMPLES) begin
            $display("DUMP %0d %0d %0d %0d", lane, t, $signed(word[31:16]), $signed(word[15:0]));
        end
        if (!scenario_active || t < 0) return;
        tick = int'(t / TICK_SAMPLES);
        slot = int'(t % TICK_SAMPLES);
        if (tick >= scenario_ticks) return;

        // per-tick checksum of every sample
        if (slot == 0) lane_hash[lane] = 32'h0;
        lane_hash[lane] = lane_hash[lane] * 32'd31 + word;
        if (slot == TICK_SAMPLES - 1) begin
            logic [31:0] expected;
            expected = vec[sums_base + tick * 8 + lane];
            lane_sums_checked++;
            if (lane_hash[lane] != expected) begin
                lane_mismatches++;
                lane_errors[lane]++;
                fail($sformatf("lane %0d tick %0d: checksum 0x%08x, expected 0x%08x", lane, tick, lane_hash[lane], expected));
            end
        end

        // full samples near launches
        if (window_base[lane][tick] >= 0) begin
            logic [31:0] expected;
            expected = vec[window_base[lane][tick] + slot];
            lane_samples_checked++;
            if (word != expected) begin
                lane_mismatches++;
                lane_errors[lane]++;
                fail($sformatf("lane %0d sample %0d (tick %0d + %0d): I %0d Q %0d, expected I %0d Q %0d",
                               lane, t, tick, slot, $signed(word[31:16]), $signed(word[15:0]),
                               $signed(expected[31:16]), $signed(expected[15:0])));
            end
        end

        // first beat of the response after a time match
        if (launch_waiting[lane]) begin
            int index;
            index = launch_next[lane];
            if (t >= longint'(launch_tick[index] - 1) * TICK_SAMPLES && word != 0) begin
                longint start_cycle;
                start_cycle = beat0_cycle - 4 * (launch_first[index] - (launch_tick[index] * TICK_SAMPLES + 4));
                launch_start_cycle[index] = start_cycle;
                if (t != launch_first[index]) begin
                    fail($sformatf("lane %0d: first nonzero sample %0d after the time match at tick %0d, expected %0d",
                                   lane, t, launch_tick[index], launch_first[index]));
                end
                launch_waiting[lane] = 1'b0;
                for (int i = index + 1; i < launch_lane.size(); i++) begin
                    if (launch_lane[i] == lane) begin
                        launch_next[lane] = i;
                        launch_waiting[lane] = 1'b1;
                        break;
                    end
                end
            end
        end
    endfunction

    always @(negedge core_clk) begin
        if (!core_rst_n || cyc < 0) begin
            for (int lane = 0; lane < 8; lane++) begin
                lane_started[lane] = 1'b0;
                lane_hash[lane] = 32'h0;
            end
            if (!core_rst_n && reset_cycles >= 4) begin
                if (txclk !== 8'h00) fail($sformatf("txclk 0x%02x during core reset", txclk));
                if (lane_data !== 64'h0) fail("lane data nonzero during core reset");
            end
        end else begin
            for (int lane = 0; lane < 8; lane++) begin
                logic       clock_bit;
                logic [7:0] data_byte;
                int         beat;
                clock_bit = txclk[lane];
                data_byte = lane_data[8 * lane +: 8];
                if (!lane_started[lane]) begin
                    if (clock_bit === 1'b1) begin
                        lane_started[lane] = 1'b1;
                        lane_phase[lane] = int'(cyc % 4);
                        if (lane_phase[lane] != 2) begin
                            fail($sformatf("lane %0d: first txclk rise after reset in cycle %0d, a beat 0 must be in a cycle 2 mod 4",
                                           lane, cyc));
                        end
                    end else if (clock_bit !== 1'b0 || data_byte !== 8'h00) begin
                        fail($sformatf("lane %0d: txclk %b data 0x%02x before the first txclk rise", lane, clock_bit, data_byte));
                    end
                end
                if (lane_started[lane]) begin
                    beat = int'((cyc - lane_phase[lane]) % 4);
                    if (clock_bit !== ((beat % 2) == 0)) begin
                        fail($sformatf("lane %0d: txclk %b on beat %0d", lane, clock_bit, beat));
                        lane_phase[lane] = int'((cyc + (clock_bit ? 0 : 1)) % 4);
                    end
                    if (clock_bit === 1'b1 && cyc >= lane_count_from && cyc < lane_count_to) lane_rises[lane]++;
                    lane_beats[lane][beat] = data_byte;
                    if (^data_byte === 1'bx) fail($sformatf("lane %0d: unknown data", lane));
                    if (beat == 3) begin
                        longint beat0_cycle;
                        beat0_cycle = cyc - 3;
                        lane_sample(lane, (beat0_cycle - lane_phase[lane] - 4) / 4,
                                    {lane_beats[lane][0], lane_beats[lane][1], lane_beats[lane][2], lane_beats[lane][3]},
                                    beat0_cycle);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // feedback receiver: returns one lane's samples after a known loop
    // delay as 38.4 ksps samples on fb_clk, four beats each
    // ------------------------------------------------------------------

    real    fb_delay_ns = 200000.0;
    bit     fb_enable = 1'b0;
    longint fb_samples_sent = 0;
    event   fb_sample_event;

    function automatic logic [31:0] fb_pick(real departure);
        longint index;
        if (fb_last_sample < 0) return 32'h0;
        index = fb_last_sample - longint'((fb_last_time - departure) / (4.0 * core_period) + 0.5);
        if (index < 0 || index > fb_last_sample || fb_last_sample - index > 16000) return 32'h0;
        return fb_history[fb_lane][index % 16384];
    endfunction

    initial begin
        int count;
        count = 0;
        @(posedge fb_clk);
        forever begin
            @(posedge fb_clk);
            count++;
            if (count >= FB_SAMPLE_FB_CYCLES && fb_enable && fb_lane >= 0) begin
                logic [31:0] word;
                real last_beat;
                count = 0;
                last_beat = now_ns() + 1.5 * fb_period + fb_skew;
                word = fb_pick(last_beat - fb_delay_ns);
                -> fb_sample_event;
                #(fb_skew);
                fb_data = word[31:24];
                fb_valid = 1'b1;
                @(negedge fb_clk);
                #(fb_skew);
                fb_data = word[23:16];
                @(posedge fb_clk);
                count++;
                #(fb_skew);
                fb_data = word[15:8];
                @(negedge fb_clk);
                #(fb_skew);
                fb_data = word[7:0];
                @(posedge fb_clk);
                count++;
                #(fb_skew);
                fb_valid = 1'b0;
                fb_data = 8'(rnd());
                fb_samples_sent++;
            end else if (count >= FB_SAMPLE_FB_CYCLES) begin
                count = 0;
            end
        end
    end

    // ------------------------------------------------------------------
    // scenario player: stimulus and expected lane outputs from the model
    // ------------------------------------------------------------------

    localparam logic [31:0] VEC_MAGIC = 32'h5C1A_0001;
    localparam int EVENT_WRITE = 1;
    localparam int EVENT_PPS   = 2;
    localparam int EVENT_FRAME = 3;
    localparam int EVENT_END   = 4;

    int scenario_events = 0;
    int scenario_length = 0;
    int scenario_captures = 0;
    int capture_base = 0;

    task automatic load_scenario(input string name);
        string path;
        int windows;
        int launches;
        path = $sformatf("tests/cases/%s_cic%0d.hex", name, cic_order);
        for (int i = 0; i < 16; i++) vec[i] = 32'h0;
        $readmemh(path, vec);
        if (vec[0] != VEC_MAGIC || vec[1] != cic_order) begin
            fail($sformatf("%s is missing or not a vector file for CIC order %0d", path, cic_order));
            finish_run();
        end
        scenario_length = vec[2];
        scenario_ticks = vec[13];
        scenario_captures = vec[11];
        capture_base = vec[12];
        scenario_events = vec[3];
        sums_base = vec[5];
        windows = vec[6];
        launches = vec[8];
        if (scenario_ticks > MAX_TICKS) begin
            fail("scenario too long");
            finish_run();
        end
        for (int lane = 0; lane < 8; lane++) begin
            for (int tick = 0; tick < MAX_TICKS; tick++) window_base[lane][tick] = -1;
            launch_waiting[lane] = 1'b0;
        end
        for (int w = 0; w < windows; w++) begin
            int entry;
            entry = vec[7] + 4 * w;
            for (int k = 0; k < vec[entry + 2]; k++) begin
                window_base[vec[entry]][vec[entry + 1] + k] = vec[entry + 3] + k * TICK_SAMPLES;
            end
        end
        for (int n = 0; n < launches; n++) begin
            int entry;
            entry = vec[9] + 4 * n;
            launch_lane.push_back(vec[entry]);
            launch_tick.push_back(vec[entry + 1]);
            launch_first.push_back(vec[entry + 2]);
            launch_group.push_back(vec[entry + 3]);
            launch_start_cycle.push_back(-1);
        end
        for (int n = launches - 1; n >= 0; n--) begin
            launch_next[launch_lane[n]] = n;
            launch_waiting[launch_lane[n]] = 1'b1;
        end
        progress($sformatf("%s: %0d ticks, %0d checked, %0d events, %0d windows, %0d launches, %0d captures",
                           path, scenario_length, scenario_ticks, scenario_events, windows, launches, scenario_captures));
    endtask

    // Register writes and 1PPS edges, in cycle order
    task automatic play_ring_events();
        int pointer;
        pointer = vec[4];
        for (int n = 0; n < scenario_events; n++) begin
            int kind;
            int at_cycle;
            kind = vec[pointer];
            at_cycle = vec[pointer + 1];
            case (kind)
                EVENT_WRITE: begin
                    wait_cycle(at_cycle - RING_LAND_CYCLES);
                    reg_write(vec[pointer + 2][7:0], vec[pointer + 3]);
                    pointer += 4;
                end
                EVENT_PPS: begin
                    wait_cycle(at_cycle - 400);
                    reg_write(REG_GPS_SECOND, vec[pointer + 2]);
                    pps_edge_at(at_cycle);
                    tod_anchor = {vec[pointer + 2], 32'h0};
                    tod_anchor_cycle = at_cycle;
                    tod_inc = INC_NOM;
                    progress($sformatf("time acquired at cycle %0d, second %0d", at_cycle, vec[pointer + 2]));
                    pointer += 3;
                end
                EVENT_FRAME: pointer += 3 + 2 * vec[pointer + 2];
                EVENT_END: pointer += 2;
                default: begin
                    fail($sformatf("unknown event %0d in the vector file", kind));
                    pointer += 2;
                end
            endcase
        end
    endtask

    task automatic play_frame_events();
        int pointer;
        pointer = vec[4];
        for (int n = 0; n < scenario_events; n++) begin
            int kind;
            int at_cycle;
            kind = vec[pointer];
            at_cycle = vec[pointer + 1];
            case (kind)
                EVENT_WRITE: pointer += 4;
                EVENT_PPS: pointer += 3;
                EVENT_FRAME: begin
                    logic [63:0] words [$];
                    int count;
                    count = vec[pointer + 2];
                    for (int w = 0; w < count; w++) begin
                        words.push_back({vec[pointer + 3 + 2 * w], vec[pointer + 4 + 2 * w]});
                    end
                    if (at_cycle >= 0) wait_cycle(at_cycle);
                    send_frame(words);
                    pointer += 3 + 2 * count;
                end
                default: pointer += 2;
            endcase
        end
    endtask

    // Play a scenario from reset to its last tick, then check the status
    task automatic run_scenario(input string name);
        int status_base;
        longint worst_latency;
        int groups;
        load_scenario(name);
        scenario_active = 1'b1;
        lane_count_from = TICK_CYCLES;
        lane_count_to = longint'(scenario_ticks) * TICK_CYCLES;

        // frames with a negative cycle go in before the time is set
        fork
            play_frame_events();
        join_none
        play_ring_events();
        wait_cycle(longint'(scenario_ticks) * TICK_CYCLES + 8);
        progress($sformatf("%0d ticks played, %0d frames sent, %0d checksums and %0d samples compared, %0d mismatches",
                           scenario_ticks, frames_sent, lane_sums_checked, lane_samples_checked, lane_mismatches));
        if (lane_sums_checked != 8 * scenario_ticks) fail("not every tick's checksum was compared");
        for (int lane = 0; lane < 8; lane++) begin
            if (lane_errors[lane] != 0) progress($sformatf("lane %0d: %0d mismatches", lane, lane_errors[lane]));
        end
        scenario_active = 1'b0;

        // drop and admit counts
        status_base = vec[10];
        for (int carrier = 0; carrier < 8; carrier++) begin
            logic [31:0] status;
            reg_read(REG_CARRIER_STATUS + 8'(carrier), status);
            if (status[23:8] != vec[status_base + carrier][23:8]) begin
                fail($sformatf("carrier %0d: admitted %0d dropped %0d, expected admitted %0d dropped %0d",
                               carrier, status[23:16], status[15:8],
                               vec[status_base + carrier][23:16], vec[status_base + carrier][15:8]));
            end else begin
                progress($sformatf("carrier %0d: admitted %0d, dropped %0d", carrier, status[23:16], status[15:8]));
            end
        end

        // latency and spread
        worst_latency = 0;
        groups = 0;
        foreach (launch_lane[n]) begin
            longint latency;
            if (launch_start_cycle[n] < 0) begin
                fail($sformatf("lane %0d: no response to the time match at tick %0d", launch_lane[n], launch_tick[n]));
                continue;
            end
            latency = launch_start_cycle[n] - longint'(launch_tick[n]) * TICK_CYCLES;
            if (latency > worst_latency) worst_latency = latency;
            if (latency != LANE_LATENCY) begin
                fail($sformatf("lane %0d: launch latency %0d cycles after the time match at tick %0d",
                               launch_lane[n], latency, launch_tick[n]));
            end
            if (launch_group[n] + 1 > groups) groups = launch_group[n] + 1;
        end
        if (launch_lane.size() > 0) $display("FIGURE launch_latency_cycles %0d", worst_latency);
        for (int g = 1; g < groups; g++) begin
            longint earliest;
            longint latest;
            earliest = 64'h7FFF_FFFF_FFFF_FFFF;
            latest = -1;
            foreach (launch_lane[n]) begin
                if (launch_group[n] == g && launch_start_cycle[n] >= 0) begin
                    if (launch_start_cycle[n] < earliest) earliest = launch_start_cycle[n];
                    if (launch_start_cycle[n] > latest) latest = launch_start_cycle[n];
                end
            end
            if (latest >= 0) begin
                if (g == 1) $display("FIGURE launch_spread_cycles %0d", latest - earliest);
                if (latest != earliest) fail($sformatf("launch group %0d spreads over %0d cycles", g, latest - earliest));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // tests
    // ------------------------------------------------------------------

    `include "cleburne_sla_tests.svh"

    initial begin
        logic [31:0] id;
        #(2.0);
        for (int lane = 0; lane < 8; lane++) begin
            lane_rises[lane] = 0;
            lane_errors[lane] = 0;
            lane_first_nonzero[lane] = -1;
        end
        case (test_name)
            "workload":     watchdog_ns = 4.0e6;
            "trim_slew":    watchdog_ns = 4.0e6;
            "admission":    watchdog_ns = 4.0e6;
            "loopback":     watchdog_ns = 25.0e6;
            "resets":       watchdog_ns = 10.0e6;
            "reset_sweep":  watchdog_ns = 12.0e6;
            default:        watchdog_ns = 6.0e6;
        endcase

        reset_all(CORE_RESET_NS + 100.0);
        progress("out of reset");
        reg_read(REG_ID, id);
        if (id[31:4] != 28'h5C1A000) fail($sformatf("ID reads 0x%08x", id));
        cic_order = int'(id[3:0]);
        if (cic_order < 3 || cic_order > 5) begin
            fail($sformatf("ID gives CIC order %0d", cic_order));
            cic_order = 4;
        end
        progress($sformatf("ID 0x%08x, CIC order %0d", id, cic_order));

        case (test_name)
            "workload":     test_workload();
            "trim_slew":    test_trim_slew();
            "admission":    test_admission();
            "loopback":     test_loopback();
            "resets":       test_resets();
            "reset_sweep":  test_reset_sweep();
            "timebase":     test_timebase();
            "ring":         test_ring();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        foreach (check_names[i]) begin
            if (check_fails[i] != 0) $display("CHECK %s FAILED", check_names[i]);
        end
        finish_run();
    end

endmodule
