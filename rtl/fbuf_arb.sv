// Frame buffer SRAM port arbiter
module fbuf_arb (
    // engine read, highest priority
    input  logic             engine_req,
    input  logic [10:0]      engine_addr,

    // writer reads of tail words and descriptors
    input  logic             writer_req,
    input  logic [10:0]      writer_addr,
    output logic             writer_grant,

    // scheduler descriptor reads
    input  logic             desc_req,
    input  logic [10:0]      desc_addr,
    output logic             desc_grant,

    // frame writes, lowest priority
    input  logic             write_req,
    input  logic [10:0]      write_addr,
    input  logic [31:0]      write_data,
    input  logic [3:0]       write_mask,
    output logic             write_grant,

    // the four SRAM ports
    output logic [3:0]       sram_enable,
    output logic [3:0]       sram_write,
    output logic [3:0][8:0]  sram_addr,
    output logic [31:0]      sram_wdata,
    output logic [3:0]       sram_wmask
);

    logic [3:0] engine_hit;
    logic [3:0] writer_hit;
    logic [3:0] desc_hit;
    logic [3:0] write_hit;

    for (genvar k = 0; k < 4; k++) begin : g_sram
        assign engine_hit[k] = engine_req && (engine_addr[10:9] == 2'(k));
        assign writer_hit[k] = writer_req && (writer_addr[10:9] == 2'(k)) && !engine_hit[k];
        assign desc_hit[k]   = desc_req && (desc_addr[10:9] == 2'(k)) && !engine_hit[k] && !writer_hit[k];

        // A frame write never meets a writer read: the admission reads only while the
        // writer is idle with nothing to write, and the writer reads before its first
        // write. The write grant skips the writer's request to keep frame_ready short.
        assign write_hit[k]  = write_req && (write_addr[10:9] == 2'(k)) && !engine_hit[k]
                               && !(desc_req && (desc_addr[10:9] == 2'(k)));

        assign sram_enable[k] = engine_hit[k] || writer_hit[k] || desc_hit[k] || write_hit[k];
        assign sram_write[k]  = write_hit[k];

        always_comb begin
            if (engine_hit[k]) begin
                sram_addr[k] = engine_addr[8:0];
            end else if (writer_hit[k]) begin
                sram_addr[k] = writer_addr[8:0];
            end else if (desc_hit[k]) begin
                sram_addr[k] = desc_addr[8:0];
            end else begin
                sram_addr[k] = write_addr[8:0];
            end
        end
    end

    assign writer_grant = |writer_hit;
    assign desc_grant   = |desc_hit;
    assign write_grant  = |write_hit;
    assign sram_wdata   = write_data;
    assign sram_wmask   = write_mask;

endmodule
