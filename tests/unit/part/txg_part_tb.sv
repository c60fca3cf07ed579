// Unit testbench of txg_part: descriptor source, request queues, memories with a link buffer, stream sink

module txg_part_tb;
  import txg_pkg::*;

  // run settings
  int unsigned seed = 1;
  int          host_pool = HOST_SLOTS_RESET;
  int          dev_pool = DEV_SLOTS_RESET;
  int          ready_percent = 75;
  int          random_packets = 40;
  int          max_latency = 60;
  int          queue_count = 32;
  int          workload = 0;
  int          link_pause = 0;
  int          hold_last = 0;
  int          staging_stall = 0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 core_clk = ~core_clk;

  // ports
  logic         desc_valid = 1'b0;
  logic [86:0]  desc_data = '0;
  logic         desc_ready;
  logic [1:0]   req_valid;
  logic [1:0][57:0] req_addr;
  logic [1:0][2:0]  req_beats;
  logic [1:0][5:0]  req_tag;
  logic [1:0]   req_credit = '0;
  logic [1:0]   rd_valid = '0;
  logic [1:0][255:0] rd_data = '0;
  logic [1:0][5:0]   rd_tag = '0;
  logic [1:0]   rd_error = '0;
  logic [1:0][2:0]   rd_slack = '0;
  logic [1:0]   rd_credit;
  logic         tx_tvalid;
  logic         tx_tready = 1'b0;
  logic [255:0] tx_tdata;
  logic [31:0]  tx_tkeep;
  logic         tx_tlast;
  logic [4:0]   tx_tid;
  logic         tx_tuser;
  logic [31:0]  cfg_queue_enable = '1;
  logic         idle;
  logic         event_packet;
  logic         event_bad_desc;
  logic [1:0]   event_stray;
  logic [7:0]   scan_out;

  txg_part dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .host_req_valid   (req_valid[0]),
    .host_req_addr    (req_addr[0]),
    .host_req_beats   (req_beats[0]),
    .host_req_tag     (req_tag[0]),
    .host_req_credit  (req_credit[0]),
    .host_rd_valid    (rd_valid[0]),
    .host_rd_data     (rd_data[0]),
    .host_rd_tag      (rd_tag[0]),
    .host_rd_error    (rd_error[0]),
    .host_rd_slack    (rd_slack[0]),
    .host_rd_credit   (rd_credit[0]),
    .dev_req_valid    (req_valid[1]),
    .dev_req_addr     (req_addr[1]),
    .dev_req_beats    (req_beats[1]),
    .dev_req_tag      (req_tag[1]),
    .dev_req_credit   (req_credit[1]),
    .dev_rd_valid     (rd_valid[1]),
    .dev_rd_data      (rd_data[1]),
    .dev_rd_tag       (rd_tag[1]),
    .dev_rd_error     (rd_error[1]),
    .dev_rd_slack     (rd_slack[1]),
    .dev_rd_credit    (rd_credit[1]),
    .tx_tvalid        (tx_tvalid),
    .tx_tready        (tx_tready),
    .tx_tdata         (tx_tdata),
    .tx_tkeep         (tx_tkeep),
    .tx_tlast         (tx_tlast),
    .tx_tid           (tx_tid),
    .tx_tuser         (tx_tuser),
    .cfg_queue_enable (cfg_queue_enable),
    .cfg_host_slots   (7'(host_pool)),
    .cfg_dev_slots    (7'(dev_pool)),
    .idle             (idle),
    .event_packet     (event_packet),
    .event_bad_desc   (event_bad_desc),
    .event_stray      (event_stray)
  );

  int errors = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // memory contents and error beats
  function automatic logic [7:0] memory_byte(bit source, logic [63:0] address);
    logic [63:0] mixed;
    mixed = (address ^ (address >> 13)) * 64'h9E37_79B9_7F4A_7C15;
    return mixed[63:56] ^ (source ? 8'h5A : 8'h00);
  endfunction

  bit error_beat [bit [64:0]];

  function automatic bit beat_has_error(bit source, logic [63:0] address);
    return error_beat.exists({source, address[63:6], 6'd0});
  endfunction

  // descriptors and the packets they should give
  logic [86:0] descriptors [$];
  int          packet_queue [$];
  bit          packet_user [$];
  bit          packet_checked [$];
  int          packet_start [$];
  int          packet_length [$];
  logic [7:0]  expected_bytes [$];
  int          expected_in_queue [32][$];
  longint unsigned expected_read [2][$];
  int          expected_bad = 0;
  int          expected_stray = 0;

  // reference model state
  bit          model_open = 0;
  int          model_queue;
  int          model_bytes;
  int          model_segments;
  bit          model_error;
  int          model_start;

  function automatic logic [86:0] make_descriptor(logic [63:0] address, int length, bit source, int queue,
                                                  bit last);
    logic [86:0] d;
    d = '0;
    d[63:0] = address;
    d[76:64] = 13'(length);
    d[77] = source;
    d[84:80] = 5'(queue);
    d[85] = last;
    return d;
  endfunction

  function automatic void model_finish(bit user);
    packet_queue.push_back(model_queue);
    packet_user.push_back(user || model_error);
    packet_checked.push_back(!model_error);
    packet_start.push_back(model_start);
    packet_length.push_back(model_bytes);
    expected_in_queue[model_queue].push_back(packet_queue.size() - 1);
    model_open = 0;
  endfunction

  function automatic void send(logic [86:0] d);
    int   length;
    int   queue;
    bit   malformed;
    logic [63:0] address;

    descriptors.push_back(d);
    length = int'(d[76:64]);
    queue = int'(d[84:80]);
    address = d[63:0];
    malformed = length == 0 || length > 4096 || d[86] ||
                (model_open && (queue != model_queue || model_bytes + length > 4096 || model_segments == 4));
    if (malformed) begin
      expected_bad++;
      if (model_open) begin
        model_finish(1);
      end
      return;
    end
    if (!model_open) begin
      model_open = 1;
      model_queue = queue;
      model_bytes = 0;
      model_segments = 0;
      model_error = 0;
      model_start = expected_bytes.size();
    end
    for (int i = 0; i < length; i++) begin
      expected_bytes.push_back(memory_byte(d[77], address + 64'(i)));
    end
    // reads of up to eight beats, each ending early at a 4 KB page
    for (longint unsigned b = address >> 6; b <= (address + 64'(length) - 1) >> 6;) begin
      longint unsigned n;
      n = 8;
      if (64 - b % 64 < n) begin
        n = 64 - b % 64;
      end
      if (((address + 64'(length) - 1) >> 6) - b + 1 < n) begin
        n = ((address + 64'(length) - 1) >> 6) - b + 1;
      end
      expected_read[d[77]].push_back(b * 16 + n);
      b += n;
    end
    for (logic [63:0] b = {address[63:6], 6'd0}; b < address + 64'(length); b += 64) begin
      if (beat_has_error(d[77], b)) begin
        model_error = 1;
      end
    end
    model_bytes += length;
    model_segments++;
    if (d[85]) begin
      model_finish(0);
    end
  endfunction

  function automatic logic [63:0] random_address();
    return {24'd0, 28'($urandom()), 12'($urandom())};
  endfunction

  // a packet of up to four segments, each from either memory
  function automatic void random_packet(int queue, int largest);
    int segments;
    int total;
    int length;
    segments = $urandom_range(1, 4);
    total = 0;
    for (int s = 0; s < segments; s++) begin
      length = $urandom_range(1, largest);
      if (total + length > 4096) begin
        length = 4096 - total;
      end
      total += length;
      send(make_descriptor(random_address(), length, 1'($urandom()), queue, s == segments - 1 || total == 4096));
      if (total == 4096) begin
        break;
      end
    end
  endfunction

  function automatic void build_workload();
    logic [63:0] page;
    logic [86:0] d;

    // aligned 512 B packets, one per queue
    for (int q = 0; q < 8; q++) begin
      send(make_descriptor({random_address() >> 9, 9'd0}, 512, 1'(q), q, 1));
    end

    // the largest packets: four segments each starting at a page's last byte (15 reads when all are host
    // segments of 1,026, 1,026, 1,026 and 1,018 bytes), and one unaligned 4 KB segment
    for (int s = 0; s < 4; s++) begin
      page = {random_address() >> 12, 12'hfff};
      send(make_descriptor(page, 1024, 1'(s), 3, s == 3));
    end
    send(make_descriptor({random_address() >> 12, 12'hfc1}, 4096, 1'b1, 4, 1));
    for (int s = 0; s < 4; s++) begin
      page = {random_address() >> 12, 12'hfff};
      send(make_descriptor(page, s == 3 ? 1018 : 1026, 1'b0, 13, s == 3));
    end

    // an error response inside a two-segment packet
    page = {random_address() >> 12, 12'h123};
    error_beat[{1'b0, page[63:6] + 58'd2, 6'd0}] = 1;
    send(make_descriptor(page, 700, 1'b0, 5, 0));
    send(make_descriptor(random_address(), 77, 1'b1, 5, 1));

    // malformed: bad length and reserved bit with no open packet, then ones that close an open packet
    send(make_descriptor(random_address(), 0, 1'b0, 6, 1));
    d = make_descriptor(random_address(), 100, 1'b1, 6, 1);
    d[86] = 1'b1;
    send(d);
    send(make_descriptor(random_address() + 64'd7, 300, 1'b0, 6, 0));
    send(make_descriptor(random_address(), 4097, 1'b1, 6, 1));
    send(make_descriptor(random_address() + 64'd3, 200, 1'b1, 7, 0));
    send(make_descriptor(random_address(), 50, 1'b0, 8, 1));
    send(make_descriptor(random_address() + 64'd33, 4000, 1'b0, 9, 0));
    send(make_descriptor(random_address(), 97, 1'b1, 9, 1));
    for (int s = 0; s < 4; s++) begin
      send(make_descriptor(random_address() + 64'(s), 10 + s, 1'(s), 10, 0));
    end
    send(make_descriptor(random_address(), 5, 1'b0, 10, 1));

    // a page crossing that carries out of bit 37 of the address
    send(make_descriptor(64'h0000_003f_ffff_ffd0, 300, 1'b1, 15, 1));

    // tiny packets back to back on one queue, then random ones
    for (int i = 0; i < 24; i++) begin
      send(make_descriptor(random_address(), $urandom_range(1, 40), 1'($urandom()), 11, 1));
    end
    for (int i = 0; i < random_packets; i++) begin
      random_packet($urandom_range(0, queue_count - 1), (i % 4 == 0) ? 3000 : 600);
    end
    send(make_descriptor(random_address() + 64'd5, 900, 1'b0, 12, 1));
  endfunction

  // aligned 512 B packets of one segment, alternating memories, over the queues
  function automatic void build_rate_workload();
    for (int i = 0; i < workload; i++) begin
      send(make_descriptor({random_address() >> 9, 9'd0}, 512, 1'(i), i % queue_count, 1));
    end
  endfunction

  // descriptor source: the spine's queue head, held until taken
  int descriptor_index = 0;

  always @(posedge core_clk) begin
    if (desc_valid && desc_ready) begin
      descriptor_index++;
    end
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (!(desc_valid && !desc_ready)) begin
      if (descriptor_index < descriptors.size() && $urandom_range(0, 3) != 0) begin
        desc_valid <= 1'b1;
        desc_data <= descriptors[descriptor_index];
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // request queues of the spine's arbiters, then reads in the memories
  typedef struct {
    int          tag;
    logic [57:0] beat;
    int          beats;
    int          sent;
    longint      due;
  } read_t;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  bit          tag_busy [64];
  int          stray_plan [2] = '{0, 0};
  bit          wrong_source_sent = 0;
  int          host_tag_in_flight = -1;
  int          reads_issued = 0;

  // link buffers of the spine hold halves with the cycle their beat was taken
  typedef struct {
    logic [255:0] data;
    int           tag;
    bit           error;
    longint       taken;
    int           hold;
  } half_t;

  for (genvar s = 0; s < 2; s++) begin : g_memory
    read_t request_queue [$];
    read_t reads [$];
    half_t buffer [$];
    int    link_credits = LINK_CREDITS;
    int    pause = 0;

    function automatic void push_beat(int tag, logic [57:0] beat, bit stray, bit hold);
      half_t h;
      logic [63:0] address;
      address = {beat, 6'd0};
      for (int half = 0; half < 2; half++) begin
        for (int k = 0; k < 32; k++) begin
          h.data[8*k +: 8] = memory_byte(1'(s), address + 64'(32 * half + k));
        end
        h.tag = tag;
        h.error = !stray && beat_has_error(1'(s), address);
        h.taken = cycle;
        h.hold = (hold && half == 1) ? 40 : 0;
        buffer.push_back(h);
      end
      if (stray) begin
        expected_stray += 2;
      end
    endfunction

    always @(posedge core_clk) begin
      req_credit[s] <= 1'b0;
      rd_valid[s] <= 1'b0;
      if (rst_n) begin
        // requests
        if (req_valid[s]) begin
          read_t r;
          r.tag = int'(req_tag[s]);
          r.beat = req_addr[s];
          r.beats = int'(req_beats[s]) + 1;
          r.sent = 0;
          r.due = 0;
          if (request_queue.size() >= REQ_CREDITS) begin
            fail("request without a credit");
          end
          if (r.tag >= NUM_TAGS || tag_busy[r.tag]) begin
            fail($sformatf("request with tag %0d, which is busy or out of range", r.tag));
          end
          if (expected_read[s].size() == 0) begin
            fail("request that no descriptor asks for");
          end else if (expected_read[s][0] != longint'(r.beat) * 16 + longint'(r.beats)) begin
            fail($sformatf("read of %0d beats at beat %h, expected %0d at %h", r.beats, r.beat,
                           expected_read[s][0] % 16, expected_read[s][0] / 16));
            void'(expected_read[s].pop_front());
          end else begin
            void'(expected_read[s].pop_front());
          end
          tag_busy[r.tag] = 1;
          reads_issued++;
          if (request_queue.size() + reads.size() + 1 > (s == 0 ? host_pool : dev_pool)) begin
            fail($sformatf("more reads in flight than the pool of source %0d holds", s));
          end
          request_queue.push_back(r);
        end
        if (request_queue.size() != 0 && $urandom_range(0, 2) != 0) begin
          read_t r;
          r = request_queue.pop_front();
          r.due = cycle + longint'($urandom_range(3, max_latency));
          reads.push_back(r);
          req_credit[s] <= 1'b1;
        end

        // link credits back from the partition
        if (rd_credit[s]) begin
          link_credits++;
        end

        // send the oldest half of the buffer, with an occasional pause of the link
        if (pause > 0) begin
          pause--;
        end else if ($urandom_range(0, 999) < link_pause) begin
          pause = $urandom_range(1, 12);
        end else if (buffer.size() != 0 && buffer[0].hold > 0) begin
          pause = buffer[0].hold;
          buffer[0].hold = 0;
        end
        if (link_credits > 0 && buffer.size() != 0 && pause == 0) begin
          half_t h;
          longint age;
          h = buffer.pop_front();
          age = cycle - h.taken;
          rd_valid[s] <= 1'b1;
          rd_data[s] <= h.data;
          rd_tag[s] <= 6'(h.tag);
          rd_error[s] <= h.error;
          rd_slack[s] <= 3'((age >= WRITE_DEADLINE - 1) ? 0 : WRITE_DEADLINE - 1 - age);
          link_credits--;
        end

        // a host tag with beats still to come, for a stray on the device link
        if (s == 0) begin
          host_tag_in_flight = -1;
          for (int i = 0; i < reads.size(); i++) begin
            if (reads[i].sent + 1 < reads[i].beats) begin
              host_tag_in_flight = reads[i].tag;
            end
          end
        end

        // one beat into the buffer when it has room, from any read that is due
        if (buffer.size() <= 2) begin
          int due [$];
          due = {};
          for (int i = 0; i < reads.size(); i++) begin
            if (reads[i].due <= cycle) begin
              due.push_back(i);
            end
          end
          if (stray_plan[s] == 1 && NUM_TAGS < 64) begin
            push_beat(63, 58'h123, 1, 0);
            stray_plan[s] = 2;
          end else if (s == 1 && !wrong_source_sent && host_tag_in_flight >= 0 && reads_issued > 30) begin
            push_beat(host_tag_in_flight, 58'h456, 1, 0);
            wrong_source_sent = 1;
          end else if (due.size() != 0 && $urandom_range(0, 3) != 0) begin
            int i;
            i = due[$urandom_range(0, due.size() - 1)];
            push_beat(reads[i].tag, reads[i].beat + 58'(reads[i].sent), 0,
                      reads[i].sent + 1 == reads[i].beats && $urandom_range(0, 99) < hold_last);
            reads[i].sent++;
            if (reads[i].sent == reads[i].beats) begin
              // one beat past the end of a read is stray
              if (stray_plan[s] == 0 && reads_issued > 20) begin
                push_beat(reads[i].tag, reads[i].beat + 58'(reads[i].sent), 1, 0);
                stray_plan[s] = 1;
              end
              tag_busy[reads[i].tag] = 0;
              reads.delete(i);
            end
          end
        end
      end
    end
  end

  // stream sink
  int  packets_received = 0;
  int  packet_index = -1;
  int  byte_position = 0;
  int  beats_received = 0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;
  logic [255:0] held_data;
  logic         held_valid = 0;

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (held_valid && !tx_tvalid) begin
        fail("tvalid fell before the beat was taken");
      end
      if (held_valid && tx_tvalid && tx_tdata !== held_data) begin
        fail("tdata changed while waiting");
      end
    end
    held_valid <= tx_tvalid && !tx_tready;
    held_data <= tx_tdata;

    if (tx_tvalid && tx_tready) begin
      int remaining;
      int count;
      if (beats_received == 0) begin
        first_beat_cycle = cycle;
      end
      beats_received++;
      last_beat_cycle = cycle;
      if (packet_index < 0) begin
        if (expected_in_queue[tx_tid].size() == 0) begin
          fail($sformatf("beat for queue %0d, which expects no packet", tx_tid));
        end else begin
          packet_index = expected_in_queue[tx_tid].pop_front();
          byte_position = 0;
        end
      end
      if (packet_index >= 0) begin
        remaining = packet_length[packet_index] - byte_position;
        count = remaining > 32 ? 32 : remaining;
        if (int'(tx_tid) != packet_queue[packet_index]) begin
          fail($sformatf("packet %0d: tid %0d, expected %0d", packet_index, tx_tid, packet_queue[packet_index]));
        end
        if (tx_tuser != packet_user[packet_index]) begin
          fail($sformatf("packet %0d: tuser %0d, expected %0d", packet_index, tx_tuser, packet_user[packet_index]));
        end
        if (tx_tlast != (remaining <= 32)) begin
          fail($sformatf("packet %0d: tlast %0d at byte %0d of %0d", packet_index, tx_tlast, byte_position,
                         packet_length[packet_index]));
        end
        if (tx_tkeep != ((remaining <= 32) ? 32'((64'd1 << count) - 1) : '1)) begin
          fail($sformatf("packet %0d: tkeep %h at byte %0d of %0d", packet_index, tx_tkeep, byte_position,
                         packet_length[packet_index]));
        end
        if (packet_checked[packet_index]) begin
          for (int k = 0; k < count; k++) begin
            if (tx_tdata[8*k +: 8] !== expected_bytes[packet_start[packet_index] + byte_position + k]) begin
              fail($sformatf("packet %0d: byte %0d is %h, expected %h", packet_index, byte_position + k,
                             tx_tdata[8*k +: 8], expected_bytes[packet_start[packet_index] + byte_position + k]));
              break;
            end
          end
        end
        byte_position += 32;
        if (tx_tlast) begin
          packets_received++;
          packet_index = -1;
        end
      end
    end

    // tready: mostly random, with an occasional long stall
    if (ready_percent < 100 && cycle % 3000 < 200) begin
      tx_tready <= 1'b0;
    end else begin
      tx_tready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // event counts
  int packet_events = 0;
  int bad_events = 0;
  int stray_events = 0;

  always @(posedge core_clk) begin
    if (rst_n) begin
      packet_events += int'(event_packet);
      bad_events += int'(event_bad_desc);
      stray_events += int'(event_stray[0]) + int'(event_stray[1]);
    end
  end

  // reset state of the ports
  always @(posedge core_clk) begin
    if (!rst_n && cycle > 2) begin
      if (desc_ready || req_valid != 0 || rd_credit != 0 || tx_tvalid) begin
        fail("an output is active in reset");
      end
    end
    if (scan_out != 0) begin
      fail("scan_out is not tied low");
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("host_pool=%d", host_pool));
    void'($value$plusargs("dev_pool=%d", dev_pool));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("packets=%d", random_packets));
    void'($value$plusargs("latency=%d", max_latency));
    void'($value$plusargs("queues=%d", queue_count));
    void'($value$plusargs("workload=%d", workload));
    void'($value$plusargs("link_pause=%d", link_pause));
    void'($value$plusargs("hold_last=%d", hold_last));
    void'($value$plusargs("staging_stall=%d", staging_stall));
    void'($urandom(seed));
    if (workload > 0) begin
      build_rate_workload();
    end else begin
      build_workload();
    end
    $display("descriptors %0d, packets %0d, malformed %0d, seed %0d, pools %0d/%0d", descriptors.size(),
             packet_queue.size(), expected_bad, seed, host_pool, dev_pool);

    repeat (8) @(posedge core_clk);
    rst_n <= 1'b1;

    while (packets_received < packet_queue.size() && cycle < 400000) begin
      @(posedge core_clk);
    end
    repeat (50) @(posedge core_clk);

    if (packets_received != packet_queue.size()) begin
      fail($sformatf("%0d of %0d packets received", packets_received, packet_queue.size()));
    end
    if (packet_events != packet_queue.size()) begin
      fail($sformatf("event_packet %0d times, expected %0d", packet_events, packet_queue.size()));
    end
    if (bad_events != expected_bad) begin
      fail($sformatf("event_bad_desc %0d times, expected %0d", bad_events, expected_bad));
    end
    if (stray_events != expected_stray) begin
      fail($sformatf("event_stray %0d times, expected %0d", stray_events, expected_stray));
    end
    if (!idle) begin
      fail("not idle at the end");
    end
    if (expected_read[0].size() + expected_read[1].size() != 0) begin
      fail("reads expected but not requested");
    end
    if (beats_received == 0) begin
      fail("no beats");
    end
    $display("packets %0d, beats %0d in %0d cycles, strays %0d, reads %0d", packets_received, beats_received,
             last_beat_cycle - first_beat_cycle + 1, stray_events, reads_issued);
    if (workload > 0) begin
      $display("beats per cycle %0.3f", real'(beats_received) / real'(last_beat_cycle - first_beat_cycle + 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
