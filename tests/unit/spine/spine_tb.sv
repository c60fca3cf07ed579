// Unit testbench of txg_spine with behavioural partitions, memories and AHB master
`timescale 1ps/1ps

module spine_tb;
  import txg_pkg::*;

  localparam int CORE_HALF = 470;
  localparam int FAB_HALF = 1000;
  localparam int DRIVE = 100;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FAB_RESET_CYCLES = 8;
  localparam logic [31:0] BLOCK_ID = 32'h5458_4701;

  typedef struct packed {
    logic [63:6] address;
    logic [5:0]  tag;
    logic        length;
  } burst_t;

  typedef struct packed {
    logic [63:6] address;
    logic [3:0]  beats_left;
  } memory_burst_t;

  typedef struct packed {
    logic [511:0] data;
    logic [5:0]   tag;
    logic         error;
    logic [63:0]  handshake;
  } beat_t;

  // clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #CORE_HALF core_clk = !core_clk;
  always #FAB_HALF fab_clk = !fab_clk;

  // spine ports
  logic                        core_rst_n;
  logic                        fab_rst_n;
  logic                        scan_en;
  logic                        test_mode;
  logic [43:0]                 scan_in;
  logic [43:0]                 scan_out;
  logic                        desc_valid;
  logic                        desc_ready;
  logic [127:0]                desc_data;
  logic [NUM_PARTS-1:0]        desc_credit;
  logic                        host_arvalid;
  logic                        host_arready;
  logic [63:0]                 host_araddr;
  logic [7:0]                  host_arid;
  logic [7:0]                  host_arlen;
  logic [2:0]                  host_arsize;
  logic [1:0]                  host_arburst;
  logic                        host_rvalid;
  logic                        host_rready;
  logic [511:0]                host_rdata;
  logic [7:0]                  host_rid;
  logic [1:0]                  host_rresp;
  logic                        dev_arvalid;
  logic                        dev_arready;
  logic [63:0]                 dev_araddr;
  logic [7:0]                  dev_arid;
  logic [7:0]                  dev_arlen;
  logic [2:0]                  dev_arsize;
  logic [1:0]                  dev_arburst;
  logic                        dev_rvalid;
  logic                        dev_rready;
  logic [511:0]                dev_rdata;
  logic [7:0]                  dev_rid;
  logic [1:0]                  dev_rresp;
  logic                        ahb_hsel;
  logic [11:0]                 ahb_haddr;
  logic [1:0]                  ahb_htrans;
  logic                        ahb_hwrite;
  logic [2:0]                  ahb_hsize;
  logic [31:0]                 ahb_hwdata;
  logic                        ahb_hready;
  logic                        ahb_hreadyout;
  logic                        ahb_hresp;
  logic [31:0]                 ahb_hrdata;
  logic [NUM_PARTS-1:0]        part_rst_n;
  logic [NUM_PARTS-1:0][7:0]   part_scan_in;
  logic [NUM_PARTS-1:0][7:0]   part_scan_out;
  logic [NUM_PARTS-1:0]        part_desc_valid;
  logic [NUM_PARTS-1:0][86:0]  part_desc_data;
  logic [NUM_PARTS-1:0]        part_desc_ready;
  logic [NUM_PARTS-1:0]        part_host_req_valid;
  logic [NUM_PARTS-1:0][63:6]  part_host_req_addr;
  logic [NUM_PARTS-1:0][2:0]   part_host_req_beats;
  logic [NUM_PARTS-1:0][5:0]   part_host_req_tag;
  logic [NUM_PARTS-1:0]        part_host_req_credit;
  logic [NUM_PARTS-1:0]        part_host_rd_valid;
  logic [NUM_PARTS-1:0][255:0] part_host_rd_data;
  logic [NUM_PARTS-1:0][5:0]   part_host_rd_tag;
  logic [NUM_PARTS-1:0]        part_host_rd_error;
  logic [NUM_PARTS-1:0][2:0]   part_host_rd_slack;
  logic [NUM_PARTS-1:0]        part_host_rd_credit;
  logic [NUM_PARTS-1:0]        part_dev_req_valid;
  logic [NUM_PARTS-1:0][63:6]  part_dev_req_addr;
  logic [NUM_PARTS-1:0][2:0]   part_dev_req_beats;
  logic [NUM_PARTS-1:0][5:0]   part_dev_req_tag;
  logic [NUM_PARTS-1:0]        part_dev_req_credit;
  logic [NUM_PARTS-1:0]        part_dev_rd_valid;
  logic [NUM_PARTS-1:0][255:0] part_dev_rd_data;
  logic [NUM_PARTS-1:0][5:0]   part_dev_rd_tag;
  logic [NUM_PARTS-1:0]        part_dev_rd_error;
  logic [NUM_PARTS-1:0][2:0]   part_dev_rd_slack;
  logic [NUM_PARTS-1:0]        part_dev_rd_credit;
  logic [NUM_PARTS-1:0][31:0]  part_cfg_queue_enable;
  logic [NUM_PARTS-1:0][6:0]   part_cfg_host_slots;
  logic [NUM_PARTS-1:0][6:0]   part_cfg_dev_slots;
  logic [NUM_PARTS-1:0]        part_idle;
  logic [NUM_PARTS-1:0]        part_event_packet;
  logic [NUM_PARTS-1:0]        part_event_bad_desc;
  logic [NUM_PARTS-1:0][1:0]   part_event_stray;

  txg_spine dut (.*);

  assign ahb_hready = ahb_hreadyout;

  // read ports as arrays, 0 host and 1 device
  logic         arvalid [2];
  logic         arready [2];
  logic [63:0]  araddr [2];
  logic [7:0]   arid [2];
  logic [7:0]   arlen [2];
  logic [2:0]   arsize [2];
  logic [1:0]   arburst [2];
  logic         rvalid [2];
  logic         rready [2];
  logic [511:0] rdata [2];
  logic [7:0]   rid [2];
  logic [1:0]   rresp [2];
  logic         req_valid [2][NUM_PARTS];
  logic [63:6]  req_address [2][NUM_PARTS];
  logic [2:0]   req_beats [2][NUM_PARTS];
  logic [5:0]   req_tag [2][NUM_PARTS];
  logic         req_credit [2][NUM_PARTS];
  logic         rd_valid [2][NUM_PARTS];
  logic [255:0] rd_data [2][NUM_PARTS];
  logic [5:0]   rd_tag [2][NUM_PARTS];
  logic         rd_error [2][NUM_PARTS];
  logic [2:0]   rd_slack [2][NUM_PARTS];
  logic         rd_credit [2][NUM_PARTS];

  assign arvalid[0] = host_arvalid;
  assign araddr[0] = host_araddr;
  assign arid[0] = host_arid;
  assign arlen[0] = host_arlen;
  assign arsize[0] = host_arsize;
  assign arburst[0] = host_arburst;
  assign rready[0] = host_rready;
  assign host_arready = arready[0];
  assign host_rvalid = rvalid[0];
  assign host_rdata = rdata[0];
  assign host_rid = rid[0];
  assign host_rresp = rresp[0];
  assign arvalid[1] = dev_arvalid;
  assign araddr[1] = dev_araddr;
  assign arid[1] = dev_arid;
  assign arlen[1] = dev_arlen;
  assign arsize[1] = dev_arsize;
  assign arburst[1] = dev_arburst;
  assign rready[1] = dev_rready;
  assign dev_arready = arready[1];
  assign dev_rvalid = rvalid[1];
  assign dev_rdata = rdata[1];
  assign dev_rid = rid[1];
  assign dev_rresp = rresp[1];

  for (genvar part = 0; part < NUM_PARTS; part++) begin : gen_wires
    assign part_host_req_valid[part] = req_valid[0][part];
    assign part_host_req_addr[part] = req_address[0][part];
    assign part_host_req_beats[part] = req_beats[0][part];
    assign part_host_req_tag[part] = req_tag[0][part];
    assign part_host_rd_credit[part] = rd_credit[0][part];
    assign req_credit[0][part] = part_host_req_credit[part];
    assign rd_valid[0][part] = part_host_rd_valid[part];
    assign rd_data[0][part] = part_host_rd_data[part];
    assign rd_tag[0][part] = part_host_rd_tag[part];
    assign rd_error[0][part] = part_host_rd_error[part];
    assign rd_slack[0][part] = part_host_rd_slack[part];
    assign part_dev_req_valid[part] = req_valid[1][part];
    assign part_dev_req_addr[part] = req_address[1][part];
    assign part_dev_req_beats[part] = req_beats[1][part];
    assign part_dev_req_tag[part] = req_tag[1][part];
    assign part_dev_rd_credit[part] = rd_credit[1][part];
    assign req_credit[1][part] = part_dev_req_credit[part];
    assign rd_valid[1][part] = part_dev_rd_valid[part];
    assign rd_data[1][part] = part_dev_rd_data[part];
    assign rd_tag[1][part] = part_dev_rd_tag[part];
    assign rd_error[1][part] = part_dev_rd_error[part];
    assign rd_slack[1][part] = part_dev_rd_slack[part];
  end

  // test state
  int     errors = 0;
  longint cycle = 0;
  bit     traffic = 1'b0;
  bit     saturate = 1'b0;
  bit     events = 1'b0;
  bit     desc_hold [NUM_PARTS];
  bit     idle_static [NUM_PARTS];
  int     idle_hold [NUM_PARTS];
  bit     desc_directed = 1'b0;
  bit     desc_directed_credited = 1'b0;
  int     desc_directed_port = 0;
  int     desc_credits [NUM_PARTS];
  int     req_credits [2][NUM_PARTS];
  int     skipped [2][NUM_PARTS];
  int     link_fill [2][NUM_PARTS];
  int     link_credits [2][NUM_PARTS];
  int     occupancy [2][NUM_PARTS];
  int     half_index [2][NUM_PARTS];
  logic [3:0] flags_seen [NUM_PARTS];
  bit     rready_expected [2];
  bit     rready_known [2];
  int     rready_seen [2];
  int     packets [NUM_PARTS];
  int     bad_descriptors [NUM_PARTS];
  int     stray_data [NUM_PARTS];
  int     read_errors [NUM_PARTS];
  int     descriptors_taken = 0;
  int     bursts_issued = 0;
  int     halves_checked = 0;
  int     slack_seen [8];
  int     reset_edges = 0;
  int     release_edges = 0;
  int     desc_ready_rise = 0;
  int     rready_rise = 0;
  logic [63:0] burst_payload [2];
  bit          burst_waiting [2];

  logic [86:0]   expected_desc [NUM_PARTS][$];
  burst_t        expected_bursts [2][NUM_PARTS][$];
  memory_burst_t memory_bursts [2][256][$];
  beat_t         beats_for [2][NUM_PARTS][$];

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // beat contents, a function of the address and ID
  function automatic logic [511:0] beat_pattern(input logic [7:0] id, input logic [63:6] address);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = {id, 5'(word), address[56:6]};
    end
    return data;
  endfunction

  function automatic logic beat_fails(input logic [7:0] id, input logic [63:6] address);
    return (address[9:6] ^ id[3:0]) == 4'hb;
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom_range(99) < percent);
  endfunction

  function automatic bit in_reset();
    return !core_rst_n || (part_rst_n != '1);
  endfunction

  // Descriptor source, sharing core_rst_n
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_valid <= 1'b0;
      for (int part = 0; part < NUM_PARTS; part++) begin
        desc_credits[part] = DESC_CREDITS;
        expected_desc[part].delete();
      end
    end else begin
      for (int part = 0; part < NUM_PARTS; part++) begin
        if (desc_credit[part]) begin
          desc_credits[part]++;
          if (desc_credits[part] > DESC_CREDITS) begin
            fail($sformatf("descriptor credit %0d returned without a descriptor", part));
          end
        end
      end

      if (desc_valid && desc_ready) begin
        desc_valid <= 1'b0;
      end

      if (!(desc_valid && !desc_ready)) begin
        int part;
        logic [127:0] data;
        part = $urandom_range(NUM_PARTS - 1);
        data = {$urandom, $urandom, $urandom, $urandom};
        data[127:86] = chance(20) ? 42'(1) << $urandom_range(41) : '0;
        data[79:78] = 2'(part);
        if (desc_directed) begin
          data[79:78] = 2'(desc_directed_port);
          desc_valid <= 1'b1;
          desc_data <= data;
          desc_directed = 1'b0;
          if (desc_directed_credited) begin
            desc_credits[desc_directed_port]--;
            expected_desc[desc_directed_port].push_back({|data[127:86], data[85:0]});
          end
        end else if (traffic && desc_credits[part] > 0 && chance(60)) begin
          desc_valid <= 1'b1;
          desc_data <= data;
          desc_credits[part]--;
          expected_desc[part].push_back({|data[127:86], data[85:0]});
        end
      end
    end
  end

  // Partitions: descriptors, requests, link FIFOs and events
  always @(posedge core_clk) begin
    for (int part = 0; part < NUM_PARTS; part++) begin
      if (!part_rst_n[part]) begin
        part_desc_ready[part] <= 1'b0;
        part_idle[part] <= 1'b1;
        idle_hold[part] = 0;
        part_event_packet[part] <= 1'b0;
        part_event_bad_desc[part] <= 1'b0;
        part_event_stray[part] <= 2'b0;
        for (int port = 0; port < 2; port++) begin
          req_valid[port][part] <= 1'b0;
          rd_credit[port][part] <= 1'b0;
          req_credits[port][part] = REQ_CREDITS;
          expected_bursts[port][part].delete();
          link_fill[port][part] = 0;
          skipped[port][part] = 0;
        end
      end else begin
        // descriptor taken, idle falls one cycle later
        part_idle[part] <= idle_static[part] && (idle_hold[part] == 0);
        if (idle_hold[part] > 0) begin
          idle_hold[part]--;
        end
        if (core_rst_n && part_desc_valid[part] && part_desc_ready[part]) begin
          idle_hold[part] = 20;
          descriptors_taken++;
          if (expected_desc[part].size() == 0) begin
            fail($sformatf("partition %0d took an unexpected descriptor", part));
          end else if (part_desc_data[part] !== expected_desc[part][0]) begin
            fail($sformatf("partition %0d descriptor %h, expected %h", part, part_desc_data[part], expected_desc[part][0]));
            void'(expected_desc[part].pop_front());
          end else begin
            void'(expected_desc[part].pop_front());
          end
        end
        part_desc_ready[part] <= !desc_hold[part] && chance(50);

        for (int port = 0; port < 2; port++) begin
          // request credits
          if (req_credit[port][part]) begin
            req_credits[port][part]++;
            if (req_credits[port][part] > REQ_CREDITS) begin
              fail($sformatf("port %0d partition %0d request credit overflow", port, part));
            end
          end

          // new request
          req_valid[port][part] <= 1'b0;
          if (traffic && req_credits[port][part] > 0 && (saturate || chance(30))) begin
            logic [63:6] address;
            logic [2:0]  beats;
            logic [5:0]  tag;
            address = {$urandom, $urandom};
            address[63:40] = '0;
            beats = 3'($urandom_range(7));
            tag = 6'($urandom_range(NUM_TAGS - 1));
            if (int'(address[11:6]) + int'(beats) > 63) begin
              beats = 3'(63 - int'(address[11:6]));
            end
            req_valid[port][part] <= 1'b1;
            req_address[port][part] <= address;
            req_beats[port][part] <= beats;
            req_tag[port][part] <= tag;
            req_credits[port][part]--;
            for (int burst = 0; burst <= int'(beats); burst++) begin
              burst_t entry;
              entry.address = address + 58'(burst);
              entry.tag = tag;
              entry.length = 1'b0;
              expected_bursts[port][part].push_back(entry);
            end
          end

          // link capture
          if (rd_valid[port][part]) begin
            link_fill[port][part]++;
            if (link_fill[port][part] > LINK_CREDITS) begin
              fail($sformatf("port %0d partition %0d link sent without a credit", port, part));
            end
          end

          // link FIFO drains and returns credits
          rd_credit[port][part] <= 1'b0;
          if (link_fill[port][part] > 0 && chance(saturate ? 90 : 60)) begin
            link_fill[port][part]--;
            rd_credit[port][part] <= 1'b1;
          end
        end

        // events for the counters
        part_event_packet[part] <= events && chance(20);
        part_event_bad_desc[part] <= events && chance(10);
        part_event_stray[part] <= events ? 2'($urandom_range(3)) : 2'b0;
        if (part_event_packet[part]) begin
          packets[part]++;
        end
        if (part_event_bad_desc[part]) begin
          bad_descriptors[part]++;
          flags_seen[part][2] = 1'b1;
        end
        if (part_event_stray[part] != 2'b0) begin
          stray_data[part] += int'(part_event_stray[part][0]) + int'(part_event_stray[part][1]);
          flags_seen[part][3] = 1'b1;
        end
      end
    end
  end

  // Memories: AR checks against the requests, R with beats of different IDs interleaved
  always @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!core_rst_n) begin
        arready[port] <= 1'b0;
        rvalid[port] <= 1'b0;
        burst_waiting[port] = 1'b0;
        for (int id = 0; id < 256; id++) begin
          memory_bursts[port][id].delete();
        end
      end else begin
        // AR payload stable while waiting
        if (burst_waiting[port] && arvalid[port]) begin
          if ({araddr[port][63:6], arid[port][5:0]} !== burst_payload[port]) begin
            fail($sformatf("port %0d AR changed while waiting", port));
          end
        end
        burst_waiting[port] = arvalid[port] && !arready[port];
        burst_payload[port] = {araddr[port][63:6], arid[port][5:0]};

        // AR handshake
        if (arvalid[port] && arready[port]) begin
          int part;
          burst_t entry;
          memory_burst_t burst;
          part = int'(arid[port][7:6]);
          bursts_issued++;
          if (araddr[port][5:0] != 6'd0 || arsize[port] != 3'd6 || arburst[port] != 2'b01 || arlen[port][7:1] != 7'd0) begin
            fail($sformatf("port %0d AR fields %h %h %h %h", port, araddr[port], arsize[port], arburst[port], arlen[port]));
          end
          if (expected_bursts[port][part].size() == 0) begin
            fail($sformatf("port %0d unexpected burst for partition %0d", port, part));
          end else begin
            entry = expected_bursts[port][part].pop_front();
            if (entry.address !== araddr[port][63:6] || entry.tag !== arid[port][5:0] || entry.length !== arlen[port][0]) begin
              fail($sformatf("port %0d partition %0d burst %h/%h/%h, expected %h/%h/%h", port, part, araddr[port][63:6], arid[port][5:0], arlen[port][0], entry.address, entry.tag, entry.length));
            end
          end

          // round robin over partitions with waiting bursts
          for (int other = 0; other < NUM_PARTS; other++) begin
            if (other == part) begin
              skipped[port][other] = 0;
            end else if (expected_bursts[port][other].size() != 0) begin
              skipped[port][other]++;
              if (skipped[port][other] > NUM_PARTS + 1) begin
                fail($sformatf("port %0d partition %0d passed over %0d times", port, other, skipped[port][other]));
              end
            end
          end

          burst.address = araddr[port][63:6];
          burst.beats_left = 4'(arlen[port][0]) + 4'd1;
          memory_bursts[port][arid[port]].push_back(burst);
        end
        arready[port] <= saturate || chance(70);

        // R handshake
        if (rvalid[port] && rready[port]) begin
          int part;
          beat_t beat;
          memory_burst_t head;
          part = int'(rid[port][7:6]);
          beat.data = rdata[port];
          beat.tag = rid[port][5:0];
          beat.error = rresp[port][1];
          beat.handshake = 64'(cycle);
          beats_for[port][part].push_back(beat);
          if (rresp[port][1]) begin
            read_errors[part]++;
            flags_seen[part][1] = 1'b1;
          end
          head = memory_bursts[port][rid[port]].pop_front();
          head.address = head.address + 58'd1;
          head.beats_left = head.beats_left - 4'd1;
          if (head.beats_left != 4'd0) begin
            memory_bursts[port][rid[port]].push_front(head);
          end
        end

        // next beat, from a random ID with data
        if (!rvalid[port] || rready[port]) begin
          int start;
          int found;
          start = $urandom_range(255);
          found = -1;
          for (int step = 0; step < 256; step++) begin
            if (found < 0 && memory_bursts[port][(start + step) % 256].size() != 0) begin
              found = (start + step) % 256;
            end
          end
          if (found >= 0 && (saturate || chance(80))) begin
            logic [63:6] address;
            address = memory_bursts[port][found][0].address;
            rvalid[port] <= 1'b1;
            rid[port] <= 8'(found);
            rdata[port] <= beat_pattern(8'(found), address);
            rresp[port] <= beat_fails(8'(found), address) ? 2'b10 : 2'($urandom_range(1));
          end else begin
            rvalid[port] <= 1'b0;
            rdata[port] <= {16{$urandom}};
          end
        end
      end
    end
  end

  // Links: each half against the beats in the order taken, and rready against the buffer rule
  always @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (in_reset()) begin
        rready_known[port] = 1'b0;
        for (int part = 0; part < NUM_PARTS; part++) begin
          beats_for[port][part].delete();
          occupancy[port][part] = 0;
          link_credits[port][part] = LINK_CREDITS;
          half_index[port][part] = 0;
        end
      end else begin
        bit room;
        if (rready_known[port] && rready[port] !== rready_expected[port]) begin
          fail($sformatf("port %0d rready %b, expected %b", port, rready[port], rready_expected[port]));
        end
        if (rready[port]) begin
          rready_known[port] = 1'b1;
        end

        room = 1'b1;
        for (int part = 0; part < NUM_PARTS; part++) begin
          if (rvalid[port] && rready[port] && int'(rid[port][7:6]) == part) begin
            occupancy[port][part] += 2;
          end
          link_credits[port][part] += int'(rd_credit[port][part]) - int'(rd_valid[port][part]);
          if (rd_valid[port][part]) begin
            occupancy[port][part]--;
            if (beats_for[port][part].size() == 0) begin
              fail($sformatf("port %0d partition %0d half with no beat", port, part));
            end else begin
              beat_t beat;
              int half;
              int age;
              int slack;
              beat = beats_for[port][part][0];
              half = half_index[port][part];
              half_index[port][part] = 1 - half;
              age = int'(cycle - longint'(beat.handshake)) - 1;
              slack = (WRITE_DEADLINE - 1 - age > 0) ? WRITE_DEADLINE - 1 - age : 0;
              halves_checked++;
              slack_seen[rd_slack[port][part]]++;
              if (rd_data[port][part] !== beat.data[256*half +: 256] || rd_tag[port][part] !== beat.tag || rd_error[port][part] !== beat.error) begin
                fail($sformatf("port %0d partition %0d half %0d of tag %h wrong", port, part, half, beat.tag));
              end
              if (int'(rd_slack[port][part]) != slack) begin
                fail($sformatf("port %0d partition %0d slack %0d, expected %0d (age %0d)", port, part, rd_slack[port][part], slack, age));
              end
              if (half == 1) begin
                void'(beats_for[port][part].pop_front());
              end
            end
          end
          // room for a beat next cycle: two halves ahead of it once next cycle's send has gone
          if (occupancy[port][part] > 3 || (occupancy[port][part] == 3 && link_credits[port][part] == 0)) begin
            room = 1'b0;
          end
        end
        rready_expected[port] = room;
        if (rready[port]) begin
          rready_seen[port]++;
        end
      end
    end
  end

  // Core reset: ports closed while in reset, and open at the stated edge
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges > 2) begin
        if (desc_ready || host_rready || dev_rready || host_arvalid || dev_arvalid || desc_credit != '0 || part_desc_valid != '0 || part_host_rd_valid != '0 || part_dev_rd_valid != '0) begin
          fail("a port is open during core reset");
        end
      end
    end else begin
      reset_edges = 0;
      release_edges++;
      if (release_edges <= 3 && (desc_ready || host_rready || dev_rready)) begin
        fail($sformatf("a ready is high %0d edges after core reset", release_edges));
      end
      if (desc_ready && desc_ready_rise == 0) begin
        desc_ready_rise = release_edges;
      end
      if (host_rready && dev_rready && rready_rise == 0) begin
        rready_rise = release_edges;
      end
    end
  end

  // AHB-Lite: reset response and the two-cycle ERROR
  int  fab_reset_edges = 0;
  logic last_hreadyout = 1'b1;
  logic last_hresp = 1'b0;

  // A transfer started while the slave is in reset ends with the two-cycle ERROR,
  // so only that response may drive hreadyout low during a fabric reset.
  // The slave enters reset one edge after the pin falls.
  logic started_in_reset = 1'b0;
  int   low_edges = 0;

  always @(posedge fab_clk) begin
    started_in_reset <= low_edges >= 1 && ahb_hsel && ahb_htrans[1] && ahb_hreadyout;
    low_edges = fab_rst_n ? 0 : low_edges + 1;
  end

  always @(negedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_reset_edges++;
      if (fab_reset_edges > 2 && !started_in_reset && !(last_hresp && !last_hreadyout) && (!ahb_hreadyout || ahb_hresp)) begin
        fail("AHB response during fabric reset");
      end
      if (started_in_reset && !(ahb_hresp && !ahb_hreadyout)) begin
        fail("transfer started during fabric reset without an ERROR response");
      end
    end else begin
      fab_reset_edges = 0;
      if (ahb_hresp && ahb_hreadyout && !(last_hresp && !last_hreadyout)) begin
        fail("ERROR response without its first cycle");
      end
      if (last_hresp && !last_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
    end
    last_hreadyout = ahb_hreadyout;
    last_hresp = ahb_hresp;
  end

  int transfer_cycles = 0;
  int accesses = 0;
  bit access_expected = 1'b1;

  // the core side carries out each transfer exactly once
  always @(posedge core_clk) begin
    if (dut.access_valid) begin
      accesses++;
    end
  end

  // One transfer, driven and sampled on the falling edge of fab_clk
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size, output logic [31:0] read_data, output logic error);
    int cycles;
    int accesses_before;
    accesses_before = accesses;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    cycles = 1;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
      cycles++;
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    transfer_cycles = cycles;
    if (access_expected && !error && accesses != accesses_before + 1) begin
      fail($sformatf("transfer to %h carried out %0d times", address, accesses - accesses_before));
    end
  endtask

  // A write and a read with no idle cycle between them
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int accesses_before;
    accesses_before = accesses;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hwdata = data;
    ahb_hwrite = 1'b0;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
    end
    if (ahb_hresp) begin
      fail("back-to-back write gave ERROR");
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
    end
    read_data = ahb_hrdata;
    if (ahb_hresp || accesses != accesses_before + 2) begin
      fail($sformatf("back-to-back read gave ERROR or %0d accesses", accesses - accesses_before));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    ahb_transfer(1'b1, address, data, 3'b010, read_data, error);
    if (error) begin
      fail($sformatf("write %h gave ERROR", address));
    end
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    logic        error;
    ahb_transfer(1'b0, address, 32'd0, 3'b010, read_data, error);
    if (error) begin
      fail($sformatf("read %h gave ERROR", address));
    end else if (read_data !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", address, read_data, expected));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #DRIVE;
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
    #DRIVE;
  endtask

  function automatic bit drained();
    for (int port = 0; port < 2; port++) begin
      if (rvalid[port] || arvalid[port]) begin
        return 1'b0;
      end
      for (int part = 0; part < NUM_PARTS; part++) begin
        if (expected_bursts[port][part].size() != 0 || beats_for[port][part].size() != 0 || req_credits[port][part] != REQ_CREDITS || link_fill[port][part] != 0) begin
          return 1'b0;
        end
      end
    end
    for (int part = 0; part < NUM_PARTS; part++) begin
      if (expected_desc[part].size() != 0 || desc_credits[part] != DESC_CREDITS) begin
        return 1'b0;
      end
    end
    return !desc_valid;
  endfunction

  task automatic quiesce(input string phase);
    int waited;
    traffic = 1'b0;
    saturate = 1'b0;
    waited = 0;
    while (!drained() && waited < 20000) begin
      core_cycles(1);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("%s did not drain", phase));
      for (int port = 0; port < 2; port++) begin
        for (int part = 0; part < NUM_PARTS; part++) begin
          $display("  port %0d partition %0d: bursts %0d beats %0d request credits %0d link fill %0d", port, part, expected_bursts[port][part].size(), beats_for[port][part].size(), req_credits[port][part], link_fill[port][part]);
        end
      end
      for (int part = 0; part < NUM_PARTS; part++) begin
        $display("  descriptors for %0d: %0d, credits %0d", part, expected_desc[part].size(), desc_credits[part]);
      end
    end
    core_cycles(10);
  endtask

  task automatic wait_ports_open();
    int waited;
    waited = 0;
    while (!(desc_ready && host_rready && dev_rready) && waited < 100) begin
      core_cycles(1);
      waited++;
    end
    if (!(desc_ready && host_rready && dev_rready)) begin
      fail("ports did not open after core reset");
    end
    core_cycles(1);
  endtask

  task automatic check_counters();
    for (int part = 0; part < NUM_PARTS; part++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(32 * part);
      ahb_check(base + 12'h0c, 32'(packets[part]));
      ahb_check(base + 12'h10, 32'(read_errors[part]));
      ahb_check(base + 12'h14, 32'(bad_descriptors[part]));
      ahb_check(base + 12'h18, 32'(stray_data[part]));
    end
  endtask

  function automatic void clear_counts();
    for (int part = 0; part < NUM_PARTS; part++) begin
      flags_seen[part] = 4'b0;
      packets[part] = 0;
      bad_descriptors[part] = 0;
      stray_data[part] = 0;
      read_errors[part] = 0;
    end
  endfunction

  // Watchdog
  initial begin
    #(200_000_000);
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  // Test sequence
  initial begin
    logic [31:0] read_data;
    logic        error;

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = {12'habc, 32'h1234_5678};
    part_scan_out = {8'h44, 8'h33, 8'h22, 8'h11};
    for (int part = 0; part < NUM_PARTS; part++) begin
      idle_static[part] = 1'b1;
    end
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    for (int part = 0; part < NUM_PARTS; part++) begin
      desc_hold[part] = 1'b0;
    end
    clear_counts();

    // both resets, then release
    core_cycles(CORE_RESET_CYCLES);
    if (scan_out !== {12'd0, 32'h4433_2211} || part_scan_in !== 32'h1234_5678) begin
      fail("scan chains not passed through");
    end
    clear_counts();
    core_rst_n = 1'b1;
    fab_cycles(2);
    fab_rst_n = 1'b1;
    traffic = 1'b1;
    wait_ports_open();
    $display("core reset: desc_ready at edge %0d, rready at edge %0d", desc_ready_rise, rready_rise);
    if (desc_ready_rise != 7 || rready_rise != 7) begin
      fail("ready not at the 7th edge after core reset");
    end
    quiesce("first descriptors");
    fab_cycles(4);

    // registers
    ahb_check(12'h000, BLOCK_ID);
    $display("AHB read took %0d fab_clk cycles", transfer_cycles);
    ahb_check(12'h004, 32'h0000_000f);
    ahb_check(12'h008, 32'h0);
    ahb_check(12'h00c, 32'h0);
    ahb_check(12'h200, 32'h0);
    ahb_check(12'h11c, 32'h0);
    ahb_check(12'h180, 32'h0);
    for (int part = 0; part < NUM_PARTS; part++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(32 * part);
      ahb_check(base, 32'hffff_ffff);
      ahb_check(base + 12'h4, 32'h0000_1828);
      ahb_check(base + 12'h8, 32'(flags_seen[part]));
      ahb_write(base + 12'h8, 32'hf);
      ahb_check(base + 12'h8, 32'h0);
      flags_seen[part] = 4'b0;
      ahb_write(base, 32'h1111_0000 * 32'(part + 1) + 32'h0101);
      ahb_write(base + 12'h4, {17'd0, 7'(16 + part), 1'b0, 7'(30 + part)});
    end
    ahb_write(12'h000, 32'h0);
    ahb_write(12'h11c, 32'h0);
    ahb_write_read(12'h1e0, 32'h0, read_data);
    for (int part = 0; part < NUM_PARTS; part++) begin
      ahb_write_read(12'h100 + 12'(32 * part), 32'h1111_0000 * 32'(part + 1) + 32'h0101, read_data);
      if (read_data !== 32'h1111_0000 * 32'(part + 1) + 32'h0101) begin
        fail($sformatf("back-to-back read gave %h", read_data));
      end
    end
    ahb_check(12'h000, BLOCK_ID);
    for (int part = 0; part < NUM_PARTS; part++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(32 * part);
      ahb_check(base, 32'h1111_0000 * 32'(part + 1) + 32'h0101);
      ahb_check(base + 12'h4, {17'd0, 7'(16 + part), 1'b0, 7'(30 + part)});
      if (part_cfg_queue_enable[part] !== 32'h1111_0000 * 32'(part + 1) + 32'h0101 || part_cfg_host_slots[part] !== 7'(30 + part) || part_cfg_dev_slots[part] !== 7'(16 + part)) begin
        fail($sformatf("partition %0d configuration outputs", part));
      end
    end

    // POOL_SIZE refusals
    ahb_write(12'h124, {17'd0, 7'd14, 1'b0, 7'd20});
    ahb_check(12'h124, {17'd0, 7'd17, 1'b0, 7'd31});
    ahb_check(12'h128, 32'h1);
    ahb_write(12'h128, 32'h1);
    ahb_check(12'h128, 32'h0);
    ahb_write(12'h124, {17'd0, 7'd15, 1'b0, 7'd50});
    ahb_check(12'h124, {17'd0, 7'd17, 1'b0, 7'd31});
    ahb_write(12'h124, {17'd0, 7'd15, 1'b0, 7'd49});
    ahb_check(12'h124, {17'd0, 7'd15, 1'b0, 7'd49});
    ahb_check(12'h128, 32'h1);
    ahb_write(12'h128, 32'hf);
    idle_static[1] = 1'b0;
    ahb_check(12'h004, 32'h0000_000d);
    ahb_write(12'h124, {17'd0, 7'd24, 1'b0, 7'd40});
    ahb_check(12'h124, {17'd0, 7'd15, 1'b0, 7'd49});
    ahb_check(12'h128, 32'h1);
    idle_static[1] = 1'b1;
    ahb_write(12'h128, 32'h1);

    // a descriptor waiting in the spine keeps its port busy
    desc_hold[2] = 1'b1;
    desc_directed_port = 2;
    desc_directed_credited = 1'b1;
    desc_directed = 1'b1;
    core_cycles(10);
    ahb_check(12'h004, 32'h0000_000b);
    ahb_write(12'h144, {17'd0, 7'd24, 1'b0, 7'd40});
    ahb_check(12'h144, {17'd0, 7'd18, 1'b0, 7'd32});
    ahb_check(12'h148, 32'h1);
    ahb_write(12'h148, 32'h1);

    // a POOL_SIZE write just after a partition takes a descriptor is refused
    desc_hold[3] = 1'b1;
    desc_directed_port = 3;
    desc_directed_credited = 1'b1;
    desc_directed = 1'b1;
    core_cycles(10);
    fork
      ahb_write(12'h164, {17'd0, 7'd24, 1'b0, 7'd40});
      begin
        while (!dut.u_core_handshake.u_request_sync.stage1) begin
          core_cycles(1);
        end
        force part_desc_ready[3] = 1'b1;
        core_cycles(1);
        release part_desc_ready[3];
        part_desc_ready[3] = 1'b0;
      end
    join
    desc_hold[3] = 1'b0;
    ahb_check(12'h164, {17'd0, 7'd19, 1'b0, 7'd33});
    ahb_check(12'h168, 32'h1);
    ahb_write(12'h168, 32'h1);

    // hsize other than word
    ahb_transfer(1'b1, 12'h100, 32'h0, 3'b001, read_data, error);
    if (!error) begin
      fail("byte-size transfer not refused");
    end
    ahb_check(12'h100, 32'h1111_0101);

    // descriptor overflow: port 2 is held, so two credited and one extra descriptor fill it
    traffic = 1'b1;
    core_cycles(200);
    traffic = 1'b0;
    core_cycles(20);
    desc_directed_port = 2;
    desc_directed_credited = 1'b0;
    desc_directed = 1'b1;
    core_cycles(20);
    ahb_check(12'h008, 32'h0000_0004);
    desc_hold[2] = 1'b0;
    quiesce("overflow");
    ahb_write(12'h008, 32'h0000_0004);
    ahb_check(12'h008, 32'h0);

    // traffic with events, FLAGS cleared first
    for (int part = 0; part < NUM_PARTS; part++) begin
      ahb_write(12'h108 + 12'(32 * part), 32'hf);
      flags_seen[part] = 4'b0;
    end
    traffic = 1'b1;
    events = 1'b1;
    core_cycles(3000);
    saturate = 1'b1;
    core_cycles(1000);
    events = 1'b0;
    quiesce("traffic");
    $display("traffic: %0d descriptors, %0d bursts, %0d halves checked, rready high %0d and %0d cycles", descriptors_taken, bursts_issued, halves_checked, rready_seen[0], rready_seen[1]);
    $display("slack 5 to 0: %0d %0d %0d %0d %0d %0d", slack_seen[5], slack_seen[4], slack_seen[3], slack_seen[2], slack_seen[1], slack_seen[0]);
    check_counters();
    for (int part = 0; part < NUM_PARTS; part++) begin
      ahb_check(12'h108 + 12'(32 * part), 32'(flags_seen[part]));
    end

    // FLAGS: a set in the cycle of a clearing write wins
    ahb_write(12'h108, 32'hf);
    ahb_check(12'h108, 32'h0);
    fork
      ahb_write(12'h108, 32'h4);
      begin
        while (!dut.u_core_handshake.capture) begin
          core_cycles(1);
        end
        force part_event_bad_desc[0] = 1'b1;
        core_cycles(1);
        release part_event_bad_desc[0];
        part_event_bad_desc[0] = 1'b0;
      end
    join
    core_cycles(4);
    ahb_check(12'h108, 32'h4);
    ahb_write(12'h108, 32'h4);
    ahb_check(12'h108, 32'h0);

    // core reset in mid-traffic
    traffic = 1'b1;
    core_cycles(500);
    core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    desc_ready_rise = 0;
    rready_rise = 0;
    clear_counts();
    wait_ports_open();
    if (desc_ready_rise != 7) begin
      fail("desc_ready not at the 7th edge after core reset");
    end
    core_cycles(1000);
    quiesce("after core reset");
    fab_cycles(4);
    ahb_check(12'h100, 32'hffff_ffff);
    ahb_check(12'h104, 32'h0000_1828);
    check_counters();

    // core reset while the core logic is in reset, and during each cycle of a write
    core_rst_n = 1'b0;
    fab_cycles(4);
    ahb_transfer(1'b0, 12'h000, 32'h0, 3'b010, read_data, error);
    if (!error || transfer_cycles != 2) begin
      fail("transfer during core reset not refused at once");
    end
    core_rst_n = 1'b1;
    fab_cycles(10);
    for (int delay = 0; delay < 10; delay++) begin
      fork
        ahb_transfer(1'b1, 12'h100, 32'h1234_5678, 3'b010, read_data, error);
        begin
          #(2 * FAB_HALF * delay);
          core_rst_n = 1'b0;
          #(2 * CORE_HALF * CORE_RESET_CYCLES);
          core_rst_n = 1'b1;
        end
      join
      fab_cycles(20);
      $display("core reset %0d cycles into a write: %s", delay, error ? "ERROR" : "OKAY");
      if (delay < 3 && !error) begin
        fail($sformatf("write with core reset after %0d cycles not refused", delay));
      end
      ahb_check(12'h100, 32'hffff_ffff);
    end

    // fabric reset during each cycle of a write: whole or nothing
    ahb_write(12'h120, 32'hffff_0000);
    for (int delay = 0; delay < 10; delay++) begin
      logic [31:0] value;
      value = 32'h5a5a_0000 + 32'(delay);
      access_expected = 1'b0;
      fork
        ahb_transfer(1'b1, 12'h120, value, 3'b010, read_data, error);
        begin
          #(2 * FAB_HALF * delay + DRIVE);
          fab_rst_n = 1'b0;
          #(2 * FAB_HALF * FAB_RESET_CYCLES);
          fab_rst_n = 1'b1;
        end
      join
      access_expected = 1'b1;
      fab_cycles(10);
      ahb_transfer(1'b0, 12'h120, 32'h0, 3'b010, read_data, error);
      $display("fabric reset %0d cycles into a write: %s", delay, (read_data === value) ? "written" : "not written");
      if (error || (read_data !== value && read_data !== 32'hffff_0000 + 32'(delay))) begin
        fail($sformatf("write with fabric reset after %0d cycles left %h", delay, read_data));
      end
      ahb_write(12'h120, 32'hffff_0000 + 32'(delay + 1));
    end
    ahb_check(12'h104, 32'h0000_1828);

    // both resets together during each cycle of a write
    for (int delay = 0; delay < 10; delay++) begin
      access_expected = 1'b0;
      fork
        ahb_transfer(1'b1, 12'h140, 32'h7777_0000 + 32'(delay), 3'b010, read_data, error);
        begin
          #(2 * FAB_HALF * delay + DRIVE);
          core_rst_n = 1'b0;
          fab_rst_n = 1'b0;
          #(2 * CORE_HALF * CORE_RESET_CYCLES);
          core_rst_n = 1'b1;
          fab_rst_n = 1'b1;
        end
      join
      access_expected = 1'b1;
      fab_cycles(20);
      ahb_check(12'h140, 32'hffff_ffff);
      ahb_write(12'h144, {17'd0, 7'(20 + delay), 1'b0, 7'd30});
      ahb_check(12'h144, {17'd0, 7'(20 + delay), 1'b0, 7'd30});
    end
    ahb_write(12'h120, 32'hffff_ffff);

    // a transfer in the first cycle after the fabric reset ends is not taken
    fab_rst_n = 1'b0;
    fab_cycles(FAB_RESET_CYCLES);
    fab_rst_n = 1'b1;
    access_expected = 1'b0;
    ahb_transfer(1'b1, 12'h160, 32'h0, 3'b010, read_data, error);
    access_expected = 1'b1;
    fab_cycles(4);
    ahb_check(12'h160, 32'hffff_ffff);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
