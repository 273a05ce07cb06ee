// Time base
module tbase_top
    import sla_pkg::INC_NOM;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic        pps_in,
    input  logic [31:0] pps_window,
    input  logic [3:0]  pps_reacquire,
    input  logic [31:0] gps_second,
    input  logic        gps_second_wr,
    input  logic        tod_set,
    input  logic        tod_set_pps,
    input  logic [63:0] tod_set_value,
    output logic [63:0] tod,
    output logic        time_valid,
    output logic        second_pending,
    output logic [7:0]  pps_rejects,
    output logic [7:0]  pps_accepts,
    output logic [31:0] increment,
    output logic        tick,
    output logic        capture_tick,
    output logic [11:0] tick_count,
    output logic [63:0] tick_time,
    output logic [31:0] tick_span
);

    logic [87:0] acc_q;
    logic        loaded_low_q;
    logic        loaded_middle_q;
    logic        loaded_high_q;
    logic [31:0] loaded_second_q;
    logic [87:0] acc;
    logic [31:0] inc_q;
    logic        valid_q;
    logic [55:0] low_sum;
    logic        low_carry;
    logic [31:0] second_next;
    logic        load;
    logic [87:0] load_value;
    logic        acquire;
    logic        correct;
    logic [31:0] inc_corrected;
    logic        inc_clk;

    // Apply a load in the cycle after the decision, through the accumulator's
    // output. The decision arrives late in its cycle, so it sets a flag and the
    // seconds instead of steering all 88 accumulator bits. The rest of the load
    // value is the increment triple captured at the edge, which holds for that
    // cycle because two 1PPS edges are at least two cycles apart. The flag has
    // one copy for each third of the accumulator, to keep its select fanout
    // short in front of the addition.
    assign acc = {loaded_high_q ? loaded_second_q : acc_q[87:56],
                  loaded_middle_q ? load_value[55:28] : acc_q[55:28],
                  loaded_low_q ? load_value[27:0] : acc_q[27:0]};

    // Low 56 bits in one prefix addition; the seconds take their +1 by the carry.
    tbase_add #(.WIDTH(56)) u_low_add (
        .a     (acc[55:0]),
        .b     ({24'd0, inc_q}),
        .sum   (low_sum),
        .carry (low_carry)
    );

    assign second_next = low_carry ? acc[87:56] + 32'd1 : acc[87:56];

    // accumulate or set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_q   <= 88'd0;
            valid_q <= 1'b0;
        end else begin
            if (tod_set) begin
                acc_q <= {tod_set_value, 24'd0};
            end else begin
                acc_q <= {second_next, low_sum};
            end

            if (tod_set || acquire) begin
                valid_q <= 1'b1;
            end
        end
    end

    // Hold a load for the next cycle. The three equal flags are kept, because
    // flat synthesis would otherwise merge them into one.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded_low_q    <= 1'b0;
            loaded_middle_q <= 1'b0;
            loaded_high_q   <= 1'b0;
        end else begin
            loaded_low_q    <= load & ~tod_set;
            loaded_middle_q <= load & ~tod_set;
            loaded_high_q   <= load & ~tod_set;
        end
    end

    always_ff @(posedge clk) begin
        loaded_second_q <= load_value[87:56];
    end

    // Correct the increment at accepted edges. The gate also opens in reset, so
    // that a simulator that sees no falling reset edge still resets inc_q.
    clk_gate u_inc_gate (
        .clk     (clk),
        .enable  (correct | ~rst_n),
        .test_en (test_en),
        .gclk    (inc_clk)
    );

    always_ff @(posedge inc_clk or negedge rst_n) begin
        if (!rst_n) begin
            inc_q <= INC_NOM;
        end else begin
            inc_q <= inc_corrected;
        end
    end

    tbase_pps u_pps (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_en        (test_en),
        .pps_in         (pps_in),
        .acc            (acc),
        .inc            (inc_q),
        .time_valid     (valid_q),
        .tod_set        (tod_set_pps),
        .tod_set_value  (tod_set_value),
        .pps_window     (pps_window),
        .pps_reacquire  (pps_reacquire),
        .gps_second     (gps_second),
        .gps_second_wr  (gps_second_wr),
        .load           (load),
        .load_value     (load_value),
        .acquire        (acquire),
        .correct        (correct),
        .inc_corrected  (inc_corrected),
        .second_pending (second_pending),
        .pps_rejects    (pps_rejects),
        .pps_accepts    (pps_accepts)
    );

    tbase_tick u_tick (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_en    (test_en),
        .tod        (acc[87:24]),
        .inc        (inc_q),
        .tick       (tick),
        .tick_copy  (capture_tick),
        .tick_count (tick_count),
        .tick_time  (tick_time),
        .tick_span  (tick_span)
    );

    assign tod        = acc[87:24];
    assign time_valid = valid_q;
    assign increment  = inc_q;

endmodule
