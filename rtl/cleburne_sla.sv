// cleburne-sla top
module cleburne_sla #(
    parameter int CIC_ORDER = 4
) (
    // core clock and reset
    input  logic         core_clk,
    input  logic         core_rst_n,

    // frame input
    input  logic [63:0]  frame_data,
    input  logic         frame_valid,
    output logic         frame_ready,

    // register ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic [7:0]   ring_in,
    output logic [7:0]   ring_out,

    // GPS second pulse
    input  logic         pps_in,

    // through bus
    input  logic [143:0] thru_in_data,
    input  logic         thru_in_valid,
    output logic [143:0] thru_out_data,
    output logic         thru_out_valid,

    // carrier lanes
    output logic [63:0]  lane_data,
    output logic [7:0]   txclk,

    // feedback lane
    input  logic         fb_clk,
    input  logic         fb_rst_n,
    input  logic [7:0]   fb_data,
    input  logic         fb_valid,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);
endmodule
