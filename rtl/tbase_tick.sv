// Tick counter and tick latch
module tbase_tick
    import sla_pkg::TICK_CYCLES;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic [63:0] tod,
    input  logic [31:0] inc,
    output logic        tick,
    output logic        tick_copy,
    output logic [11:0] tick_count,
    output logic [63:0] tick_time,
    output logic [31:0] tick_span
);

    localparam logic [11:0] LAST_CYCLE = 12'(TICK_CYCLES - 1);

    logic [11:0] count_q;
    logic        tick_q;
    logic        tick_copy_q;
    logic        latch_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [43:0] span_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0] tick_time_q;
    logic [31:0] tick_span_q;

    // count core cycles of the tick period
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 12'd0;
        end else begin
            count_q <= (count_q == LAST_CYCLE) ? 12'd0 : count_q + 12'd1;
        end
    end

    // The correlator takes its own copy of the tick, away from the buffer tree
    // of tick_q to the lanes. Both are kept, because flat synthesis would
    // otherwise merge the two equal flip-flops into one.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_q      <= 1'b1;
            tick_copy_q <= 1'b1;
        end else begin
            tick_q      <= (count_q == LAST_CYCLE);
            tick_copy_q <= (count_q == LAST_CYCLE);
        end
    end

    // span of one tick period, 2160 = 2048 + 64 + 32 + 16
    assign span_full = {1'b0, inc, 11'd0} + {6'd0, inc, 6'd0} + {7'd0, inc, 5'd0} + {8'd0, inc, 4'd0};

    // latch the time and span at the tick
    clk_gate u_latch_gate (
        .clk     (clk),
        .enable  (tick_q),
        .test_en (test_en),
        .gclk    (latch_clk)
    );

    always_ff @(posedge latch_clk) begin
        tick_time_q <= tod;
        tick_span_q <= {12'd0, span_full[43:24]};
    end

    assign tick       = tick_q;
    assign tick_copy  = tick_copy_q;
    assign tick_count = count_q;
    assign tick_time  = tick_time_q;
    assign tick_span  = tick_span_q;

endmodule
