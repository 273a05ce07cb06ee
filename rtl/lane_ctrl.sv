// Lane schedule
module lane_ctrl #(
    parameter int CIC_ORDER = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] tick_count,
    output logic [3:0]  fir_step,
    output logic        fir_enable,
    output logic        fir_i_done,
    output logic        fir_q_done,
    output logic        comb_enable,
    output logic        comb_first,
    output logic [1:0]  segment,
    output logic [3:0]  segment_enable,
    output logic        inject
);

    // filter and comb cycles
    localparam int FIR_FIRST  = 2048;
    localparam int FIR_LAST   = FIR_FIRST + 18;
    localparam int FIR_I_DONE = FIR_FIRST + 11;
    localparam int FIR_Q_DONE = FIR_FIRST + 19;
    localparam int COMB_FIRST = FIR_FIRST + 20;
    localparam int COMB_LAST  = COMB_FIRST + CIC_ORDER - 1;

    // The comb output enters with output sample 5 - N, whose segment 0 runs in
    // cycle 4(5 - N) - 1. For N = 5 that is the last cycle of the period before.
    localparam int INJECT_SET = (4 * (5 - CIC_ORDER) - 2 + 2160) % 2160;
    localparam logic INJECT_RESET = (CIC_ORDER >= 5);

    logic [3:0] step_q;
    logic       fir_enable_q;
    logic       fir_i_done_q;
    logic       fir_q_done_q;
    logic       comb_enable_q;
    logic       comb_first_q;
    logic [1:0] segment_q;
    logic [3:0] segment_enable_q;
    logic       inject_q;
    logic [1:0] segment_next;

    // decode the tick count one cycle ahead
    assign segment_next = tick_count[1:0] + 2'd2;

    // Keep each lane's schedule registers. Flat synthesis would otherwise merge the eight
    // lanes' equal registers into one, whose fanout across the die then misses the period.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q           <= 4'd0;
            fir_enable_q     <= 1'b0;
            fir_i_done_q     <= 1'b0;
            fir_q_done_q     <= 1'b0;
            comb_enable_q    <= 1'b0;
            comb_first_q     <= 1'b0;
            segment_q        <= 2'd1;
            segment_enable_q <= 4'b0010;
            inject_q         <= INJECT_RESET;
        end else begin
            step_q           <= tick_count[3:0] + 4'd1;
            fir_enable_q     <= (tick_count >= 12'(FIR_FIRST - 1)) && (tick_count <= 12'(FIR_LAST - 1));
            fir_i_done_q     <= (tick_count == 12'(FIR_I_DONE - 1));
            fir_q_done_q     <= (tick_count == 12'(FIR_Q_DONE - 1));
            comb_enable_q    <= (tick_count >= 12'(COMB_FIRST - 1)) && (tick_count <= 12'(COMB_LAST - 1));
            comb_first_q     <= (tick_count == 12'(COMB_FIRST - 1));
            segment_q        <= segment_next;
            segment_enable_q <= 4'b0001 << segment_next;
            inject_q         <= (tick_count == 12'(INJECT_SET)) || (inject_q && !segment_enable_q[3]);
        end
    end

    assign fir_step       = step_q;
    assign fir_enable     = fir_enable_q;
    assign fir_i_done     = fir_i_done_q;
    assign fir_q_done     = fir_q_done_q;
    assign comb_enable    = comb_enable_q;
    assign comb_first     = comb_first_q;
    assign segment        = segment_q;
    assign segment_enable = segment_enable_q;
    assign inject         = inject_q;

endmodule
