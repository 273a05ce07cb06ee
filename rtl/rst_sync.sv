// Reset synchronizer
module rst_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic [1:0] stage_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q <= 2'b00;
        end else begin
            stage_q <= {stage_q[0], 1'b1};
        end
    end

    // Bypass in test mode so the reset pin reaches every flip-flop directly
    assign rst_n_sync = test_mode ? rst_n : stage_q[1];

endmodule
