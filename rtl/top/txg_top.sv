// Colorado-TXG top level, the spine and four partitions
module txg_top
  import txg_pkg::*;
(
  // clocks, resets and test
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [43:0]   scan_in,
  output logic [43:0]   scan_out,

  // descriptor port
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,
  output logic [3:0]    desc_credit,

  // host read port
  output logic          host_arvalid,
  input  logic          host_arready,
  output logic [63:0]   host_araddr,
  output logic [7:0]    host_arid,
  output logic [7:0]    host_arlen,
  output logic [2:0]    host_arsize,
  output logic [1:0]    host_arburst,
  input  logic          host_rvalid,
  output logic          host_rready,
  input  logic [511:0]  host_rdata,
  input  logic [7:0]    host_rid,
  input  logic [1:0]    host_rresp,
  input  logic          host_rlast,

  // device read port
  output logic          dev_arvalid,
  input  logic          dev_arready,
  output logic [63:0]   dev_araddr,
  output logic [7:0]    dev_arid,
  output logic [7:0]    dev_arlen,
  output logic [2:0]    dev_arsize,
  output logic [1:0]    dev_arburst,
  input  logic          dev_rvalid,
  output logic          dev_rready,
  input  logic [511:0]  dev_rdata,
  input  logic [7:0]    dev_rid,
  input  logic [1:0]    dev_rresp,
  input  logic          dev_rlast,

  // transmit stream 0
  output logic          tx0_tvalid,
  input  logic          tx0_tready,
  output logic [255:0]  tx0_tdata,
  output logic [31:0]   tx0_tkeep,
  output logic          tx0_tlast,
  output logic [4:0]    tx0_tid,
  output logic          tx0_tuser,

  // transmit stream 1
  output logic          tx1_tvalid,
  input  logic          tx1_tready,
  output logic [255:0]  tx1_tdata,
  output logic [31:0]   tx1_tkeep,
  output logic          tx1_tlast,
  output logic [4:0]    tx1_tid,
  output logic          tx1_tuser,

  // transmit stream 2
  output logic          tx2_tvalid,
  input  logic          tx2_tready,
  output logic [255:0]  tx2_tdata,
  output logic [31:0]   tx2_tkeep,
  output logic          tx2_tlast,
  output logic [4:0]    tx2_tid,
  output logic          tx2_tuser,

  // transmit stream 3
  output logic          tx3_tvalid,
  input  logic          tx3_tready,
  output logic [255:0]  tx3_tdata,
  output logic [31:0]   tx3_tkeep,
  output logic          tx3_tlast,
  output logic [4:0]    tx3_tid,
  output logic          tx3_tuser,

  // AHB-Lite register port
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata
);

  // host_rlast and dev_rlast are left unconnected, because every read's
  // beats are counted by its partition.
  logic [NUM_PARTS-1:0]         part_rst_n;
  logic [NUM_PARTS-1:0][7:0]    part_scan_in;
  logic [NUM_PARTS-1:0][7:0]    part_scan_out;
  logic [NUM_PARTS-1:0]         part_desc_valid;
  logic [NUM_PARTS-1:0][86:0]   part_desc_data;
  logic [NUM_PARTS-1:0]         part_desc_ready;
  logic [NUM_PARTS-1:0]         part_host_req_valid;
  logic [NUM_PARTS-1:0][63:6]   part_host_req_addr;
  logic [NUM_PARTS-1:0][2:0]    part_host_req_beats;
  logic [NUM_PARTS-1:0][5:0]    part_host_req_tag;
  logic [NUM_PARTS-1:0]         part_host_req_credit;
  logic [NUM_PARTS-1:0]         part_host_rd_valid;
  logic [NUM_PARTS-1:0][255:0]  part_host_rd_data;
  logic [NUM_PARTS-1:0][5:0]    part_host_rd_tag;
  logic [NUM_PARTS-1:0]         part_host_rd_error;
  logic [NUM_PARTS-1:0][2:0]    part_host_rd_slack;
  logic [NUM_PARTS-1:0]         part_host_rd_credit;
  logic [NUM_PARTS-1:0]         part_dev_req_valid;
  logic [NUM_PARTS-1:0][63:6]   part_dev_req_addr;
  logic [NUM_PARTS-1:0][2:0]    part_dev_req_beats;
  logic [NUM_PARTS-1:0][5:0]    part_dev_req_tag;
  logic [NUM_PARTS-1:0]         part_dev_req_credit;
  logic [NUM_PARTS-1:0]         part_dev_rd_valid;
  logic [NUM_PARTS-1:0][255:0]  part_dev_rd_data;
  logic [NUM_PARTS-1:0][5:0]    part_dev_rd_tag;
  logic [NUM_PARTS-1:0]         part_dev_rd_error;
  logic [NUM_PARTS-1:0][2:0]    part_dev_rd_slack;
  logic [NUM_PARTS-1:0]         part_dev_rd_credit;
  logic [NUM_PARTS-1:0][31:0]   part_cfg_queue_enable;
  logic [NUM_PARTS-1:0][6:0]    part_cfg_host_slots;
  logic [NUM_PARTS-1:0][6:0]    part_cfg_dev_slots;
  logic [NUM_PARTS-1:0]         part_idle;
  logic [NUM_PARTS-1:0]         part_event_packet;
  logic [NUM_PARTS-1:0]         part_event_bad_desc;
  logic [NUM_PARTS-1:0][1:0]    part_event_stray;

  // spine, flattened at synthesis
  txg_spine u_spine (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .fab_clk               (fab_clk),
    .fab_rst_n             (fab_rst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_data             (desc_data),
    .desc_credit           (desc_credit),
    .host_arvalid          (host_arvalid),
    .host_arready          (host_arready),
    .host_araddr           (host_araddr),
    .host_arid             (host_arid),
    .host_arlen            (host_arlen),
    .host_arsize           (host_arsize),
    .host_arburst          (host_arburst),
    .host_rvalid           (host_rvalid),
    .host_rready           (host_rready),
    .host_rdata            (host_rdata),
    .host_rid              (host_rid),
    .host_rresp            (host_rresp),
    .dev_arvalid           (dev_arvalid),
    .dev_arready           (dev_arready),
    .dev_araddr            (dev_araddr),
    .dev_arid              (dev_arid),
    .dev_arlen             (dev_arlen),
    .dev_arsize            (dev_arsize),
    .dev_arburst           (dev_arburst),
    .dev_rvalid            (dev_rvalid),
    .dev_rready            (dev_rready),
    .dev_rdata             (dev_rdata),
    .dev_rid               (dev_rid),
    .dev_rresp             (dev_rresp),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .part_rst_n            (part_rst_n),
    .part_scan_in          (part_scan_in),
    .part_scan_out         (part_scan_out),
    .part_desc_valid       (part_desc_valid),
    .part_desc_data        (part_desc_data),
    .part_desc_ready       (part_desc_ready),
    .part_host_req_valid   (part_host_req_valid),
    .part_host_req_addr    (part_host_req_addr),
    .part_host_req_beats   (part_host_req_beats),
    .part_host_req_tag     (part_host_req_tag),
    .part_host_req_credit  (part_host_req_credit),
    .part_host_rd_valid    (part_host_rd_valid),
    .part_host_rd_data     (part_host_rd_data),
    .part_host_rd_tag      (part_host_rd_tag),
    .part_host_rd_error    (part_host_rd_error),
    .part_host_rd_slack    (part_host_rd_slack),
    .part_host_rd_credit   (part_host_rd_credit),
    .part_dev_req_valid    (part_dev_req_valid),
    .part_dev_req_addr     (part_dev_req_addr),
    .part_dev_req_beats    (part_dev_req_beats),
    .part_dev_req_tag      (part_dev_req_tag),
    .part_dev_req_credit   (part_dev_req_credit),
    .part_dev_rd_valid     (part_dev_rd_valid),
    .part_dev_rd_data      (part_dev_rd_data),
    .part_dev_rd_tag       (part_dev_rd_tag),
    .part_dev_rd_error     (part_dev_rd_error),
    .part_dev_rd_slack     (part_dev_rd_slack),
    .part_dev_rd_credit    (part_dev_rd_credit),
    .part_cfg_queue_enable (part_cfg_queue_enable),
    .part_cfg_host_slots   (part_cfg_host_slots),
    .part_cfg_dev_slots    (part_cfg_dev_slots),
    .part_idle             (part_idle),
    .part_event_packet     (part_event_packet),
    .part_event_bad_desc   (part_event_bad_desc),
    .part_event_stray      (part_event_stray)
  );

  // partitions, one per transmit stream
  txg_part u_part0 (
    .core_clk         (core_clk),
    .rst_n            (part_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[0]),
    .scan_out         (part_scan_out[0]),
    .desc_valid       (part_desc_valid[0]),
    .desc_data        (part_desc_data[0]),
    .desc_ready       (part_desc_ready[0]),
    .host_req_valid   (part_host_req_valid[0]),
    .host_req_addr    (part_host_req_addr[0]),
    .host_req_beats   (part_host_req_beats[0]),
    .host_req_tag     (part_host_req_tag[0]),
    .host_req_credit  (part_host_req_credit[0]),
    .host_rd_valid    (part_host_rd_valid[0]),
    .host_rd_data     (part_host_rd_data[0]),
    .host_rd_tag      (part_host_rd_tag[0]),
    .host_rd_error    (part_host_rd_error[0]),
    .host_rd_slack    (part_host_rd_slack[0]),
    .host_rd_credit   (part_host_rd_credit[0]),
    .dev_req_valid    (part_dev_req_valid[0]),
    .dev_req_addr     (part_dev_req_addr[0]),
    .dev_req_beats    (part_dev_req_beats[0]),
    .dev_req_tag      (part_dev_req_tag[0]),
    .dev_req_credit   (part_dev_req_credit[0]),
    .dev_rd_valid     (part_dev_rd_valid[0]),
    .dev_rd_data      (part_dev_rd_data[0]),
    .dev_rd_tag       (part_dev_rd_tag[0]),
    .dev_rd_error     (part_dev_rd_error[0]),
    .dev_rd_slack     (part_dev_rd_slack[0]),
    .dev_rd_credit    (part_dev_rd_credit[0]),
    .tx_tvalid        (tx0_tvalid),
    .tx_tready        (tx0_tready),
    .tx_tdata         (tx0_tdata),
    .tx_tkeep         (tx0_tkeep),
    .tx_tlast         (tx0_tlast),
    .tx_tid           (tx0_tid),
    .tx_tuser         (tx0_tuser),
    .cfg_queue_enable (part_cfg_queue_enable[0]),
    .cfg_host_slots   (part_cfg_host_slots[0]),
    .cfg_dev_slots    (part_cfg_dev_slots[0]),
    .idle             (part_idle[0]),
    .event_packet     (part_event_packet[0]),
    .event_bad_desc   (part_event_bad_desc[0]),
    .event_stray      (part_event_stray[0])
  );

  txg_part u_part1 (
    .core_clk         (core_clk),
    .rst_n            (part_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[1]),
    .scan_out         (part_scan_out[1]),
    .desc_valid       (part_desc_valid[1]),
    .desc_data        (part_desc_data[1]),
    .desc_ready       (part_desc_ready[1]),
    .host_req_valid   (part_host_req_valid[1]),
    .host_req_addr    (part_host_req_addr[1]),
    .host_req_beats   (part_host_req_beats[1]),
    .host_req_tag     (part_host_req_tag[1]),
    .host_req_credit  (part_host_req_credit[1]),
    .host_rd_valid    (part_host_rd_valid[1]),
    .host_rd_data     (part_host_rd_data[1]),
    .host_rd_tag      (part_host_rd_tag[1]),
    .host_rd_error    (part_host_rd_error[1]),
    .host_rd_slack    (part_host_rd_slack[1]),
    .host_rd_credit   (part_host_rd_credit[1]),
    .dev_req_valid    (part_dev_req_valid[1]),
    .dev_req_addr     (part_dev_req_addr[1]),
    .dev_req_beats    (part_dev_req_beats[1]),
    .dev_req_tag      (part_dev_req_tag[1]),
    .dev_req_credit   (part_dev_req_credit[1]),
    .dev_rd_valid     (part_dev_rd_valid[1]),
    .dev_rd_data      (part_dev_rd_data[1]),
    .dev_rd_tag       (part_dev_rd_tag[1]),
    .dev_rd_error     (part_dev_rd_error[1]),
    .dev_rd_slack     (part_dev_rd_slack[1]),
    .dev_rd_credit    (part_dev_rd_credit[1]),
    .tx_tvalid        (tx1_tvalid),
    .tx_tready        (tx1_tready),
    .tx_tdata         (tx1_tdata),
    .tx_tkeep         (tx1_tkeep),
    .tx_tlast         (tx1_tlast),
    .tx_tid           (tx1_tid),
    .tx_tuser         (tx1_tuser),
    .cfg_queue_enable (part_cfg_queue_enable[1]),
    .cfg_host_slots   (part_cfg_host_slots[1]),
    .cfg_dev_slots    (part_cfg_dev_slots[1]),
    .idle             (part_idle[1]),
    .event_packet     (part_event_packet[1]),
    .event_bad_desc   (part_event_bad_desc[1]),
    .event_stray      (part_event_stray[1])
  );

  txg_part u_part2 (
    .core_clk         (core_clk),
    .rst_n            (part_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[2]),
    .scan_out         (part_scan_out[2]),
    .desc_valid       (part_desc_valid[2]),
    .desc_data        (part_desc_data[2]),
    .desc_ready       (part_desc_ready[2]),
    .host_req_valid   (part_host_req_valid[2]),
    .host_req_addr    (part_host_req_addr[2]),
    .host_req_beats   (part_host_req_beats[2]),
    .host_req_tag     (part_host_req_tag[2]),
    .host_req_credit  (part_host_req_credit[2]),
    .host_rd_valid    (part_host_rd_valid[2]),
    .host_rd_data     (part_host_rd_data[2]),
    .host_rd_tag      (part_host_rd_tag[2]),
    .host_rd_error    (part_host_rd_error[2]),
    .host_rd_slack    (part_host_rd_slack[2]),
    .host_rd_credit   (part_host_rd_credit[2]),
    .dev_req_valid    (part_dev_req_valid[2]),
    .dev_req_addr     (part_dev_req_addr[2]),
    .dev_req_beats    (part_dev_req_beats[2]),
    .dev_req_tag      (part_dev_req_tag[2]),
    .dev_req_credit   (part_dev_req_credit[2]),
    .dev_rd_valid     (part_dev_rd_valid[2]),
    .dev_rd_data      (part_dev_rd_data[2]),
    .dev_rd_tag       (part_dev_rd_tag[2]),
    .dev_rd_error     (part_dev_rd_error[2]),
    .dev_rd_slack     (part_dev_rd_slack[2]),
    .dev_rd_credit    (part_dev_rd_credit[2]),
    .tx_tvalid        (tx2_tvalid),
    .tx_tready        (tx2_tready),
    .tx_tdata         (tx2_tdata),
    .tx_tkeep         (tx2_tkeep),
    .tx_tlast         (tx2_tlast),
    .tx_tid           (tx2_tid),
    .tx_tuser         (tx2_tuser),
    .cfg_queue_enable (part_cfg_queue_enable[2]),
    .cfg_host_slots   (part_cfg_host_slots[2]),
    .cfg_dev_slots    (part_cfg_dev_slots[2]),
    .idle             (part_idle[2]),
    .event_packet     (part_event_packet[2]),
    .event_bad_desc   (part_event_bad_desc[2]),
    .event_stray      (part_event_stray[2])
  );

  txg_part u_part3 (
    .core_clk         (core_clk),
    .rst_n            (part_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (part_scan_in[3]),
    .scan_out         (part_scan_out[3]),
    .desc_valid       (part_desc_valid[3]),
    .desc_data        (part_desc_data[3]),
    .desc_ready       (part_desc_ready[3]),
    .host_req_valid   (part_host_req_valid[3]),
    .host_req_addr    (part_host_req_addr[3]),
    .host_req_beats   (part_host_req_beats[3]),
    .host_req_tag     (part_host_req_tag[3]),
    .host_req_credit  (part_host_req_credit[3]),
    .host_rd_valid    (part_host_rd_valid[3]),
    .host_rd_data     (part_host_rd_data[3]),
    .host_rd_tag      (part_host_rd_tag[3]),
    .host_rd_error    (part_host_rd_error[3]),
    .host_rd_slack    (part_host_rd_slack[3]),
    .host_rd_credit   (part_host_rd_credit[3]),
    .dev_req_valid    (part_dev_req_valid[3]),
    .dev_req_addr     (part_dev_req_addr[3]),
    .dev_req_beats    (part_dev_req_beats[3]),
    .dev_req_tag      (part_dev_req_tag[3]),
    .dev_req_credit   (part_dev_req_credit[3]),
    .dev_rd_valid     (part_dev_rd_valid[3]),
    .dev_rd_data      (part_dev_rd_data[3]),
    .dev_rd_tag       (part_dev_rd_tag[3]),
    .dev_rd_error     (part_dev_rd_error[3]),
    .dev_rd_slack     (part_dev_rd_slack[3]),
    .dev_rd_credit    (part_dev_rd_credit[3]),
    .tx_tvalid        (tx3_tvalid),
    .tx_tready        (tx3_tready),
    .tx_tdata         (tx3_tdata),
    .tx_tkeep         (tx3_tkeep),
    .tx_tlast         (tx3_tlast),
    .tx_tid           (tx3_tid),
    .tx_tuser         (tx3_tuser),
    .cfg_queue_enable (part_cfg_queue_enable[3]),
    .cfg_host_slots   (part_cfg_host_slots[3]),
    .cfg_dev_slots    (part_cfg_dev_slots[3]),
    .idle             (part_idle[3]),
    .event_packet     (part_event_packet[3]),
    .event_bad_desc   (part_event_bad_desc[3]),
    .event_stray      (part_event_stray[3])
  );

endmodule
