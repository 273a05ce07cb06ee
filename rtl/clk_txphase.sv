// Lane clock phase
module clk_txphase (
    input  logic clk,
    input  logic rst_n,
    output logic txphase
);

    logic phase_q;

    // Toggle from zero so that every lane's txclk_q copy first rises on beat 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= 1'b0;
        end else begin
            phase_q <= ~phase_q;
        end
    end

    assign txphase = phase_q;

endmodule
