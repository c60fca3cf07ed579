// Self-checking top-level testbench of txg_top
`timescale 1ns / 1ps

module txg_tb;

  import txg_tb_pkg::*;

  real period_ns = 0.941176;
  string test = "workload";
  int seed = 1;
  longint unsigned cycle_limit = 40000;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic [3:0]   desc_credit;

  logic         host_arvalid;
  logic         host_arready;
  logic [63:0]  host_araddr;
  logic [7:0]   host_arid;
  logic [7:0]   host_arlen;
  logic [2:0]   host_arsize;
  logic [1:0]   host_arburst;
  logic         host_rvalid;
  logic         host_rready;
  logic [511:0] host_rdata;
  logic [7:0]   host_rid;
  logic [1:0]   host_rresp;
  logic         host_rlast;

  logic         dev_arvalid;
  logic         dev_arready;
  logic [63:0]  dev_araddr;
  logic [7:0]   dev_arid;
  logic [7:0]   dev_arlen;
  logic [2:0]   dev_arsize;
  logic [1:0]   dev_arburst;
  logic         dev_rvalid;
  logic         dev_rready;
  logic [511:0] dev_rdata;
  logic [7:0]   dev_rid;
  logic [1:0]   dev_rresp;
  logic         dev_rlast;

  logic [3:0]         tx_tvalid;
  logic [3:0]         tx_tready;
  logic [3:0][255:0]  tx_tdata;
  logic [3:0][31:0]   tx_tkeep;
  logic [3:0]         tx_tlast;
  logic [3:0][4:0]    tx_tid;
  logic [3:0]         tx_tuser;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [43:0] scan_out;

  txg_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (44'h0),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .desc_credit   (desc_credit),
    .host_arvalid  (host_arvalid),
    .host_arready  (host_arready),
    .host_araddr   (host_araddr),
    .host_arid     (host_arid),
    .host_arlen    (host_arlen),
    .host_arsize   (host_arsize),
    .host_arburst  (host_arburst),
    .host_rvalid   (host_rvalid),
    .host_rready   (host_rready),
    .host_rdata    (host_rdata),
    .host_rid      (host_rid),
    .host_rresp    (host_rresp),
    .host_rlast    (host_rlast),
    .dev_arvalid   (dev_arvalid),
    .dev_arready   (dev_arready),
    .dev_araddr    (dev_araddr),
    .dev_arid      (dev_arid),
    .dev_arlen     (dev_arlen),
    .dev_arsize    (dev_arsize),
    .dev_arburst   (dev_arburst),
    .dev_rvalid    (dev_rvalid),
    .dev_rready    (dev_rready),
    .dev_rdata     (dev_rdata),
    .dev_rid       (dev_rid),
    .dev_rresp     (dev_rresp),
    .dev_rlast     (dev_rlast),
    .tx0_tvalid    (tx_tvalid[0]),
    .tx0_tready    (tx_tready[0]),
    .tx0_tdata     (tx_tdata[0]),
    .tx0_tkeep     (tx_tkeep[0]),
    .tx0_tlast     (tx_tlast[0]),
    .tx0_tid       (tx_tid[0]),
    .tx0_tuser     (tx_tuser[0]),
    .tx1_tvalid    (tx_tvalid[1]),
    .tx1_tready    (tx_tready[1]),
    .tx1_tdata     (tx_tdata[1]),
    .tx1_tkeep     (tx_tkeep[1]),
    .tx1_tlast     (tx_tlast[1]),
    .tx1_tid       (tx_tid[1]),
    .tx1_tuser     (tx_tuser[1]),
    .tx2_tvalid    (tx_tvalid[2]),
    .tx2_tready    (tx_tready[2]),
    .tx2_tdata     (tx_tdata[2]),
    .tx2_tkeep     (tx_tkeep[2]),
    .tx2_tlast     (tx_tlast[2]),
    .tx2_tid       (tx_tid[2]),
    .tx2_tuser     (tx_tuser[2]),
    .tx3_tvalid    (tx_tvalid[3]),
    .tx3_tready    (tx_tready[3]),
    .tx3_tdata     (tx_tdata[3]),
    .tx3_tkeep     (tx_tkeep[3]),
    .tx3_tlast     (tx_tlast[3]),
    .tx3_tid       (tx_tid[3]),
    .tx3_tuser     (tx_tuser[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  txg_tb_source source (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .desc_credit (desc_credit)
  );

  txg_tb_memory #(.SOURCE(0), .LATENCY(600)) host_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (host_arvalid),
    .arready (host_arready),
    .araddr  (host_araddr),
    .arid    (host_arid),
    .arlen   (host_arlen),
    .arsize  (host_arsize),
    .arburst (host_arburst),
    .rvalid  (host_rvalid),
    .rready  (host_rready),
    .rdata   (host_rdata),
    .rid     (host_rid),
    .rresp   (host_rresp),
    .rlast   (host_rlast)
  );

  txg_tb_memory #(.SOURCE(1), .LATENCY(150)) device_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (dev_arvalid),
    .arready (dev_arready),
    .araddr  (dev_araddr),
    .arid    (dev_arid),
    .arlen   (dev_arlen),
    .arsize  (dev_arsize),
    .arburst (dev_arburst),
    .rvalid  (dev_rvalid),
    .rready  (dev_rready),
    .rdata   (dev_rdata),
    .rid     (dev_rid),
    .rresp   (dev_rresp),
    .rlast   (dev_rlast)
  );

  for (genvar p = 0; p < PORTS; p++) begin : sinks
    txg_tb_sink #(.PORT(p)) sink (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .tvalid (tx_tvalid[p]),
      .tready (tx_tready[p]),
      .tdata  (tx_tdata[p]),
      .tkeep  (tx_tkeep[p]),
      .tlast  (tx_tlast[p]),
      .tid    (tx_tid[p]),
      .tuser  (tx_tuser[p])
    );
  end

  txg_tb_ahb ahb (
    .clk        (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .core_rst_n (core_rst_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata)
  );

  txg_tb_monitor monitor (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .test_mode    (test_mode),
    .desc_ready   (desc_ready),
    .desc_credit  (desc_credit),
    .host_rready  (host_rready),
    .dev_rready   (dev_rready),
    .host_arvalid (host_arvalid),
    .dev_arvalid  (dev_arvalid),
    .tvalid       (tx_tvalid),
    .hsel         (ahb_hsel),
    .htrans       (ahb_htrans),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #1.0 fab_clk = ~fab_clk;
  end

  // The cycle count moves on the falling edge so that every rising-edge process reads one value
  always @(negedge core_clk) cycle++;

  always @(posedge core_clk) -> core_tick;

  always @(posedge fab_clk) -> fab_tick;

  // Watchdog
  always @(negedge core_clk) begin
    if (cycle > cycle_limit) begin
      bench::fail($sformatf("watchdog: run %s still going after %0d core cycles", test, cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Background traffic
  bit traffic_on = 0;
  int traffic_style = 0;
  bit [3:0] traffic_ports = 4'hf;
  bit [31:0] traffic_queues[PORTS] = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
  int traffic_count[PORTS] = '{0, 0, 0, 0};

  function automatic int next_queue(int p);
    int q;
    for (int i = 0; i < QUEUES; i++) begin
      q = (traffic_count[p] + i) % QUEUES;
      if (traffic_queues[p][q]) return q;
    end
    return 0;
  endfunction

  function automatic void random_packet(int p, int q, int max_segments, int max_length, int device_percent);
    int segments;
    int length;
    bit source;
    segments = $urandom_range(max_segments, 1);
    for (int s = 0; s < segments; s++) begin
      source = $urandom_range(99) < device_percent;
      length = ($urandom_range(3) == 0) ? $urandom_range(64, 1) : $urandom_range(max_length, 65);
      bench::send(p, q, source, bench::allocate(source, length, -1, $urandom_range(63)), length, s == segments - 1);
    end
  endfunction

  always @(posedge core_clk) begin
    if (traffic_on) begin
      for (int p = 0; p < PORTS; p++) begin
        if (traffic_ports[p] && pending[p].size() < 4) begin
          if (traffic_style == 0) begin
            bench::send_packet(p, next_queue(p), 1'((traffic_count[p] + p) & 1), 512, 64 * $urandom_range(7));
          end else if (traffic_style == 2) begin
            random_packet(p, next_queue(p), 2, 256, 50);
          end else begin
            random_packet(p, next_queue(p), 3, 700, 70);
          end
          traffic_count[p]++;
        end
      end
    end
  end

  // Resets
  task automatic assert_resets(bit core, bit fab);
    if (core) begin
      core_rst_n = 1'b0;
      bench::model_reset();
    end
    if (fab) fab_rst_n = 1'b0;
  endtask

  // Hold for the given numbers of rising edges of each clock, then release just after the last of them
  task automatic hold_and_release(bit core, bit fab, int core_edges, int fab_count);
    bit last_core;
    bit last_fab;
    int seen_core;
    int seen_fab;
    last_core = core_clk;
    last_fab = fab_clk;
    seen_core = 0;
    seen_fab = 0;
    while (seen_core < core_edges || seen_fab < fab_count) begin
      @(core_clk or fab_clk);
      if (core_clk && !last_core) seen_core++;
      if (fab_clk && !last_fab) seen_fab++;
      last_core = core_clk;
      last_fab = fab_clk;
    end
    #(0.05 + 0.3 * $urandom_range(1000) / 1000.0);
    if (core) core_rst_n = 1'b1;
    if (fab) fab_rst_n = 1'b1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_desc_ready();
    int count;
    count = 0;
    while (!desc_ready) begin
      @(posedge core_clk);
      count++;
      if (count > 200) begin
        bench::fail("desc_ready never rose after the core reset");
        return;
      end
    end
  endtask

  // Point in fab cycle k of a transfer, counted from the cycle of its address phase
  task automatic wait_transfer_cycle(int tag, int k);
    while (!ahb_drive_edge.exists(tag) || fab_edges < longint'(ahb_drive_edge[tag] + k)) begin
      @(posedge fab_clk);
      #0.05;
    end
    #(0.1 + 1.7 * $urandom_range(1000) / 1000.0);
  endtask

  task automatic finish_run();
    traffic_on = 0;
    for (int p = 0; p < PORTS; p++) ready_held_low[p] = 0;
    bench::drain(8000);
    wait_core(30);
    bench::check_registers();
    bench::final_check();
    $display("run %s: %0d core cycles, %0d AHB transfers, %0d host and %0d device beats", test, cycle, ahb_next_tag,
             host_memory.beats_returned, device_memory.beats_returned);
    $display("  host: rready low %0d cycles, no read outstanding %0d cycles; device: %0d and %0d",
             host_memory.rready_low_cycles, host_memory.empty_cycles, device_memory.rready_low_cycles,
             device_memory.empty_cycles);
    if (host_memory.stray_beats + device_memory.stray_beats != 0) begin
      $display("  stray beats: host %0d (%0d after a read's last), device %0d (%0d after a read's last)",
               host_memory.stray_beats, host_memory.after_last_beats, device_memory.stray_beats,
               device_memory.after_last_beats);
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("  tx%0d: %0d beats, %0d packets, peak reads host %0d device %0d", p, beats_taken[p], model_packets[p],
               peak_reads[p][0], peak_reads[p][1]);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic initial_reset(int core_edges);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    bench::model_reset();
    #0.2;
    hold_and_release(1, 1, core_edges, 8);
    wait_desc_ready();
    first_core_reset = 0;
    first_fab_reset = 0;
    checks_armed = 1;
    wait_fab(16);
  endtask

  function automatic void window_start(ref longint unsigned beats[PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      beats[p] = beats_taken[p];
      longest_gap[p] = 0;
      last_beat_cycle[p] = cycle;
    end
  endfunction

  // workload and whole_burst: 512 B packets on all queues and ports, half from each memory
  task automatic run_throughput(int mode, string figure, int warmup, int window, real required = 0.0);
    longint unsigned beats[PORTS];
    longint unsigned refused[2];
    real rate;
    real lowest;
    memory_mode = mode;
    initial_reset(40);
    traffic_style = 0;
    traffic_on = 1;

    // The window opens once the host latency has passed and the pools have filled, and closes while descriptors
    // still arrive, so that neither the fill nor the drain is counted.
    wait_core(warmup);
    window_start(beats);
    refused = '{host_memory.refused_cycles, device_memory.refused_cycles};
    for (int part = 0; part < window / 500; part++) begin
      longint unsigned start_beats[PORTS];
      for (int p = 0; p < PORTS; p++) start_beats[p] = beats_taken[p];
      wait_core(500);
      $display("cycles %0d to %0d: beats per cycle %0.3f %0.3f %0.3f %0.3f", cycle - 500, cycle,
               real'(beats_taken[0] - start_beats[0]) / 500, real'(beats_taken[1] - start_beats[1]) / 500,
               real'(beats_taken[2] - start_beats[2]) / 500, real'(beats_taken[3] - start_beats[3]) / 500);
    end
    wait_core(window % 500);
    lowest = 1.0;
    for (int p = 0; p < PORTS; p++) begin
      rate = real'(beats_taken[p] - beats[p]) / window;
      $display("tx%0d beats_per_cycle %0.3f over cycles %0d to %0d", p, rate, cycle - window, cycle);
      if (rate < lowest) lowest = rate;
    end
    $display("host: rready low with rvalid high in %0.3f of the window's cycles; device: %0.3f",
             real'(host_memory.refused_cycles - refused[0]) / window, real'(device_memory.refused_cycles - refused[1]) / window);
    $display("FIGURE %s %0.3f", figure, lowest);

    // Judged on the printed figure
    if ($floor(lowest * 1000.0 + 0.5) < $floor(required * 1000.0 + 0.5)) begin
      bench::fail($sformatf("%s %0.3f is below the required %0.3f", figure, lowest, required));
    end
    finish_run();
  endtask

  // segments: packets of two to four segments at byte offsets, on many queues
  task automatic run_segments();
    initial_reset(40);
    rvalid_gap_percent = 10;
    arready_gap_percent = 10;
    descriptor_gap_percent = 20;
    for (int p = 0; p < PORTS; p++) ready_percent[p] = 70;
    for (int n = 0; n < 28; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        int segments;
        int length;
        bit source;
        segments = $urandom_range(4, 2);
        for (int s = 0; s < segments; s++) begin
          source = $urandom_range(1);
          length = ($urandom_range(3) == 0) ? $urandom_range(64, 1) : $urandom_range(1024, 65);
          bench::send(p, 8 * p + n % 8, source, bench::allocate(source, length, -1, $urandom_range(63)), length,
                      s == segments - 1);
        end
      end
    end
    finish_run();
  endtask

  // hold: tready of tx2 held low while the other streams go on
  task automatic run_hold(int warmup, int window);
    longint unsigned beats[PORTS];
    real rate;
    initial_reset(40);
    ready_held_low[2] = 1;
    traffic_style = 0;
    traffic_on = 1;
    wait_core(warmup);
    window_start(beats);
    wait_core(window);
    for (int p = 0; p < PORTS; p++) begin
      rate = real'(beats_taken[p] - beats[p]) / window;
      if (cycle - last_beat_cycle[p] > longest_gap[p]) longest_gap[p] = cycle - last_beat_cycle[p];
      $display("tx%0d beats_per_cycle %0.3f, longest gap %0d cycles%s", p, rate, longest_gap[p],
               p == 2 ? string'(" (tready held low)") : string'(""));
      if (p != 2 && longest_gap[p] > 500) bench::fail($sformatf("tx%0d stalled for %0d cycles while tx2 was held", p, longest_gap[p]));
      if (p == 2 && beats_taken[p] != beats[p]) bench::fail("tx2 took beats with tready low");
    end
    ready_held_low[2] = 0;
    finish_run();
  endtask

  // core_reset: core reset alone, mid-traffic and in each cycle of an AHB transfer
  task automatic run_core_reset();
    int tag;
    int first_tag;
    int waits;
    int port;
    ahb_result_t r;
    initial_reset(40);
    bench::ahb_transfer(0, ID_ADDRESS, 0, r);
    waits = r.waits;
    $display("AHB read takes %0d wait cycles", waits);

    // Registers away from their reset values, then traffic
    bench::queue_enable_write(1, 32'hffff_fffe);
    traffic_queues[1] = 32'hffff_fffe;
    bench::pool_write(2, 32'h0000_0101, 1);
    traffic_style = 1;
    traffic_on = 1;
    wait_core(900);

    // Reset during a read, and transfers while it lasts
    tag = bench::ahb_issue(0, ID_ADDRESS, 0);
    wait_transfer_cycle(tag, 2);
    traffic_queues[3] = 32'h7fff_ffff;
    assert_resets(1, 0);
    fork
      hold_and_release(1, 0, 32, 8);
      begin
        bench::ahb_transfer(1, bench::port_register(0, QUEUE_ENABLE), 32'h0, r);
        if (!r.core_reset) bench::fail("bench: AHB write not taken during the core reset");
      end
    join
    first_tag = bench::ahb_issue(1, bench::port_register(3, QUEUE_ENABLE), 32'h7fff_ffff);
    bench::ahb_wait(tag, r);
    if (!r.error && r.data != ID_VALUE) bench::fail($sformatf("ID read cut by a core reset returned 0x%08h", r.data));
    bench::ahb_wait(first_tag, r);
    model_queue_enable[3] = r.error ? 32'hffff_ffff : 32'h7fff_ffff;
    $display("AHB write in the first cycle after the core reset: %s", r.error ? string'("ERROR") : string'("OKAY"));
    wait_desc_ready();
    wait_fab(30);
    bench::reg_expect(bench::port_register(0, QUEUE_ENABLE), 32'hffff_ffff);
    bench::reg_expect(bench::port_register(1, QUEUE_ENABLE), 32'hffff_ffff);
    bench::reg_expect(bench::port_register(3, QUEUE_ENABLE), model_queue_enable[3]);
    bench::reg_expect(bench::port_register(2, FLAGS), 32'h0);
    bench::reg_expect(bench::port_register(2, POOL_SIZE), POOL_RESET);
    traffic_queues[1] = 32'hffff_ffff;
    wait_core(700);

    // A reset in each cycle of a read
    for (int k = 0; k <= waits + 2; k++) begin
      tag = bench::ahb_issue(0, ID_ADDRESS, 0);
      wait_transfer_cycle(tag, k);
      assert_resets(1, 0);

      // A malformed descriptor first on one port, of a queue that the port's next packet does not use
      bench::send(k % PORTS, (next_queue(k % PORTS) + 16) % QUEUES, 0, bench::allocate(0, 64), 0, 0);
      fork
        hold_and_release(1, 0, 32, 8);
        bench::ahb_wait(tag, r);
      join
      first_tag = bench::ahb_issue(0, ID_ADDRESS, 0);
      if (!r.error && r.data != ID_VALUE) bench::fail($sformatf("ID read %0d cut by a core reset returned 0x%08h", k, r.data));
      $display("core reset in cycle %0d of a read: %s", k, r.error ? string'("ERROR") : string'("OKAY"));
      bench::ahb_wait(first_tag, r);
      if (!r.error && r.data != ID_VALUE) bench::fail($sformatf("ID read in the first cycle after a core reset: 0x%08h", r.data));
      wait_desc_ready();
      wait_core(60 + $urandom_range(150));
    end

    // A reset in the few cycles before a write's address phase, which must end with ERROR and have no effect
    for (int k = 0; k < 12; k++) begin
      port = k % PORTS;
      @(posedge fab_clk);
      #(0.3 + 0.5 * (k % 4));
      assert_resets(1, 0);
      wait_fab(k / 4);
      #0.05;
      tag = bench::ahb_issue(1, bench::port_register(port, QUEUE_ENABLE), 32'h0000_ffff);
      fork
        hold_and_release(1, 0, 32, 8);
        bench::ahb_wait(tag, r);
      join
      if (!r.error) begin
        bench::fail($sformatf("QUEUE_ENABLE[%0d] write issued %0d fab cycles after a core reset: OKAY response", port, k / 4));
      end
      wait_desc_ready();
      wait_fab(30);
      bench::reg_expect(bench::port_register(port, QUEUE_ENABLE), 32'hffff_ffff);
      wait_core(40 + $urandom_range(60));
    end
    finish_run();
  endtask

  // A fabric reset of the minimum length, with a QUEUE_ENABLE[0] transfer whose address phase is sampled at the
  // given fab edge after the release. The master queues it two edges ahead, since it drives the address phase at
  // the edge after it takes a request.
  task automatic release_transfer(bit write, int sample_edge);
    int tag;
    ahb_result_t r;
    bit [31:0] value;
    bit [31:0] expected;
    string name;
    name = $sformatf("%s of QUEUE_ENABLE[0] sampled at fab edge %0d after the release",
                     write ? string'("write") : string'("read"), sample_edge);
    bench::reg_expect(ID_ADDRESS, ID_VALUE);

    // Edges -7 to 0 with fab_rst_n low
    @(posedge fab_clk);
    #0.3;
    assert_resets(0, 1);
    for (int e = -7; e <= 0 || e < sample_edge - 1; e++) begin
      @(posedge fab_clk);
      #0.05;
      if (e == sample_edge - 2) tag = bench::ahb_issue(write, bench::port_register(0, QUEUE_ENABLE), 32'h0000_ffff);
      if (e == 0) begin
        #(0.05 + 0.3 * $urandom_range(1000) / 1000.0);
        fab_rst_n = 1'b1;
      end
    end
    bench::ahb_wait(tag, r);
    if (r.release_edge != sample_edge || r.fab_reset) bench::fail($sformatf("bench: %s sampled at fab edge %0d", name, r.release_edge));

    // Nothing done up to the third edge, carried out from the fourth
    wait_fab(8);
    expected = (write && sample_edge > 3) ? 32'h0000_ffff : 32'hffff_ffff;
    bench::reg_read(bench::port_register(0, QUEUE_ENABLE), value);
    $display("%s: %s after %0d wait cycles, QUEUE_ENABLE[0] then 0x%08h", name,
             r.error ? string'("ERROR") : string'("OKAY"), r.waits, value);
    if (value != expected) bench::fail($sformatf("%s left QUEUE_ENABLE[0] at 0x%08h, expected 0x%08h", name, value, expected));
    if (sample_edge > 3 && r.error) bench::fail({name, ": ERROR response"});
    if (sample_edge > 3 && !write && !r.error && r.data != 32'hffff_ffff) bench::fail($sformatf("%s returned 0x%08h", name, r.data));
    if (value != 32'hffff_ffff) bench::reg_write(bench::port_register(0, QUEUE_ENABLE), 32'hffff_ffff);
  endtask

  // fab_reset: transfers in the first edges after a fabric reset, and a fabric reset mid-traffic in each cycle of an
  // AHB write
  task automatic run_fab_reset();
    int tag;
    int late_tag;
    int first_tag;
    int waits;
    int write_reset_edge;
    ahb_result_t r;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    longint unsigned beats[PORTS];
    initial_reset(40);

    // Transfers from the first fab edge after the release
    for (int sample_edge = 1; sample_edge <= 4; sample_edge++) begin
      release_transfer(1, sample_edge);
      release_transfer(0, sample_edge);
    end

    traffic_queues[3] = 32'h0000_ffff;
    traffic_style = 0;
    traffic_on = 1;
    wait_core(700);
    bench::ahb_transfer(1, bench::port_register(3, QUEUE_ENABLE), 32'hffff_ffff, r);
    waits = r.waits;
    $display("AHB write takes %0d wait cycles", waits);
    old_value = 32'hffff_ffff;
    for (int k = 0; k <= waits + 2; k++) begin
      new_value = {old_value[31:16] ^ (16'($urandom) | 16'h0101), 16'hffff};
      for (int p = 0; p < PORTS; p++) beats[p] = beats_taken[p];
      tag = bench::ahb_issue(1, bench::port_register(3, QUEUE_ENABLE), new_value);
      wait_transfer_cycle(tag, k);
      assert_resets(0, 1);
      wait_fab(3);
      late_tag = bench::ahb_issue(1, bench::port_register(2, QUEUE_ENABLE), 32'h0);
      hold_and_release(0, 1, 8, 5);
      first_tag = bench::ahb_issue(0, bench::port_register(3, QUEUE_ENABLE), 0);
      bench::ahb_wait(tag, r);
      write_reset_edge = r.slave_reset ? r.reset_edge : 0;
      bench::ahb_wait(late_tag, r);
      bench::ahb_wait(first_tag, r);
      if (!r.error && r.data != old_value && r.data != new_value) begin
        bench::fail($sformatf("QUEUE_ENABLE[3] read in the first cycle after a fabric reset: 0x%08h", r.data));
      end
      wait_fab(4);
      bench::reg_read(bench::port_register(3, QUEUE_ENABLE), value);
      if (value != old_value && value != new_value) begin
        bench::fail($sformatf("write cut by a fabric reset in cycle %0d left QUEUE_ENABLE[3] at 0x%08h (old 0x%08h, new 0x%08h)",
                              k, value, old_value, new_value));
      end
      if (write_reset_edge != 0 && value != old_value) begin
        bench::fail($sformatf("write sampled at fab edge %0d of a fabric reset set QUEUE_ENABLE[3] to 0x%08h", write_reset_edge,
                              value));
      end
      $display("fabric reset in cycle %0d of a write: %s", k, value == new_value ? string'("taken") : string'("not taken"));
      old_value = value;
      model_queue_enable[3] = value;
      bench::reg_expect(bench::port_register(2, QUEUE_ENABLE), 32'hffff_ffff);
      for (int p = 0; p < PORTS; p++) begin
        if (beats_taken[p] == beats[p]) bench::fail($sformatf("tx%0d took no beat across a fabric reset", p));
      end
      wait_core(40 + $urandom_range(100));
    end
    finish_run();
  endtask

  // Core edges from assertion until desc_ready falls, and from release until it rises
  task automatic timed_resets(bit mode, output int close_edges, output int open_edges);
    test_mode = mode;
    @(posedge core_clk);
    #(0.1 + 0.3 * $urandom_range(1000) / 1000.0);
    assert_resets(1, 1);
    close_edges = 0;
    while (desc_ready && close_edges < 20) begin
      @(posedge core_clk);
      #0.01;
      close_edges++;
    end
    hold_and_release(1, 1, 32, 8);
    open_edges = 0;
    while (!desc_ready && open_edges < 20) begin
      @(posedge core_clk);
      #0.01;
      open_edges++;
    end
    test_mode = 1'b0;
    if (!desc_ready) bench::fail($sformatf("desc_ready still low 20 edges after both resets, test mode %0b", mode));
    wait_fab(30);
  endtask

  // both_resets: both resets together at the minimum length, in each cycle of an AHB write
  task automatic run_both_resets();
    int tag;
    int first_tag;
    int waits;
    int port;
    int functional_close;
    int functional_open;
    int test_close;
    int test_open;
    ahb_result_t r;
    initial_reset(32);
    bench::ahb_transfer(1, bench::port_register(0, QUEUE_ENABLE), 32'hffff_ffff, r);
    waits = r.waits;
    traffic_style = 1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k <= waits + 2; k++) begin
        port = k % PORTS;
        traffic_on = 1;
        wait_core(80 + $urandom_range(200));
        tag = bench::ahb_issue(1, bench::port_register(port, QUEUE_ENABLE), $urandom);
        wait_transfer_cycle(tag, k);
        assert_resets(1, 1);
        hold_and_release(1, 1, 32, 8);
        first_tag = bench::ahb_issue(0, ID_ADDRESS, 0);
        bench::ahb_wait(tag, r);
        bench::ahb_wait(first_tag, r);
        if (!r.error && r.data != ID_VALUE) begin
          bench::fail($sformatf("ID read in the first cycle after both resets: 0x%08h", r.data));
        end
        wait_desc_ready();
        wait_fab(30);
        bench::reg_expect(bench::port_register(port, QUEUE_ENABLE), 32'hffff_ffff);
        bench::reg_expect(bench::port_register(port, POOL_SIZE), POOL_RESET);
        bench::reg_expect(bench::port_register(port, FLAGS), 32'h0);
        bench::reg_expect(OVERFLOW_ADDRESS, 32'h0);
      end
    end

    // Test mode bypasses the reset synchronizers, so desc_ready must close and open in fewer edges
    timed_resets(0, functional_close, functional_open);
    timed_resets(1, test_close, test_open);
    $display("desc_ready closes after %0d and opens after %0d core edges, in test mode after %0d and %0d",
             functional_close, functional_open, test_close, test_open);
    if (test_close >= functional_close || test_open >= functional_open) begin
      bench::fail("test mode does not bypass the reset synchronizers");
    end
    bench::reg_expect(ID_ADDRESS, ID_VALUE);
    bench::reg_expect(bench::port_register(1, QUEUE_ENABLE), 32'hffff_ffff);
    finish_run();
  endtask

  // errors: error responses, stray beats and malformed descriptors
  task automatic malformed_sequence(int p);
    int q;
    q = 3 + p;

    // Without an open packet
    bench::send(p, q, 1, bench::allocate(1, 64), 0, 1);
    bench::send(p, q, 1, bench::allocate(1, 64), 4097 + $urandom_range(4000), 1);
    bench::send(p, q, 0, bench::allocate(0, 100), 100, 1, 42'(1) << $urandom_range(41));
    bench::send_packet(p, q, 1, 200, 7);

    // Between whole packets, with last low so that a packet opened by mistake takes the next one
    bench::send(p, q + 1, 0, bench::allocate(0, 64), 0, 0);
    bench::send_packet(p, q + 2, 0, 150, 3);
    bench::send(p, q, 1, bench::allocate(1, 64), 4097 + $urandom_range(4000), 0);
    bench::send(p, q + 1, 1, bench::allocate(1, 64), 64, 0, 42'(1) << $urandom_range(41));
    bench::send_packet(p, q, 0, 90, 5);

    // Each kind closing an open packet
    bench::send(p, q, 1, bench::allocate(1, 300, -1, 5), 300, 0);
    bench::send(p, q, 1, bench::allocate(1, 64), 0, 0);
    bench::send(p, q, 0, bench::allocate(0, 500, -1, 1), 500, 0);
    bench::send(p, q, 1, bench::allocate(1, 64), 5000, 1);
    bench::send(p, q, 1, bench::allocate(1, 64), 64, 0);
    bench::send(p, q, 1, bench::allocate(1, 64), 64, 1, 42'h200_0000_0000);
    bench::send(p, q, 1, bench::allocate(1, 700, -1, 33), 700, 0);
    bench::send(p, q + 1, 1, bench::allocate(1, 100), 100, 1);
    bench::send(p, q, 0, bench::allocate(0, 3000, -1, 2), 3000, 0);
    bench::send(p, q, 1, bench::allocate(1, 1200), 1200, 1);
    for (int s = 0; s < 4; s++) bench::send(p, q, s % 2, bench::allocate(s % 2, 100, -1, 9), 100, 0);
    bench::send(p, q, 1, bench::allocate(1, 100), 100, 1);
    bench::send(p, q, 1, bench::allocate(1, 100), 100, 0);
    bench::send(p, q + 1, 1, bench::allocate(1, 100), 100, 0);
    bench::send(p, q + 1, 1, bench::allocate(1, 50, -1, 3), 50, 1);
    bench::send_packet(p, q, 1, 129, 60);
  endtask

  task automatic run_errors();
    int count;
    initial_reset(40);

    // Malformed descriptors first after reset, one kind on each port, then a packet of another queue
    bench::send(0, 2, 1, bench::allocate(1, 64), 0, 0);
    bench::send(1, 2, 0, bench::allocate(0, 64), 4097 + $urandom_range(4000), 0);
    bench::send(2, 2, 1, bench::allocate(1, 64), 64, 0, 42'(1) << $urandom_range(41));
    bench::send(3, 2, 0, bench::allocate(0, 64), 0, 1);
    count = 0;
    while (!bench::credits_home() || pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() != 0) begin
      wait_core(1);
      count++;
      if (count > 200) begin
        bench::fail("malformed descriptors after reset: credits never returned");
        break;
      end
    end
    wait_core(20);
    bench::reg_expect(IDLE_ADDRESS, 32'h0000_000f);
    for (int p = 0; p < PORTS; p++) begin
      bench::reg_expect(bench::port_register(p, BAD_DESCRIPTORS), model_bad[p]);
      bench::reg_expect(bench::port_register(p, FLAGS), {28'h0, model_flags[p]});
      bench::reg_expect(bench::port_register(p, PACKETS), 32'h0);
    end
    for (int p = 0; p < PORTS; p++) bench::send_packet(p, 5 + p, p % 2, 96 + 32 * p, p);
    bench::drain(4000);

    // Stray beats with nothing outstanding, some with an error response
    stray_partitions = 4'hf;
    stray_percent = 30;
    stray_error_percent = 25;
    wait_core(150);
    stray_percent = 0;
    stray_partitions = 4'h0;
    wait_core(20);

    // Error responses and stray beats in traffic on ports 0 to 2, port 3 quiet
    error_percent = 4;
    exokay_percent = 15;
    rlast_random = 1;
    after_last_stray_percent = 20;
    stray_partitions = 4'b1000;
    stray_percent = 3;
    rvalid_gap_percent = 10;
    for (int p = 0; p < PORTS; p++) ready_percent[p] = 80;
    traffic_ports = 4'b0111;
    traffic_style = 1;
    traffic_on = 1;
    wait_core(1500);
    traffic_on = 0;
    bench::drain(8000);
    stray_percent = 0;
    stray_partitions = 4'h0;
    after_last_stray_percent = 0;
    stray_error_percent = 0;
    error_percent = 0;

    // Malformed descriptors on every port
    for (int p = 0; p < PORTS; p++) malformed_sequence(p);
    bench::drain(8000);
    wait_core(30);
    bench::check_registers();
    for (int p = 0; p < PORTS; p++) begin
      bench::flags_clear(p, 4'b0000);
      bench::reg_expect(bench::port_register(p, FLAGS), {28'h0, model_flags[p]});
      bench::flags_clear(p, 4'b1111);
    end
    finish_run();
  endtask

  task automatic wait_enabled(bit [31:0] enable);
    bit held;
    int count;
    count = 0;
    do begin
      wait_core(10);
      count += 10;
      held = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (pending[p].size() != 0) held = 1;
        for (int q = 0; q < QUEUES; q++) begin
          if (enable[q] && expected[p][q].size() != 0) held = 1;
        end
      end
    end while (held && count < 3000);
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (enable[q] && expected[p][q].size() != 0) begin
          bench::fail($sformatf("tx%0d: %0d packets of enabled queue %0d held with QUEUE_ENABLE 0x%08h",
                                p, expected[p][q].size(), q, enable));
        end
      end
    end
  endtask

  // Every queue enabled against each queue whose number differs from it in one bit, and the reverse, on all
  // ports. A disabled queue collects two packets, which form a list when it is enabled again.
  task automatic queue_sweep();
    bit [31:0] patterns[5] = '{32'h5555_5555, 32'h3333_3333, 32'h0f0f_0f0f, 32'h00ff_00ff, 32'h0000_ffff};
    bit [31:0] enable;

    for (int n = 0; n < 10; n++) begin
      enable = n % 2 ? ~patterns[n / 2] : patterns[n / 2];
      for (int p = 0; p < PORTS; p++) bench::queue_enable_write(p, enable);
      for (int k = 0; k < 2; k++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (k == 0 || !enable[q]) begin
            for (int p = 0; p < PORTS; p++) bench::send_packet(p, q, 1, 16 + 4 * ((q + 3 * k + p) % 12), (q + k) % 8);
          end
        end
      end

      wait_enabled(enable);

      // One more packet on each enabled queue, whose list has emptied but still names its last tag, which a
      // disabled queue may hold now
      for (int q = 0; q < QUEUES; q++) begin
        if (enable[q]) begin
          for (int p = 0; p < PORTS; p++) bench::send_packet(p, q, 1, 20 + 4 * ((q + p) % 10), q % 8);
        end
      end
      wait_enabled(enable);

      // Time for a disabled queue to start wrongly, then its packets leave in order
      wait_core(100);
      for (int p = 0; p < PORTS; p++) bench::queue_enable_write(p, 32'hffff_ffff);
      bench::drain(4000);
    end
  endtask

  // PACKETS counts a packet when its tlast beat is taken, not when it is offered
  task automatic packet_count_on_tlast();
    bit [31:0] value;
    int count;
    ready_held_low[2] = 1;
    bench::send(2, 3, 0, bench::allocate(0, 32), 32, 1);
    count = 0;
    while ((pending[2].size() != 0 || !bench::all_returned(2)) && count < 2000) begin
      wait_core(1);
      count++;
    end
    if (count >= 2000) bench::fail("bench: the read of the 32-byte packet on port 2 never returned");
    wait_core(200);
    if (!(tx_tvalid[2] && tx_tlast[2])) begin
      bench::fail($sformatf("tx2: tvalid %0b tlast %0b 200 cycles after the data of a one-beat packet returned",
                            tx_tvalid[2], tx_tlast[2]));
    end
    bench::reg_read(bench::port_register(2, PACKETS), value);
    $display("PACKETS[2] with the tlast beat waiting for tready: %0d", value);
    if (value != 0) bench::fail($sformatf("PACKETS[2] reads %0d while its tlast beat waits for tready, expected 0", value));
    if (beats_taken[2] != 0) bench::fail("tx2 took a beat with tready low");

    ready_held_low[2] = 0;
    count = 0;
    while (model_packets[2] == 0 && count < 200) begin
      wait_core(1);
      count++;
    end
    if (model_packets[2] != 1) bench::fail("tx2: the tlast beat was not taken after tready rose");
    wait_core(300);
    bench::reg_read(bench::port_register(2, PACKETS), value);
    $display("PACKETS[2] after the tlast beat was taken: %0d", value);
    if (value != 1) bench::fail($sformatf("PACKETS[2] reads %0d after its tlast beat was taken, expected 1", value));
  endtask

  // registers: decoding, pools, queue enables, flags and the descriptor overflow
  task automatic run_registers();
    bit [11:0] unnamed[6] = '{12'h00c, 12'h0fc, 12'h11c, 12'h13c, 12'h180, 12'hffc};
    ahb_result_t r;
    int tag_a;
    int tag_b;
    int count;
    initial_reset(40);
    bench::check_registers();
    packet_count_on_tlast();

    // Decoding
    bench::reg_expect(12'h001, ID_VALUE);
    bench::reg_expect(12'h003, ID_VALUE);
    foreach (unnamed[i]) begin
      bench::reg_write(unnamed[i], 32'hffff_ffff);
      bench::reg_expect(unnamed[i], 32'h0);
    end
    bench::ahb_transfer(1, bench::port_register(0, QUEUE_ENABLE), 32'h0, r, 3'd0);
    if (!r.error) bench::fail("byte write: OKAY response");
    bench::ahb_transfer(1, bench::port_register(0, QUEUE_ENABLE), 32'h0, r, 3'd1);
    if (!r.error) bench::fail("halfword write: OKAY response");
    bench::ahb_transfer(0, ID_ADDRESS, 32'h0, r, 3'd3);
    if (!r.error) bench::fail("doubleword read: OKAY response");
    bench::ahb_transfer(1, bench::port_register(0, QUEUE_ENABLE), 32'h0, r, 3'd2, 2'b00);
    bench::ahb_transfer(1, bench::port_register(0, QUEUE_ENABLE), 32'h0, r, 3'd2, 2'b01);
    bench::reg_expect(bench::port_register(0, QUEUE_ENABLE), 32'hffff_ffff);
    bench::ahb_transfer(1, bench::port_register(3, QUEUE_ENABLE), 32'hffff_7ffe, r, 3'd2, 2'b11);
    if (r.error) bench::fail("SEQ write: ERROR response");
    tag_a = bench::ahb_issue(0, bench::port_register(3, QUEUE_ENABLE), 0);
    tag_b = bench::ahb_issue(1, bench::port_register(3, QUEUE_ENABLE), 32'hffff_ffff);
    bench::ahb_wait(tag_a, r);
    if (r.error || r.data != 32'hffff_7ffe) bench::fail($sformatf("back-to-back read of QUEUE_ENABLE[3]: 0x%08h", r.data));
    bench::ahb_wait(tag_b, r);
    bench::reg_expect(bench::port_register(3, QUEUE_ENABLE), 32'hffff_ffff);

    // POOL_SIZE accepted and refused on an idle port
    bench::pool_write(0, 32'h0000_0f0f, 1);
    bench::pool_write(0, 32'h0000_200e, 1);
    bench::flags_clear(0, 4'b0000);
    bench::reg_expect(bench::port_register(0, FLAGS), {28'h0, model_flags[0]});
    bench::flags_clear(0, FLAG_POOL_REFUSED);
    bench::reg_expect(bench::port_register(0, FLAGS), 32'h0);
    bench::pool_write(0, 32'h0000_0e20, 1);
    bench::pool_write(0, 32'h0000_2121, 1);
    bench::pool_write(0, 32'h0000_2020, 1);
    bench::pool_write(0, 32'hffff_8f8f, 1);
    bench::flags_clear(0, 4'b1111);
    bench::pool_write(0, POOL_RESET, 1);

    // A disabled queue holds its packets and keeps its port busy
    bench::queue_enable_write(0, ~(32'h1 << 5));
    for (int n = 0; n < 4; n++) begin
      bench::send_packet(0, 5, n % 2, 300 + 64 * n, n);
      bench::send_packet(0, 6, 1, 200 + n, 0);
    end
    count = 0;
    while (expected[0][6].size() != 0 || pending[0].size() != 0) begin
      wait_core(10);
      count += 10;
      if (count > 4000) begin
        bench::fail("packets of queue 6 held behind disabled queue 5");
        break;
      end
    end
    wait_core(700);
    if (expected[0][5].size() != 4) bench::fail($sformatf("%0d packets of disabled queue 5 left", 4 - expected[0][5].size()));
    bench::reg_expect(IDLE_ADDRESS, 32'h0000_000e);
    bench::pool_write(0, 32'h0000_1010, 0);
    bench::flags_clear(0, FLAG_POOL_REFUSED);
    bench::queue_enable_write(0, 32'hffff_ffff);

    // A full descriptor queue drops what comes without a credit
    bench::pool_write(1, 32'h0000_0f0f, 1);
    bench::queue_enable_write(1, ~(32'h1 << 7));
    for (int n = 0; n < 6; n++) bench::send(1, 7, 0, bench::allocate(0, 4096, 0), 4096, 1);
    count = 0;
    while (credits[1] != 0 || cycle - last_credit_cycle[1] < 300) begin
      wait_core(10);
      count += 10;
      if (count > 5000) begin
        bench::fail("port 1 never filled its descriptor queue behind disabled queue 7");
        break;
      end
    end
    pending[1].push_front(bench::make_descriptor(bench::allocate(1, 64), 64, 1, 1, 8, 1));
    pending_force[1].push_front(1);
    wait_core(50);
    if (dropped_descriptors != 1) bench::fail("descriptor without a credit never offered");
    bench::reg_expect(OVERFLOW_ADDRESS, 32'h0000_0002);
    bench::reg_write(OVERFLOW_ADDRESS, 32'h0000_0000);
    bench::reg_expect(OVERFLOW_ADDRESS, 32'h0000_0002);
    bench::reg_write(OVERFLOW_ADDRESS, 32'h0000_0002);
    model_overflow = 0;
    bench::reg_expect(OVERFLOW_ADDRESS, 32'h0000_0000);
    bench::queue_enable_write(1, 32'hffff_ffff);
    bench::drain(8000);
    bench::pool_write(1, POOL_RESET, 1);

    // Packets already chosen when their queue is disabled may still leave, up to three
    ready_held_low[2] = 1;
    for (int n = 0; n < 6; n++) bench::send_packet(2, 9, n % 2, 100 + 40 * n, n);
    wait_core(1500);
    bench::queue_enable_write(2, ~(32'h1 << 9));
    ready_held_low[2] = 0;
    wait_core(300);
    $display("%0d of 6 packets of queue 9 left after it was disabled", 6 - expected[2][9].size());
    bench::queue_enable_write(2, 32'hffff_ffff);
    bench::drain(8000);

    // Device pools of 40, for reads held on disabled queues
    for (int p = 0; p < PORTS; p++) bench::pool_write(p, 32'h0000_2818, 1);
    queue_sweep();
    stale_tails();
    for (int p = 0; p < PORTS; p++) bench::pool_write(p, POOL_RESET, 1);
    finish_run();
  endtask

  // Lists that start at the tag that an emptied queue still names as its last, for each of a port's 40 tags.
  // Queue 0 holds the lowest tags, queues 1 to 8 empty after one packet each, and queues 9 to 16 take those
  // tags for their first packets with a second behind each. A packet on each emptied queue follows. Each port
  // gives a packet its lowest free tag, and each packet here starts a 4 KB page so that it is one read.
  task automatic stale_tails();
    bit [31:0] lists = 32'h0001_fe00;
    for (int held = 0; held < 40; held += 8) begin
      for (int p = 0; p < PORTS; p++) bench::queue_enable_write(p, ~(lists | 32'h1));
      for (int n = 0; n < held; n++) begin
        for (int p = 0; p < PORTS; p++) bench::send(p, 0, 1, bench::allocate(1, 64, 0), 64, 1);
      end
      wait_issued(4'b1111);
      for (int q = 1; q <= 8; q++) begin
        for (int p = 0; p < PORTS; p++) bench::send(p, q, 1, bench::allocate(1, 96, 0), 96, 1);
      end
      wait_enabled(~(lists | 32'h1));
      wait_core(20);

      for (int q = 9; q <= 16; q++) begin
        for (int p = 0; p < PORTS; p++) bench::send(p, q, 1, bench::allocate(1, 128, 0), 128, 1);
      end
      wait_issued(4'b1111);
      for (int p = 0; p < PORTS; p++) bench::queue_enable_write(p, ~lists);
      wait_enabled(~lists);
      wait_core(20);
      for (int q = 9; q <= 16; q++) begin
        for (int p = 0; p < PORTS; p++) bench::send(p, q, 1, bench::allocate(1, 160, 0), 160, 1);
      end
      wait_issued(4'b1111);

      for (int q = 1; q <= 8; q++) begin
        for (int p = 0; p < PORTS; p++) bench::send(p, q, 1, bench::allocate(1, 192, 0), 192, 1);
      end
      wait_enabled(~lists);
      for (int p = 0; p < PORTS; p++) bench::queue_enable_write(p, 32'hffff_ffff);
      bench::drain(4000);
    end
  endtask

  // alignment: 512 B segments at each 64-byte alignment, and the 15-read packet with both pools at 15
  task automatic largest_packet(int p, int q, int pattern);
    int lengths[4] = '{514, 514, 514, 2554};
    bit source;
    for (int s = 0; s < 4; s++) begin
      source = pattern == 2 ? s % 2 : pattern;
      bench::send(p, q, source, bench::allocate(source, lengths[s], 4095), lengths[s], s == 3);
    end
  endtask

  task automatic run_alignment();
    initial_reset(40);
    for (int p = 0; p < PORTS; p++) bench::pool_write(p, 32'h0000_0f0f, 1);
    for (int p = 0; p < PORTS; p++) ready_percent[p] = 85;
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        bench::send(p, k, p % 2, bench::allocate(p % 2, 512, 64 * k), 512, 1);
        bench::send(p, 8 + k, (p + 1) % 2, bench::allocate((p + 1) % 2, 512, 64 * ((k + 3) % 8)), 512, 0);
        bench::send(p, 8 + k, p % 2, bench::allocate(p % 2, 512, 64 * ((k + 5) % 8)), 512, 1);
      end
    end
    for (int n = 0; n < 2; n++) begin
      for (int p = 0; p < PORTS; p++) largest_packet(p, 20 + n, (p + n) % 3);
    end
    for (int p = 0; p < PORTS; p++) begin
      bench::send(p, 30, 1, bench::allocate(1, 4096, 4095), 4096, 1);
      bench::send(p, 31, 0, bench::allocate(0, 4096, 0), 4096, 1);
    end
    bench::drain(8000);
    for (int p = 0; p < PORTS; p++) begin
      if (peak_reads[p][0] < 15 || peak_reads[p][1] < 15) begin
        $display("note: port %0d peak reads host %0d device %0d", p, peak_reads[p][0], peak_reads[p][1]);
      end
    end
    for (int p = 0; p < PORTS; p++) bench::pool_write(p, POOL_RESET, 1);
    finish_run();
  endtask

  // backlog: long lists of packets on one or two send queues, reads held back and returned back to back
  task automatic wait_issued(bit [3:0] ports);
    int quiet;
    int last_unsent;
    int unsent;
    quiet = 0;
    last_unsent = -1;
    while (1) begin
      unsent = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) unsent += unsent_reads[p] + pending[p].size();
      end
      if (unsent == 0) break;
      quiet = unsent == last_unsent ? quiet + 1 : 0;
      last_unsent = unsent;
      if (quiet > 400) begin
        bench::fail($sformatf("ports %04b: %0d reads never issued while their data was held back", ports, unsent));
        break;
      end
      wait_core(1);
    end
    wait_core(20);
  endtask

  // Forty reads, 24 host and 16 device, since the specification gives no tag count and the port was seen to hold
  // no more than forty reads at once although its pools have 64 slots
  task automatic fill_reads(int p, int q);
    for (int n = 0; n < 12; n++) bench::send(p, q, 0, bench::allocate(0, 1024, 0), 1024, 1);
    for (int n = 0; n < 16; n++) bench::send(p, q + 1, 1, bench::allocate(1, 512, 0), 512, 1);
  endtask

  task automatic expect_idle(bit [31:0] value, string when);
    bit [31:0] data;
    bench::reg_read(IDLE_ADDRESS, data);
    if (data != value) bench::fail($sformatf("IDLE reads 0x%08h %s, expected 0x%08h", data, when, value));
  endtask

  task automatic run_backlog();
    longint unsigned strays;
    int count;
    initial_reset(40);

    // Every packet of a port on one or two send queues
    traffic_queues = '{32'h0000_0020, 32'h0006_0000, 32'h8000_0000, 32'h0000_0201};
    traffic_style = 2;
    traffic_on = 1;
    wait_core(2500);
    traffic_on = 0;
    bench::drain(8000);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: up to %0d packets waiting on one send queue", p, peak_queue_packets[p]);
      if (peak_queue_packets[p] < 16) bench::fail($sformatf("bench: port %0d never had more than %0d packets on a queue", p, peak_queue_packets[p]));
    end
    expect_idle(32'h0000_000f, "after the queues drained");

    // Port 2 alone: reads held back, then returned back to back in whole bursts with stray beats among them
    memory_mode = 2;
    rvalid_gap_percent = 0;
    paused_partitions = '{4'b0100, 4'b0100};
    fill_reads(2, 12);
    wait_issued(4'b0100);
    expect_idle(32'h0000_000b, "with the reads of port 2 outstanding");
    strays = host_memory.stray_beats + device_memory.stray_beats;
    stray_partitions = 4'b0100;
    stray_percent = 8;
    stray_error_percent = 20;
    after_last_stray_percent = 30;
    paused_partitions = '{4'b0000, 4'b0000};
    count = 0;
    while (!bench::all_returned(2) && count < 4000) begin
      wait_core(1);
      count++;
    end
    stray_partitions = 4'b0000;
    stray_percent = 0;
    after_last_stray_percent = 0;
    stray_error_percent = 0;
    bench::drain(8000);
    expect_idle(32'h0000_000f, "after port 2 drained");
    bench::reg_expect(bench::port_register(2, STRAY_DATA), model_stray[2]);
    bench::reg_expect(bench::port_register(2, READ_ERRORS), model_read_errors[2]);
    bench::reg_expect(bench::port_register(2, PACKETS), model_packets[2]);
    $display("port 2 alone: longest run of rvalid host %0d device %0d cycles, %0d stray beats", host_memory.longest_stretch[2],
             device_memory.longest_stretch[2], host_memory.stray_beats + device_memory.stray_beats - strays);
    if (host_memory.longest_stretch[2] < 150 || device_memory.longest_stretch[2] < 100) bench::fail("bench: port 2 reads never returned back to back");
    if (host_memory.stray_beats + device_memory.stray_beats - strays < 6) bench::fail("bench: too few stray beats among the reads of port 2");

    // Each partition alone, its stream held so that the drain leaves the banks to the writes: the reads of both
    // memories held back, then returned back to back
    memory_mode = 2;
    for (int p = 0; p < PORTS; p++) begin
      ready_held_low[p] = 1;
      paused_partitions = '{4'b0001 << p, 4'b0001 << p};
      fill_reads(p, 4 * p + 1);
      wait_issued(4'b0001 << p);
      lone_partition = p;
      paused_partitions = '{4'b0000, 4'b0000};
      count = 0;
      while (!bench::all_returned(p) && count < 4000) begin
        wait_core(1);
        count++;
      end
      lone_partition = -1;
      ready_held_low[p] = 0;
      bench::drain(8000);
    end

    // All four ports held back, then released together
    paused_partitions = '{4'b1111, 4'b1111};
    for (int p = 0; p < PORTS; p++) fill_reads(p, 4 * p + 2);
    wait_issued(4'b1111);
    expect_idle(32'h0000_0000, "with the reads of every port outstanding");
    paused_partitions = '{4'b0000, 4'b0000};
    bench::drain(8000);
    expect_idle(32'h0000_000f, "after every port drained");

    // Every read of all four ports due, then returned a beat at a time for partitions 0, 1, 2, 3 in turn on both
    // read ports, which must take a beat in every cycle of the run
    memory_mode = 3;
    paused_partitions = '{4'b1111, 4'b1111};
    for (int p = 0; p < PORTS; p++) fill_reads(p, 4 * p + 2);
    wait_issued(4'b1111);
    count = 0;
    while (!(host_memory.all_due() && device_memory.all_due()) && count < 1000) begin
      wait_core(1);
      count++;
    end
    paused_partitions = '{4'b0000, 4'b0000};
    bench::drain(8000);
    expect_idle(32'h0000_000f, "after the partition rotation");
    $display("partition rotation: host %0d beats in %0d cycles, device %0d beats in %0d cycles",
             host_memory.longest_rotation_beats, host_memory.longest_rotation_cycles,
             device_memory.longest_rotation_beats, device_memory.longest_rotation_cycles);
    if (host_memory.longest_rotation_beats < 400 || device_memory.longest_rotation_beats < 400) begin
      bench::fail("bench: reads never returned in a long partition rotation");
    end

    // Busy while a packet waits on its stream or is still open
    memory_mode = 1;
    ready_held_low[1] = 1;
    bench::send_packet(1, 4, 1, 700, 3);
    bench::send(3, 6, 0, bench::allocate(0, 300, -1, 17), 300, 0);
    count = 0;
    while (!(bench::all_returned(1) && bench::all_returned(3) && pending[1].size() == 0 && pending[3].size() == 0) && count < 3000) begin
      wait_core(1);
      count++;
    end
    wait_core(50);
    expect_idle(32'h0000_0005, "with a packet held on tx1 and an open packet on port 3");
    ready_held_low[1] = 0;
    bench::send(3, 6, 1, bench::allocate(1, 200), 200, 1);
    bench::drain(8000);
    expect_idle(32'h0000_000f, "after both packets left");
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("run %s, seed %0d, core clock period %0.6f ns", test, seed, period_ns);
    case (test)
      "workload": begin
        cycle_limit = 16000;
        run_throughput(1, "beats_per_cycle", 1200, 2500);
      end
      "whole_burst": begin
        cycle_limit = 20000;
        run_throughput(4, "whole_burst_beats_per_cycle", 3000, 6000, 0.9);
      end
      "segments": begin
        cycle_limit = 20000;
        run_segments();
      end
      "hold": begin
        cycle_limit = 16000;
        run_hold(1200, 2500);
      end
      "core_reset": begin
        cycle_limit = 20000;
        run_core_reset();
      end
      "fab_reset": begin
        cycle_limit = 20000;
        run_fab_reset();
      end
      "both_resets": begin
        cycle_limit = 20000;
        run_both_resets();
      end
      "errors": begin
        cycle_limit = 20000;
        run_errors();
      end
      "registers": begin
        cycle_limit = 32000;
        run_registers();
      end
      "alignment": begin
        cycle_limit = 20000;
        run_alignment();
      end
      "backlog": begin
        cycle_limit = 20000;
        run_backlog();
      end
      default: begin
        bench::fail({"unknown test ", test});
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
