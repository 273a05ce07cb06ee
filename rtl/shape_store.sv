// Per-carrier state store
module shape_store #(
    parameter int                    WIDTH      = 103,
    parameter int                    FLAGS      = 3,
    parameter logic [FLAGS-1:0]      FLAG_RESET = '0
) (
    input  logic             core_clk,
    input  logic             rst_n,
    input  logic             test_en,
    input  logic             write,
    input  logic [2:0]       write_carrier,
    input  logic [WIDTH-1:0] write_data,
    input  logic [2:0]       read_carrier,
    output logic [WIDTH-1:0] read_data
);

    localparam int DATA = WIDTH - FLAGS;

    logic [7:0][WIDTH-1:0] bank;

    for (genvar c = 0; c < 8; c++) begin : g_bank
        logic             gclk;
        logic [FLAGS-1:0] flags_q;
        logic [DATA-1:0]  data_q;

        // keep the gate open in reset, so that the flags clear even without a reset edge
        clk_gate u_gate (
            .clk     (core_clk),
            .enable  (!rst_n || (write && write_carrier == 3'(c))),
            .test_en (test_en),
            .gclk    (gclk)
        );

        // flags hold control state and are reset
        always_ff @(posedge gclk or negedge rst_n) begin
            if (!rst_n) begin
                flags_q <= FLAG_RESET;
            end else begin
                flags_q <= write_data[WIDTH-1 -: FLAGS];
            end
        end

        always_ff @(posedge gclk) begin
            data_q <= write_data[DATA-1:0];
        end

        assign bank[c] = {flags_q, data_q};
    end

    assign read_data = bank[read_carrier];

endmodule
