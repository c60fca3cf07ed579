`timescale 1ns/1ps

// Unit testbench of staging, with spine read buffers, a tag table model and a slot model around it
module staging_tb;
  import txg_pkg::*;

  localparam int FREE = 0;
  localparam int WRITING = 1;
  localparam int COMPLETE = 2;

  typedef struct {
    int           slot;
    int           tag;
    int           half;
    int           bank;
    int           word;
    bit           stray;
    logic [255:0] data;
    int           entered;
    int           sent;
    int           deadline;
  } half_t;

  typedef struct {
    int slot;
    int half;
    int first;
    int last;
    bit packet_last;
    int queue;
    bit error;
    bit release_slot;
  } read_t;

  // ports
  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     scan_en;
  logic [3:0]               now;
  logic [1:0]               link_valid;
  logic [1:0][255:0]        link_data;
  logic [1:0][TAG_BITS-1:0] link_tag;
  logic [1:0]               link_error;
  logic [1:0][2:0]          link_slack;
  logic [1:0]               link_credit;
  logic [1:0][NUM_TAGS-1:0] lookup_select;
  logic [1:0][7:0]          lookup_word;
  logic [1:0][1:0]          lookup_bank;
  logic [1:0]               lookup_hit;
  logic [1:0]               advance;
  logic [1:0]               advance_error;
  logic [1:0]               wr_done;
  logic [1:0][TAG_BITS-1:0] wr_done_tag;
  logic [1:0]               event_stray;
  logic                     rd_valid;
  logic [SLOT_BITS-1:0]     rd_slot;
  logic [3:0]               rd_half;
  logic [4:0]               rd_first_byte;
  logic [4:0]               rd_last_byte;
  logic                     rd_packet_last;
  logic [QUEUE_BITS-1:0]    rd_queue;
  logic                     rd_error;
  logic                     rd_ready;
  logic                     tx_tvalid;
  logic                     tx_tready;
  logic [255:0]             tx_tdata;
  logic [31:0]              tx_tkeep;
  logic                     tx_tlast;
  logic [QUEUE_BITS-1:0]    tx_tid;
  logic                     tx_tuser;

  always #0.5 clk = ~clk;

  staging dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .now            (now),
    .link_valid     (link_valid),
    .link_data      (link_data),
    .link_tag       (link_tag),
    .link_error     (link_error),
    .link_slack     (link_slack),
    .link_credit    (link_credit),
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

  // settings
  string test_name;
  int    seed;
  int    run_cycles;
  int    beat_permille;
  int    ready_permille;
  int    gap_permille;
  int    stray_permille;
  int    range_mode;
  bit    low_slack;
  bit    keep_slots;
  bit    strict_deadline;
  bit    inject;
  int    drain_start;

  // slot model
  logic [255:0] memory [64][16];
  int           slot_state [64];
  int           slot_stream [64];
  int           slot_halves [64];
  int           slot_users [64];
  int           slot_beats [64];
  int           slot_tag [64];
  int           next_beat [64];
  int           written_count [64];
  int           reported_count [64];
  int           write_cycles [64][$];
  int           open_reads [2][$];
  int           complete_count;

  // tag table model: lookups from flops updated at the edge, as in the tag table
  int           tag_slot [NUM_TAGS];
  bit           tag_outstanding [NUM_TAGS];
  int           tag_source [NUM_TAGS];
  int           tag_next_half [NUM_TAGS];
  int           tag_beats [NUM_TAGS];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      lookup_hit[s] = 1'b0;
      lookup_bank[s] = '0;
      lookup_word[s] = '0;
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (lookup_select[s][t]) begin
          lookup_hit[s] = tag_outstanding[t] && tag_source[t] == s && tag_next_half[t] < 2 * tag_beats[t];
          lookup_bank[s] = 2'(tag_slot[t] + tag_next_half[t]);
          lookup_word[s] = 8'(4 * tag_slot[t] + tag_next_half[t] / 4);
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (advance[s] && lookup_select[s][t]) begin
          tag_next_half[t] <= tag_next_half[t] + 1;
        end
      end
    end
  end

  // spine model: read buffers of two beats and link credits
  half_t        spine_buffer [2][$];
  int           credits [2];
  bit           spine_room [2];
  int           strays_sent [2];
  int           strays_seen [2];

  // traffic
  int           memory_beats [2];
  half_t        pending_half [4][256];
  bit           pending_valid [4][256];
  read_t        reads [$];
  byte unsigned expected_bytes [$];
  int           expected_length [$];
  int           expected_id [$];
  bit           expected_user [$];
  int           beat_index;
  bit           drain_on;
  bit           generating;

  // checks and figures
  int           cycle;
  int           errors;
  int           misses;
  int           halves_written;
  int           max_wait;
  int           max_store_wait;
  int           max_report_lag;
  int           packets_built;
  int           packets_checked;
  int           flush_packets;
  int           window_cycles;
  int           window_valid;
  int           window_accept;
  int           window_room_stalls;
  int           window_urgent_stalls;
  int           window_flushes;
  int           drain_stalls;
  int           beats_out;
  int           latency_histogram [8];
  bit           was_stalled;
  logic [255:0] stalled_data;
  logic [31:0]  stalled_keep;
  logic         stalled_last;
  logic [4:0]   stalled_id;
  logic         stalled_user;

  function automatic bit chance(int permille);
    return ($urandom % 1000) < permille;
  endfunction

  function automatic logic [255:0] random_half();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int free_tag();
    int free_tags [$];
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (!tag_outstanding[t]) begin
        free_tags.push_back(t);
      end
    end
    if (free_tags.size() == 0) begin
      return -1;
    end
    return free_tags[$urandom % free_tags.size()];
  endfunction

  // Read port: beats of a few open reads per stream, interleaved, enter the
  // spine buffer whenever rready allows, which the spine decides a cycle ahead:
  // at most WRITE_DEADLINE - 4 halves left after last cycle's write and send,
  // or one half more when that cycle sent. The deadline of both halves is edge
  // WRITE_DEADLINE after the handshake.
  task automatic generate_beats();
    for (int s = 0; s < 2; s++) begin
      int slot;
      int tag;
      int age;
      if (chance(beat_permille)) begin
        memory_beats[s]++;
      end
      if (memory_beats[s] == 0 || !spine_room[s]) begin
        continue;
      end
      age = low_slack ? $urandom % 5 : 0;
      if (generating && chance(stray_permille)) begin
        tag = free_tag();
        if (tag >= 0) begin
          memory_beats[s]--;
          for (int h = 0; h < 2; h++) begin
            half_t item;
            item.slot = -1;
            item.tag = tag;
            item.half = h;
            item.stray = 1'b1;
            item.data = random_half();
            item.entered = cycle - age;
            item.deadline = item.entered + WRITE_DEADLINE;
            spine_buffer[s].push_back(item);
          end
          strays_sent[s] += 2;
          continue;
        end
      end
      slot = -1;
      if (generating && open_reads[s].size() < 3 && (open_reads[s].size() == 0 || chance(300))) begin
        int free_slots [$];
        for (int k = 0; k < 64; k++) begin
          if (slot_state[k] == FREE) begin
            free_slots.push_back(k);
          end
        end
        tag = free_tag();
        if (free_slots.size() > 0 && tag >= 0) begin
          slot = free_slots[$urandom % free_slots.size()];
          slot_state[slot] = WRITING;
          slot_stream[slot] = s;
          slot_beats[slot] = (range_mode == 0) ? 1 + ($urandom % 8) : 8;
          slot_tag[slot] = tag;
          next_beat[slot] = 0;
          written_count[slot] = 0;
          reported_count[slot] = 0;
          open_reads[s].push_back(slot);
          tag_outstanding[tag] = 1'b1;
          tag_slot[tag] = slot;
          tag_source[tag] = s;
          tag_next_half[tag] = 0;
          tag_beats[tag] = slot_beats[slot];
        end
      end
      if (slot < 0) begin
        if (open_reads[s].size() == 0) begin
          continue;
        end
        slot = open_reads[s][$urandom % open_reads[s].size()];
      end
      memory_beats[s]--;
      for (int h = 0; h < 2; h++) begin
        half_t item;
        item.slot = slot;
        item.tag = slot_tag[slot];
        item.half = 2 * next_beat[slot] + h;
        item.bank = (slot + item.half) % 4;
        item.word = 4 * slot + item.half / 4;
        item.stray = 1'b0;
        item.data = random_half();
        item.entered = cycle - age;
        item.deadline = item.entered + WRITE_DEADLINE;
        spine_buffer[s].push_back(item);
      end
      next_beat[slot]++;
      if (next_beat[slot] == slot_beats[slot]) begin
        for (int k = 0; k < open_reads[s].size(); k++) begin
          if (open_reads[s][k] == slot) begin
            open_reads[s].delete(k);
            break;
          end
        end
      end
    end
  endtask

  // drain: one packet of one to four segments over complete slots
  task automatic build_packet();
    int complete_slots [$];
    int segments;
    int total;
    int offset;
    int queue;
    bit error;
    bit overflow;
    for (int k = 0; k < 64; k++) begin
      if (slot_state[k] == COMPLETE) begin
        complete_slots.push_back(k);
      end
    end
    if (complete_slots.size() == 0) begin
      return;
    end
    segments = (range_mode == 0) ? 1 + ($urandom % 4) : 1;
    queue = $urandom % 32;
    error = chance(100);
    total = 0;
    offset = 0;
    overflow = 1'b0;
    for (int g = 0; g < segments; g++) begin
      int slot;
      int start;
      int length;
      int finish;
      slot = complete_slots[$urandom % complete_slots.size()];
      case (range_mode)
        0: begin
          start = $urandom % (32 * slot_halves[slot]);
          length = 1 + ($urandom % (32 * slot_halves[slot] - start));
        end
        1: begin
          start = 0;
          length = 32 * slot_halves[slot];
        end
        default: begin
          start = 0;
          length = 1 + ($urandom % (32 * slot_halves[slot]));
        end
      endcase
      finish = start + length - 1;
      slot_users[slot]++;
      for (int i = start / 32; i <= finish / 32; i++) begin
        read_t item;
        item.slot = slot;
        item.half = i;
        item.first = (i == start / 32) ? start % 32 : 0;
        item.last = (i == finish / 32) ? finish % 32 : 31;
        item.packet_last = (g == segments - 1) && (i == finish / 32);
        item.queue = queue;
        item.error = error;
        item.release_slot = (i == finish / 32);
        if (item.packet_last) begin
          overflow = (offset + item.last - item.first + 1) > 32;
        end
        offset = (offset + item.last - item.first + 1) % 32;
        for (int b = item.first; b <= item.last; b++) begin
          expected_bytes.push_back(memory[slot][i][8*b +: 8]);
        end
        reads.push_back(item);
      end
      total += length;
    end
    if (inject && packets_built == 0) begin
      expected_bytes[expected_bytes.size() - 1] ^= 8'h01;
    end
    expected_length.push_back(total);
    expected_id.push_back(queue);
    expected_user.push_back(error);
    packets_built++;
    if (overflow) begin
      flush_packets++;
    end
  endtask

  // inputs for this cycle
  task automatic drive();
    now = cycle[3:0];
    generate_beats();
    for (int s = 0; s < 2; s++) begin
      int occupancy;
      occupancy = spine_buffer[s].size();
      if (spine_buffer[s].size() > 0 && credits[s] > 0) begin
        half_t item;
        int slack;
        item = spine_buffer[s].pop_front();
        item.sent = cycle;
        slack = WRITE_DEADLINE - 1 - (cycle - item.entered);
        link_valid[s] = 1'b1;
        link_data[s] = item.data;
        link_tag[s] = TAG_BITS'(item.tag);
        link_error[s] = 1'b0;
        link_slack[s] = 3'((slack < 0) ? 0 : slack);
        credits[s]--;
        if (!item.stray) begin
          if (pending_valid[item.bank][item.word]) begin
            fail("two halves for one word");
          end
          pending_valid[item.bank][item.word] = 1'b1;
          pending_half[item.bank][item.word] = item;
        end
      end else begin
        link_valid[s] = 1'b0;
        link_data[s] = random_half();
        link_tag[s] = TAG_BITS'($urandom);
        link_error[s] = 1'($urandom);
        link_slack[s] = 3'($urandom);
      end
      spine_room[s] = (occupancy <= WRITE_DEADLINE - 4) || (occupancy == WRITE_DEADLINE - 3 && link_valid[s]);
    end
    if (drain_on && reads.size() == 0 && cycle < run_cycles) begin
      build_packet();
    end
    if (reads.size() > 0 && !chance(gap_permille)) begin
      rd_valid = 1'b1;
      rd_slot = SLOT_BITS'(reads[0].slot);
      rd_half = 4'(reads[0].half);
      rd_first_byte = 5'(reads[0].first);
      rd_last_byte = 5'(reads[0].last);
      rd_packet_last = reads[0].packet_last;
      rd_queue = 5'(reads[0].queue);
      rd_error = reads[0].error;
    end else begin
      rd_valid = 1'b0;
      rd_slot = SLOT_BITS'($urandom);
      rd_half = 4'($urandom);
      rd_first_byte = 5'($urandom);
      rd_last_byte = 5'($urandom);
      rd_packet_last = 1'($urandom);
      rd_queue = 5'($urandom);
      rd_error = 1'($urandom);
    end
    tx_tready = chance(ready_permille);
  endtask

  // credits and strays seen this cycle, counted by the spine at the next edge
  task automatic check_link();
    for (int s = 0; s < 2; s++) begin
      credits[s] += int'(link_credit[s]);
      if (credits[s] > LINK_CREDITS) begin
        fail($sformatf("stream %0d returned more credits than it holds", s));
      end
      strays_seen[s] += int'(event_stray[s]);
    end
  endtask

  // write reports: never ahead of the writes, completion of a read on its last report
  task automatic check_reports();
    for (int s = 0; s < 2; s++) begin
      int tag;
      int slot;
      if (!wr_done[s]) begin
        continue;
      end
      tag = int'(wr_done_tag[s]);
      slot = (tag < NUM_TAGS && tag_outstanding[tag]) ? tag_slot[tag] : -1;
      if (slot < 0 || slot_state[slot] != WRITING || slot_stream[slot] != s) begin
        fail($sformatf("report of stream %0d for tag %0d that it is not writing", s, tag));
        continue;
      end
      if (reported_count[slot] >= written_count[slot]) begin
        fail($sformatf("report of stream %0d for tag %0d before its write", s, tag));
        continue;
      end
      reported_count[slot]++;
      if (cycle - 1 - write_cycles[slot][0] > max_report_lag) begin
        max_report_lag = cycle - 1 - write_cycles[slot][0];
      end
      void'(write_cycles[slot].pop_front());
      if (reported_count[slot] == 2 * slot_beats[slot]) begin
        slot_state[slot] = COMPLETE;
        slot_halves[slot] = 2 * slot_beats[slot];
        slot_users[slot] = 0;
        tag_outstanding[tag] = 1'b0;
        complete_count++;
      end
    end
  endtask

  // bank writes seen at the SRAM pins, each at the next edge
  task automatic check_writes();
    for (int b = 0; b < 4; b++) begin
      if (dut.bank_enable[b] && dut.bank_write_enable[b]) begin
        half_t item;
        int word;
        int latency;
        word = int'(dut.bank_address[b]);
        if (!pending_valid[b][word]) begin
          fail($sformatf("write at bank %0d word %0d with no half sent", b, word));
          continue;
        end
        item = pending_half[b][word];
        pending_valid[b][word] = 1'b0;
        if (dut.bank_write_data[b] !== item.data) begin
          fail($sformatf("wrong data written at bank %0d word %0d", b, word));
        end
        if (cycle + 1 > item.deadline) begin
          string message;
          message = $sformatf("half %0d of slot %0d at bank %0d entered %0d, sent %0d, written at edge %0d, deadline %0d",
                              item.half, item.slot, b, item.entered, item.sent, cycle + 1, item.deadline);
          misses++;
          if (strict_deadline) begin
            fail(message);
          end else if (misses <= 10) begin
            $display("MISS cycle %0d: %s", cycle, message);
          end
        end
        latency = cycle + 1 - item.entered;
        latency_histogram[(latency > 7) ? 7 : latency]++;
        if (cycle - item.entered > max_wait) begin
          max_wait = cycle - item.entered;
        end
        if (cycle - item.sent > max_store_wait) begin
          max_store_wait = cycle - item.sent;
        end
        memory[item.slot][item.half] = item.data;
        written_count[item.slot]++;
        write_cycles[item.slot].push_back(cycle);
        halves_written++;
      end
    end
  endtask

  // drain handshake and slot release
  task automatic check_reads();
    if (rd_valid && !rd_ready) begin
      drain_stalls++;
    end
    if (!(rd_valid && rd_ready)) begin
      return;
    end
    if (reads[0].release_slot) begin
      int slot;
      slot = reads[0].slot;
      slot_users[slot]--;
      if (!keep_slots && slot_users[slot] == 0 && complete_count > 24) begin
        slot_state[slot] = FREE;
        complete_count--;
      end
    end
    void'(reads.pop_front());
  endtask

  // stream beats against the model, and AXI4-Stream stability
  task automatic check_stream();
    if (was_stalled) begin
      if (!tx_tvalid || tx_tdata !== stalled_data || tx_tkeep !== stalled_keep || tx_tlast !== stalled_last
          || tx_tid !== stalled_id || tx_tuser !== stalled_user) begin
        fail("stream payload changed before it was taken");
      end
    end
    was_stalled = tx_tvalid && !tx_tready;
    stalled_data = tx_tdata;
    stalled_keep = tx_tkeep;
    stalled_last = tx_tlast;
    stalled_id = tx_tid;
    stalled_user = tx_tuser;
    if (!(tx_tvalid && tx_tready)) begin
      return;
    end
    beats_out++;
    if (expected_length.size() == 0) begin
      fail("beat with no packet expected");
      return;
    end
    begin
      int left;
      int count;
      logic [31:0] keep;
      left = expected_length[0] - 32 * beat_index;
      count = (left > 32) ? 32 : left;
      keep = (count == 32) ? 32'hFFFF_FFFF : ((32'd1 << count) - 32'd1);
      if (tx_tkeep !== keep) begin
        fail($sformatf("tkeep %h, expected %h", tx_tkeep, keep));
      end
      if (tx_tlast !== (left <= 32)) begin
        fail("tlast wrong");
      end
      if (tx_tid !== 5'(expected_id[0]) || tx_tuser !== expected_user[0]) begin
        fail("tid or tuser wrong");
      end
      for (int k = 0; k < count; k++) begin
        if (tx_tdata[8*k +: 8] !== expected_bytes[k]) begin
          fail($sformatf("packet %0d beat %0d byte %0d is %h, expected %h", packets_checked, beat_index, k,
                         tx_tdata[8*k +: 8], expected_bytes[k]));
          break;
        end
      end
      for (int k = 0; k < count; k++) begin
        void'(expected_bytes.pop_front());
      end
      beat_index++;
      if (left <= 32) begin
        void'(expected_length.pop_front());
        void'(expected_id.pop_front());
        void'(expected_user.pop_front());
        beat_index = 0;
        packets_checked++;
      end
    end
  endtask

  // drain rate over the steady window
  task automatic count_window();
    if (!drain_on || !generating || cycle < drain_start + 200) begin
      return;
    end
    window_cycles++;
    if (rd_valid) begin
      window_valid++;
    end
    if (rd_valid && rd_ready) begin
      window_accept++;
    end
    if (rd_valid && !rd_ready && !dut.read_room) begin
      window_room_stalls++;
    end
    if (rd_valid && !rd_ready && dut.read_room) begin
      window_urgent_stalls++;
    end
    if (dut.u_aligner.residue_flush) begin
      window_flushes++;
    end
  endtask

  function automatic bit traffic_left();
    int pending;
    pending = 0;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 256; w++) begin
        pending += pending_valid[b][w];
      end
    end
    return spine_buffer[0].size() > 0 || spine_buffer[1].size() > 0 || pending > 0 || reads.size() > 0
        || expected_length.size() > 0 || open_reads[0].size() > 0 || open_reads[1].size() > 0
        || credits[0] != LINK_CREDITS || credits[1] != LINK_CREDITS;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 20000;
    end
    inject = $test$plusargs("inject");
    strict_deadline = $test$plusargs("strict_deadline");
    void'($urandom(seed));

    // 0.45 halves a cycle from each stream
    beat_permille = 225;
    ready_permille = 1000;
    gap_permille = 0;
    stray_permille = 0;
    range_mode = 0;
    low_slack = 1'b0;
    keep_slots = 1'b0;
    drain_start = 32;
    case (test_name)
      "mixed": begin
        ready_permille = 700;
        gap_permille = 50;
        stray_permille = 10;
      end
      "rate": begin
        range_mode = 1;
      end
      "rate_random": begin
        range_mode = 0;
      end
      "boundary": begin
        keep_slots = 1'b1;
        drain_start = 64;
      end
      "tail": begin
        range_mode = 2;
        keep_slots = 1'b1;
        drain_start = 64;
      end
      "low_slack": begin
        low_slack = 1'b1;
        ready_permille = 800;
      end
      "stalls": begin
        ready_permille = 300;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    // a deadline miss fails every run but the one with slack cut short at the spine
    if (!low_slack) begin
      strict_deadline = 1'b1;
    end

    for (int k = 0; k < 64; k++) begin
      slot_state[k] = FREE;
      slot_users[k] = 0;
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_outstanding[t] = 1'b0;
      tag_next_half[t] = 0;
      tag_beats[t] = 1;
      tag_slot[t] = 0;
      tag_source[t] = 0;
    end
    for (int s = 0; s < 2; s++) begin
      credits[s] = LINK_CREDITS;
      spine_room[s] = 1'b1;
    end
    scan_en = 1'b0;
    rst_n = 1'b0;
    cycle = 0;
    generating = 1'b0;
    drain_on = 1'b0;
    drive();
    repeat (4) begin
      @(posedge clk);
      #0.2;
      if (tx_tvalid !== 1'b0 || wr_done !== 2'b00) begin
        fail("tvalid or wr_done high in reset");
      end
    end
    rst_n = 1'b1;
    generating = 1'b1;

    while (1) begin
      @(posedge clk);
      cycle++;
      #0.2;
      if (!drain_on && complete_count >= drain_start) begin
        drain_on = 1'b1;
        drain_start = cycle;
      end
      if (cycle >= run_cycles) begin
        generating = 1'b0;
      end
      if (keep_slots && drain_on) begin
        generating = 1'b0;
      end
      drive();
      #0.2;
      check_link();
      check_reports();
      check_writes();
      check_reads();
      check_stream();
      count_window();
      if (!generating && drain_on && !traffic_left()) begin
        break;
      end
      if (cycle > run_cycles + 20000) begin
        fail("traffic did not finish");
        break;
      end
    end

    $display("test %s seed %0d: %0d cycles, %0d halves written, %0d packets checked, %0d beats", test_name, seed,
             cycle, halves_written, packets_checked, beats_out);
    $display("deadline misses %0d, longest wait from handshake %0d and from send %0d cycles, longest report lag %0d cycles",
             misses, max_wait, max_store_wait, max_report_lag);
    $display("writes by edge after handshake: 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d later:%0d", latency_histogram[2],
             latency_histogram[3], latency_histogram[4], latency_histogram[5], latency_histogram[6],
             latency_histogram[7]);
    $display("stray halves sent %0d/%0d, reported %0d/%0d", strays_sent[0], strays_sent[1], strays_seen[0],
             strays_seen[1]);
    $display("drain stalls %0d, packets with an overflowing last half %0d", drain_stalls, flush_packets);
    $display("FIGURE deadline_misses %0d", misses);
    if (window_cycles > 0) begin
      $display("steady window %0d cycles: drain valid %0.4f, drain rate %0.4f, stalls for room %0d, for urgent writes %0d, flush cycles %0d",
               window_cycles, real'(window_valid) / window_cycles, real'(window_accept) / window_cycles,
               window_room_stalls, window_urgent_stalls, window_flushes);
      $display("FIGURE drain_rate %0.4f", real'(window_accept) / window_valid);
    end
    if (keep_slots && drain_stalls > flush_packets) begin
      fail($sformatf("%0d drain stalls for %0d overflowing packets", drain_stalls, flush_packets));
    end
    for (int s = 0; s < 2; s++) begin
      if (strays_seen[s] != strays_sent[s]) begin
        fail($sformatf("stream %0d: %0d stray halves sent, %0d reported", s, strays_sent[s], strays_seen[s]));
      end
    end
    if (packets_checked == 0 || packets_checked != packets_built) begin
      fail($sformatf("%0d packets built, %0d checked", packets_built, packets_checked));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
