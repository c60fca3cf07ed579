// Shared state of the txg_top testbench: settings, memory contents, scoreboard and register model
package txg_tb_pkg;

  localparam int PORTS = 4;
  localparam int QUEUES = 32;
  localparam int MAX_ERRORS = 25;
  localparam int OUTPUT_HALVES = 8;
  localparam int CHOSEN_AHEAD = 3;

  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] IDLE_ADDRESS = 12'h004;
  localparam bit [11:0] OVERFLOW_ADDRESS = 12'h008;
  localparam bit [11:0] QUEUE_ENABLE = 12'h100;
  localparam bit [11:0] POOL_SIZE = 12'h104;
  localparam bit [11:0] FLAGS = 12'h108;
  localparam bit [11:0] PACKETS = 12'h10c;
  localparam bit [11:0] READ_ERRORS = 12'h110;
  localparam bit [11:0] BAD_DESCRIPTORS = 12'h114;
  localparam bit [11:0] STRAY_DATA = 12'h118;
  localparam bit [31:0] ID_VALUE = 32'h5458_4701;
  localparam bit [31:0] POOL_RESET = 32'h0000_1828;

  localparam bit [3:0] FLAG_POOL_REFUSED = 4'b0001;
  localparam bit [3:0] FLAG_READ_ERROR = 4'b0010;
  localparam bit [3:0] FLAG_BAD_DESCRIPTOR = 4'b0100;
  localparam bit [3:0] FLAG_STRAY_DATA = 4'b1000;

  // Run state
  longint unsigned cycle = 0;
  int errors = 0;
  bit first_core_reset = 1;
  bit first_fab_reset = 1;
  bit checks_armed = 0;
  bit verbose = 0;

  // Memory behaviour. Mode 1 picks a due burst for each beat, 2 returns whole bursts picked at random, 3 gives the
  // partitions beats in turn, and 4 returns whole bursts in the order of their address handshakes, one beat a
  // cycle with no gaps or stray beats.
  int memory_mode = 1;
  int rvalid_gap_percent = 0;
  int arready_gap_percent = 0;
  int error_percent = 0;
  int exokay_percent = 0;
  int stray_percent = 0;
  bit [3:0] stray_partitions = 4'b0000;
  int after_last_stray_percent = 0;
  int stray_error_percent = 0;
  bit rlast_random = 0;
  bit [3:0] paused_partitions[2] = '{4'b0000, 4'b0000};
  int lone_partition = -1;

  // Stream sinks
  int ready_percent[PORTS] = '{100, 100, 100, 100};
  bit ready_held_low[PORTS] = '{0, 0, 0, 0};

  // Descriptor source
  int descriptor_gap_percent = 0;
  bit [127:0] pending[PORTS][$];
  bit pending_force[PORTS][$];
  int credits[PORTS] = '{2, 2, 2, 2};
  int owed[PORTS] = '{0, 0, 0, 0};
  longint unsigned last_credit_cycle[PORTS] = '{0, 0, 0, 0};
  int dropped_descriptors = 0;

  class packet_t;
    int port;
    int queue;
    int number;
    int length = 0;
    int taken = 0;
    bit closed = 0;
    bit finished = 0;
    bit segment_source[$];
    longint unsigned segment_address[$];
    int segment_length[$];
    int read_end[$];
    bit read_source[$];
  endclass

  class read_t;
    int port;
    bit source;
    packet_t packet;
    int index;
    longint unsigned first_beat;
    int beats;
    longint unsigned next_beat;
    int id = -1;
    int bursts_open = 0;
  endclass

  class burst_t;
    int id;
    longint unsigned beat;
    int beats;
    int sent = 0;
    longint unsigned ready;
  endclass

  // Scoreboard
  packet_t expected[PORTS][QUEUES][$];
  packet_t open_packet[PORTS];
  int packet_count = 0;
  read_t beat_owner[2][longint unsigned];
  read_t id_owner[2][256];
  read_t id_last[2][256];
  read_t all_reads[$];
  int unsent_reads[PORTS] = '{0, 0, 0, 0};
  int peak_queue_packets[PORTS] = '{0, 0, 0, 0};
  bit error_beat[2][longint unsigned];

  // Stream state
  packet_t current[PORTS];
  bit skipping[PORTS] = '{0, 0, 0, 0};
  int position[PORTS] = '{0, 0, 0, 0};
  bit current_user[PORTS] = '{0, 0, 0, 0};
  byte unsigned expect_data[PORTS][$];
  bit expect_unknown[PORTS][$];
  int next_read[PORTS] = '{0, 0, 0, 0};
  longint unsigned beats_taken[PORTS] = '{0, 0, 0, 0};
  longint unsigned last_beat_cycle[PORTS] = '{0, 0, 0, 0};
  longint unsigned longest_gap[PORTS] = '{0, 0, 0, 0};
  bit first_beat_waiting[PORTS] = '{0, 0, 0, 0};
  int waiting_tid[PORTS] = '{0, 0, 0, 0};

  // Register model, cleared by a core reset
  int unsigned model_packets[PORTS] = '{0, 0, 0, 0};
  int unsigned model_read_errors[PORTS] = '{0, 0, 0, 0};
  int unsigned model_bad[PORTS] = '{0, 0, 0, 0};
  int unsigned model_stray[PORTS] = '{0, 0, 0, 0};
  bit [3:0] model_flags[PORTS] = '{0, 0, 0, 0};
  bit [3:0] model_overflow = 4'b0000;
  bit [31:0] model_queue_enable[PORTS] = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
  int host_pool[PORTS] = '{40, 40, 40, 40};
  int device_pool[PORTS] = '{24, 24, 24, 24};
  bit queue_held[PORTS][QUEUES];
  int queue_grace[PORTS][QUEUES];
  int active_reads[PORTS][2];
  int peak_reads[PORTS][2];

  // AHB-Lite master requests and results
  typedef struct {
    int tag;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0] size;
    bit [1:0] trans;
  } ahb_request_t;

  typedef struct {
    bit error;
    bit [31:0] data;
    int waits;
    bit core_reset;
    bit fab_reset;
    int release_edge;
    int reset_edge;
    bit slave_reset;
  } ahb_result_t;

  ahb_request_t ahb_requests[$];
  ahb_result_t ahb_results[int];
  int ahb_drive_edge[int];
  longint unsigned fab_edges = 0;
  int ahb_next_tag = 0;

  // Address space, never reused within a run
  longint unsigned next_address[2] = '{64'h8000_00a0_0000_0000, 64'h0000_0f00_0004_0000};

  event core_tick;
  event fab_tick;

  // Kept in a class so that the simulator does not copy these into every call site
  class bench;
    static function automatic void fail(string message);
      errors++;
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
      if (errors >= MAX_ERRORS) begin
        $display("too many errors, stopping at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function automatic string source_name(bit source);
      return source ? string'("dev") : string'("host");
    endfunction

    // Memory contents: a hash of the byte address, different for the two memories
    static function automatic byte unsigned memory_byte(bit source, longint unsigned address);
      bit [63:0] x;
      x = address ^ (source ? 64'h5bd1_e995_a3c5_0000 : 64'h0000_0000_0000_0000);
      x = x * 64'h9e37_79b9_7f4a_7c15;
      x = x ^ (x >> 29);
      x = x * 64'hbf58_476d_1ce4_e5b9;
      return x[63:56] ^ x[31:24];
    endfunction

    static function automatic bit [511:0] memory_beat(bit source, longint unsigned beat);
      bit [511:0] data;
      for (int k = 0; k < 64; k++) begin
        data[8 * k +: 8] = memory_byte(source, beat * 64 + k);
      end
      return data;
    endfunction

    static function automatic bit [127:0] make_descriptor(longint unsigned address, int length, bit source, int port,
                                                          int queue, bit last, bit [41:0] reserved = '0);
      bit [127:0] d;
      d = '0;
      d[63:0] = address;
      d[76:64] = length[12:0];
      d[77] = source;
      d[79:78] = port[1:0];
      d[84:80] = queue[4:0];
      d[85] = last;
      d[127:86] = reserved;
      return d;
    endfunction

    static function automatic longint unsigned allocate(bit source, int length, int page_offset = -1, int beat_offset = 0);
      longint unsigned address;
      address = (next_address[source] + 63) & ~64'd63;
      if (page_offset >= 0) begin
        address = ((address + 4095) & ~64'd4095) + page_offset;
      end else begin
        address = address + beat_offset;
      end
      next_address[source] = ((address + length + 63) & ~64'd63) + 64;
      return address;
    endfunction

    static function automatic void send(int port, int queue, bit source, longint unsigned address, int length, bit last,
                                        bit [41:0] reserved = '0);
      pending[port].push_back(make_descriptor(address, length, source, port, queue, last, reserved));
      pending_force[port].push_back(0);
    endfunction

    static function automatic void send_packet(int port, int queue, bit source, int length, int beat_offset = 0);
      send(port, queue, source, allocate(source, length, -1, beat_offset), length, 1);
    endfunction

    static function automatic void model_reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          expected[p][q].delete();
          queue_held[p][q] = 0;
          queue_grace[p][q] = 0;
        end
        open_packet[p] = null;
        current[p] = null;
        skipping[p] = 0;
        position[p] = 0;
        pending[p].delete();
        pending_force[p].delete();
        model_packets[p] = 0;
        model_read_errors[p] = 0;
        model_bad[p] = 0;
        model_stray[p] = 0;
        model_flags[p] = 0;
        model_queue_enable[p] = 32'hffff_ffff;
        host_pool[p] = 40;
        device_pool[p] = 24;
        active_reads[p][0] = 0;
        active_reads[p][1] = 0;
        unsent_reads[p] = 0;
      end
      model_overflow = 0;
      for (int s = 0; s < 2; s++) begin
        beat_owner[s].delete();
        error_beat[s].delete();
        for (int i = 0; i < 256; i++) begin
          id_owner[s][i] = null;
          id_last[s][i] = null;
        end
      end
      all_reads.delete();
    endfunction

    // Reads of a segment: up to eight beats, each read starting at the beat after the previous one's last
    static function automatic void plan_reads(packet_t packet, bit source, longint unsigned address, int length);
      longint unsigned first;
      longint unsigned last;
      longint unsigned beat;
      longint unsigned stop;
      longint unsigned end_byte;
      read_t r;
      first = address >> 6;
      last = (address + length - 1) >> 6;
      beat = first;
      while (beat <= last) begin
        stop = beat + 7;
        if (stop > last) stop = last;
        if (stop > (beat | 64'd63)) stop = beat | 64'd63;
        r = new;
        r.port = packet.port;
        r.source = source;
        r.packet = packet;
        r.index = packet.read_end.size();
        r.first_beat = beat;
        r.beats = int'(stop - beat + 1);
        r.next_beat = beat;
        for (longint unsigned b = beat; b <= stop; b++) begin
          if (beat_owner[source].exists(b)) fail($sformatf("bench: %s beat 0x%0h planned twice", source_name(source), b));
          beat_owner[source][b] = r;
        end
        all_reads.push_back(r);
        unsent_reads[packet.port]++;
        end_byte = (stop + 1) * 64;
        if (end_byte > address + length) end_byte = address + length;
        packet.read_end.push_back(packet.length + int'(end_byte - 1 - address));
        packet.read_source.push_back(source);
        beat = stop + 1;
      end
    endfunction

    static function automatic void close_packet(int port, packet_t packet);
      expected[port][packet.queue].push_back(packet);
      open_packet[port] = null;
      if (expected[port][packet.queue].size() > peak_queue_packets[port]) peak_queue_packets[port] = expected[port][packet.queue].size();
    endfunction

    // A descriptor taken by the block, with the rules for malformed ones
    static function automatic void accept_descriptor(bit [127:0] d);
      int port;
      int queue;
      int length;
      bit source;
      bit last;
      bit malformed;
      packet_t packet;
      if (verbose) begin
        $display("cycle %0d: descriptor port %0d queue %0d %s addr 0x%0h length %0d last %0d reserved 0x%0h", cycle,
                 d[79:78], d[84:80], source_name(d[77]), d[63:0], d[76:64], d[85], d[127:86]);
      end
      port = d[79:78];
      queue = d[84:80];
      length = d[76:64];
      source = d[77];
      last = d[85];
      packet = open_packet[port];
      malformed = (length == 0) || (length > 4096) || (d[127:86] != 0);
      if (packet != null) begin
        if (queue != packet.queue) malformed = 1;
        if (packet.length + length > 4096) malformed = 1;
        if (packet.segment_length.size() == 4) malformed = 1;
      end
      if (malformed) begin
        model_bad[port]++;
        model_flags[port] |= FLAG_BAD_DESCRIPTOR;
        if (packet != null) begin
          packet.closed = 1;
          close_packet(port, packet);
        end
        return;
      end
      if (packet == null) begin
        packet = new;
        packet.port = port;
        packet.queue = queue;
        packet.number = packet_count++;
        open_packet[port] = packet;
      end
      plan_reads(packet, source, d[63:0], length);
      packet.segment_source.push_back(source);
      packet.segment_address.push_back(d[63:0]);
      packet.segment_length.push_back(length);
      packet.length += length;
      if (last) close_packet(port, packet);
    endfunction

    // Read address checks: AXI fields, the read plan of the segments, address order and IDs
    static function automatic void address_request(bit source, bit [63:0] address, bit [7:0] id, bit [7:0] length,
                                                   bit [2:0] size, bit [1:0] burst);
      read_t r;
      longint unsigned beat;
      string where;
      beat = address >> 6;
      where = $sformatf("%s AR addr 0x%0h id 0x%0h len %0d", source_name(source), address, id, length);
      if (verbose) $display("cycle %0d: %s", cycle, where);
      if (address[5:0] != 0) fail({where, ": address not 64-byte aligned"});
      if (length > 1) fail({where, ": arlen above 1"});
      if (size != 3'd6) fail($sformatf("%s: arsize %0d, not 6", where, size));
      if (burst != 2'd1) fail($sformatf("%s: arburst %0d, not INCR", where, burst));
      if (length == 1 && address[11:6] == 6'h3f) fail({where, ": burst crosses a 4 KB boundary"});
      if (!beat_owner[source].exists(beat)) begin
        fail({where, ": address of no outstanding segment"});
        return;
      end
      r = beat_owner[source][beat];
      if (r.port != int'(id[7:6])) fail($sformatf("%s: read of port %0d issued with partition %0d", where, r.port, id[7:6]));
      if (id_owner[source][id] != null && id_owner[source][id] != r) begin
        fail($sformatf("%s: ID reused while read at beat 0x%0h is outstanding", where, id_owner[source][id].first_beat));
      end else if (r.id >= 0 && r.id != int'(id)) begin
        fail($sformatf("%s: read continues under ID 0x%0h", where, r.id));
      end else if (id_last[source][id] != null && id_last[source][id] != r && slot_held(id_last[source][id])) begin
        fail($sformatf("%s: ID reused while the slot of read at beat 0x%0h is held (%0d bytes of stream up to its last byte)",
                       where, id_last[source][id].first_beat, bytes_before_free(id_last[source][id])));
      end
      if (beat != r.next_beat) begin
        fail($sformatf("%s: expected the read's next beat 0x%0h (read 0x%0h, %0d beats)", where, r.next_beat,
                       r.first_beat, r.beats));
      end
      if (beat + length >= r.first_beat + r.beats) begin
        fail($sformatf("%s: burst runs past its read (0x%0h, %0d beats)", where, r.first_beat, r.beats));
      end
      // A slot is freed when its last half enters the output pipeline, so a read is counted here until the
      // stream beat with its last byte is taken, and the output pipeline's halves come on top of the pool.
      if (r.next_beat == r.first_beat) begin
        unsent_reads[r.port]--;
        active_reads[r.port][source]++;
        if (active_reads[r.port][source] > peak_reads[r.port][source]) peak_reads[r.port][source] = active_reads[r.port][source];
        if (active_reads[r.port][source] > (source ? device_pool[r.port] : host_pool[r.port]) + OUTPUT_HALVES) begin
          fail($sformatf("%s: port %0d holds %0d %s reads, pool is %0d and the output pipeline %0d (%0d of them in the packet on the stream)", where,
                         r.port, active_reads[r.port][source], source_name(source),
                         source ? device_pool[r.port] : host_pool[r.port], OUTPUT_HALVES, reads_on_stream(r.port, source)));
        end else if (active_reads[r.port][0] + active_reads[r.port][1] > host_pool[r.port] + device_pool[r.port] + OUTPUT_HALVES) begin
          fail($sformatf("%s: port %0d holds %0d host and %0d device reads, pools are %0d and %0d and the output pipeline %0d",
                         where, r.port, active_reads[r.port][0], active_reads[r.port][1], host_pool[r.port],
                         device_pool[r.port], OUTPUT_HALVES));
        end
      end
      r.next_beat = beat + length + 1;
      r.id = id;
      r.bursts_open++;
      id_owner[source][id] = r;
      id_last[source][id] = r;
    endfunction

    // Stream bytes not yet taken on the read's port up to and including the read's last byte, at the least
    static function automatic int bytes_before_free(read_t r);
      packet_t packet;
      int bytes;
      packet = r.packet;
      if (packet.finished) return 0;
      bytes = packet.read_end[r.index] + 1 - packet.taken;
      if (bytes < 0) return 0;
      if (current[r.port] != null && current[r.port] != packet) bytes += current[r.port].length - current[r.port].taken;
      return bytes;
    endfunction

    // A slot is freed once its read's last half has left staging, and the output pipeline holds at most
    // eight halves, so any more untaken stream bytes up to the read's last byte mean the slot is still held.
    static function automatic bit slot_held(read_t r);
      return bytes_before_free(r) > OUTPUT_HALVES * 32;
    endfunction

    static function automatic bit read_returned(read_t r);
      return r.next_beat == r.first_beat + r.beats && r.bursts_open == 0;
    endfunction

    // A beat after the last of its read is a stray only while the read still holds its ID. That is certain while
    // another read of its packet from the same memory is still to return, since the packet cannot leave before.
    static function automatic bit after_last_is_stray(bit source, bit [7:0] id);
      read_t r;
      r = id_last[source][id];
      if (r == null || !read_returned(r)) return 0;
      foreach (all_reads[i]) begin
        if (all_reads[i].packet == r.packet && all_reads[i] != r && all_reads[i].source == source
            && !read_returned(all_reads[i])) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Reads of the packet now on the stream whose last byte has not left yet
    static function automatic int reads_on_stream(int port, bit source);
      int count;
      count = 0;
      if (current[port] == null) return 0;
      for (int i = next_read[port]; i < current[port].read_end.size(); i++) begin
        if (current[port].read_source[i] == source) count++;
      end
      return count;
    endfunction

    // A burst fully returned; true when its read is complete
    static function automatic bit burst_returned(bit source, bit [7:0] id);
      read_t r;
      r = id_owner[source][id];
      if (r == null) return 0;
      r.bursts_open--;
      if (r.bursts_open == 0 && r.next_beat == r.first_beat + r.beats) begin
        id_owner[source][id] = null;
        return 1;
      end
      return 0;
    endfunction

    static function automatic bit id_outstanding(bit source, bit [7:0] id);
      return id_owner[source][id] != null;
    endfunction

    // A stray ID is safe only while no read of its port can hold a tag without having sent its address, since
    // a beat for such a tag is taken as that read's data. That is certain once every read that the port has
    // taken has sent its first address and no further descriptor is on its way.
    static function automatic bit stray_safe(bit [7:0] id);
      int port;
      port = id[7:6];
      return unsent_reads[port] == 0 && pending[port].size() == 0 && !id_outstanding(0, id) && !id_outstanding(1, id);
    endfunction

    static function automatic bit all_returned(int port);
      foreach (all_reads[i]) begin
        if (all_reads[i].port == port && !read_returned(all_reads[i])) return 0;
      end
      return 1;
    endfunction

    static function automatic void note_error(bit source, longint unsigned beat, bit [7:0] id);
      error_beat[source][beat] = 1;
      model_read_errors[id[7:6]]++;
      model_flags[id[7:6]] |= FLAG_READ_ERROR;
    endfunction

    static function automatic void note_stray(bit [7:0] id, bit error);
      model_stray[id[7:6]] += 2;
      model_flags[id[7:6]] |= FLAG_STRAY_DATA;
      if (error) begin
        model_read_errors[id[7:6]]++;
        model_flags[id[7:6]] |= FLAG_READ_ERROR;
      end
    endfunction

    static function automatic void start_packet(int port, int tid, bit user);
      packet_t packet;
      bit user_expected;
      longint unsigned address;
      if (expected[port][tid].size() == 0) begin
        fail($sformatf("tx%0d: packet on queue %0d with no descriptor", port, tid));
        skipping[port] = 1;
        return;
      end
      packet = expected[port][tid].pop_front();
      if (queue_held[port][tid]) begin
        if (queue_grace[port][tid] > 0) queue_grace[port][tid]--;
        else fail($sformatf("tx%0d: packet %0d of disabled queue %0d started", port, packet.number, tid));
      end
      expect_data[port].delete();
      expect_unknown[port].delete();
      user_expected = packet.closed;
      for (int s = 0; s < packet.segment_length.size(); s++) begin
        for (int i = 0; i < packet.segment_length[s]; i++) begin
          address = packet.segment_address[s] + i;
          expect_data[port].push_back(memory_byte(packet.segment_source[s], address));
          if (error_beat[packet.segment_source[s]].exists(address >> 6)) begin
            expect_unknown[port].push_back(1);
            user_expected = 1;
          end else begin
            expect_unknown[port].push_back(0);
          end
        end
      end
      if (user != user_expected) begin
        fail($sformatf("tx%0d: packet %0d (queue %0d, %0d bytes) tuser %0d, expected %0d", port, packet.number, tid,
                       packet.length, user, user_expected));
      end
      current[port] = packet;
      current_user[port] = user;
      position[port] = 0;
      next_read[port] = 0;
    endfunction

    // One beat taken on stream port
    static function automatic void stream_beat(int port, bit [255:0] data, bit [31:0] keep, bit last, int tid, bit user);
      int remaining;
      int index;
      bit [31:0] keep_expected;
      packet_t packet;
      beats_taken[port]++;
      if (cycle - last_beat_cycle[port] > longest_gap[port]) longest_gap[port] = cycle - last_beat_cycle[port];
      last_beat_cycle[port] = cycle;
      if (last) begin
        model_packets[port]++;
      end
      if (current[port] == null && !skipping[port]) start_packet(port, tid, user);
      if (skipping[port]) begin
        if (last) skipping[port] = 0;
        return;
      end
      packet = current[port];
      if (tid != packet.queue) fail($sformatf("tx%0d: tid %0d inside packet %0d of queue %0d", port, tid, packet.number, packet.queue));
      if (user != current_user[port]) fail($sformatf("tx%0d: tuser changes inside packet %0d", port, packet.number));
      remaining = packet.length - position[port];
      keep_expected = remaining >= 32 ? 32'hffff_ffff : (32'hffff_ffff >> (32 - remaining));
      if (keep != keep_expected) begin
        fail($sformatf("tx%0d: packet %0d beat %0d tkeep 0x%08h, expected 0x%08h", port, packet.number, position[port] / 32,
                       keep, keep_expected));
      end
      for (int k = 0; k < 32 && k < remaining; k++) begin
        index = position[port] + k;
        if (!expect_unknown[port][index] && data[8 * k +: 8] != expect_data[port][index]) begin
          fail($sformatf("tx%0d: packet %0d (queue %0d) byte %0d is 0x%02h, expected 0x%02h", port, packet.number,
                         packet.queue, index, data[8 * k +: 8], expect_data[port][index]));
          break;
        end
      end
      while (next_read[port] < packet.read_end.size() && packet.read_end[next_read[port]] < position[port] + 32) begin
        active_reads[port][packet.read_source[next_read[port]]]--;
        next_read[port]++;
      end
      position[port] += 32;
      packet.taken = position[port];
      if (remaining <= 32) begin
        packet.finished = 1;
        if (!last) begin
          fail($sformatf("tx%0d: packet %0d of %0d bytes has no tlast on its last beat", port, packet.number, packet.length));
          skipping[port] = 1;
        end
        current[port] = null;
      end else if (last) begin
        fail($sformatf("tx%0d: packet %0d ends at byte %0d of %0d", port, packet.number, position[port], packet.length));
        packet.finished = 1;
        current[port] = null;
      end
    endfunction

    static function automatic int outstanding_packets();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) count += expected[p][q].size();
        if (current[p] != null || skipping[p]) count++;
        if (open_packet[p] != null) count++;
        count += pending[p].size();
      end
      return count;
    endfunction

    static function automatic bit credits_home();
      for (int p = 0; p < PORTS; p++) begin
        if (credits[p] != 2 || owed[p] != 0) return 0;
      end
      return 1;
    endfunction

    // End of run: every descriptor's packet delivered, every planned read issued and returned
    static function automatic void final_check();
      int unread;
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          foreach (expected[p][q][i]) begin
            fail($sformatf("tx%0d: packet %0d (queue %0d, %0d bytes) never sent", p, expected[p][q][i].number, q,
                           expected[p][q][i].length));
          end
        end
        if (current[p] != null) fail($sformatf("tx%0d: packet %0d left unfinished", p, current[p].number));
        if (open_packet[p] != null) fail($sformatf("bench: port %0d ends with an open packet", p));
        if (pending[p].size() != 0) fail($sformatf("port %0d: %0d descriptors never taken", p, pending[p].size()));
        if (credits[p] != 2) fail($sformatf("port %0d: source holds %0d credits at the end, not 2", p, credits[p]));
      end
      unread = 0;
      foreach (all_reads[i]) begin
        if (all_reads[i].next_beat != all_reads[i].first_beat + all_reads[i].beats || all_reads[i].bursts_open != 0) begin
          if (unread < 5) begin
            fail($sformatf("%s read at beat 0x%0h (%0d beats, port %0d) not fully issued and returned",
                           source_name(all_reads[i].source), all_reads[i].first_beat, all_reads[i].beats, all_reads[i].port));
          end
          unread++;
        end
      end
    endfunction
    // AHB-Lite transfers through the master's queue
    static function automatic int ahb_issue(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                                            bit [1:0] trans = 2'b10);
      ahb_request_t r;
      r.tag = ahb_next_tag++;
      r.write = write;
      r.address = address;
      r.data = data;
      r.size = size;
      r.trans = trans;
      ahb_requests.push_back(r);
      return r.tag;
    endfunction

    static task automatic ahb_wait(int tag, output ahb_result_t result);
      int count;
      count = 0;
      while (!ahb_results.exists(tag)) begin
        @(fab_tick);
        count++;
        if (count > 1000) begin
          fail("AHB transfer never completed");
          $display("BENCH FAIL");
          $finish;
        end
      end
      result = ahb_results[tag];
      ahb_results.delete(tag);
      ahb_drive_edge.delete(tag);
    endtask

    static task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, output ahb_result_t result,
                                       input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'b10);
      ahb_wait(ahb_issue(write, address, data, size, trans), result);
    endtask

    static function automatic string register_name(bit [11:0] address);
      string names[8] = '{"QUEUE_ENABLE", "POOL_SIZE", "FLAGS", "PACKETS", "READ_ERRORS", "BAD_DESCRIPTORS",
                          "STRAY_DATA", "unnamed"};
      if (address[11:2] == 0) return "ID";
      if (address[11:2] == 1) return "IDLE";
      if (address[11:2] == 2) return "DESC_OVERFLOW";
      if (address >= 12'h100 && address < 12'h180) return $sformatf("%s[%0d]", names[address[4:2]], address[6:5]);
      return $sformatf("0x%03h", address);
    endfunction

    static task automatic reg_read(bit [11:0] address, output bit [31:0] value);
      ahb_result_t r;
      ahb_transfer(0, address, 0, r);
      if (r.error) fail($sformatf("AHB read of %s: ERROR response", register_name(address)));
      value = r.data;
    endtask

    static task automatic reg_write(bit [11:0] address, bit [31:0] value);
      ahb_result_t r;
      ahb_transfer(1, address, value, r);
      if (r.error) fail($sformatf("AHB write of %s: ERROR response", register_name(address)));
    endtask

    static task automatic reg_expect(bit [11:0] address, bit [31:0] value);
      bit [31:0] data;
      reg_read(address, data);
      if (data != value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", register_name(address), data, value));
    endtask

    static function automatic bit [11:0] port_register(int port, bit [11:0] offset);
      return offset + 12'(32 * port);
    endfunction

    static task automatic pool_write(int port, bit [31:0] value, bit idle);
      int host;
      int device;
      host = value[6:0];
      device = value[14:8];
      reg_write(port_register(port, POOL_SIZE), value);
      if (!idle || host < 15 || device < 15 || host + device > 64) begin
        model_flags[port] |= FLAG_POOL_REFUSED;
      end else begin
        host_pool[port] = host;
        device_pool[port] = device;
      end
      reg_expect(port_register(port, POOL_SIZE), {17'h0, 7'(device_pool[port]), 1'b0, 7'(host_pool[port])});
      reg_expect(port_register(port, FLAGS), {28'h0, model_flags[port]});
    endtask

    static task automatic queue_enable_write(int port, bit [31:0] value);
      for (int q = 0; q < QUEUES; q++) begin
        if (value[q]) queue_held[port][q] = 0;
      end
      reg_write(port_register(port, QUEUE_ENABLE), value);
      model_queue_enable[port] = value;

      // Packets that the drain has already chosen still leave, and so does one whose first beat waits on the
      // stream, since tvalid may not fall before it is taken
      for (int q = 0; q < QUEUES; q++) begin
        if (!value[q] && !queue_held[port][q]) begin
          queue_held[port][q] = 1;
          queue_grace[port][q] = expected[port][q].size() < CHOSEN_AHEAD ? expected[port][q].size() : CHOSEN_AHEAD;
          if (first_beat_waiting[port] && waiting_tid[port] == q && expected[port][q].size() > CHOSEN_AHEAD) begin
            queue_grace[port][q]++;
          end
        end
      end
    endtask

    static task automatic flags_clear(int port, bit [3:0] bits);
      reg_write(port_register(port, FLAGS), {28'h0, bits});
      model_flags[port] &= ~bits;
    endtask

    static task automatic check_registers();
      reg_expect(ID_ADDRESS, ID_VALUE);
      reg_expect(IDLE_ADDRESS, 32'h0000_000f);
      reg_expect(OVERFLOW_ADDRESS, {28'h0, model_overflow});
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(port_register(p, QUEUE_ENABLE), model_queue_enable[p]);
        reg_expect(port_register(p, POOL_SIZE), {17'h0, 7'(device_pool[p]), 1'b0, 7'(host_pool[p])});
        reg_expect(port_register(p, FLAGS), {28'h0, model_flags[p]});
        reg_expect(port_register(p, PACKETS), model_packets[p]);
        reg_expect(port_register(p, READ_ERRORS), model_read_errors[p]);
        reg_expect(port_register(p, BAD_DESCRIPTORS), model_bad[p]);
        reg_expect(port_register(p, STRAY_DATA), model_stray[p]);
      end
    endtask

    // Wait until every descriptor's packet has left and every credit is back
    static task automatic drain(int limit);
      int count;
      count = 0;
      while (outstanding_packets() != 0 || !credits_home()) begin
        @(core_tick);
        count++;
        if (count > limit) begin
          fail($sformatf("drain: %0d packets or descriptors still outstanding after %0d cycles", outstanding_packets(), limit));
          for (int p = 0; p < PORTS; p++) begin
            int waiting;
            waiting = 0;
            for (int q = 0; q < QUEUES; q++) waiting += expected[p][q].size();
            $display("  port %0d: %0d descriptors pending, %0d credits, %0d owed, %0d packets due, reads held host %0d device %0d",
                     p, pending[p].size(), credits[p], owed[p], waiting, active_reads[p][0], active_reads[p][1]);
          end
          return;
        end
      end
    endtask

  endclass

endpackage
