// Synchronizer model with random settling
module clk_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [1:0][WIDTH-1:0] stage_q;
    logic [WIDTH-1:0]      late_q;

    // A changed input is taken one edge late at random, as a first stage that
    // settles to its old value would take it, but never two edges late.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q <= '0;
            late_q  <= '0;
        end else begin
            for (int i = 0; i < WIDTH; i++) begin
                if (d[i] != stage_q[0][i] && !late_q[i] && $urandom_range(0, 1) == 1) begin
                    late_q[i] <= 1'b1;
                end else begin
                    stage_q[0][i] <= d[i];
                    late_q[i]     <= 1'b0;
                end
            end
            stage_q[1] <= stage_q[0];
        end
    end

    assign q = stage_q[1];

endmodule
