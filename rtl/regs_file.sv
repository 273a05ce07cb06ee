// Register file
module regs_file
    import sla_pkg::PPS_WINDOW_RST;
#(
    parameter int CIC_ORDER = 4
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_en,

    // access from the ring node
    input  logic            acc_valid,
    input  logic            acc_write,
    input  logic [7:0]      acc_addr,
    input  logic [31:0]     acc_wdata,
    output logic [31:0]     acc_rdata,

    // fields
    output logic [7:0]      modulation,
    output logic [7:0][31:0] trim,
    output logic [7:0][31:0] nominal,
    output logic [7:0]      servo_kp,
    output logic [7:0]      servo_ki,
    output logic            capture_arm,
    output logic [2:0]      capture_carrier,
    output logic [31:0]     pps_window,
    output logic [3:0]      pps_reacquire,
    output logic [31:0]     gps_second,
    output logic            gps_second_wr,
    output logic            tod_set,
    output logic            tod_set_pps,
    output logic [63:0]     tod_set_value,

    // servo trim port
    input  logic [7:0]      servo_trim_wr,
    input  logic [31:0]     servo_trim_value,

    // scheduler's carrier
    input  logic [7:0]      offset_pick,
    input  logic [7:0]      trim_pick,
    output logic [31:0]     picked_offset,
    output logic [31:0]     picked_trim,

    // time base status
    input  logic [63:0]     tod,
    input  logic            time_valid,
    input  logic            second_pending,
    input  logic [7:0]      pps_rejects,
    input  logic [7:0]      pps_accepts,
    input  logic [31:0]     increment,

    // carrier status
    input  logic [7:0]      frame_drop,
    input  logic [7:0]      frame_admit,
    input  logic [7:0][1:0] carrier_state,
    input  logic [7:0]      carrier_cqpsk,

    // capture status
    input  logic            capture_busy,
    input  logic            capture_done,
    input  logic [2:0]      capture_last_carrier,
    input  logic [3:0]      capture_flags,
    input  logic            capture_arm_ignored,
    input  logic [31:0]     capture_delay,
    input  logic [31:0]     capture_error,
    input  logic [31:0]     capture_lag
);

    localparam logic [7:0] ADDR_ID              = 8'h00;
    localparam logic [7:0] ADDR_MODULATION      = 8'h01;
    localparam logic [7:0] ADDR_PPS_WINDOW      = 8'h02;
    localparam logic [7:0] ADDR_PPS_REACQUIRE   = 8'h03;
    localparam logic [7:0] ADDR_GPS_SECOND      = 8'h04;
    localparam logic [7:0] ADDR_TIME_STATUS     = 8'h05;
    localparam logic [7:0] ADDR_TOD_SECONDS     = 8'h06;
    localparam logic [7:0] ADDR_TOD_FRACTION    = 8'h07;
    localparam logic [7:0] ADDR_INCREMENT       = 8'h08;
    localparam logic [7:0] ADDR_SERVO_GAIN      = 8'h09;
    localparam logic [7:0] ADDR_CAPTURE_CONTROL = 8'h0A;
    localparam logic [7:0] ADDR_CAPTURE_STATUS  = 8'h0B;
    localparam logic [7:0] ADDR_CAPTURE_DELAY   = 8'h0C;
    localparam logic [7:0] ADDR_CAPTURE_ERROR   = 8'h0D;
    localparam logic [7:0] ADDR_CAPTURE_LAG     = 8'h0E;
    localparam logic [4:0] BANK_OFFSET          = 5'h02;
    localparam logic [4:0] BANK_TRIM            = 5'h03;
    localparam logic [4:0] BANK_NOMINAL         = 5'h04;
    localparam logic [4:0] BANK_STATUS          = 5'h05;

    localparam logic [31:0] ID_VALUE = 32'h5C1A_0000 | 32'(CIC_ORDER);

    logic       write;
    logic       read;
    logic [2:0] carrier;
    logic [4:0] bank;

    assign write   = acc_valid & acc_write;
    assign read    = acc_valid & ~acc_write;
    assign carrier = acc_addr[2:0];
    assign bank    = acc_addr[7:3];

    // single-word registers
    logic [7:0]  modulation_q;
    logic [3:0]  reacquire_q;
    logic [7:0]  gain_ki_q;
    logic [7:0]  gain_kp_q;
    logic        gps_second_wr_q;
    logic        tod_set_q;
    logic        tod_set_pps_q;
    logic        capture_arm_q;
    logic [2:0]  capture_carrier_q;
    logic [31:0] tod_seconds_wr;
    logic [31:0] tod_fraction_wr;
    logic [31:0] tod_fraction_latch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            modulation_q      <= 8'd0;
            reacquire_q       <= 4'd3;
            gain_ki_q         <= 8'd128;
            gain_kp_q         <= 8'd0;
            gps_second_wr_q   <= 1'b0;
            capture_arm_q     <= 1'b0;
            capture_carrier_q <= 3'd0;
        end else begin
            if (write && acc_addr == ADDR_MODULATION) begin
                modulation_q <= acc_wdata[7:0];
            end

            if (write && acc_addr == ADDR_PPS_REACQUIRE) begin
                reacquire_q <= acc_wdata[3:0];
            end

            if (write && acc_addr == ADDR_SERVO_GAIN) begin
                gain_ki_q <= acc_wdata[7:0];
                gain_kp_q <= acc_wdata[15:8];
            end

            gps_second_wr_q <= write && acc_addr == ADDR_GPS_SECOND;
            capture_arm_q   <= write && acc_addr == ADDR_CAPTURE_CONTROL && acc_wdata[8];

            if (write && acc_addr == ADDR_CAPTURE_CONTROL && acc_wdata[8]) begin
                capture_carrier_q <= acc_wdata[2:0];
            end
        end
    end

    // The 1PPS prediction takes its own copy of the time-set pulse, away from the
    // buffer tree of tod_set_q to the accumulator. Both are kept, because flat
    // synthesis would otherwise merge the two equal flip-flops into one.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tod_set_q     <= 1'b0;
            tod_set_pps_q <= 1'b0;
        end else begin
            tod_set_q     <= write && acc_addr == ADDR_TOD_FRACTION;
            tod_set_pps_q <= write && acc_addr == ADDR_TOD_FRACTION;
        end
    end

    regs_word #(.RESET(PPS_WINDOW_RST)) u_pps_window (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (test_en),
        .load    (write && acc_addr == ADDR_PPS_WINDOW),
        .d       (acc_wdata),
        .q       (pps_window)
    );

    regs_word u_gps_second (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (test_en),
        .load    (write && acc_addr == ADDR_GPS_SECOND),
        .d       (acc_wdata),
        .q       (gps_second)
    );

    regs_word u_tod_seconds (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (test_en),
        .load    (write && acc_addr == ADDR_TOD_SECONDS),
        .d       (acc_wdata),
        .q       (tod_seconds_wr)
    );

    regs_word u_tod_fraction (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (test_en),
        .load    (write && acc_addr == ADDR_TOD_FRACTION),
        .d       (acc_wdata),
        .q       (tod_fraction_wr)
    );

    // A read of TOD_SECONDS latches the fraction of the same cycle.
    regs_word u_tod_latch (
        .clk     (clk),
        .rst_n   (rst_n),
        .test_en (test_en),
        .load    (read && acc_addr == ADDR_TOD_SECONDS),
        .d       (tod[31:0]),
        .q       (tod_fraction_latch)
    );

    // per-carrier banks
    logic [7:0][31:0] offset;
    logic [7:0]       offset_hit;
    logic [7:0]       servo_hit;
    logic [7:0]       ring_trim_hit;

    for (genvar c = 0; c < 8; c++) begin : g_carrier
        assign offset_hit[c]    = write && bank == BANK_OFFSET && carrier == 3'(c);
        assign ring_trim_hit[c] = write && bank == BANK_TRIM && carrier == 3'(c);
        assign servo_hit[c]     = servo_trim_wr[c];

        regs_word u_offset (
            .clk     (clk),
            .rst_n   (rst_n),
            .test_en (test_en),
            .load    (offset_hit[c]),
            .d       (acc_wdata),
            .q       (offset[c])
        );

        // A ring write wins over a servo update of the same trim.
        regs_word u_trim (
            .clk     (clk),
            .rst_n   (rst_n),
            .test_en (test_en),
            .load    (ring_trim_hit[c] | servo_hit[c]),
            .d       (ring_trim_hit[c] ? acc_wdata : servo_trim_value),
            .q       (trim[c])
        );

        regs_word u_nominal (
            .clk     (clk),
            .rst_n   (rst_n),
            .test_en (test_en),
            .load    (write && bank == BANK_NOMINAL && carrier == 3'(c)),
            .d       (acc_wdata),
            .q       (nominal[c])
        );
    end

    // scheduler's offset and trim
    logic [31:0] offset_select;
    logic [31:0] trim_select;
    logic [31:0] picked_offset_q;
    logic [31:0] picked_trim_q;

    always_comb begin
        offset_select = 32'd0;
        trim_select   = 32'd0;
        for (int c = 0; c < 8; c++) begin
            offset_select = offset_select | ({32{offset_pick[c]}} & offset[c]);
            trim_select   = trim_select | ({32{trim_pick[c]}} & trim[c]);
        end
    end

    // Each register takes the value that the picked word takes at the same edge,
    // a ring or servo write included, so it equals a direct select whenever the
    // one-hot pick has held for a cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            picked_offset_q <= 32'd0;
            picked_trim_q   <= 32'd0;
        end else begin
            if (|(offset_pick & offset_hit)) begin
                picked_offset_q <= acc_wdata;
            end else begin
                picked_offset_q <= offset_select;
            end

            if (|(trim_pick & ring_trim_hit)) begin
                picked_trim_q <= acc_wdata;
            end else if (|(trim_pick & servo_hit)) begin
                picked_trim_q <= servo_trim_value;
            end else begin
                picked_trim_q <= trim_select;
            end
        end
    end

    // frame counts, saturating; a pulse in the cycle of a clear is kept
    logic [7:0][7:0] drop_count_q;
    logic [7:0][7:0] admit_count_q;
    logic [7:0]      count_clear;

    for (genvar c = 0; c < 8; c++) begin : g_count
        assign count_clear[c] = write && bank == BANK_STATUS && carrier == 3'(c);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                drop_count_q[c]  <= 8'd0;
                admit_count_q[c] <= 8'd0;
            end else begin
                if (count_clear[c]) begin
                    drop_count_q[c] <= {7'd0, frame_drop[c]};
                end else if (frame_drop[c] && drop_count_q[c] != 8'd255) begin
                    drop_count_q[c] <= drop_count_q[c] + 8'd1;
                end

                if (count_clear[c]) begin
                    admit_count_q[c] <= {7'd0, frame_admit[c]};
                end else if (frame_admit[c] && admit_count_q[c] != 8'd255) begin
                    admit_count_q[c] <= admit_count_q[c] + 8'd1;
                end
            end
        end
    end

    // sticky capture flags, cleared by a read; an event in the read cycle is kept
    logic trim_lost;
    logic arm_ignored_q;
    logic lost_flag_q;
    logic status_read;

    assign trim_lost   = |(servo_hit & ring_trim_hit);
    assign status_read = read && acc_addr == ADDR_CAPTURE_STATUS;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_ignored_q <= 1'b0;
            lost_flag_q   <= 1'b0;
        end else begin
            if (capture_arm_ignored) begin
                arm_ignored_q <= 1'b1;
            end else if (status_read) begin
                arm_ignored_q <= 1'b0;
            end

            if (trim_lost) begin
                lost_flag_q <= 1'b1;
            end else if (status_read) begin
                lost_flag_q <= 1'b0;
            end
        end
    end

    // read data
    always_comb begin
        acc_rdata = 32'd0;
        case (bank)
            5'h00: begin
                case (acc_addr[2:0])
                    ADDR_ID[2:0]:            acc_rdata = ID_VALUE;
                    ADDR_MODULATION[2:0]:    acc_rdata = {24'd0, modulation_q};
                    ADDR_PPS_WINDOW[2:0]:    acc_rdata = pps_window;
                    ADDR_PPS_REACQUIRE[2:0]: acc_rdata = {28'd0, reacquire_q};
                    ADDR_GPS_SECOND[2:0]:    acc_rdata = gps_second;
                    ADDR_TIME_STATUS[2:0]:   acc_rdata = {8'd0, pps_accepts, pps_rejects, 6'd0, second_pending, time_valid};
                    ADDR_TOD_SECONDS[2:0]:   acc_rdata = tod[63:32];
                    default:                 acc_rdata = tod_fraction_latch;
                endcase
            end
            5'h01: begin
                case (acc_addr[2:0])
                    ADDR_INCREMENT[2:0]:       acc_rdata = increment;
                    ADDR_SERVO_GAIN[2:0]:      acc_rdata = {16'd0, gain_kp_q, gain_ki_q};
                    ADDR_CAPTURE_CONTROL[2:0]: acc_rdata = {22'd0, capture_done, capture_busy, 5'd0, capture_last_carrier};
                    ADDR_CAPTURE_STATUS[2:0]:  acc_rdata = {26'd0, lost_flag_q, arm_ignored_q, capture_flags};
                    ADDR_CAPTURE_DELAY[2:0]:   acc_rdata = capture_delay;
                    ADDR_CAPTURE_ERROR[2:0]:   acc_rdata = capture_error;
                    ADDR_CAPTURE_LAG[2:0]:     acc_rdata = capture_lag;
                    default:                   acc_rdata = 32'd0;
                endcase
            end
            BANK_OFFSET:  acc_rdata = offset[carrier];
            BANK_TRIM:    acc_rdata = trim[carrier];
            BANK_NOMINAL: acc_rdata = nominal[carrier];
            BANK_STATUS:  acc_rdata = {8'd0, admit_count_q[carrier], drop_count_q[carrier], 5'd0, carrier_cqpsk[carrier], carrier_state[carrier]};
            default:      acc_rdata = 32'd0;
        endcase
    end

    assign modulation      = modulation_q;
    assign servo_kp        = gain_kp_q;
    assign servo_ki        = gain_ki_q;
    assign capture_arm     = capture_arm_q;
    assign capture_carrier = capture_carrier_q;
    assign pps_reacquire   = reacquire_q;
    assign gps_second_wr   = gps_second_wr_q;
    assign tod_set         = tod_set_q;
    assign tod_set_pps     = tod_set_pps_q;
    assign tod_set_value   = {tod_seconds_wr, tod_fraction_wr};
    assign picked_offset   = picked_offset_q;
    assign picked_trim     = picked_trim_q;

endmodule
