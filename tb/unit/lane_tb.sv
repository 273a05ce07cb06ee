// Lane unit testbench
module lane_tb;

    parameter int    CIC_ORDER = 4;
    parameter string VECTORS   = "build/lane/vec4";
    parameter int    TICKS0    = 120;
    parameter int    TICKS1    = 40;

    localparam int   TICK_CYCLES = 2160;
    localparam int   MAX_CYCLES  = (TICKS0 + 1) * TICK_CYCLES;
    localparam real  PERIOD      = 12.056;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        test_en = 1'b0;
    logic [11:0] count_q;
    logic        tick_q;
    logic        lane_load = 1'b0;
    logic [15:0] lane_in_i = '0;
    logic [15:0] lane_in_q = '0;
    logic        txphase;
    logic [7:0]  lane_data;
    logic        txclk;

    logic [43:0] inputs [TICKS0];
    logic [8:0]  expect_pins [MAX_CYCLES];
    int          errors = 0;
    int          checked = 0;

    always #(PERIOD / 2) clk = ~clk;

    // tick counter as the time base has it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= '0;
            tick_q  <= 1'b1;
        end else begin
            count_q <= (count_q == 12'(TICK_CYCLES - 1)) ? '0 : count_q + 12'd1;
            tick_q  <= (count_q == 12'(TICK_CYCLES - 1));
        end
    end

    clk_txphase u_txphase (
        .clk     (clk),
        .rst_n   (rst_n),
        .txphase (txphase)
    );

    lane_top #(
        .CIC_ORDER (CIC_ORDER)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_en    (test_en),
        .tick       (tick_q),
        .tick_count (count_q),
        .lane_load  (lane_load),
        .lane_in_i  (lane_in_i),
        .lane_in_q  (lane_in_q),
        .txphase    (txphase),
        .lane_data  (lane_data),
        .txclk      (txclk)
    );

    // drive z[k + 1] once in tick period k, at the vector's cycle
    task automatic drive(input int ticks);
        for (int k = 0; k < ticks; k++) begin
            int when;
            when = int'(inputs[k][11:0]);
            repeat (when) @(posedge clk);
            #1;
            lane_load = 1'b1;
            lane_in_i = inputs[k][43:28];
            lane_in_q = inputs[k][27:12];
            @(posedge clk);
            #1;
            lane_load = 1'b0;
            lane_in_i = 'x;
            lane_in_q = 'x;
            repeat (TICK_CYCLES - when - 1) @(posedge clk);
        end
    endtask

    // compare the pins in every cycle from the first cycle out of reset
    task automatic check(input int cycles, input int run);
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk);
            if ({txclk, lane_data} !== expect_pins[n]) begin
                if (errors < 10) begin
                    $display("run %0d cycle %0d tick %0d.%0d: pins txclk %b data %02x, expected txclk %b data %02x",
                             run, n, n / TICK_CYCLES, n % TICK_CYCLES, txclk, lane_data,
                             expect_pins[n][8], expect_pins[n][7:0]);
                end
                errors++;
            end
            checked++;
        end
    endtask

    task automatic check_reset(input int cycles);
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk);
            if (txclk !== 1'b0 || lane_data !== 8'h00) begin
                if (errors < 10) begin
                    $display("reset cycle %0d: txclk %b data %02x, expected low and zero", n, txclk, lane_data);
                end
                errors++;
            end
            checked++;
        end
    endtask

    task automatic run_vectors(input int run, input int ticks);
        $readmemh($sformatf("%s/input%0d.hex", VECTORS, run), inputs, 0, ticks - 1);
        $readmemh($sformatf("%s/expect%0d.hex", VECTORS, run), expect_pins, 0, (ticks + 1) * TICK_CYCLES - 1);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        fork
            drive(ticks);
            check((ticks + 1) * TICK_CYCLES, run);
        join
        $display("run %0d: %0d ticks compared, %0d errors so far", run, ticks, errors);
    endtask

    initial begin
        $display("lane_tb: CIC_ORDER %0d, vectors %s", CIC_ORDER, VECTORS);

        // reset from power-up, with an edge so that every flip-flop sees it
        #1;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        check_reset(30);
        run_vectors(0, TICKS0);

        // reset in the middle of a tick period, asserted between edges
        repeat (777) @(posedge clk);
        #3;
        rst_n = 1'b0;
        @(posedge clk);
        check_reset(40);
        run_vectors(1, TICKS1);

        if (errors == 0 && checked > 0) begin
            $display("lane_tb: PASS, %0d cycles compared", checked);
        end else begin
            $display("lane_tb: FAIL, %0d of %0d cycles differ", errors, checked);
        end
        $finish;
    end

    // watchdog
    initial begin
        #(PERIOD * (TICKS0 + TICKS1 + 10) * TICK_CYCLES);
        $display("lane_tb: FAIL, watchdog");
        $finish;
    end

endmodule
