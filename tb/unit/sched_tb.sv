// Launch scheduler unit testbench
`timescale 1ns/1ps
module sched_tb;
    import sla_pkg::*;

    localparam int CIC = 4;
    localparam logic [31:0] G = group_delay(CIC);

    logic             clk = 1'b0;
    logic             core_rst_n = 1'b0;
    logic             rst_n;
    logic [11:0]      tick_count = '0;
    logic [63:0]      tick_time = '0;
    logic [31:0]      tick_span = '0;
    logic [7:0]       modulation = '0;
    logic [7:0][31:0] offset = '0;
    logic [7:0][31:0] trim = '0;
    logic [7:0]       offset_pick;
    logic [7:0]       trim_pick;
    logic [31:0]      picked_offset;
    logic [31:0]      picked_trim;
    logic             desc_req;
    logic [2:0]       desc_carrier;
    logic             desc_ack = 1'b0;
    logic             desc_valid = 1'b0;
    logic [63:0]      desc_ts = '0;
    logic [7:0]       desc_present;
    logic             eng_cmd;
    logic [2:0]       eng_carrier;
    logic [1:0]       eng_op;
    logic [23:0]      eng_index;
    logic [15:0]      eng_frac;
    logic             eng_cqpsk;
    logic             eng_end = 1'b0;
    logic [2:0]       eng_end_carrier = '0;
    logic [7:0][1:0]  carrier_state;
    logic [7:0]       carrier_cqpsk;

    always #6 clk = ~clk;

    rst_sync u_rst (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (rst_n)
    );

    // register file's picked words, taken straight from the selected carrier
    always_comb begin
        picked_offset = '0;
        picked_trim   = '0;
        for (int c = 0; c < 8; c++) begin
            if (offset_pick[c]) picked_offset = picked_offset | offset[c];
            if (trim_pick[c]) picked_trim = picked_trim | trim[c];
        end
    end

    sched_top #(.CIC_ORDER(CIC)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_en         (1'b0),
        .tick_count      (tick_count),
        .tick_time       (tick_time),
        .tick_span       (tick_span),
        .modulation      (modulation),
        .offset_pick     (offset_pick),
        .trim_pick       (trim_pick),
        .picked_offset   (picked_offset),
        .picked_trim     (picked_trim),
        .desc_req        (desc_req),
        .desc_carrier    (desc_carrier),
        .desc_ack        (desc_ack),
        .desc_valid      (desc_valid),
        .desc_ts         (desc_ts),
        .desc_present    (desc_present),
        .eng_cmd         (eng_cmd),
        .eng_carrier     (eng_carrier),
        .eng_op          (eng_op),
        .eng_index       (eng_index),
        .eng_frac        (eng_frac),
        .eng_cqpsk       (eng_cqpsk),
        .eng_end         (eng_end),
        .eng_end_carrier (eng_end_carrier),
        .carrier_state   (carrier_state),
        .carrier_cqpsk   (carrier_cqpsk)
    );

    int errors = 0;
    int checks = 0;
    int starts = 0;
    int runs = 0;
    bit mutate = 1'b0;

    task automatic fail(input string what);
        errors++;
        $display("FAIL tick_count %0d: %s", tick_count, what);
    endtask

    // time base: 88-bit accumulator, or frozen tick values
    logic [87:0] acc = '0;
    logic [31:0] inc = INC_NOM;
    bit          frozen = 1'b0;
    logic [63:0] frozen_time;
    logic [31:0] frozen_span;

    always @(posedge clk) begin
        if (!rst_n) begin
            tick_count <= 12'd0;
        end else begin
            tick_count <= (tick_count == 12'd2159) ? 12'd0 : tick_count + 12'd1;
            acc <= acc + {56'd0, inc};
            if (tick_count == 12'd0) begin
                tick_time <= frozen ? frozen_time : acc[87:24];
                tick_span <= frozen ? frozen_span : 32'((64'd2160 * 64'(inc)) >> 24);
            end
        end
    end

    // descriptor queues of the frame buffer
    logic [63:0] q_ts [8][$];
    always_comb begin
        for (int c = 0; c < 8; c++) desc_present[c] = (q_ts[c].size() > 0);
    end

    always @(posedge clk) begin
        desc_ack   <= 1'b0;
        desc_valid <= 1'b0;
        if (desc_req) begin
            fork
                begin
                    int c;
                    c = int'(desc_carrier);
                    repeat (4) @(posedge clk);
                    desc_ack   <= 1'b1;
                    desc_valid <= (q_ts[c].size() > 0);
                    desc_ts    <= (q_ts[c].size() > 0) ? q_ts[c][0] : 64'hDEAD_BEEF_DEAD_BEEF;
                end
            join_none
        end
    end

    // reference scheduler
    logic [1:0]        r_state [8];
    logic signed [31:0] r_adj [8];
    logic [63:0]       r_ts [8];
    logic              r_cqpsk [8];
    logic [63:0]       r_base;
    logic [63:0]       prev_time;
    logic [31:0]       prev_span;
    int                r_runs [8];
    int                end_after [8];
    logic signed [31:0] last_adj [8];

    function automatic logic signed [31:0] sat32(input logic signed [33:0] value);
        if (value > 34'sd2147483647) return 32'sh7FFF_FFFF;
        if (value < -34'sd2147483648) return 32'sh8000_0000;
        return 32'(value);
    endfunction

    // d saturated to 40 bits while waiting, modulo 2^48 while running
    task automatic position(input logic [63:0] ts, input logic signed [31:0] adj, input bit running,
                            output logic signed [23:0] index, output logic [15:0] frac);
        logic signed [63:0]  d;
        logic signed [127:0] p;
        d = signed'(r_base - (ts + 64'(longint'(adj)) - 64'(G)));
        if (running && !mutate) begin
            d = 64'(signed'(d[47:0]));
        end else begin
            if (d > 64'sd549755813887) d = 64'sd549755813887;
            if (d < -64'sd549755813888) d = -64'sd549755813888;
        end
        p = 128'(d) * 128'sd38400;
        index = 24'(p >>> 32);
        frac  = p[31:16];
    endtask

    // latch the predicted base as the design does in the lane window
    always @(negedge clk) begin
        if (rst_n && tick_count == 12'd1) begin
            prev_time = tick_time;
            prev_span = tick_span;
        end
        if (rst_n && tick_count == 12'd2100) begin
            r_base = prev_time + 64'(prev_span) * 64'd2;
        end
    end

    // index steps of the stream that is carried across the wrap
    localparam int WRAP_CARRIER = 6;
    logic [23:0] last_run_index;
    bit          have_last_run = 1'b0;
    int          index_wraps = 0;
    int          sign_wraps = 0;

    function automatic logic [87:0] samples_ahead(input longint samples);
        return 88'((samples << 32) / 38400) << 24;
    endfunction

    // check each command
    always @(negedge clk) begin
        if (rst_n && eng_cmd) begin
            int c;
            logic signed [31:0] target;
            logic signed [32:0] delta;
            logic signed [23:0] index;
            logic [15:0] frac;
            logic [1:0] op;
            bit have;
            c = int'(eng_carrier);
            checks++;
            if (int'(tick_count) != 256 * c) fail($sformatf("command for carrier %0d at tick_count %0d", c, tick_count));
            target = sat32(34'(signed'(offset[c])) - 34'(signed'(trim[c])));
            have = 1'b1;
            if (r_state[c] == 2'd2) begin
                delta = 33'(target) - 33'(r_adj[c]);
                if (delta > 33'sd1747) delta = 33'sd1747;
                if (delta < -33'sd1747) delta = -33'sd1747;
                last_adj[c] = r_adj[c];
                r_adj[c] = r_adj[c] + 32'(delta);
                position(r_ts[c], r_adj[c], 1'b1, index, frac);
                op = 2'd2;
            end else begin
                r_adj[c] = target;
                have = (q_ts[c].size() > 0);
                if (have) begin
                    r_ts[c] = q_ts[c][0];
                    position(r_ts[c], r_adj[c], 1'b0, index, frac);
                    if (index >= 0) begin
                        op = 2'd1;
                        r_state[c] = 2'd2;
                        r_cqpsk[c] = modulation[c];
                        r_runs[c] = 0;
                        starts++;
                    end else begin
                        op = 2'd0;
                        r_state[c] = 2'd1;
                    end
                end else begin
                    op = 2'd0;
                    r_state[c] = 2'd0;
                end
            end
            if (eng_op != op) fail($sformatf("carrier %0d op %0d expected %0d", c, eng_op, op));
            if (have && (eng_index != index || eng_frac != frac)) begin
                fail($sformatf("carrier %0d I %0d mu %0d expected I %0d mu %0d", c, signed'(eng_index), eng_frac, index, frac));
            end
            if (op != 2'd0 && eng_cqpsk != r_cqpsk[c]) fail($sformatf("carrier %0d cqpsk", c));
            if (op == 2'd2 && c == WRAP_CARRIER && have_last_run) begin
                logic [23:0] step;
                step = eng_index - last_run_index;
                if (step <= 24'd2 && eng_index < last_run_index) index_wraps++;
                if (step <= 24'd2 && !eng_index[23] && last_run_index[23]) sign_wraps++;
                if (step <= 24'd2 && eng_index[23] && !last_run_index[23]) sign_wraps++;
            end
            if (op == 2'd2 && c == WRAP_CARRIER) begin
                last_run_index = eng_index;
                have_last_run = 1'b1;
            end
            if (op == 2'd2) begin
                runs++;
                r_runs[c]++;
                // end the stream after a number of run slots, as the engine would
                if (end_after[c] > 0 && r_runs[c] == end_after[c]) begin
                    fork
                        begin
                            int e;
                            e = c;
                            repeat (100) @(negedge clk);
                            void'(q_ts[e].pop_front());
                            eng_end_carrier = 3'(e);
                            eng_end = 1'b1;
                            @(negedge clk);
                            eng_end = 1'b0;
                            r_state[e] = (q_ts[e].size() > 0) ? 2'd1 : 2'd0;
                        end
                    join_none
                end
            end
        end
    end

    // carrier status against the reference between commands
    always @(negedge clk) begin
        if (rst_n && tick_count[7:0] == 8'd128) begin
            for (int c = 0; c < 8; c++) begin
                if (carrier_state[c] != r_state[c]) fail($sformatf("carrier %0d state %0d expected %0d", c, carrier_state[c], r_state[c]));
                if (r_state[c] == 2'd2 && carrier_cqpsk[c] != r_cqpsk[c]) fail($sformatf("carrier %0d cqpsk status", c));
            end
        end
    end

    task automatic wait_tick_count(input int value);
        @(negedge clk);
        while (int'(tick_count) != value) @(negedge clk);
    endtask

    task automatic ticks(input int n);
        repeat (n) wait_tick_count(100);
    endtask

    initial begin
        for (int c = 0; c < 8; c++) begin
            r_state[c] = 2'd0; r_adj[c] = 0; r_ts[c] = 0; r_cqpsk[c] = 1'b0; r_runs[c] = 0; end_after[c] = 0;
        end
        r_base = 64'd0;
        mutate = $test$plusargs("mutate");
        acc = {32'd100, 32'd0, 24'd0};
        repeat (4) @(negedge clk);
        core_rst_n = 1'b1;
        ticks(3);

        // model-computed positions with frozen tick values
        $display("sched_tb: model positions");
        frozen      = 1'b1;
        frozen_time = 64'h0000_0064_8000_0000;
        frozen_span = 32'd111848;
        ticks(2);
        q_ts[1].push_back(64'h0000_0064_80A0_0000);
        q_ts[2].push_back(64'h0000_0064_803B_BAA0);
        offset[2] = 32'd123456;
        trim[2]   = -32'sd98765;
        wait_tick_count(256 * 1 + 1);
        checks++;
        if (eng_carrier != 3'd1 || signed'(eng_index) != -59 || eng_frac != 16'd16808) fail("model value carrier 1");
        wait_tick_count(256 * 2 + 1);
        checks++;
        if (eng_carrier != 3'd2 || signed'(eng_index) != -2 || eng_frac != 16'd1455) fail("model value carrier 2");
        q_ts[1].delete();
        q_ts[2].delete();
        frozen_time = 64'h0000_0064_FFFF_0000;
        frozen_span = 32'd111849;
        offset[3] = 32'h7FFF_FFF0;
        trim[3]   = -32'sh7FFF_FFF0;
        q_ts[3].push_back(64'h0000_0065_0000_0000 + 64'(G));
        ticks(3);
        wait_tick_count(256 * 3 + 1);
        checks++;
        if (eng_carrier != 3'd3 || signed'(eng_index) != -19199 || eng_frac != 16'd27137) fail("model value carrier 3");
        q_ts[3].delete();
        offset = '0;
        trim   = '0;
        ticks(2);

        // waiting positions beyond the 40-bit range saturate, 400 s ahead and behind, and
        // the late stream then runs on with d modulo 2^48
        $display("sched_tb: saturated positions");
        frozen = 1'b0;
        ticks(1);
        q_ts[4].push_back(acc[87:24] + {32'd400, 32'd0});
        q_ts[5].push_back(acc[87:24] - {32'd400, 32'd0});
        end_after[5] = 3;
        ticks(6);
        q_ts[4].delete();
        ticks(2);

        // time match on the running time base, all carriers, both modulations
        $display("sched_tb: time match and late join");
        frozen = 1'b0;
        ticks(2);
        modulation = 8'b1010_0101;
        for (int c = 0; c < 8; c++) begin
            // launch 3 to 10 ticks ahead, carrier 6 late by 40 samples
            q_ts[c].push_back(acc[87:24] + 64'((c == 6 ? -40 : 3 + c) * 111848) + 64'(c * 1000));
            end_after[c] = 20 + c;
        end
        ticks(14);
        modulation = 8'b0101_1010;

        // slew: a large trim step while streaming
        $display("sched_tb: adjustment slew");
        trim[0] = 32'sd500000;
        trim[4] = -32'sd200000;
        offset[5] = 32'sd3000;
        ticks(6);
        for (int c = 0; c < 8; c++) begin
            if (r_state[c] == 2'd2 && (r_adj[c] - last_adj[c] > 1747 || last_adj[c] - r_adj[c] > 1747)) fail("slew step");
        end
        // next streams queued behind the running ones start after their ends
        for (int c = 0; c < 8; c++) begin
            q_ts[c].push_back(acc[87:24] + 64'((30 + c) * 111848));
        end
        ticks(50);
        for (int c = 0; c < 8; c++) end_after[c] = 5;
        ticks(20);

        // a stream that runs on past 2^23 and 2^24 samples, reached by steps of the time
        // base, and a step of 2^48 units that leaves the index modulo 2^24 unchanged
        $display("sched_tb: index wrap of a running stream");
        for (int c = 0; c < 8; c++) end_after[c] = 0;
        ticks(10);
        q_ts[WRAP_CARRIER].push_back(acc[87:24] + 64'(4 * 111848));
        ticks(8);
        acc = acc + samples_ahead((1 << 23) - 6 - longint'(last_run_index));
        ticks(10);
        acc = acc + samples_ahead((1 << 24) - 6 - longint'(last_run_index));
        ticks(10);
        acc = acc + (88'd1 << 72);
        ticks(4);
        end_after[WRAP_CARRIER] = r_runs[WRAP_CARRIER] + 2;
        ticks(4);
        $display("sched_tb: %0d wraps of I modulo 2^24, %0d sign changes", index_wraps, sign_wraps);
        checks++;
        if (index_wraps != 1 || sign_wraps != 2 || r_state[WRAP_CARRIER] != 2'd0) fail("index wrap");

        $display("sched_tb: %0d checks, %0d starts, %0d run slots, %0d errors", checks, starts, runs, errors);
        if (errors == 0 && starts >= 16) $display("SCHED_TB PASS");
        else $display("SCHED_TB FAIL");
        $finish;
    end

    initial begin
        #5ms;
        $display("SCHED_TB FAIL watchdog");
        $finish;
    end

endmodule
