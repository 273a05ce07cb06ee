// Ring node unit testbench
module ring_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real RING_PERIOD = 50.0;
    localparam real CORE_PERIOD = 12.056;
    localparam int  DELAY       = 12;
    localparam int  NODE        = 8'h0A;

    logic        ring_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        ring_rst_n_sync;
    logic        core_rst_n_sync;
    logic [7:0]  ring_in = 8'd0;
    logic [7:0]  ring_out;
    logic        acc_valid;
    logic        acc_write;
    logic [7:0]  acc_addr;
    logic [31:0] acc_wdata;
    logic [31:0] acc_rdata;

    real core_phase;
    int  seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        core_phase = $urandom_range(0, 11000) / 1000.0;
    end

    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    initial begin
        #(core_phase);
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    rst_sync u_ring_rst (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (ring_rst_n_sync)
    );

    rst_sync u_core_rst (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (core_rst_n_sync)
    );

    ring_node u_dut (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n_sync),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n_sync),
        .test_en    (1'b0),
        .acc_valid  (acc_valid),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_wdata  (acc_wdata),
        .acc_rdata  (acc_rdata)
    );

    // register space behind the node, cleared by the core reset
    logic [31:0] regs_q [256];
    int          performed [int];
    logic [31:0] read_value [int];
    int          errors = 0;
    int          accesses = 0;

    assign acc_rdata = regs_q[acc_addr];

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            for (int a = 0; a < 256; a++) begin
                regs_q[a] <= 32'd0;
            end
        end else if (acc_valid) begin
            accesses++;
            if ($test$plusargs("trace")) $display("%t access seq %0d write %0b addr %0h", $time, acc_wdata, acc_write, acc_addr);
            // every access carries its packet's sequence number in the data bytes
            if (performed.exists(int'(acc_wdata))) begin
                performed[int'(acc_wdata)]++;
            end else begin
                performed[int'(acc_wdata)] = 1;
            end
            if (acc_write) begin
                regs_q[acc_addr] <= acc_wdata;
            end else begin
                read_value[int'(acc_wdata)] = regs_q[acc_addr];
            end
        end
    end

    // ring master: one byte per ring cycle from a queue, and a record of what left
    int          cycle = 0;
    logic [7:0]  tx_queue [$];
    logic [7:0]  sent [int];
    logic [7:0]  received [int];

    typedef struct {
        int          start;
        logic [7:0]  bytes [6];
        int          seq;
        bit          mine;
        bit          write;
        bit          must_serve;
        bit          cut;
    } packet_t;

    packet_t packets [$];
    int      disturbed_from [$];
    int      disturbed_to [$];
    bit      disturbed_ring [$];
    int      next_seq = 1;

    always @(posedge ring_clk) begin
        #1;
        received[cycle] = ring_out;
        if (tx_queue.size() > 0) begin
            ring_in = tx_queue.pop_front();
        end else begin
            ring_in = 8'd0;
        end
        sent[cycle] = ring_in;
        cycle++;
    end

    // Queue a packet; it is on ring_in in cycle ``cycle + tx_queue.size()``.
    task automatic send(input int node, input bit write, input bit done, input logic [7:0] addr,
                        input bit must_serve);
        packet_t packet;
        packet.start = cycle + tx_queue.size();
        packet.seq = next_seq;
        next_seq++;
        packet.bytes[0] = {1'b1, write, done, 5'(node)};
        packet.bytes[1] = addr;
        packet.bytes[2] = 8'(packet.seq >> 24);
        packet.bytes[3] = 8'(packet.seq >> 16);
        packet.bytes[4] = 8'(packet.seq >> 8);
        packet.bytes[5] = 8'(packet.seq);
        packet.mine = node == NODE && !done;
        packet.write = write;
        packet.must_serve = must_serve;
        packet.cut = 1'b0;
        for (int b = 0; b < 6; b++) begin
            tx_queue.push_back(packet.bytes[b]);
        end
        packets.push_back(packet);
    endtask

    task automatic gap(input int bytes);
        repeat (bytes) tx_queue.push_back(8'd0);
    endtask

    task automatic drain();
        while (tx_queue.size() > 0) @(posedge ring_clk);
        repeat (DELAY + 8) @(posedge ring_clk);
    endtask

    task automatic random_packet(input bit must_serve);
        int  node;
        bit  done;
        node = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 31) : NODE;
        done = $urandom_range(0, 7) == 0;
        send(node, 1'($urandom_range(0, 1)), done, 8'($urandom_range(0, 15)), must_serve);
    endtask

    // Assert a reset for ``width`` ns, starting ``lead`` ns after the current ring edge.
    task automatic pulse_reset(input bit ring, input bit core, input real lead, input real width);
        int first;
        #(lead);
        first = cycle;
        if ($test$plusargs("trace")) $display("%t reset ring %0b core %0b width %0.1f cycle %0d", $time, ring, core, width, cycle);
        if (ring) ring_rst_n = 1'b0;
        if (core) core_rst_n = 1'b0;

        // The upstream node stops with the ring: what it had not sent is dropped.
        if (ring) begin
            tx_queue.delete();
            foreach (packets[k]) begin
                if (packets[k].start + 5 >= cycle) packets[k].cut = 1'b1;
            end
        end
        #(width);
        if (ring) ring_rst_n = 1'b1;
        if (core) core_rst_n = 1'b1;
        disturbed_from.push_back(first);
        disturbed_to.push_back(cycle);
        disturbed_ring.push_back(ring);
    endtask

    // A packet whose command is sampled on the fourth ring edge after the resets end.
    task automatic first_after_reset();
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(posedge ring_clk);
        // the command goes out on ring_in before the fourth edge if nothing is queued
        send(NODE, 1'($urandom_range(0, 1)), 1'b0, 8'($urandom_range(0, 15)), tx_queue.size() == 0);
    endtask

    function automatic bit disturbed(input int first, input int last, input bit ring_only = 1'b0);
        for (int k = 0; k < disturbed_from.size(); k++) begin
            if (first <= disturbed_to[k] && last >= disturbed_from[k] && (disturbed_ring[k] || !ring_only)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // compare every packet that came back
    task automatic check_packets();
        int served = 0;
        int passed = 0;
        int required = 0;
        foreach (packets[k]) begin
            packet_t packet;
            logic [7:0] back [6];
            bit done;
            bit quiet;
            packet = packets[k];
            if (packet.cut) begin
                if (performed.exists(packet.seq)) begin
                    $display("ring_tb: packet %0d was cut by the ring reset but performed", packet.seq);
                    errors++;
                end
                continue;
            end
            quiet = !disturbed(packet.start - 1, packet.start + DELAY + 6);
            for (int b = 0; b < 6; b++) begin
                back[b] = received.exists(packet.start + DELAY + b) ? received[packet.start + DELAY + b] : 8'hxx;
            end
            done = back[0][5] && !packet.bytes[0][5];

            // a packet that comes back served was performed once, and a read carries its value
            if (done) begin
                served++;
                if (!packet.mine) begin
                    $display("ring_tb: packet %0d for node %0h came back served", packet.seq, packet.bytes[0][4:0]);
                    errors++;
                end else if (!performed.exists(packet.seq) || performed[packet.seq] != 1) begin
                    $display("ring_tb: served packet %0d performed %0d times", packet.seq,
                             performed.exists(packet.seq) ? performed[packet.seq] : 0);
                    errors++;
                end else if (!packet.write && !disturbed(packet.start + DELAY, packet.start + DELAY + 6, 1'b1)
                             && {back[2], back[3], back[4], back[5]} != read_value[packet.seq]) begin
                    $display("ring_tb: read %0d returned %h, register held %h", packet.seq,
                             {back[2], back[3], back[4], back[5]}, read_value[packet.seq]);
                    errors++;
                end
            end

            // an undisturbed packet is served if asked, and otherwise passes unchanged
            if (quiet) begin
                passed++;
                required += packet.must_serve;
                if (packet.must_serve && !done) begin
                    $display("ring_tb: packet %0d at cycle %0d was not served", packet.seq, packet.start);
                    errors++;
                end
                if (!done && performed.exists(packet.seq)) begin
                    $display("ring_tb: packet %0d came back unserved but was performed", packet.seq);
                    errors++;
                end
                if ({back[0] & 8'hDF, back[1]} != {packet.bytes[0] & 8'hDF, packet.bytes[1]}
                    || (packet.write || !done) && {back[2], back[3], back[4], back[5]}
                       != {packet.bytes[2], packet.bytes[3], packet.bytes[4], packet.bytes[5]}) begin
                    $display("ring_tb: packet %0d came back changed", packet.seq);
                    errors++;
                end
            end
        end

        // no access that nobody sent
        foreach (performed[seq]) begin
            if (seq <= 0 || seq >= next_seq) begin
                $display("ring_tb: access with unknown sequence %0d", seq);
                errors++;
            end else if (performed[seq] > 1) begin
                $display("ring_tb: packet %0d performed %0d times", seq, performed[seq]);
                errors++;
            end
        end
        $display("ring_tb: %0d packets, %0d undisturbed, %0d served, %0d accesses, %0d required to be served",
                 packets.size(), passed, served, accesses, required);
    endtask

    // idle bytes between packets pass unchanged
    task automatic check_idle();
        int idle_errors = 0;
        for (int c = DELAY + 1; c < cycle - 1; c++) begin
            if (received.exists(c) && sent.exists(c - DELAY) && sent[c - DELAY] == 8'd0
                && !disturbed(c - DELAY - 2, c) && received[c] != 8'd0) begin
                idle_errors++;
            end
        end
        if (idle_errors != 0) begin
            $display("ring_tb: %0d idle bytes came back changed", idle_errors);
            errors += idle_errors;
        end
    endtask

    initial begin
        #1;
        #(400);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (6) @(posedge ring_clk);

        // back-to-back packets and gaps
        $display("ring_tb: traffic");
        for (int k = 0; k < 120; k++) begin
            random_packet(1'b0);
            if ($urandom_range(0, 2) == 0) gap($urandom_range(1, 9));
        end
        for (int k = 0; k < 40; k++) send(NODE, 1'($urandom_range(0, 1)), 1'b0, 8'(k % 16), 1'b1);
        drain();

        // each reset alone and together, swept over the cycles of an access
        for (int which = 0; which < 3; which++) begin
            if (which == 0) $display("ring_tb: ring reset sweep");
            if (which == 1) $display("ring_tb: core reset sweep");
            if (which == 2) $display("ring_tb: joint reset sweep");
            for (int offset = 0; offset < 2 * 18; offset++) begin
                // odd and even access counts before the reset
                if (offset % 2 == 1) send(NODE, 1'b1, 1'b0, 8'd1, 1'b0);
                send(NODE, 1'($urandom_range(0, 1)), 1'b0, 8'($urandom_range(0, 15)), 1'b0);
                send(NODE, 1'($urandom_range(0, 1)), 1'b0, 8'($urandom_range(0, 15)), 1'b0);
                while (tx_queue.size() > 17 - offset / 2) @(posedge ring_clk);
                pulse_reset(which != 1, which != 0, $urandom_range(0, 49000) / 1000.0, 400.0);
                first_after_reset();
                drain();
            end
        end

        // random resets in traffic, some at the minimum length
        $display("ring_tb: random resets");
        for (int k = 0; k < 60; k++) begin
            repeat ($urandom_range(2, 5)) random_packet(1'b0);
            while (tx_queue.size() > $urandom_range(0, 17)) @(posedge ring_clk);
            pulse_reset($urandom_range(0, 2) != 1, $urandom_range(0, 2) != 0,
                        $urandom_range(0, 49000) / 1000.0, $urandom_range(0, 1) ? 400.0 : $urandom_range(400, 2000));
            first_after_reset();
            drain();
        end

        drain();
        check_packets();
        check_idle();
        if (errors != 0) begin
            $display("ring_tb: FAIL, %0d errors", errors);
        end else begin
            $display("ring_tb: PASS");
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("ring_tb: FAIL, watchdog");
        $finish;
    end

endmodule
