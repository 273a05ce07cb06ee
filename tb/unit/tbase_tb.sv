// Time base unit testbench
module tbase_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD = 12.056;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        pps_in = 1'b0;
    logic [31:0] pps_window = 32'h0000_A7C6;
    logic [3:0]  pps_reacquire = 4'd3;
    logic [31:0] gps_second = 32'd0;
    logic        gps_second_wr = 1'b0;
    logic        tod_set = 1'b0;
    logic [63:0] tod_set_value = 64'd0;
    logic [63:0] tod;
    logic        time_valid;
    logic        second_pending;
    logic [7:0]  pps_rejects;
    logic [7:0]  pps_accepts;
    logic [31:0] increment;
    logic        tick;
    logic [11:0] tick_count;
    logic [63:0] tick_time;
    logic [31:0] tick_span;

    always #(PERIOD / 2) clk = ~clk;

    tbase_top u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_en        (1'b0),
        .pps_in         (pps_in),
        .pps_window     (pps_window),
        .pps_reacquire  (pps_reacquire),
        .gps_second     (gps_second),
        .gps_second_wr  (gps_second_wr),
        .tod_set        (tod_set),
        .tod_set_pps    (tod_set),
        .tod_set_value  (tod_set_value),
        .tod            (tod),
        .time_valid     (time_valid),
        .second_pending (second_pending),
        .pps_rejects    (pps_rejects),
        .pps_accepts    (pps_accepts),
        .increment      (increment),
        .tick           (tick),
        .capture_tick   (),
        .tick_count     (tick_count),
        .tick_time      (tick_time),
        .tick_span      (tick_span)
    );

    string       events;
    int          file;
    int          end_cycle;
    int          event_count;
    int          event_cycle;
    byte         kind;
    logic [63:0] value;
    int          errors = 0;

    initial begin
        if (!$value$plusargs("events=%s", events)) begin
            events = "build/top/tbase/main_events.txt";
        end
        file = $fopen(events, "r");
        if (file == 0) begin
            $display("tbase_tb: cannot open %s", events);
            $finish;
        end
        void'($fscanf(file, "%d\n", end_cycle));
        void'($fscanf(file, "%d\n", event_count));
        void'($fscanf(file, "%d %c %h\n", event_cycle, kind, value));
        $display("tbase_tb: %0d events over %0d cycles", event_count, end_cycle);

        // release the reset inside cycle 0
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;

        for (int cycle = 0; cycle < end_cycle; cycle++) begin
            if (cycle > 0) begin
                @(posedge clk);
                #1;
            end
            gps_second_wr = 1'b0;
            tod_set = 1'b0;

            // apply this cycle's events
            while (event_count > 0 && event_cycle == cycle) begin
                case (kind)
                    "P": pps_in = value[0];
                    "T": begin
                        tod_set = 1'b1;
                        tod_set_value = value;
                    end
                    "G": begin
                        gps_second = value[31:0];
                        gps_second_wr = 1'b1;
                    end
                    "W": pps_window = value[31:0];
                    "R": pps_reacquire = value[3:0];
                    "C": begin
                        $display("C %0d %016h %08h %08h %0d %016h %08h", cycle, tod, increment,
                                 {8'd0, pps_accepts, pps_rejects, 6'd0, second_pending, time_valid},
                                 tick_count, tick_time, tick_span);
                        if (tick != (tick_count == 12'd0)) begin
                            errors++;
                        end
                    end
                    default: begin
                        $display("tbase_tb: unknown event %c", kind);
                        errors++;
                    end
                endcase
                event_count--;
                if (event_count > 0) begin
                    void'($fscanf(file, "%d %c %h\n", event_cycle, kind, value));
                end
            end
        end

        $fclose(file);
        if (errors != 0) begin
            $display("tbase_tb: FAIL, %0d errors", errors);
        end else begin
            $display("tbase_tb: done");
        end
        $finish;
    end

endmodule
