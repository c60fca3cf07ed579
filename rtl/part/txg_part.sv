// One transmit port of Colorado-TXG. Descriptors are checked and split into
// reads that take a tag and a staging slot in descriptor order, read data is
// written to the slots as it returns in any order, and the drain sends each
// packet, in order within its queue, once all of its reads are complete.
module txg_part
  import txg_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         desc_valid,
  input  logic [86:0]  desc_data,
  output logic         desc_ready,

  output logic         host_req_valid,
  output logic [63:6]  host_req_addr,
  output logic [2:0]   host_req_beats,
  output logic [5:0]   host_req_tag,
  input  logic         host_req_credit,

  input  logic         host_rd_valid,
  input  logic [255:0] host_rd_data,
  input  logic [5:0]   host_rd_tag,
  input  logic         host_rd_error,
  input  logic [2:0]   host_rd_slack,
  output logic         host_rd_credit,

  output logic         dev_req_valid,
  output logic [63:6]  dev_req_addr,
  output logic [2:0]   dev_req_beats,
  output logic [5:0]   dev_req_tag,
  input  logic         dev_req_credit,

  input  logic         dev_rd_valid,
  input  logic [255:0] dev_rd_data,
  input  logic [5:0]   dev_rd_tag,
  input  logic         dev_rd_error,
  input  logic [2:0]   dev_rd_slack,
  output logic         dev_rd_credit,

  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [255:0] tx_tdata,
  output logic [31:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic [4:0]   tx_tid,
  output logic         tx_tuser,

  input  logic [31:0]  cfg_queue_enable,
  input  logic [6:0]   cfg_host_slots,
  input  logic [6:0]   cfg_dev_slots,

  output logic         idle,
  output logic         event_packet,
  output logic         event_bad_desc,
  output logic [1:0]   event_stray
);

  // chains are stitched after placement
  assign scan_out = '0;

  // configuration, registered at the pins
  logic [NUM_QUEUES-1:0] queue_enable;
  logic [6:0]            host_slots;
  logic [6:0]            dev_slots;

  always_ff @(posedge core_clk) begin
    queue_enable <= cfg_queue_enable;
    host_slots <= cfg_host_slots;
    dev_slots <= cfg_dev_slots;
  end

  // cycle count for write deadlines
  logic [3:0] now;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 4'd1;
    end
  end

  // descriptor intake
  logic                  command_valid;
  logic                  command_close;
  logic [63:0]           command_address;
  logic [12:0]           command_length;
  logic                  command_source;
  logic [QUEUE_BITS-1:0] command_queue;
  logic                  command_last;
  logic                  command_carry;
  logic                  command_ready;
  logic                  intake_busy;

  descriptor_intake u_intake (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .command_valid   (command_valid),
    .command_close   (command_close),
    .command_address (command_address),
    .command_length  (command_length),
    .command_source  (command_source),
    .command_queue   (command_queue),
    .command_last    (command_last),
    .command_carry   (command_carry),
    .command_ready   (command_ready),
    .busy            (intake_busy),
    .event_bad_desc  (event_bad_desc)
  );

  // splitter
  logic                         tag_available;
  logic [TAG_BITS-1:0]          tag_next;
  logic [1:0]                   slot_available;
  logic [SLOT_BITS-1:0]         slot_next;
  logic                         allocate;
  logic                         allocate_source;
  logic [1:0]                   req_valid;
  logic [1:0][57:0]             req_addr;
  logic [1:0][2:0]              req_beats;
  logic [1:0][TAG_BITS-1:0]     req_tag;
  logic                         alloc_valid;
  logic [TAG_BITS-1:0]          alloc_tag;
  logic [SLOT_BITS-1:0]         alloc_slot;
  logic                         alloc_source;
  logic [2:0]                   alloc_beats;
  logic [5:0]                   alloc_start;
  logic [8:0]                   alloc_end;
  logic                         alloc_first;
  logic                         alloc_last;
  logic [QUEUE_BITS-1:0]        alloc_queue;
  logic [TAG_BITS-1:0]          alloc_packet;
  logic [TAG_BITS-1:0]          alloc_previous;
  logic                         close_valid;
  logic [TAG_BITS-1:0]          close_packet;
  logic [TAG_BITS-1:0]          close_last;
  logic                         splitter_busy;

  splitter u_splitter (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .command_valid   (command_valid),
    .command_close   (command_close),
    .command_address (command_address),
    .command_length  (command_length),
    .command_source  (command_source),
    .command_queue   (command_queue),
    .command_last    (command_last),
    .command_carry   (command_carry),
    .command_ready   (command_ready),
    .tag_available   (tag_available),
    .tag_next        (tag_next),
    .slot_available  (slot_available),
    .slot_next       (slot_next),
    .allocate        (allocate),
    .allocate_source (allocate_source),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_beats       (req_beats),
    .req_tag         (req_tag),
    .req_credit      ({dev_req_credit, host_req_credit}),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_slot      (alloc_slot),
    .alloc_source    (alloc_source),
    .alloc_beats     (alloc_beats),
    .alloc_start     (alloc_start),
    .alloc_end       (alloc_end),
    .alloc_first     (alloc_first),
    .alloc_last      (alloc_last),
    .alloc_queue     (alloc_queue),
    .alloc_packet    (alloc_packet),
    .alloc_previous  (alloc_previous),
    .close_valid     (close_valid),
    .close_packet    (close_packet),
    .close_last      (close_last),
    .busy            (splitter_busy)
  );

  assign host_req_valid = req_valid[0];
  assign host_req_addr = req_addr[0];
  assign host_req_beats = req_beats[0];
  assign host_req_tag = req_tag[0];
  assign dev_req_valid = req_valid[1];
  assign dev_req_addr = req_addr[1];
  assign dev_req_beats = req_beats[1];
  assign dev_req_tag = req_tag[1];

  // tags and slots
  logic                  free_valid;
  logic [TAG_BITS-1:0]   free_tag;
  logic [SLOT_BITS-1:0]  free_slot;
  logic                  free_source;

  credits u_credits (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .host_slots      (host_slots),
    .dev_slots       (dev_slots),
    .tag_available   (tag_available),
    .tag_next        (tag_next),
    .slot_available  (slot_available),
    .slot_next       (slot_next),
    .allocate        (allocate),
    .allocate_source (allocate_source),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .free_slot       (free_slot),
    .free_source     (free_source),
    .busy            (intake_busy || splitter_busy),
    .idle            (idle)
  );

  // read data lookups and write reports, between staging and the tag table
  logic [1:0][NUM_TAGS-1:0]  lookup_select;
  logic [1:0][7:0]           lookup_word;
  logic [1:0][1:0]           lookup_bank;
  logic [1:0]                lookup_hit;
  logic [1:0]                advance;
  logic [1:0]                advance_error;
  logic [1:0]                wr_done;
  logic [1:0][TAG_BITS-1:0]  wr_done_tag;

  // tag table
  logic [NUM_QUEUES-1:0] ready;
  logic                  pick_valid;
  logic [QUEUE_BITS-1:0] pick_queue;
  logic [TAG_BITS-1:0]   pick_tag;
  logic [TAG_BITS-1:0]   fetch_tag;
  logic [SLOT_BITS-1:0]  fetch_slot;
  logic                  fetch_source;
  logic [5:0]            fetch_start;
  logic [8:0]            fetch_end;
  logic                  fetch_last;
  logic [TAG_BITS-1:0]   fetch_next;
  logic                  fetch_error;

  tag_table u_tag_table (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .queue_enable   (queue_enable),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_slot     (alloc_slot),
    .alloc_source   (alloc_source),
    .alloc_beats    (alloc_beats),
    .alloc_start    (alloc_start),
    .alloc_end      (alloc_end),
    .alloc_first    (alloc_first),
    .alloc_last     (alloc_last),
    .alloc_queue    (alloc_queue),
    .alloc_packet   (alloc_packet),
    .alloc_previous (alloc_previous),
    .close_valid    (close_valid),
    .close_packet   (close_packet),
    .close_last     (close_last),
    .lookup_select  (lookup_select),
    .lookup_word    (lookup_word),
    .lookup_bank    (lookup_bank),
    .lookup_hit     (lookup_hit),
    .advance        (advance),
    .advance_error  (advance_error),
    .wr_done        (wr_done),
    .wr_done_tag    (wr_done_tag),
    .ready          (ready),
    .pick_valid     (pick_valid),
    .pick_queue     (pick_queue),
    .pick_tag       (pick_tag),
    .fetch_tag      (fetch_tag),
    .fetch_slot     (fetch_slot),
    .fetch_source   (fetch_source),
    .fetch_start    (fetch_start),
    .fetch_end      (fetch_end),
    .fetch_last     (fetch_last),
    .fetch_next     (fetch_next),
    .fetch_error    (fetch_error),
    .free_valid     (free_valid),
    .free_tag       (free_tag)
  );

  // drain
  logic                  rd_valid;
  logic [SLOT_BITS-1:0]  rd_slot;
  logic [3:0]            rd_half;
  logic [4:0]            rd_first_byte;
  logic [4:0]            rd_last_byte;
  logic                  rd_packet_last;
  logic [QUEUE_BITS-1:0] rd_queue;
  logic                  rd_error;
  logic                  rd_ready;

  drain u_drain (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .ready          (ready),
    .pick_valid     (pick_valid),
    .pick_queue     (pick_queue),
    .pick_tag       (pick_tag),
    .fetch_tag      (fetch_tag),
    .fetch_slot     (fetch_slot),
    .fetch_source   (fetch_source),
    .fetch_start    (fetch_start),
    .fetch_end      (fetch_end),
    .fetch_last     (fetch_last),
    .fetch_next     (fetch_next),
    .fetch_error    (fetch_error),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_half        (rd_half),
    .rd_first_byte  (rd_first_byte),
    .rd_last_byte   (rd_last_byte),
    .rd_packet_last (rd_packet_last),
    .rd_queue       (rd_queue),
    .rd_error       (rd_error),
    .rd_ready       (rd_ready),
    .free_valid     (free_valid),
    .free_tag       (free_tag),
    .free_slot      (free_slot),
    .free_source    (free_source)
  );

  // read data stores, staging banks, aligner and stream output
  staging u_staging (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .now            (now),
    .link_valid     ({dev_rd_valid, host_rd_valid}),
    .link_data      ({dev_rd_data, host_rd_data}),
    .link_tag       ({dev_rd_tag, host_rd_tag}),
    .link_error     ({dev_rd_error, host_rd_error}),
    .link_slack     ({dev_rd_slack, host_rd_slack}),
    .link_credit    ({dev_rd_credit, host_rd_credit}),
    .lookup_select  (lookup_select),
    .lookup_word    (lookup_word),
    .lookup_bank    (lookup_bank),
    .lookup_hit     (lookup_hit),
    .advance        (advance),
    .advance_error  (advance_error),
    .wr_done        (wr_done),
    .wr_done_tag    (wr_done_tag),
    .event_stray    (event_stray),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_half        (rd_half),
    .rd_first_byte  (rd_first_byte),
    .rd_last_byte   (rd_last_byte),
    .rd_packet_last (rd_packet_last),
    .rd_queue       (rd_queue),
    .rd_error       (rd_error),
    .rd_ready       (rd_ready),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .tx_tdata       (tx_tdata),
    .tx_tkeep       (tx_tkeep),
    .tx_tlast       (tx_tlast),
    .tx_tid         (tx_tid),
    .tx_tuser       (tx_tuser)
  );

  // packet count, at the tlast handshake
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_packet <= 1'b0;
    end else begin
      event_packet <= tx_tvalid && tx_tready && tx_tlast;
    end
  end

endmodule
