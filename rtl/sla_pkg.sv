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

    function automatic logic signed [11:0] shape_coeff(input logic [5:0] tap);
        case (tap)
            6'd0: return -12'sd5;
            6'd1: return -12'sd7;
            6'd2: return -12'sd7;
            6'd3: return -12'sd5;
            6'd4: return 12'sd0;
            6'd5: return 12'sd8;
            6'd6: return 12'sd18;
            6'd7: return 12'sd29;
            6'd8: return 12'sd38;
            6'd9: return 12'sd42;
            6'd10: return 12'sd38;
            6'd11: return 12'sd25;
            6'd12: return 12'sd0;
            6'd13: return -12'sd34;
            6'd14: return -12'sd74;
            6'd15: return -12'sd113;
            6'd16: return -12'sd143;
            6'd17: return -12'sd155;
            6'd18: return -12'sd138;
            6'd19: return -12'sd88;
            6'd20: return 12'sd0;
            6'd21: return 12'sd124;
            6'd22: return 12'sd277;
            6'd23: return 12'sd448;
            6'd24: return 12'sd622;
            6'd25: return 12'sd782;
            6'd26: return 12'sd910;
            6'd27: return 12'sd993;
            6'd28: return 12'sd1022;
            6'd29: return 12'sd993;
            6'd30: return 12'sd910;
            6'd31: return 12'sd782;
            6'd32: return 12'sd622;
            6'd33: return 12'sd448;
            6'd34: return 12'sd277;
            6'd35: return 12'sd124;
            6'd36: return 12'sd0;
            6'd37: return -12'sd88;
            6'd38: return -12'sd138;
            6'd39: return -12'sd155;
            6'd40: return -12'sd143;
            6'd41: return -12'sd113;
            6'd42: return -12'sd74;
            6'd43: return -12'sd34;
            6'd44: return 12'sd0;
            6'd45: return 12'sd25;
            6'd46: return 12'sd38;
            6'd47: return 12'sd42;
            6'd48: return 12'sd38;
            6'd49: return 12'sd29;
            6'd50: return 12'sd18;
            6'd51: return 12'sd8;
            6'd52: return 12'sd0;
            6'd53: return -12'sd5;
            6'd54: return -12'sd7;
            6'd55: return -12'sd7;
            6'd56: return -12'sd5;
            default: return 12'sd0;
        endcase
    endfunction

    // CQPSK constellation, 256 e^(j phi pi/4)
    function automatic logic signed [9:0] cqpsk_amplitude(input logic [2:0] phase);
        case (phase)
            3'd0: return 10'sd256;
            3'd1: return 10'sd181;
            3'd2: return 10'sd0;
            3'd3: return -10'sd181;
            3'd4: return -10'sd256;
            3'd5: return -10'sd181;
            3'd6: return 10'sd0;
            default: return 10'sd181;
        endcase
    endfunction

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
