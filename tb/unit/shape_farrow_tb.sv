// Shaping engine Farrow testbench

module shape_farrow_tb;

    localparam int SLOT_CYCLES = 256;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;

    logic        eng_cmd = 1'b0;
    logic [23:0] eng_index = '0;
    logic [15:0] eng_frac = '0;
    logic        eng_end;
    logic [2:0]  eng_end_carrier;
    logic        dib_req;
    logic [2:0]  dib_carrier;
    logic [11:0] dib_skip;
    logic        dib_ack = 1'b0;
    logic [7:0]  lane_load;
    logic [15:0] lane_in_i;
    logic [15:0] lane_in_q;

    shape_top dut (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .test_en         (1'b0),
        .eng_cmd         (eng_cmd),
        .eng_carrier     (3'd0),
        .eng_op          (2'd1),
        .eng_index       (eng_index),
        .eng_frac        (eng_frac),
        .eng_cqpsk       (1'b1),
        .eng_end         (eng_end),
        .eng_end_carrier (eng_end_carrier),
        .dib_req         (dib_req),
        .dib_carrier     (dib_carrier),
        .dib_skip        (dib_skip),
        .dib_ack         (dib_ack),
        .dib_value       (2'd0),
        .dib_end         (1'b1),
        .lane_load       (lane_load),
        .lane_in_i       (lane_in_i),
        .lane_in_q       (lane_in_q)
    );

    always #5 core_clk = ~core_clk;

    // answer every dibit request with the end of the descriptor
    always @(posedge core_clk) begin
        dib_ack <= dib_req;
    end

    // vectors
    string       path;
    int          file;
    int          fields;
    int          errors = 0;
    int          checked = 0;
    logic [15:0] mu;
    logic [15:0] window_i [4];
    logic [15:0] window_q [4];
    logic [15:0] expect_i;
    logic [15:0] expect_q;

    // start a stream at index 0 in every slot and replace its window during the Farrow steps
    initial begin
        if (!$value$plusargs("vectors=%s", path)) path = "build/shape/shape_farrow.txt";
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR cannot open %s", path);
            $fatal(1, "SHAPE FARROW TB FAIL");
        end
        $display("shape_farrow_tb: vectors %s", path);

        repeat (5) @(posedge core_clk);
        @(negedge core_clk);
        rst_n = 1'b1;
        repeat (2) @(negedge core_clk);

        forever begin
            fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", mu,
                             window_i[0], window_i[1], window_i[2], window_i[3],
                             window_q[0], window_q[1], window_q[2], window_q[3], expect_i, expect_q);
            if (fields <= 0 && $feof(file)) begin
                break;
            end
            if (fields != 11) begin
                $display("ERROR unreadable vector line after %0d windows", checked);
                $fatal(1, "SHAPE FARROW TB FAIL");
            end

            eng_cmd  = 1'b1;
            eng_frac = mu;
            @(negedge core_clk);
            eng_cmd = 1'b0;

            wait (dut.state_q == dut.ST_FARROW);
            force dut.window_i_q = {window_i[3], window_i[2], window_i[1], window_i[0]};
            force dut.window_q_q = {window_q[3], window_q[2], window_q[1], window_q[0]};
            wait (lane_load != 0);
            @(negedge core_clk);
            release dut.window_i_q;
            release dut.window_q_q;

            checked++;
            if (lane_in_i != expect_i || lane_in_q != expect_q) begin
                errors++;
                if (errors <= 20) begin
                    $display("ERROR mu %0d window I (%0d, %0d, %0d, %0d) Q (%0d, %0d, %0d, %0d): sample (%0d, %0d), expected (%0d, %0d)",
                             mu, $signed(window_i[0]), $signed(window_i[1]), $signed(window_i[2]), $signed(window_i[3]),
                             $signed(window_q[0]), $signed(window_q[1]), $signed(window_q[2]), $signed(window_q[3]),
                             $signed(lane_in_i), $signed(lane_in_q), $signed(expect_i), $signed(expect_q));
                end
            end
            if (checked % 500 == 0) begin
                $display("shape_farrow_tb: %0d windows checked, %0d errors", checked, errors);
            end
            repeat (SLOT_CYCLES - 252) @(negedge core_clk);
        end

        $display("shape_farrow_tb: %0d windows checked, %0d errors", checked, errors);
        if (errors == 0 && checked > 0) begin
            $display("SHAPE FARROW TB PASS");
            $finish;
        end else begin
            $fatal(1, "SHAPE FARROW TB FAIL");
        end
    end

    // watchdog
    initial begin
        #1s;
        $fatal(1, "SHAPE FARROW TB FAIL: watchdog");
    end

endmodule
