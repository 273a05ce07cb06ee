// cleburne-sla top
module cleburne_sla #(
    parameter int CIC_ORDER = 3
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
    // scan_in reaches the chains only when they are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    // test enable and scan
    logic test_en;

    assign test_en  = scan_en | test_mode;
    assign scan_out = 8'd0;

    // reset synchronizers
    logic core_rst_n_sync;
    logic fb_rst_n_sync;
    logic ring_rst_n_sync;

    rst_sync u_core_rst (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n_sync)
    );

    rst_sync u_fb_rst (
        .clk        (fb_clk),
        .rst_n      (fb_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (fb_rst_n_sync)
    );

    rst_sync u_ring_rst (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (ring_rst_n_sync)
    );

    // time base
    logic [63:0] tod;
    logic        time_valid;
    logic        second_pending;
    logic [7:0]  pps_rejects;
    logic [7:0]  pps_accepts;
    logic [31:0] increment;
    logic        tick;
    logic        capture_tick;
    logic [11:0] tick_count;
    logic [63:0] tick_time;
    logic [31:0] tick_span;

    // register fields
    logic [7:0]       modulation;
    logic [7:0][31:0] trim;
    logic [7:0]       offset_pick;
    logic [7:0]       trim_pick;
    logic [31:0]      picked_offset;
    logic [31:0]      picked_trim;
    logic [7:0][31:0] nominal;
    logic [7:0]       servo_kp;
    logic [7:0]       servo_ki;
    logic             capture_arm;
    logic [2:0]       capture_carrier;
    logic [31:0]      pps_window;
    logic [3:0]       pps_reacquire;
    logic [31:0]      gps_second;
    logic             gps_second_wr;
    logic             tod_set;
    logic             tod_set_pps;
    logic [63:0]      tod_set_value;
    logic [7:0]       servo_trim_wr;
    logic [31:0]      servo_trim_value;

    // register access from the ring
    logic        acc_valid;
    logic        acc_write;
    logic [7:0]  acc_addr;
    logic [31:0] acc_wdata;
    logic [31:0] acc_rdata;

    // frame buffer and scheduler status
    logic [7:0]      frame_drop;
    logic [7:0]      frame_admit;
    logic [7:0][1:0] carrier_state;
    logic [7:0]      carrier_cqpsk;

    // descriptor port
    logic        desc_req;
    logic [2:0]  desc_carrier;
    logic        desc_ack;
    logic        desc_valid;
    logic [63:0] desc_ts;
    logic [7:0]  desc_present;

    // engine command
    logic        eng_cmd;
    logic [2:0]  eng_carrier;
    logic [1:0]  eng_op;
    logic [23:0] eng_index;
    logic [15:0] eng_frac;
    logic        eng_cqpsk;
    logic        eng_end;
    logic [2:0]  eng_end_carrier;

    // dibit port
    logic        dib_req;
    logic [2:0]  dib_carrier;
    logic [11:0] dib_skip;
    logic        dib_ack;
    logic [1:0]  dib_value;
    logic        dib_end;

    // lane input samples and txclk phase
    logic [7:0]  lane_load;
    logic [15:0] lane_in_i;
    logic [15:0] lane_in_q;
    logic        txphase;

    // feedback samples
    logic        fb_sample_valid;
    logic [31:0] fb_sample;
    logic        fb_in_reset;

    // capture status
    logic        capture_busy;
    logic        capture_done;
    logic [2:0]  capture_last_carrier;
    logic [3:0]  capture_flags;
    logic        capture_arm_ignored;
    logic [31:0] capture_delay;
    logic [31:0] capture_error;
    logic [31:0] capture_lag;

    tbase_top u_tbase (
        .clk            (core_clk),
        .rst_n          (core_rst_n_sync),
        .test_en        (test_en),
        .pps_in         (pps_in),
        .pps_window     (pps_window),
        .pps_reacquire  (pps_reacquire),
        .gps_second     (gps_second),
        .gps_second_wr  (gps_second_wr),
        .tod_set        (tod_set),
        .tod_set_pps    (tod_set_pps),
        .tod_set_value  (tod_set_value),
        .tod            (tod),
        .time_valid     (time_valid),
        .second_pending (second_pending),
        .pps_rejects    (pps_rejects),
        .pps_accepts    (pps_accepts),
        .increment      (increment),
        .tick           (tick),
        .capture_tick   (capture_tick),
        .tick_count     (tick_count),
        .tick_time      (tick_time),
        .tick_span      (tick_span)
    );

    ring_node u_ring (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n_sync),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n_sync),
        .test_en    (test_en),
        .acc_valid  (acc_valid),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_wdata  (acc_wdata),
        .acc_rdata  (acc_rdata)
    );

    regs_file #(.CIC_ORDER(CIC_ORDER)) u_regs (
        .clk                  (core_clk),
        .rst_n                (core_rst_n_sync),
        .test_en              (test_en),
        .acc_valid            (acc_valid),
        .acc_write            (acc_write),
        .acc_addr             (acc_addr),
        .acc_wdata            (acc_wdata),
        .acc_rdata            (acc_rdata),
        .modulation           (modulation),
        .trim                 (trim),
        .nominal              (nominal),
        .servo_kp             (servo_kp),
        .servo_ki             (servo_ki),
        .capture_arm          (capture_arm),
        .capture_carrier      (capture_carrier),
        .pps_window           (pps_window),
        .pps_reacquire        (pps_reacquire),
        .gps_second           (gps_second),
        .gps_second_wr        (gps_second_wr),
        .tod_set              (tod_set),
        .tod_set_pps          (tod_set_pps),
        .tod_set_value        (tod_set_value),
        .servo_trim_wr        (servo_trim_wr),
        .servo_trim_value     (servo_trim_value),
        .offset_pick          (offset_pick),
        .trim_pick            (trim_pick),
        .picked_offset        (picked_offset),
        .picked_trim          (picked_trim),
        .tod                  (tod),
        .time_valid           (time_valid),
        .second_pending       (second_pending),
        .pps_rejects          (pps_rejects),
        .pps_accepts          (pps_accepts),
        .increment            (increment),
        .frame_drop           (frame_drop),
        .frame_admit          (frame_admit),
        .carrier_state        (carrier_state),
        .carrier_cqpsk        (carrier_cqpsk),
        .capture_busy         (capture_busy),
        .capture_done         (capture_done),
        .capture_last_carrier (capture_last_carrier),
        .capture_flags        (capture_flags),
        .capture_arm_ignored  (capture_arm_ignored),
        .capture_delay        (capture_delay),
        .capture_error        (capture_error),
        .capture_lag          (capture_lag)
    );

    thru_bus u_thru (
        .clk       (core_clk),
        .rst_n     (core_rst_n_sync),
        .in_data   (thru_in_data),
        .in_valid  (thru_in_valid),
        .out_data  (thru_out_data),
        .out_valid (thru_out_valid)
    );

    fbcap_top u_fbcap (
        .fb_clk          (fb_clk),
        .fb_rst_n        (fb_rst_n_sync),
        .fb_data         (fb_data),
        .fb_valid        (fb_valid),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n_sync),
        .test_en         (test_en),
        .fb_sample_valid (fb_sample_valid),
        .fb_sample       (fb_sample),
        .fb_in_reset     (fb_in_reset)
    );

    fbuf_top u_fbuf (
        .clk          (core_clk),
        .rst_n        (core_rst_n_sync),
        .test_en      (test_en),
        .frame_data   (frame_data),
        .frame_valid  (frame_valid),
        .frame_ready  (frame_ready),
        .tod          (tod),
        .time_valid   (time_valid),
        .frame_drop   (frame_drop),
        .frame_admit  (frame_admit),
        .desc_req     (desc_req),
        .desc_carrier (desc_carrier),
        .desc_ack     (desc_ack),
        .desc_valid   (desc_valid),
        .desc_ts      (desc_ts),
        .desc_present (desc_present),
        .dib_req      (dib_req),
        .dib_carrier  (dib_carrier),
        .dib_skip     (dib_skip),
        .dib_ack      (dib_ack),
        .dib_value    (dib_value),
        .dib_end      (dib_end)
    );

    sched_top #(.CIC_ORDER(CIC_ORDER)) u_sched (
        .clk             (core_clk),
        .rst_n           (core_rst_n_sync),
        .test_en         (test_en),
        .tick_count      (tick_count),
        .tick_time       (tick_time),
        .tick_span       (tick_span),
        .modulation      (modulation),
        .offset_pick     (offset_pick),
        .trim_pick       (trim_pick),
        .picked_offset   (picked_offset),
        .picked_trim     (picked_trim),
        .desc_req        (desc_req),
        .desc_carrier    (desc_carrier),
        .desc_ack        (desc_ack),
        .desc_valid      (desc_valid),
        .desc_ts         (desc_ts),
        .desc_present    (desc_present),
        .eng_cmd         (eng_cmd),
        .eng_carrier     (eng_carrier),
        .eng_op          (eng_op),
        .eng_index       (eng_index),
        .eng_frac        (eng_frac),
        .eng_cqpsk       (eng_cqpsk),
        .eng_end         (eng_end),
        .eng_end_carrier (eng_end_carrier),
        .carrier_state   (carrier_state),
        .carrier_cqpsk   (carrier_cqpsk)
    );

    shape_top u_shape (
        .core_clk        (core_clk),
        .rst_n           (core_rst_n_sync),
        .test_en         (test_en),
        .eng_cmd         (eng_cmd),
        .eng_carrier     (eng_carrier),
        .eng_op          (eng_op),
        .eng_index       (eng_index),
        .eng_frac        (eng_frac),
        .eng_cqpsk       (eng_cqpsk),
        .eng_end         (eng_end),
        .eng_end_carrier (eng_end_carrier),
        .dib_req         (dib_req),
        .dib_carrier     (dib_carrier),
        .dib_skip        (dib_skip),
        .dib_ack         (dib_ack),
        .dib_value       (dib_value),
        .dib_end         (dib_end),
        .lane_load       (lane_load),
        .lane_in_i       (lane_in_i),
        .lane_in_q       (lane_in_q)
    );

    clk_txphase u_txphase (
        .clk     (core_clk),
        .rst_n   (core_rst_n_sync),
        .txphase (txphase)
    );

    // carrier lanes
    for (genvar n = 0; n < 8; n++) begin : g_lane
        lane_top #(.CIC_ORDER(CIC_ORDER)) u_lane (
            .clk        (core_clk),
            .rst_n      (core_rst_n_sync),
            .test_en    (test_en),
            .tick       (tick),
            .tick_count (tick_count),
            .lane_load  (lane_load[n]),
            .lane_in_i  (lane_in_i),
            .lane_in_q  (lane_in_q),
            .txphase    (txphase),
            .lane_data  (lane_data[8*n+7:8*n]),
            .txclk      (txclk[n])
        );
    end

    corr_top #(.CIC_ORDER(CIC_ORDER)) u_corr (
        .clk                  (core_clk),
        .rst_n                (core_rst_n_sync),
        .test_en              (test_en),
        .tick                 (capture_tick),
        .capture_arm          (capture_arm),
        .capture_carrier      (capture_carrier),
        .nominal              (nominal),
        .trim                 (trim),
        .servo_kp             (servo_kp),
        .servo_ki             (servo_ki),
        .lane_load            (lane_load),
        .lane_in_i            (lane_in_i),
        .lane_in_q            (lane_in_q),
        .fb_sample_valid      (fb_sample_valid),
        .fb_sample            (fb_sample),
        .fb_in_reset          (fb_in_reset),
        .servo_trim_wr        (servo_trim_wr),
        .servo_trim_value     (servo_trim_value),
        .capture_busy         (capture_busy),
        .capture_done         (capture_done),
        .capture_last_carrier (capture_last_carrier),
        .capture_flags        (capture_flags),
        .capture_arm_ignored  (capture_arm_ignored),
        .capture_delay        (capture_delay),
        .capture_error        (capture_error),
        .capture_lag          (capture_lag)
    );

endmodule
