// Shaping engine unit testbench

module shape_tb;

    localparam int TICK_CYCLES  = 2160;
    localparam int SLOT_CYCLES  = 256;
    localparam int LOAD_CYCLE   = 250;
    localparam int DIBITS_SPAN  = 1 << 16;
    localparam int STREAMS_SPAN = 1 << 10;
    localparam int ACK_LIMIT    = 8;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;

    logic        eng_cmd = 1'b0;
    logic [2:0]  eng_carrier = '0;
    logic [1:0]  eng_op = '0;
    logic [23:0] eng_index = '0;
    logic [15:0] eng_frac = '0;
    logic        eng_cqpsk = 1'b0;
    logic        eng_end;
    logic [2:0]  eng_end_carrier;
    logic        dib_req;
    logic [2:0]  dib_carrier;
    logic [11:0] dib_skip;
    logic        dib_ack = 1'b0;
    logic [1:0]  dib_value = '0;
    logic        dib_end = 1'b0;
    logic [7:0]  lane_load;
    logic [15:0] lane_in_i;
    logic [15:0] lane_in_q;

    shape_top dut (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .test_en         (1'b0),
        .eng_cmd         (eng_cmd),
        .eng_carrier     (eng_carrier),
        .eng_op          (eng_op),
        .eng_index       (eng_index),
        .eng_frac        (eng_frac),
        .eng_cqpsk       (eng_cqpsk),
        .eng_end         (eng_end),
        .eng_end_carrier (eng_end_carrier),
        .dib_req         (dib_req),
        .dib_carrier     (dib_carrier),
        .dib_skip        (dib_skip),
        .dib_ack         (dib_ack),
        .dib_value       (dib_value),
        .dib_end         (dib_end),
        .lane_load       (lane_load),
        .lane_in_i       (lane_in_i),
        .lane_in_q       (lane_in_q)
    );

    always #5 core_clk = ~core_clk;

    // vectors
    logic [1:0]  dibit_memory [8 * DIBITS_SPAN];
    logic [15:0] length_memory [8 * STREAMS_SPAN];
    int          slot_file;
    int          ack_delay_fixed;
    int          errors = 0;
    int          checked = 0;
    int          nonzero = 0;
    int          ends_seen = 0;
    int          requests = 0;
    int          skips = 0;
    int          worst_slot = 0;

    // dibit source, one descriptor per stream
    int stream_base [8];
    int stream_number [8];
    int stream_taken [8];

    // expected result of the running slot
    logic [15:0] expect_i;
    logic [15:0] expect_q;
    logic        expect_end;
    int          slot_carrier;
    bit          slot_open = 1'b0;
    bit          slot_loaded;
    int          tick_count = TICK_CYCLES - 1;
    int          tick = -1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR tick %0d slot %0d cycle %0d: %s", tick, slot_carrier, tick_count % SLOT_CYCLES, message);
        end
    endtask

    // answer a request after 1 to 8 cycles
    task automatic serve(input int carrier, input int skip);
        int delay;
        int length;
        int left;
        delay = ack_delay_fixed > 0 ? ack_delay_fixed : 1 + int'($urandom_range(ACK_LIMIT - 1));
        repeat (delay - 1) @(posedge core_clk);
        length = int'(length_memory[carrier * STREAMS_SPAN + stream_number[carrier]]);
        left = length - stream_taken[carrier];
        dib_value <= 2'bxx;
        dib_end   <= 1'b0;
        if (skip > 0) begin
            if (left >= skip) begin
                stream_taken[carrier] += skip;
            end else begin
                dib_end <= 1'b1;
            end
        end else if (left > 0) begin
            dib_value <= dibit_memory[carrier * DIBITS_SPAN + stream_base[carrier] + stream_taken[carrier]];
            stream_taken[carrier]++;
        end else begin
            dib_end <= 1'b1;
        end
        if (skip > 0 ? left < skip : left == 0) begin
            stream_base[carrier] += length;
            stream_number[carrier]++;
            stream_taken[carrier] = 0;
        end
        dib_ack <= 1'b1;
        @(posedge core_clk);
        dib_ack   <= 1'b0;
        dib_value <= 2'bxx;
        dib_end   <= 1'b0;
    endtask

    initial begin
        string slots_path;
        string dibits_path;
        string lengths_path;

        if (!$value$plusargs("slots=%s", slots_path)) slots_path = "build/shape/shape_slots.txt";
        if (!$value$plusargs("dibits=%s", dibits_path)) dibits_path = "build/shape/shape_dibits.hex";
        if (!$value$plusargs("lengths=%s", lengths_path)) lengths_path = "build/shape/shape_lengths.hex";
        if (!$value$plusargs("ack_delay=%d", ack_delay_fixed)) ack_delay_fixed = 0;

        $readmemh(dibits_path, dibit_memory);
        $readmemh(lengths_path, length_memory);
        slot_file = $fopen(slots_path, "r");
        if (slot_file == 0) begin
            $display("ERROR cannot open %s", slots_path);
            $fatal(1, "SHAPE TB FAIL");
        end
        for (int c = 0; c < 8; c++) begin
            stream_base[c] = 0;
            stream_number[c] = 0;
            stream_taken[c] = 0;
        end
        $display("shape_tb: vectors %s, ack delay %0s", slots_path,
                 ack_delay_fixed > 0 ? $sformatf("%0d", ack_delay_fixed) : "random");
    end

    // reset, then run the tick periods
    initial begin
        repeat (5) @(posedge core_clk);
        @(negedge core_clk);
        rst_n = 1'b1;
    end

    always @(posedge core_clk) begin
        if (rst_n) begin
            tick_count <= tick_count == TICK_CYCLES - 1 ? 0 : tick_count + 1;
            if (tick_count == TICK_CYCLES - 1) begin
                tick <= tick + 1;
            end
        end
    end

    // Move a carrier's stored n_e and n_last by a multiple of 8 samples, as if the
    // stream had run that much longer, so that a short run crosses the index wrap.
    bit          shift_now = 1'b0;
    logic [2:0]  shift_carrier = '0;
    logic [23:0] shift_amount = '0;
    int          shifts = 0;

    for (genvar c = 0; c < 8; c++) begin : g_shift
        always @(posedge core_clk) begin
            if (shift_now && shift_carrier == 3'(c)) begin
                dut.u_store.g_bank[c].data_q[99:76] <= dut.u_store.g_bank[c].data_q[99:76] + shift_amount;
                dut.u_store.g_bank[c].data_q[75:52] <= dut.u_store.g_bank[c].data_q[75:52] + shift_amount;
            end
        end
    end

    // issue one command per slot
    always @(posedge core_clk) begin
        int op;
        int carrier;
        int index;
        int frac;
        int cqpsk;
        int value_i;
        int value_q;
        int ended;
        int moved;
        int fields;

        int next_count;

        next_count = tick_count == TICK_CYCLES - 1 ? 0 : tick_count + 1;
        eng_cmd   <= 1'b0;
        shift_now <= 1'b0;
        if (rst_n && next_count % SLOT_CYCLES == 0 && next_count < 8 * SLOT_CYCLES) begin
            if (slot_open && !slot_loaded) begin
                fail("no lane load in the slot");
            end
            fields = $fscanf(slot_file, "%h %h %h %h %h %h %h %h %h\n",
                             op, carrier, index, frac, cqpsk, value_i, value_q, ended, moved);
            if (fields != 9) begin
                $display("shape_tb: %0d slots checked, %0d nonzero, %0d stream ends, %0d requests, %0d skips, %0d index shifts, latest finish at slot cycle %0d",
                         checked, nonzero, ends_seen, requests, skips, shifts, worst_slot);
                if (errors == 0 && checked > 0) begin
                    $display("SHAPE TB PASS");
                    $finish;
                end else begin
                    $display("%0d errors", errors);
                    $fatal(1, "SHAPE TB FAIL");
                end
            end else if (carrier != next_count / SLOT_CYCLES) begin
                $display("ERROR vector carrier %0d in slot %0d", carrier, next_count / SLOT_CYCLES);
                $fatal(1, "SHAPE TB FAIL");
            end else begin
                eng_cmd      <= 1'b1;
                eng_carrier  <= 3'(carrier);
                eng_op       <= 2'(op);
                eng_index    <= 24'(index);
                eng_frac     <= 16'(frac);
                eng_cqpsk    <= cqpsk[0];
                expect_i     <= 16'(value_i);
                expect_q     <= 16'(value_q);
                expect_end   <= ended[0];
                slot_carrier <= carrier;
                slot_open    <= 1'b1;
                if (moved != 0) begin
                    shift_now     <= 1'b1;
                    shift_carrier <= 3'(carrier);
                    shift_amount  <= 24'(moved);
                    shifts++;
                end
                slot_loaded  <= 1'b0;
                if (carrier == 0 && (tick + 1) % 200 == 0) begin
                    $display("shape_tb: tick %0d, %0d slots checked, %0d errors", tick + 1, checked, errors);
                end
            end
        end
    end

    // dibit port
    bit request_open = 1'b0;

    always @(posedge core_clk) begin
        if (rst_n && dib_req) begin
            if (request_open) begin
                fail("request while one is outstanding");
            end
            if (int'(dib_carrier) != slot_carrier || tick_count / SLOT_CYCLES != slot_carrier) begin
                fail($sformatf("request for carrier %0d outside its slot", dib_carrier));
            end
            requests++;
            skips += dib_skip != 0;
            request_open = 1'b1;
            fork
                begin
                    serve(int'(dib_carrier), int'(dib_skip));
                    request_open = 1'b0;
                end
            join_none
        end
    end

    // lane samples and stream ends
    always @(posedge core_clk) begin
        if (rst_n && dut.state_q == dut.ST_FARROW && dut.slot_count_q >= 8'(worst_slot)) begin
            worst_slot <= int'(dut.slot_count_q) + 1;
        end
        if (rst_n && lane_load != 0) begin
            if (lane_load != 8'(1) << slot_carrier) begin
                fail($sformatf("lane_load %b", lane_load));
            end
            if (tick_count != slot_carrier * SLOT_CYCLES + LOAD_CYCLE) begin
                fail($sformatf("lane_load at tick cycle %0d", tick_count));
            end
            if (slot_loaded) begin
                fail("second lane load in the slot");
            end
            if (lane_in_i != expect_i || lane_in_q != expect_q) begin
                fail($sformatf("sample (%0d, %0d), expected (%0d, %0d)", $signed(lane_in_i), $signed(lane_in_q),
                               $signed(expect_i), $signed(expect_q)));
            end
            if (eng_end != expect_end) begin
                fail($sformatf("eng_end %0d, expected %0d", eng_end, expect_end));
            end
            slot_loaded <= 1'b1;
            checked++;
            nonzero += lane_in_i != 0 || lane_in_q != 0;
        end
        if (rst_n && eng_end) begin
            if (lane_load == 0) begin
                fail("eng_end outside the load cycle");
            end
            if (int'(eng_end_carrier) != slot_carrier) begin
                fail($sformatf("eng_end_carrier %0d", eng_end_carrier));
            end
            ends_seen++;
        end
    end

    // watchdog
    initial begin
        #1s;
        $fatal(1, "SHAPE TB FAIL: watchdog");
    end

endmodule
