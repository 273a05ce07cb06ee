// Shared constants
package sla_pkg;

    // timing
    localparam int TICK_CYCLES   = 2160;
    localparam int SLOT_CYCLES   = 256;
    localparam int LANE_LATENCY  = 22;
    localparam int PPS_LATENCY   = 3;
    localparam int RING_DELAY    = 12;
    localparam logic [4:0] RING_NODE_ID = 5'h0A;

    // time base
    localparam logic [31:0] INC_NOM        = 32'd868749928;
    localparam logic [31:0] PPS_WINDOW_RST = 32'h0000_A7C6;
    localparam logic [31:0] ADJ_SLEW       = 32'd1747;

    // frame admission, 2^-32 s
    localparam logic [31:0] AHEAD_LIMIT    = 32'd3435973837;
    localparam logic [31:0] SYMBOL_UNITS   = 32'd894785;
    localparam int          STORE_DIBITS   = 3840;

    // shaping filter, raised cosine 0.2, Kaiser 4, 57 taps
    localparam int SHAPE_TAPS = 57;
    localparam logic signed [11:0] SHAPE_H [0:56] = '{
        -12'sd5,   -12'sd7,   -12'sd7,   -12'sd5,   12'sd0,    12'sd8,    12'sd18,   12'sd29,
         12'sd38,   12'sd42,   12'sd38,   12'sd25,   12'sd0,   -12'sd34,  -12'sd74,  -12'sd113,
        -12'sd143, -12'sd155, -12'sd138, -12'sd88,   12'sd0,    12'sd124,  12'sd277,  12'sd448,
         12'sd622,  12'sd782,  12'sd910,  12'sd993,  12'sd1022, 12'sd993,  12'sd910,  12'sd782,
         12'sd622,  12'sd448,  12'sd277,  12'sd124,  12'sd0,   -12'sd88,  -12'sd138, -12'sd155,
        -12'sd143, -12'sd113, -12'sd74,  -12'sd34,   12'sd0,    12'sd25,   12'sd38,   12'sd42,
         12'sd38,   12'sd29,   12'sd18,   12'sd8,    12'sd0,   -12'sd5,   -12'sd7,   -12'sd7,
        -12'sd5
    };

    // CQPSK constellation, 256 e^(j phi pi/4)
    localparam logic signed [9:0] CQPSK_A [0:7] = '{
        10'sd256, 10'sd181, 10'sd0, -10'sd181, -10'sd256, -10'sd181, 10'sd0, 10'sd181
    };

    // compensation filter, Q13, and CIC output shift, by CIC order
    function automatic logic signed [15:0] comp_coeff(input int order, input int tap);
        case (order)
            3: case (tap) 0: return 16'sd21487; 1: return -16'sd4013; 2: return 16'sd706;  default: return -16'sd73;  endcase
            4: case (tap) 0: return 16'sd23214; 1: return -16'sd5580; 2: return 16'sd1070; default: return -16'sd115; endcase
            default: case (tap) 0: return 16'sd25102; 1: return -16'sd7262; 2: return 16'sd1497; default: return -16'sd166; endcase
        endcase
    endfunction

    function automatic int cic_shift(input int order);
        case (order)
            3: return 19;
            4: return 28;
            default: return 37;
        endcase
    endfunction

    // group delay and lane delay, 2^-32 s
    function automatic logic [31:0] group_delay(input int order);
        case (order)
            3: return 32'd3635892;
            4: return 32'd3691712;
            default: return 32'd3747533;
        endcase
    endfunction

    function automatic logic [31:0] lane_delay(input int order);
        case (order)
            3: return 32'd504145;
            4: return 32'd559965;
            default: return 32'd615786;
        endcase
    endfunction

endpackage
