// Through bus, two stages
module thru_bus (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [143:0] in_data,
    input  logic         in_valid,
    output logic [143:0] out_data,
    output logic         out_valid
);

    logic [144:0] stage_a_q;
    logic [144:0] stage_b_q;

    // data bits carry no reset
    always_ff @(posedge clk) begin
        stage_a_q[143:0] <= in_data;
        stage_b_q[143:0] <= stage_a_q[143:0];
    end

    // valid bits are cleared by the core reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_a_q[144] <= 1'b0;
            stage_b_q[144] <= 1'b0;
        end else begin
            stage_a_q[144] <= in_valid;
            stage_b_q[144] <= stage_a_q[144];
        end
    end

    assign out_data  = stage_b_q[143:0];
    assign out_valid = stage_b_q[144];

endmodule
