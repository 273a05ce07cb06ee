// Lane output group
module lane_out (
    input  logic       clk,
    input  logic [7:0] beat,
    input  logic       txphase,
    output logic [7:0] lane_data,
    output logic       txclk
);

    logic [7:0] data_q;
    logic       txclk_q;

    // No reset, so that the nine flip-flops match in rise and fall. They clear
    // through beat and txphase, which are reset, while core_clk runs in reset.
    // Keep them: flat synthesis would otherwise merge the eight lanes' equal
    // txclk flip-flops into one, and each txclk pin must leave its own lane's leaf.
    (* keep *)
    always_ff @(posedge clk) begin
        data_q  <= beat;
        txclk_q <= txphase;
    end

    assign lane_data = data_q;
    assign txclk     = txclk_q;

endmodule
