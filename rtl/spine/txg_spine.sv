// Colorado-TXG spine
//
// The spine holds the reset synchronizers, the descriptor router, an arbiter
// and a router for each read port, the register file and the AHB-Lite slave
// with its crossing into the core clock. Every partition input comes from a
// spine flop or a read buffer select, and every partition output reaches spine
// flops through a few gates at most, so each level boundary is a short path
// between flops.
module txg_spine
  import txg_pkg::*;
(
  // clocks, resets and test
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            fab_clk,
  input  logic                            fab_rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [43:0]                     scan_in,
  output logic [43:0]                     scan_out,

  // descriptor port
  input  logic                            desc_valid,
  output logic                            desc_ready,
  input  logic [127:0]                    desc_data,
  output logic [NUM_PARTS-1:0]            desc_credit,

  // host read port
  output logic                            host_arvalid,
  input  logic                            host_arready,
  output logic [63:0]                     host_araddr,
  output logic [7:0]                      host_arid,
  output logic [7:0]                      host_arlen,
  output logic [2:0]                      host_arsize,
  output logic [1:0]                      host_arburst,
  input  logic                            host_rvalid,
  output logic                            host_rready,
  input  logic [511:0]                    host_rdata,
  input  logic [7:0]                      host_rid,
  input  logic [1:0]                      host_rresp,

  // device read port
  output logic                            dev_arvalid,
  input  logic                            dev_arready,
  output logic [63:0]                     dev_araddr,
  output logic [7:0]                      dev_arid,
  output logic [7:0]                      dev_arlen,
  output logic [2:0]                      dev_arsize,
  output logic [1:0]                      dev_arburst,
  input  logic                            dev_rvalid,
  output logic                            dev_rready,
  input  logic [511:0]                    dev_rdata,
  input  logic [7:0]                      dev_rid,
  input  logic [1:0]                      dev_rresp,

  // AHB-Lite register port
  input  logic                            ahb_hsel,
  input  logic [11:0]                     ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic                            ahb_hreadyout,
  output logic                            ahb_hresp,
  output logic [31:0]                     ahb_hrdata,

  // partition reset and scan
  output logic [NUM_PARTS-1:0]            part_rst_n,
  output logic [NUM_PARTS-1:0][7:0]       part_scan_in,
  input  logic [NUM_PARTS-1:0][7:0]       part_scan_out,

  // partition descriptors
  output logic [NUM_PARTS-1:0]            part_desc_valid,
  output logic [NUM_PARTS-1:0][86:0]      part_desc_data,
  input  logic [NUM_PARTS-1:0]            part_desc_ready,

  // partition host reads
  input  logic [NUM_PARTS-1:0]            part_host_req_valid,
  input  logic [NUM_PARTS-1:0][63:6]      part_host_req_addr,
  input  logic [NUM_PARTS-1:0][2:0]       part_host_req_beats,
  input  logic [NUM_PARTS-1:0][5:0]       part_host_req_tag,
  output logic [NUM_PARTS-1:0]            part_host_req_credit,
  output logic [NUM_PARTS-1:0]            part_host_rd_valid,
  output logic [NUM_PARTS-1:0][255:0]     part_host_rd_data,
  output logic [NUM_PARTS-1:0][5:0]       part_host_rd_tag,
  output logic [NUM_PARTS-1:0]            part_host_rd_error,
  output logic [NUM_PARTS-1:0][2:0]       part_host_rd_slack,
  input  logic [NUM_PARTS-1:0]            part_host_rd_credit,

  // partition device reads
  input  logic [NUM_PARTS-1:0]            part_dev_req_valid,
  input  logic [NUM_PARTS-1:0][63:6]      part_dev_req_addr,
  input  logic [NUM_PARTS-1:0][2:0]       part_dev_req_beats,
  input  logic [NUM_PARTS-1:0][5:0]       part_dev_req_tag,
  output logic [NUM_PARTS-1:0]            part_dev_req_credit,
  output logic [NUM_PARTS-1:0]            part_dev_rd_valid,
  output logic [NUM_PARTS-1:0][255:0]     part_dev_rd_data,
  output logic [NUM_PARTS-1:0][5:0]       part_dev_rd_tag,
  output logic [NUM_PARTS-1:0]            part_dev_rd_error,
  output logic [NUM_PARTS-1:0][2:0]       part_dev_rd_slack,
  input  logic [NUM_PARTS-1:0]            part_dev_rd_credit,

  // partition configuration and status
  output logic [NUM_PARTS-1:0][31:0]      part_cfg_queue_enable,
  output logic [NUM_PARTS-1:0][6:0]       part_cfg_host_slots,
  output logic [NUM_PARTS-1:0][6:0]       part_cfg_dev_slots,
  input  logic [NUM_PARTS-1:0]            part_idle,
  input  logic [NUM_PARTS-1:0]            part_event_packet,
  input  logic [NUM_PARTS-1:0]            part_event_bad_desc,
  input  logic [NUM_PARTS-1:0][1:0]       part_event_stray
);

  logic                 core_reset_n;
  logic                 fabric_reset_n;
  logic [1:0]           opening;
  logic                 ports_open;
  logic [NUM_PARTS-1:0] desc_overflow;
  logic [NUM_PARTS-1:0] desc_busy;
  logic [NUM_PARTS-1:0] host_error;
  logic [NUM_PARTS-1:0] dev_error;
  logic                 request;
  logic [11:2]          held_address;
  logic                 held_write;
  logic [31:0]          held_write_data;
  logic                 acknowledge;
  logic [31:0]          read_data;
  logic                 access_valid;
  logic                 access_write;
  logic [11:2]          access_address;
  logic [31:0]          access_write_data;
  logic [31:0]          read_value;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  // One flop per partition, each placed next to its partition. The keep
  // attribute stops synthesis from merging the four equal flops into one.
  for (genvar part = 0; part < NUM_PARTS; part++) begin : gen_reset
    logic held;

    (* keep *)
    always_ff @(posedge core_clk) begin
      held <= core_reset_n;
    end

    assign part_rst_n[part] = held;
  end

  // The ports open two cycles after the spine leaves reset, once the
  // partitions have also left it behind their own input registers.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      opening <= 2'b00;
    end else begin
      opening <= {opening[0], 1'b1};
    end
  end

  assign ports_open = opening[1];

  // scan chains, spine chains stitched after placement
  for (genvar part = 0; part < NUM_PARTS; part++) begin : gen_scan
    assign part_scan_in[part] = scan_in[8*part +: 8];
    assign scan_out[8*part +: 8] = part_scan_out[part];
  end

  assign scan_out[43:32] = '0;

  // descriptors
  desc_router u_desc_router (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .ports_open      (ports_open),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .desc_credit     (desc_credit),
    .part_desc_valid (part_desc_valid),
    .part_desc_data  (part_desc_data),
    .part_desc_ready (part_desc_ready),
    .overflow        (desc_overflow),
    .busy            (desc_busy)
  );

  // host reads
  read_arbiter u_host_arbiter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .req_valid   (part_host_req_valid),
    .req_address (part_host_req_addr),
    .req_beats   (part_host_req_beats),
    .req_tag     (part_host_req_tag),
    .req_credit  (part_host_req_credit),
    .arvalid     (host_arvalid),
    .arready     (host_arready),
    .araddr      (host_araddr),
    .arid        (host_arid),
    .arlen       (host_arlen),
    .arsize      (host_arsize),
    .arburst     (host_arburst)
  );

  read_router u_host_router (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .ports_open  (ports_open),
    .rvalid      (host_rvalid),
    .rready      (host_rready),
    .rdata       (host_rdata),
    .rid         (host_rid),
    .rresp       (host_rresp),
    .link_valid  (part_host_rd_valid),
    .link_data   (part_host_rd_data),
    .link_tag    (part_host_rd_tag),
    .link_error  (part_host_rd_error),
    .link_slack  (part_host_rd_slack),
    .link_credit (part_host_rd_credit),
    .error_beat  (host_error)
  );

  // device reads
  read_arbiter u_dev_arbiter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .req_valid   (part_dev_req_valid),
    .req_address (part_dev_req_addr),
    .req_beats   (part_dev_req_beats),
    .req_tag     (part_dev_req_tag),
    .req_credit  (part_dev_req_credit),
    .arvalid     (dev_arvalid),
    .arready     (dev_arready),
    .araddr      (dev_araddr),
    .arid        (dev_arid),
    .arlen       (dev_arlen),
    .arsize      (dev_arsize),
    .arburst     (dev_arburst)
  );

  read_router u_dev_router (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .ports_open  (ports_open),
    .rvalid      (dev_rvalid),
    .rready      (dev_rready),
    .rdata       (dev_rdata),
    .rid         (dev_rid),
    .rresp       (dev_rresp),
    .link_valid  (part_dev_rd_valid),
    .link_data   (part_dev_rd_data),
    .link_tag    (part_dev_rd_tag),
    .link_error  (part_dev_rd_error),
    .link_slack  (part_dev_rd_slack),
    .link_credit (part_dev_rd_credit),
    .error_beat  (dev_error)
  );

  // registers
  ahb_slave u_ahb_slave (
    .clk             (fab_clk),
    .rst_n           (fabric_reset_n),
    .scan_en         (scan_en),
    .core_ready      (core_reset_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .request         (request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_write_data (held_write_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  core_handshake u_core_handshake (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .request           (request),
    .held_address      (held_address),
    .held_write        (held_write),
    .held_write_data   (held_write_data),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_value        (read_value)
  );

  reg_file u_reg_file (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_value        (read_value),
    .part_idle         (part_idle),
    .desc_busy         (desc_busy),
    .desc_overflow     (desc_overflow),
    .event_packet      (part_event_packet),
    .event_bad_desc    (part_event_bad_desc),
    .event_stray       (part_event_stray),
    .host_error        (host_error),
    .dev_error         (dev_error),
    .cfg_queue_enable  (part_cfg_queue_enable),
    .cfg_host_slots    (part_cfg_host_slots),
    .cfg_dev_slots     (part_cfg_dev_slots)
  );

endmodule
