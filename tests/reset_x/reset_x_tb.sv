// Four-state check that no control output of txg_top is unknown after reset
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.47059;
  localparam real FAB_HALF_NS = 1.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 50;
  localparam int CHECK_CYCLES = 20;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic [43:0]  scan_out;
  logic         desc_ready;
  logic [3:0]   desc_credit;

  logic         host_arvalid;
  logic [63:0]  host_araddr;
  logic [7:0]   host_arid;
  logic [7:0]   host_arlen;
  logic [2:0]   host_arsize;
  logic [1:0]   host_arburst;
  logic         host_rready;

  logic         dev_arvalid;
  logic [63:0]  dev_araddr;
  logic [7:0]   dev_arid;
  logic [7:0]   dev_arlen;
  logic [2:0]   dev_arsize;
  logic [1:0]   dev_arburst;
  logic         dev_rready;

  logic [3:0]   tx_tvalid;
  logic [255:0] tx_tdata [4];
  logic [31:0]  tx_tkeep [4];
  logic [3:0]   tx_tlast;
  logic [4:0]   tx_tid [4];
  logic [3:0]   tx_tuser;

  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // idle inputs: valids low, readies high, data zero
  txg_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (44'd0),
    .scan_out      (scan_out),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     (128'd0),
    .desc_credit   (desc_credit),
    .host_arvalid  (host_arvalid),
    .host_arready  (1'b1),
    .host_araddr   (host_araddr),
    .host_arid     (host_arid),
    .host_arlen    (host_arlen),
    .host_arsize   (host_arsize),
    .host_arburst  (host_arburst),
    .host_rvalid   (1'b0),
    .host_rready   (host_rready),
    .host_rdata    (512'd0),
    .host_rid      (8'd0),
    .host_rresp    (2'd0),
    .host_rlast    (1'b0),
    .dev_arvalid   (dev_arvalid),
    .dev_arready   (1'b1),
    .dev_araddr    (dev_araddr),
    .dev_arid      (dev_arid),
    .dev_arlen     (dev_arlen),
    .dev_arsize    (dev_arsize),
    .dev_arburst   (dev_arburst),
    .dev_rvalid    (1'b0),
    .dev_rready    (dev_rready),
    .dev_rdata     (512'd0),
    .dev_rid       (8'd0),
    .dev_rresp     (2'd0),
    .dev_rlast     (1'b0),
    .tx0_tvalid    (tx_tvalid[0]),
    .tx0_tready    (1'b1),
    .tx0_tdata     (tx_tdata[0]),
    .tx0_tkeep     (tx_tkeep[0]),
    .tx0_tlast     (tx_tlast[0]),
    .tx0_tid       (tx_tid[0]),
    .tx0_tuser     (tx_tuser[0]),
    .tx1_tvalid    (tx_tvalid[1]),
    .tx1_tready    (1'b1),
    .tx1_tdata     (tx_tdata[1]),
    .tx1_tkeep     (tx_tkeep[1]),
    .tx1_tlast     (tx_tlast[1]),
    .tx1_tid       (tx_tid[1]),
    .tx1_tuser     (tx_tuser[1]),
    .tx2_tvalid    (tx_tvalid[2]),
    .tx2_tready    (1'b1),
    .tx2_tdata     (tx_tdata[2]),
    .tx2_tkeep     (tx_tkeep[2]),
    .tx2_tlast     (tx_tlast[2]),
    .tx2_tid       (tx_tid[2]),
    .tx2_tuser     (tx_tuser[2]),
    .tx3_tvalid    (tx_tvalid[3]),
    .tx3_tready    (1'b1),
    .tx3_tdata     (tx_tdata[3]),
    .tx3_tkeep     (tx_tkeep[3]),
    .tx3_tlast     (tx_tlast[3]),
    .tx3_tid       (tx_tid[3]),
    .tx3_tuser     (tx_tuser[3]),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  always #(FAB_HALF_NS) fab_clk = ~fab_clk;

  // Reset pins are released on a falling edge, away from the rising edge that samples them.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
  end

  // checked outputs
  localparam int CHECKED = 20;

  string names [CHECKED] = '{
    "desc_ready", "desc_credit", "host_arvalid", "host_rready", "dev_arvalid", "dev_rready",
    "host_arid", "host_arlen", "dev_arid", "dev_arlen",
    "tx0_tvalid", "tx1_tvalid", "tx2_tvalid", "tx3_tvalid", "tx0_tlast", "tx1_tlast", "tx2_tlast", "tx3_tlast",
    "ahb_hreadyout", "ahb_hresp"
  };

  int cycle = 0;
  int unknown_cycles [CHECKED];
  int first_unknown [CHECKED];
  int unknown_outputs = 0;

  task automatic check(int index, logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) first_unknown[index] = cycle;
      unknown_cycles[index]++;
    end
  endtask

  // Outputs are sampled on the falling edge, half a cycle after the rising edge that set them.
  initial begin
    foreach (unknown_cycles[index]) unknown_cycles[index] = 0;
    wait (core_rst_n && fab_rst_n);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      cycle++;
      check(0, desc_ready);
      check(1, desc_credit);
      check(2, host_arvalid);
      check(3, host_rready);
      check(4, dev_arvalid);
      check(5, dev_rready);
      if (host_arvalid === 1'b1) begin
        check(6, host_arid);
        check(7, host_arlen);
      end
      if (dev_arvalid === 1'b1) begin
        check(8, dev_arid);
        check(9, dev_arlen);
      end
      for (int port = 0; port < 4; port++) begin
        check(10 + port, tx_tvalid[port]);
        check(14 + port, tx_tlast[port]);
      end
      check(18, ahb_hreadyout);
      check(19, ahb_hresp);
    end

    foreach (unknown_cycles[index]) begin
      if (unknown_cycles[index] != 0) begin
        $display("unknown %s in %0d of %0d checked cycles, first in cycle %0d", names[index], unknown_cycles[index],
                 CHECK_CYCLES, first_unknown[index]);
        unknown_outputs++;
      end
    end

    // desc_ready must have risen by now, so that the check did not run on a block still in reset
    if (desc_ready !== 1'b1) begin
      $display("desc_ready is %b after %0d cycles out of reset", desc_ready, SETTLE_CYCLES + CHECK_CYCLES);
    end
    if (unknown_outputs == 0 && desc_ready === 1'b1) $display("RESET_X PASS");
    else $display("RESET_X FAIL, %0d unknown outputs", unknown_outputs);
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $display("RESET_X FAIL, watchdog");
    $finish;
  end

endmodule
