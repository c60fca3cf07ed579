`timescale 1ns/1ps

// Read data path of txg_top, from the R handshake at the top's port to the staging SRAM write
module read_path_tb;
  import txg_pkg::*;

  // Edge numbering. The bench acts only at falling edges and gives each one the
  // number of the rising edge that follows it. A beat's R handshake is the rising
  // edge at which rvalid and rready are both high, and that edge is edge 0 of
  // both its halves. A half is written at the rising edge at which ce_in and we_in
  // of its macros are high, sampled at the falling edge before it, because the
  // fakeram writes at that edge. Every pin looked at comes from a flop, so it is
  // stable half a cycle before the edge.

  typedef struct {
    longint address;
    int     beats;
    int     ready_edge;
  } burst_t;

  typedef struct {
    int     memory;
    int     rid;
    longint address;
    int     half;
    int     taken_edge;
    int     capture_edge;
    int     write_edge;
    int     writes;
    int     bank;
    int     word;
  } half_t;

  // clocks, resets and test
  logic          core_clk = 1'b0;
  logic          core_rst_n;
  logic          fab_clk = 1'b0;
  logic          fab_rst_n;
  logic          scan_en;
  logic          test_mode;
  logic [43:0]   scan_in;
  logic [43:0]   scan_out;

  // descriptor port
  logic          desc_valid;
  logic          desc_ready;
  logic [127:0]  desc_data;
  logic [3:0]    desc_credit;

  // read ports
  logic          host_arvalid;
  logic          host_arready;
  logic [63:0]   host_araddr;
  logic [7:0]    host_arid;
  logic [7:0]    host_arlen;
  logic [2:0]    host_arsize;
  logic [1:0]    host_arburst;
  logic          host_rvalid;
  logic          host_rready;
  logic [511:0]  host_rdata;
  logic [7:0]    host_rid;
  logic [1:0]    host_rresp;
  logic          host_rlast;
  logic          dev_arvalid;
  logic          dev_arready;
  logic [63:0]   dev_araddr;
  logic [7:0]    dev_arid;
  logic [7:0]    dev_arlen;
  logic [2:0]    dev_arsize;
  logic [1:0]    dev_arburst;
  logic          dev_rvalid;
  logic          dev_rready;
  logic [511:0]  dev_rdata;
  logic [7:0]    dev_rid;
  logic [1:0]    dev_rresp;
  logic          dev_rlast;

  // transmit streams
  logic          tx0_tvalid;
  logic          tx0_tready;
  logic [255:0]  tx0_tdata;
  logic [31:0]   tx0_tkeep;
  logic          tx0_tlast;
  logic [4:0]    tx0_tid;
  logic          tx0_tuser;
  logic          tx1_tvalid;
  logic          tx1_tready;
  logic [255:0]  tx1_tdata;
  logic [31:0]   tx1_tkeep;
  logic          tx1_tlast;
  logic [4:0]    tx1_tid;
  logic          tx1_tuser;
  logic          tx2_tvalid;
  logic          tx2_tready;
  logic [255:0]  tx2_tdata;
  logic [31:0]   tx2_tkeep;
  logic          tx2_tlast;
  logic [4:0]    tx2_tid;
  logic          tx2_tuser;
  logic          tx3_tvalid;
  logic          tx3_tready;
  logic [255:0]  tx3_tdata;
  logic [31:0]   tx3_tkeep;
  logic          tx3_tlast;
  logic [4:0]    tx3_tid;
  logic          tx3_tuser;

  // AHB-Lite port, unused
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  always #0.5 core_clk = ~core_clk;
  always #1.0 fab_clk = ~fab_clk;

  txg_top dut (.*);

  // fixed inputs
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;
  assign tx0_tready = 1'b1;
  assign tx1_tready = 1'b1;
  assign tx2_tready = 1'b1;
  assign tx3_tready = 1'b1;
  assign ahb_hsel = 1'b0;
  assign ahb_haddr = '0;
  assign ahb_htrans = 2'b00;
  assign ahb_hwrite = 1'b0;
  assign ahb_hsize = 3'd2;
  assign ahb_hwdata = '0;
  assign ahb_hready = 1'b1;
  assign host_arready = 1'b1;
  assign dev_arready = 1'b1;

  // read slaves, index 0 host and 1 device
  logic [1:0]         arvalid;
  logic [1:0][63:0]   araddr;
  logic [1:0][7:0]    arid;
  logic [1:0][7:0]    arlen;
  logic [1:0][2:0]    arsize;
  logic [1:0][1:0]    arburst;
  logic [1:0]         rready;
  logic [1:0]         rvalid;
  logic [1:0][511:0]  rdata;
  logic [1:0][7:0]    rid;

  assign arvalid = {dev_arvalid, host_arvalid};
  assign araddr = {dev_araddr, host_araddr};
  assign arid = {dev_arid, host_arid};
  assign arlen = {dev_arlen, host_arlen};
  assign arsize = {dev_arsize, host_arsize};
  assign arburst = {dev_arburst, host_arburst};
  assign rready = {dev_rready, host_rready};
  assign host_rvalid = rvalid[0];
  assign host_rdata = rdata[0];
  assign host_rid = rid[0];
  assign host_rresp = 2'b00;
  assign host_rlast = 1'b0;
  assign dev_rvalid = rvalid[1];
  assign dev_rdata = rdata[1];
  assign dev_rid = rid[1];
  assign dev_rresp = 2'b00;
  assign dev_rlast = 1'b0;

  // staging SRAM pins of every bank of every partition
  logic [3:0][3:0]          low_enable;
  logic [3:0][3:0]          low_write;
  logic [3:0][3:0][7:0]     low_address;
  logic [3:0][3:0][127:0]   low_data;
  logic [3:0][3:0]          high_enable;
  logic [3:0][3:0]          high_write;
  logic [3:0][3:0][7:0]     high_address;
  logic [3:0][3:0][127:0]   high_data;
  logic [3:0][1:0][LINK_CREDITS-1:0]       store_ready;
  logic [3:0][1:0][LINK_CREDITS-1:0][1:0]  store_bank;

  `define READ_PATH_BANK(p, b) \
    assign low_enable[p][b] = dut.u_part``p.u_staging.u_bank``b``_low.u_macro.ce_in; \
    assign low_write[p][b] = dut.u_part``p.u_staging.u_bank``b``_low.u_macro.we_in; \
    assign low_address[p][b] = dut.u_part``p.u_staging.u_bank``b``_low.u_macro.addr_in; \
    assign low_data[p][b] = dut.u_part``p.u_staging.u_bank``b``_low.u_macro.wd_in; \
    assign high_enable[p][b] = dut.u_part``p.u_staging.u_bank``b``_high.u_macro.ce_in; \
    assign high_write[p][b] = dut.u_part``p.u_staging.u_bank``b``_high.u_macro.we_in; \
    assign high_address[p][b] = dut.u_part``p.u_staging.u_bank``b``_high.u_macro.addr_in; \
    assign high_data[p][b] = dut.u_part``p.u_staging.u_bank``b``_high.u_macro.wd_in; \
    if (b == 0) begin \
      assign store_ready[p] = dut.u_part``p.u_staging.entry_ready; \
      assign store_bank[p] = dut.u_part``p.u_staging.entry_bank; \
    end

  `READ_PATH_BANK(0, 0)
  `READ_PATH_BANK(0, 1)
  `READ_PATH_BANK(0, 2)
  `READ_PATH_BANK(0, 3)
  `READ_PATH_BANK(1, 0)
  `READ_PATH_BANK(1, 1)
  `READ_PATH_BANK(1, 2)
  `READ_PATH_BANK(1, 3)
  `READ_PATH_BANK(2, 0)
  `READ_PATH_BANK(2, 1)
  `READ_PATH_BANK(2, 2)
  `READ_PATH_BANK(2, 3)
  `READ_PATH_BANK(3, 0)
  `READ_PATH_BANK(3, 1)
  `READ_PATH_BANK(3, 2)
  `READ_PATH_BANK(3, 3)

  `undef READ_PATH_BANK

  // links from the spine's read buffers
  logic [1:0][3:0]          link_valid;
  logic [1:0][3:0][255:0]   link_data;

  assign link_valid = {dut.part_dev_rd_valid, dut.part_host_rd_valid};
  assign link_data = {dut.part_dev_rd_data, dut.part_host_rd_data};

  // settings
  int seed;
  int traffic_cycles;
  int deadline;
  int latency_min;
  int latency_max;

  // state
  int           upcoming;
  bit           sending;
  int           credits [4];
  int           next_port;
  int           next_memory [4];
  int           pages [2];
  bit           desc_taken;
  int           descriptors;
  burst_t       pending [2][256][$];
  int           next_beat [2][256];
  int           serial [2];
  bit           r_taken [2];
  int           beat_key [2];
  int           last_part [2];
  int           stick_part [2];
  int           stick_left [2];
  int           beats [2];
  int           same_part_beats [2];
  int           offered_edges [2];
  half_t        halves [int];

  // activity log for the worst case, by edge modulo 64
  int           taken_part_log [2][64];
  byte          bank_log [4][64][4];
  logic [1:0]   link_log [4][64];
  string        store_log [4][64][2];

  // results
  int           histogram [int];
  int           histogram_half [2][int];
  int           histogram_spine [int];
  int           histogram_part [int];
  int           late;
  int           violations;
  int           worst_key;
  int           worst_latency;

  function automatic void report_violation(string text);
    violations++;
    if (violations <= 10) begin
      $display("violation: %s", text);
    end
  endfunction

  function automatic string describe(int key);
    half_t item;
    item = halves[key];
    return $sformatf("%s rid 0x%02h (partition %0d tag %0d) address 0x%0h half %0d, handshake edge %0d, link capture edge %0d, write edge %0d, bank %0d word %0d",
                     item.memory == 0 ? "host" : "device", item.rid, item.rid >> 6, item.rid & 63, item.address,
                     item.half, item.taken_edge, item.capture_edge, item.write_edge, item.bank, item.word);
  endfunction

  // Each half carries {memory, serial} as its key in bits 31:0, the beat address
  // and ID above it, and the inverse of its low 128 bits in its high 128 bits.
  function automatic logic [255:0] half_data(int key, longint address, int id, int half);
    logic [127:0] low;
    low = '0;
    low[31:0] = key;
    low[95:32] = address;
    low[103:96] = id[7:0];
    low[104] = half[0];
    return {~low, low};
  endfunction

  function automatic logic [127:0] next_descriptor(int port);
    logic [127:0] descriptor;
    longint       address;
    int           memory;
    memory = next_memory[port];
    next_memory[port] = 1 - memory;
    address = (longint'(memory) << 40) | (longint'(pages[memory]) << 12) | longint'(64 * $urandom_range(0, 56));
    pages[memory]++;
    descriptor = '0;
    descriptor[63:0] = address;
    descriptor[76:64] = 13'd512;
    descriptor[77] = memory[0];
    descriptor[79:78] = port[1:0];
    descriptor[84:80] = 5'($urandom_range(0, 31));
    descriptor[85] = 1'b1;
    return descriptor;
  endfunction

  // descriptors, round robin over the ports that hold a credit
  task automatic drive_descriptors();
    for (int p = 0; p < 4; p++) begin
      if (desc_credit[p]) begin
        credits[p]++;
      end
    end
    if (desc_taken) begin
      desc_valid = 1'b0;
      descriptors++;
    end
    if (!desc_valid && sending) begin
      for (int i = 0; i < 4; i++) begin
        int port;
        port = (next_port + i) % 4;
        if (credits[port] > 0) begin
          credits[port]--;
          desc_data = next_descriptor(port);
          desc_valid = 1'b1;
          next_port = (port + 1) % 4;
          break;
        end
      end
    end
    desc_taken = desc_valid && desc_ready;
  endtask

  // AR channel, always ready
  task automatic take_address(int m);
    burst_t burst;
    if (!arvalid[m]) begin
      return;
    end
    if (arsize[m] != 3'd6 || arburst[m] != 2'd1 || arlen[m] > 8'd1 || araddr[m][5:0] != 6'd0) begin
      report_violation($sformatf("bad AR on memory %0d: addr 0x%0h len %0d size %0d burst %0d",
                                 m, araddr[m], arlen[m], arsize[m], arburst[m]));
    end
    burst.address = araddr[m];
    burst.beats = arlen[m] + 1;
    burst.ready_edge = upcoming + $urandom_range(latency_min, latency_max);
    pending[m][arid[m]].push_back(burst);
  endtask

  // Next beat: any ID whose head burst is due, and for a stretch of 4 to 12
  // beats from time to time only IDs of one partition, while it has any due.
  function automatic int choose_id(int m);
    int due [$];
    int preferred [$];
    for (int id = 0; id < 256; id++) begin
      if (pending[m][id].size() > 0 && pending[m][id][0].ready_edge <= upcoming) begin
        due.push_back(id);
        if (stick_left[m] > 0 && (id >> 6) == stick_part[m]) begin
          preferred.push_back(id);
        end
      end
    end
    if (due.size() == 0) begin
      return -1;
    end
    if (stick_left[m] == 0 && $urandom_range(0, 15) == 0) begin
      stick_part[m] = due[$urandom_range(0, due.size() - 1)] >> 6;
      stick_left[m] = $urandom_range(4, 12);
      return choose_id(m);
    end
    if (preferred.size() > 0) begin
      stick_left[m]--;
      return preferred[$urandom_range(0, preferred.size() - 1)];
    end
    stick_left[m] = 0;
    return due[$urandom_range(0, due.size() - 1)];
  endfunction

  // R channel, a beat held until taken and a new one presented at once
  task automatic drive_data(int m);
    int id;
    if (r_taken[m]) begin
      rvalid[m] = 1'b0;
    end
    if (!rvalid[m]) begin
      id = choose_id(m);
      if (id >= 0) begin
        longint address;
        address = pending[m][id][0].address + 64 * next_beat[m][id];
        beat_key[m] = (m << 30) | serial[m];
        serial[m] += 2;
        for (int half = 0; half < 2; half++) begin
          half_t item;
          item.memory = m;
          item.rid = id;
          item.address = address;
          item.half = half;
          item.taken_edge = -1;
          item.capture_edge = -1;
          item.write_edge = -1;
          item.writes = 0;
          item.bank = -1;
          item.word = -1;
          halves[beat_key[m] + half] = item;
          rdata[m][256*half +: 256] = half_data(beat_key[m] + half, address, id, half);
        end
        rid[m] = 8'(id);
        rvalid[m] = 1'b1;
        next_beat[m][id]++;
        if (next_beat[m][id] == pending[m][id][0].beats) begin
          next_beat[m][id] = 0;
          void'(pending[m][id].pop_front());
        end
      end
    end
    offered_edges[m] += rvalid[m];
    r_taken[m] = rvalid[m] && rready[m];
    taken_part_log[m][upcoming % 64] = r_taken[m] ? int'(rid[m] >> 6) : -1;
    if (r_taken[m]) begin
      halves[beat_key[m]].taken_edge = upcoming;
      halves[beat_key[m] + 1].taken_edge = upcoming;
      beats[m]++;
      same_part_beats[m] += (int'(rid[m] >> 6) == last_part[m]);
      last_part[m] = rid[m] >> 6;
    end
  endtask

  // Halves on the spine-to-partition links, captured by the partition at the coming edge
  task automatic watch_links();
    for (int p = 0; p < 4; p++) begin
      link_log[p][upcoming % 64] = {link_valid[1][p], link_valid[0][p]};
      for (int m = 0; m < 2; m++) begin
        store_log[p][upcoming % 64][m] = "";
        for (int entry = 0; entry < LINK_CREDITS; entry++) begin
          if (store_ready[p][m][entry]) begin
            store_log[p][upcoming % 64][m] = {store_log[p][upcoming % 64][m], $sformatf("%0d", store_bank[p][m][entry])};
          end
        end
      end
      for (int m = 0; m < 2; m++) begin
        int key;
        if (!link_valid[m][p]) begin
          continue;
        end
        key = int'(link_data[m][p][31:0]);
        if (halves.exists(key) && halves[key].capture_edge < 0) begin
          halves[key].capture_edge = upcoming;
        end
      end
    end
  endtask

  // SRAM writes at the coming edge, matched to their halves by key
  task automatic watch_banks();
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        bit low_written;
        bit high_written;
        int key;
        int latency;
        low_written = low_enable[p][b] && low_write[p][b];
        high_written = high_enable[p][b] && high_write[p][b];
        bank_log[p][upcoming % 64][b] = ".";
        if (low_enable[p][b] && !low_write[p][b]) begin
          bank_log[p][upcoming % 64][b] = "r";
        end
        if (low_written) begin
          bank_log[p][upcoming % 64][b] = low_data[p][b][30] ? "d" : "h";
        end
        if (low_written != high_written || (low_written && low_address[p][b] != high_address[p][b])) begin
          report_violation($sformatf("partition %0d bank %0d edge %0d: low and high macros differ", p, b, upcoming));
          continue;
        end
        if (!low_written) begin
          continue;
        end
        key = int'(low_data[p][b][31:0]);
        if (!halves.exists(key) || high_data[p][b] != ~low_data[p][b]) begin
          report_violation($sformatf("partition %0d bank %0d edge %0d: write of data 0x%0h matches no half",
                                     p, b, upcoming, low_data[p][b][103:0]));
          continue;
        end
        halves[key].writes++;
        if (halves[key].writes > 1) begin
          report_violation($sformatf("written again at edge %0d: %s", upcoming, describe(key)));
          continue;
        end
        halves[key].write_edge = upcoming;
        halves[key].bank = b;
        halves[key].word = low_address[p][b];
        if (low_data[p][b][95:32] != 64'(halves[key].address) || (halves[key].rid >> 6) != p) begin
          report_violation($sformatf("written in partition %0d with wrong address or partition: %s", p, describe(key)));
          continue;
        end
        if (halves[key].taken_edge < 0) begin
          report_violation($sformatf("written before its handshake: %s", describe(key)));
          continue;
        end
        latency = upcoming - halves[key].taken_edge;
        histogram[latency]++;
        histogram_half[halves[key].half][latency]++;
        if (halves[key].capture_edge >= 0) begin
          histogram_spine[halves[key].capture_edge - halves[key].taken_edge]++;
          histogram_part[upcoming - halves[key].capture_edge]++;
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_key = key;
        end
        if (latency > deadline) begin
          late++;
          report_violation($sformatf("written at edge %0d after the handshake (limit %0d): %s", latency, deadline, describe(key)));
        end
      end
    end
  endtask

  // One line an edge: the partition of each R handshake, the halves captured from
  // the host and device links, each bank's access (h, d written, r read), and the
  // banks of the ready entries of each store, whose grants write at the next edge.
  function automatic string activity(int first, int last);
    string text;
    int    p;
    p = halves[worst_key].rid >> 6;
    text = $sformatf("  edge  R host  R device  partition %0d: link host, device  banks 0123  stores host, device\n", p);
    for (int e = first; e <= last; e++) begin
      text = {text, $sformatf("  %4d  %6s  %8s  %27s  %c%c%c%c        %6s, %s\n", e - halves[worst_key].taken_edge,
              taken_part_log[0][e % 64] < 0 ? "-" : $sformatf("p%0d", taken_part_log[0][e % 64]),
              taken_part_log[1][e % 64] < 0 ? "-" : $sformatf("p%0d", taken_part_log[1][e % 64]),
              $sformatf("%s, %s", link_log[p][e % 64][0] ? "half" : "-", link_log[p][e % 64][1] ? "half" : "-"),
              bank_log[p][e % 64][0], bank_log[p][e % 64][1], bank_log[p][e % 64][2], bank_log[p][e % 64][3],
              store_log[p][e % 64][0] == "" ? "-" : store_log[p][e % 64][0],
              store_log[p][e % 64][1] == "" ? "-" : store_log[p][e % 64][1])};
    end
    return text;
  endfunction

  always @(negedge core_clk) begin
    upcoming++;
    if (core_rst_n) begin
      watch_links();
      watch_banks();
      drive_descriptors();
      for (int m = 0; m < 2; m++) begin
        take_address(m);
        drive_data(m);
      end
      if (worst_latency > deadline && upcoming == halves[worst_key].write_edge) begin
        $display("worst so far, %0d edges: %s", worst_latency, describe(worst_key));
        $write("%s", activity(halves[worst_key].taken_edge - 4, upcoming));
      end
    end
  end

  function automatic bit all_returned();
    for (int m = 0; m < 2; m++) begin
      for (int id = 0; id < 256; id++) begin
        if (pending[m][id].size() > 0) begin
          return 1'b0;
        end
      end
      if (rvalid[m]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int missing;
    int total;
    int start_edge;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", traffic_cycles)) begin
      traffic_cycles = 20000;
    end
    if (!$value$plusargs("deadline=%d", deadline)) begin
      deadline = WRITE_DEADLINE;
    end
    if (!$value$plusargs("latency_min=%d", latency_min)) begin
      latency_min = 20;
    end
    if (!$value$plusargs("latency_max=%d", latency_max)) begin
      latency_max = 40;
    end
    void'($urandom(seed));

    upcoming = 0;
    sending = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    desc_taken = 1'b0;
    next_port = 0;
    worst_latency = -1;
    for (int p = 0; p < 4; p++) begin
      credits[p] = DESC_CREDITS;
      next_memory[p] = p % 2;
    end
    for (int m = 0; m < 2; m++) begin
      rvalid[m] = 1'b0;
      rdata[m] = '0;
      rid[m] = '0;
      r_taken[m] = 1'b0;
      serial[m] = 0;
      last_part[m] = -1;
      stick_left[m] = 0;
      pages[m] = 1;
    end

    // both resets for 40 core cycles
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    while (!desc_ready) begin
      @(posedge core_clk);
    end

    // traffic, then every read returned and a margin for the last writes
    start_edge = upcoming;
    sending = 1'b1;
    repeat (traffic_cycles) @(posedge core_clk);
    sending = 1'b0;
    for (int i = 0; i < 20000 && !(all_returned() && !desc_valid); i++) begin
      @(posedge core_clk);
    end
    repeat (100) @(posedge core_clk);

    // results
    total = halves.size();
    missing = 0;
    foreach (halves[key]) begin
      if (halves[key].taken_edge >= 0 && halves[key].writes == 0) begin
        missing++;
        report_violation($sformatf("never written: %s", describe(key)));
      end
    end
    $display("run: seed %0d, %0d edges of traffic and %0d to finish, %0d descriptors, %0d host and %0d device beats",
             seed, traffic_cycles, upcoming - start_edge - traffic_cycles, descriptors, beats[0], beats[1]);
    $display("read ports: beats taken in %0d of %0d host and %0d of %0d device edges with a beat offered, %0d and %0d beats for the partition of the beat before",
             beats[0], offered_edges[0], beats[1], offered_edges[1], same_part_beats[0], same_part_beats[1]);
    if (beats[0] + beats[1] != 8 * descriptors || !all_returned()) begin
      report_violation($sformatf("%0d beats taken for %0d descriptors, reads %s", beats[0] + beats[1], descriptors,
                                 all_returned() ? "all returned" : "still pending"));
    end
    $display("latency  half0  half1  all (edges from the R handshake to the SRAM write, limit %0d)", deadline);
    foreach (histogram[latency]) begin
      $display("%7d  %5d  %5d  %0d", latency, histogram_half[0].exists(latency) ? histogram_half[0][latency] : 0,
               histogram_half[1].exists(latency) ? histogram_half[1][latency] : 0, histogram[latency]);
    end
    $display("split: handshake to link capture");
    foreach (histogram_spine[latency]) begin
      $display("%7d  %0d", latency, histogram_spine[latency]);
    end
    $display("split: link capture to write");
    foreach (histogram_part[latency]) begin
      $display("%7d  %0d", latency, histogram_part[latency]);
    end
    $display("late: %0d of %0d halves (%0.2f per thousand), never written: %0d", late, total,
             total > 0 ? 1000.0 * late / total : 0.0, missing);
    if (worst_latency >= 0) begin
      $display("worst: %0d edges, %s", worst_latency, describe(worst_key));
    end
    if (violations > 10) begin
      $display("violation: %0d more not shown", violations - 10);
    end
    if (violations > 0 || total == 0) begin
      $display("READ_PATH FAIL, %0d violations", violations);
      $fatal(1, "read path check failed");
    end
    $display("READ_PATH PASS");
    $finish;
  end

endmodule
