// Frame buffer
module fbuf_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    // frame input
    input  logic [63:0] frame_data,
    input  logic        frame_valid,
    output logic        frame_ready,

    // time base
    input  logic [63:0] tod,
    input  logic        time_valid,

    // frame counts
    output logic [7:0]  frame_drop,
    output logic [7:0]  frame_admit,

    // engine dibit port
    input  logic        dib_req,
    input  logic [2:0]  dib_carrier,
    input  logic [11:0] dib_skip,
    output logic        dib_ack,
    output logic [1:0]  dib_value,
    output logic        dib_end,

    // scheduler descriptor port
    input  logic        desc_req,
    input  logic [2:0]  desc_carrier,
    output logic        desc_ack,
    output logic        desc_valid,
    output logic [63:0] desc_ts,
    output logic [7:0]  desc_present
);

    logic             head_valid;
    logic [63:0]      head_data;
    logic             admit_pop;
    logic             store_pop;
    logic             decide_busy;

    logic [7:0][11:0] queue_used;
    logic [7:0][11:0] queue_remaining;
    logic [7:0][11:0] queue_read;
    logic [7:0][11:0] queue_write;
    logic [7:0][2:0]  queue_count;
    logic [7:0][2:0]  queue_head;
    logic [7:0][20:0] queue_dibits;

    logic             commit;
    logic [2:0]       commit_carrier;
    logic [7:0]       commit_select;
    logic             commit_admit;
    logic             commit_new;
    logic [11:0]      commit_count;
    logic [2:0]       commit_slot;
    logic [11:0]      commit_write;
    logic [11:0]      commit_write_next;
    logic [20:0]      commit_dibits_next;
    logic [63:0]      timestamp;

    logic [11:0]      commit_used;
    logic [11:0]      commit_remaining;
    logic [2:0]       commit_queue_count;

    logic             port_busy;
    logic             take;
    logic [2:0]       take_carrier;
    logic [11:0]      take_used;
    logic [11:0]      take_remaining;
    logic [11:0]      take_read;
    logic [2:0]       take_count;
    logic [2:0]       take_head;
    logic             take_pending;
    logic             load;
    logic [11:0]      load_value;

    logic             store_idle;
    logic             store_consuming;
    logic             store_busy;
    logic [2:0]       store_carrier;
    logic [2:0]       store_slot;

    logic             engine_req;
    logic [10:0]      engine_addr;
    logic             admit_read_req;
    logic [10:0]      admit_read_addr;
    logic             store_read_req;
    logic [10:0]      store_read_addr;
    logic             writer_grant;
    logic             desc_read_req;
    logic [10:0]      desc_read_addr;
    logic             desc_grant;
    logic             write_req;
    logic [10:0]      write_addr;
    logic [31:0]      write_data;
    logic [3:0]       write_mask;
    logic             write_grant;

    logic [3:0]       sram_enable;
    logic [3:0]       sram_write;
    logic [3:0][8:0]  sram_addr;
    logic [31:0]      sram_wdata;
    logic [3:0]       sram_wmask;
    logic [3:0][31:0] rdata;

    fbuf_input u_input (
        .clk         (clk),
        .rst_n       (rst_n),
        .frame_data  (frame_data),
        .frame_valid (frame_valid),
        .frame_ready (frame_ready),
        .decide_busy (decide_busy),
        .pop         (admit_pop || store_pop),
        .head_valid  (head_valid),
        .head_data   (head_data)
    );

    fbuf_admit u_admit (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_en            (test_en),
        .head_valid         (head_valid),
        .head_data          (head_data),
        .pop                (admit_pop),
        .tod                (tod),
        .time_valid         (time_valid),
        .queue_used         (queue_used),
        .queue_remaining    (queue_remaining),
        .queue_count        (queue_count),
        .queue_head         (queue_head),
        .queue_dibits       (queue_dibits),
        .queue_write        (queue_write),
        .store_idle         (store_idle),
        .store_consuming    (store_consuming),
        .port_busy          (port_busy),
        .read_req           (admit_read_req),
        .read_addr          (admit_read_addr),
        .read_grant         (writer_grant),
        .rdata              (rdata),
        .busy               (decide_busy),
        .commit             (commit),
        .commit_carrier     (commit_carrier),
        .commit_select      (commit_select),
        .commit_admit       (commit_admit),
        .commit_new         (commit_new),
        .commit_count       (commit_count),
        .commit_slot        (commit_slot),
        .commit_write       (commit_write),
        .commit_write_next  (commit_write_next),
        .commit_dibits_next (commit_dibits_next),
        .commit_used        (commit_used),
        .commit_remaining   (commit_remaining),
        .commit_queue_count (commit_queue_count),
        .timestamp          (timestamp),
        .frame_drop         (frame_drop),
        .frame_admit        (frame_admit)
    );

    fbuf_store u_store (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_en            (test_en),
        .commit             (commit),
        .commit_carrier     (commit_carrier),
        .commit_admit       (commit_admit),
        .commit_new         (commit_new),
        .commit_count       (commit_count),
        .commit_slot        (commit_slot),
        .commit_write       (commit_write),
        .commit_dibits_next (commit_dibits_next[11:0]),
        .timestamp          (timestamp),
        .head_valid         (head_valid),
        .head_data          (head_data),
        .pop                (store_pop),
        .read_req           (store_read_req),
        .read_addr          (store_read_addr),
        .read_grant         (writer_grant),
        .rdata              (rdata),
        .write_req          (write_req),
        .write_addr         (write_addr),
        .write_data         (write_data),
        .write_mask         (write_mask),
        .write_grant        (write_grant),
        .idle               (store_idle),
        .consuming          (store_consuming),
        .busy_new           (store_busy),
        .busy_carrier       (store_carrier),
        .busy_slot          (store_slot)
    );

    fbuf_queue u_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_en          (test_en),
        .take             (take),
        .take_carrier     (take_carrier),
        .take_used        (take_used),
        .take_remaining   (take_remaining),
        .take_read        (take_read),
        .take_count       (take_count),
        .take_head        (take_head),
        .take_pending     (take_pending),
        .load             (load),
        .load_value       (load_value),
        .commit           (commit && commit_admit),
        .commit_select    (commit_select),
        .commit_used      (commit_used),
        .commit_remaining (commit_remaining),
        .commit_count     (commit_queue_count),
        .commit_write     (commit_write_next),
        .commit_dibits    (commit_dibits_next),
        .used             (queue_used),
        .remaining        (queue_remaining),
        .read_ptr         (queue_read),
        .write_ptr        (queue_write),
        .count            (queue_count),
        .head             (queue_head),
        .dibits           (queue_dibits)
    );

    fbuf_port u_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .dib_req         (dib_req),
        .dib_carrier     (dib_carrier),
        .dib_skip        (dib_skip),
        .dib_ack         (dib_ack),
        .dib_value       (dib_value),
        .dib_end         (dib_end),
        .queue_used      (queue_used),
        .queue_remaining (queue_remaining),
        .queue_read      (queue_read),
        .queue_count     (queue_count),
        .queue_head      (queue_head),
        .queue_dibits    (queue_dibits),
        .busy            (port_busy),
        .take            (take),
        .take_carrier    (take_carrier),
        .take_used       (take_used),
        .take_remaining  (take_remaining),
        .take_read       (take_read),
        .take_count      (take_count),
        .take_head       (take_head),
        .take_pending    (take_pending),
        .load            (load),
        .load_value      (load_value),
        .read_req        (engine_req),
        .read_addr       (engine_addr),
        .rdata           (rdata)
    );

    fbuf_desc u_desc (
        .clk           (clk),
        .rst_n         (rst_n),
        .desc_req      (desc_req),
        .desc_carrier  (desc_carrier),
        .desc_ack      (desc_ack),
        .desc_valid    (desc_valid),
        .desc_ts       (desc_ts),
        .queue_count   (queue_count),
        .queue_head    (queue_head),
        .store_busy    (store_busy),
        .store_carrier (store_carrier),
        .store_slot    (store_slot),
        .read_req      (desc_read_req),
        .read_addr     (desc_read_addr),
        .read_grant    (desc_grant),
        .rdata         (rdata)
    );

    // the admission and the store never read at the same time
    fbuf_arb u_arb (
        .engine_req   (engine_req),
        .engine_addr  (engine_addr),
        .writer_req   (admit_read_req || store_read_req),
        .writer_addr  (admit_read_req ? admit_read_addr : store_read_addr),
        .writer_grant (writer_grant),
        .desc_req     (desc_read_req),
        .desc_addr    (desc_read_addr),
        .desc_grant   (desc_grant),
        .write_req    (write_req),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .write_mask   (write_mask),
        .write_grant  (write_grant),
        .sram_enable  (sram_enable),
        .sram_write   (sram_write),
        .sram_addr    (sram_addr),
        .sram_wdata   (sram_wdata),
        .sram_wmask   (sram_wmask)
    );

    for (genvar c = 0; c < 8; c++) begin : g_present
        assign desc_present[c] = (queue_count[c] != 3'd0);
    end

    fbuf_sram u_fb0 (
        .clk     (clk),
        .test_en (test_en),
        .enable  (sram_enable[0]),
        .write   (sram_write[0]),
        .addr    (sram_addr[0]),
        .wdata   (sram_wdata),
        .wmask   (sram_wmask),
        .rdata   (rdata[0])
    );

    fbuf_sram u_fb1 (
        .clk     (clk),
        .test_en (test_en),
        .enable  (sram_enable[1]),
        .write   (sram_write[1]),
        .addr    (sram_addr[1]),
        .wdata   (sram_wdata),
        .wmask   (sram_wmask),
        .rdata   (rdata[1])
    );

    fbuf_sram u_fb2 (
        .clk     (clk),
        .test_en (test_en),
        .enable  (sram_enable[2]),
        .write   (sram_write[2]),
        .addr    (sram_addr[2]),
        .wdata   (sram_wdata),
        .wmask   (sram_wmask),
        .rdata   (rdata[2])
    );

    fbuf_sram u_fb3 (
        .clk     (clk),
        .test_en (test_en),
        .enable  (sram_enable[3]),
        .write   (sram_write[3]),
        .addr    (sram_addr[3]),
        .wdata   (sram_wdata),
        .wmask   (sram_wmask),
        .rdata   (rdata[3])
    );

endmodule
