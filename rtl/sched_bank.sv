// Scheduler stream banks
module sched_bank (
    input  logic        clk,
    input  logic        test_en,
    input  logic        rotate,
    input  logic        load_ts,
    input  logic [63:0] ts_value,
    input  logic        load_adj,
    input  logic [31:0] adj_value,
    output logic [63:0] ts,
    output logic [31:0] adj
);

    logic [63:0]      ts_first_q;
    logic [31:0]      adj_first_q;
    logic [6:0][63:0] ts_rest_q;
    logic [6:0][31:0] adj_rest_q;
    logic             ring_clk;
    logic             ts_clk;
    logic             adj_clk;

    // Entries 1 to 7 only shift, so their clock runs at a rotation alone and
    // they need no hold multiplexer. Entry 0 also takes the loads.
    clk_gate u_ring_gate (
        .clk     (clk),
        .enable  (rotate),
        .test_en (test_en),
        .gclk    (ring_clk)
    );

    clk_gate u_ts_gate (
        .clk     (clk),
        .enable  (rotate || load_ts),
        .test_en (test_en),
        .gclk    (ts_clk)
    );

    clk_gate u_adj_gate (
        .clk     (clk),
        .enable  (rotate || load_adj),
        .test_en (test_en),
        .gclk    (adj_clk)
    );

    // The banks rotate by one carrier at each computation, so entry 0 always
    // holds the carrier being computed and needs no read multiplexer.
    always_ff @(posedge ring_clk) begin
        ts_rest_q  <= {ts_first_q, ts_rest_q[6:1]};
        adj_rest_q <= {adj_first_q, adj_rest_q[6:1]};
    end

    always_ff @(posedge ts_clk) begin
        ts_first_q <= rotate ? ts_rest_q[0] : ts_value;
    end

    always_ff @(posedge adj_clk) begin
        adj_first_q <= rotate ? adj_rest_q[0] : adj_value;
    end

    assign ts  = ts_first_q;
    assign adj = adj_first_q;

endmodule
