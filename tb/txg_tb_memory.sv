// AXI4 read slave with a fixed latency from the address handshake and address-hashed contents
module txg_tb_memory #(
  parameter bit SOURCE = 0,
  parameter int LATENCY = 600
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [7:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import txg_tb_pkg::*;

  burst_t per_id[256][$];
  burst_t order[$];
  burst_t active = null;
  burst_t presented = null;
  bit presenting = 0;
  bit presenting_stray = 0;
  bit presented_error = 0;
  bit stray_error = 0;
  int stray_ids[$];
  longint unsigned now = 0;
  longint unsigned beats_returned = 0;
  longint unsigned rready_low_cycles = 0;
  longint unsigned refused_cycles = 0;
  longint unsigned empty_cycles = 0;
  longint unsigned stray_beats = 0;
  longint unsigned after_last_beats = 0;
  int stretch_partition = -1;
  int stretch_cycles = 0;
  int longest_stretch[PORTS] = '{0, 0, 0, 0};
  int lone_low_cycles = 0;

  // Partition rotation runs
  bit presented_rotation = 0;
  int rotation_next = 0;
  int rotation_cycles = 0;
  int rotation_beats = 0;
  int rotation_late = 0;
  int recent_partitions[$];
  int longest_rotation_beats = 0;
  int longest_rotation_cycles = 0;

  bit ar_waiting = 0;
  bit [63:0] held_addr = '0;
  bit [7:0] held_id = '0;
  bit [7:0] held_len = '0;

  initial begin
    arready = 1'b1;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  function automatic void remove_burst(burst_t b);
    for (int i = 0; i < order.size(); i++) begin
      if (order[i] == b) begin
        order.delete(i);
        break;
      end
    end
  endfunction

  function automatic void cancel_stray(int id);
    for (int i = stray_ids.size() - 1; i >= 0; i--) begin
      if (stray_ids[i] == id) stray_ids.delete(i);
    end
  endfunction

  // Oldest ready bursts at the head of their ID, so that no burst starves
  function automatic burst_t pick_burst();
    burst_t candidates[$];
    foreach (order[i]) begin
      if (order[i].ready > now) break;
      if (paused_partitions[SOURCE][order[i].id[7:6]]) continue;
      if (per_id[order[i].id][0] == order[i]) candidates.push_back(order[i]);
      if (candidates.size() == 4) break;
    end
    if (candidates.size() == 0) return null;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // A burst of one partition that is due and at the head of its ID
  function automatic burst_t partition_burst(int partition);
    burst_t candidates[$];
    foreach (order[i]) begin
      if (order[i].ready > now) break;
      if (paused_partitions[SOURCE][order[i].id[7:6]] || int'(order[i].id[7:6]) != partition) continue;
      if (per_id[order[i].id][0] == order[i]) candidates.push_back(order[i]);
    end
    if (candidates.size() == 0) return null;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // A run starts only when every partition has a beat due, and it ends at the first partition with none
  function automatic burst_t rotation_burst();
    burst_t b;
    if (!presented_rotation) begin
      for (int p = 0; p < PORTS; p++) begin
        if (partition_burst(p) == null) return null;
      end
      rotation_next = 0;
    end
    b = partition_burst(rotation_next);
    if (b != null) rotation_next = (rotation_next + 1) % PORTS;
    return b;
  endfunction

  // Whole bursts in the order of their address handshakes
  function automatic burst_t oldest_burst();
    if (order.size() == 0 || order[0].ready > now) return null;
    return order[0];
  endfunction

  function automatic bit all_due();
    return order.size() == 0 || order[$].ready <= now;
  endfunction

  function automatic string recent_list();
    string text;
    text = "";
    foreach (recent_partitions[i]) text = {text, $sformatf(" %0d", recent_partitions[i])};
    return text;
  endfunction

  function automatic bit pick_stray(output bit [7:0] id);
    int partition;
    while (stray_ids.size() != 0) begin
      id = stray_ids.pop_front();
      if (bench::after_last_is_stray(SOURCE, id)) begin
        after_last_beats++;
        return 1;
      end
    end
    if (stray_partitions == 0 || $urandom_range(99) >= stray_percent) return 0;
    partition = $urandom_range(3);
    if (!stray_partitions[partition]) return 0;
    id = {partition[1:0], 6'($urandom_range(63))};
    return per_id[id].size() == 0 && bench::stray_safe(id);
  endfunction

  always @(posedge clk) begin
    bit [7:0] stray_id;
    burst_t b;
    now++;
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) per_id[i].delete();
      order.delete();
      stray_ids.delete();
      active = null;
      presented = null;
      presenting = 0;
      presented_rotation = 0;
      rotation_cycles = 0;
      rotation_beats = 0;
      rotation_late = 0;
      recent_partitions.delete();
      ar_waiting = 0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      arready <= 1'b1;
    end else begin

      // Address channel
      if (ar_waiting && checks_armed) begin
        if (!arvalid) bench::fail($sformatf("%s: arvalid dropped before arready", bench::source_name(SOURCE)));
        else if (araddr != held_addr || arid != held_id || arlen != held_len) begin
          bench::fail($sformatf("%s: AR changed while waiting for arready", bench::source_name(SOURCE)));
        end
      end
      if (arvalid && arready) begin
        bench::address_request(SOURCE, araddr, arid, arlen, arsize, arburst);
        b = new;
        b.id = arid;
        b.beat = araddr >> 6;
        b.beats = int'(arlen) + 1;
        // A burst is offered from the edge after the one that picks it, so the in-order memory picks it an edge
        // early to offer its first beat exactly LATENCY cycles after the handshake.
        b.ready = now + LATENCY - (memory_mode == 4 ? 1 : 0);
        per_id[arid].push_back(b);
        order.push_back(b);
        cancel_stray(arid);
        ar_waiting = 0;
      end else begin
        ar_waiting = arvalid;
        held_addr = araddr;
        held_id = arid;
        held_len = arlen;
      end
      arready <= ($urandom_range(99) >= arready_gap_percent);

      // Data channel
      if (!rready) rready_low_cycles++;
      if (rvalid && !rready) refused_cycles++;
      if (rvalid && int'(rid[7:6]) == stretch_partition) begin
        stretch_cycles++;
      end else begin
        stretch_partition = rvalid ? int'(rid[7:6]) : -1;
        stretch_cycles = rvalid ? 1 : 0;
      end
      if (stretch_partition >= 0 && stretch_cycles > longest_stretch[stretch_partition]) begin
        longest_stretch[stretch_partition] = stretch_cycles;
      end
      if (!presenting && order.size() == 0) empty_cycles++;

      // Beats of one partition alone: its buffer takes a beat whenever at most two halves lie ahead of it, and
      // with a link credit to spare a cycle without a beat always makes that room
      if (lone_partition >= 0 && presenting && int'(rid[7:6]) == lone_partition && !rready) begin
        lone_low_cycles++;
        if (lone_low_cycles == 2) begin
          bench::fail($sformatf("%s: rready low for two cycles in a row while beats for partition %0d alone were offered",
                                bench::source_name(SOURCE), lone_partition));
        end
      end else begin
        lone_low_cycles = 0;
      end

      // Partition rotation: rready high from the fifth cycle of the run to its end
      if (presenting && presented_rotation) begin
        rotation_cycles++;
        if (rotation_cycles >= 5 && !rready) begin
          rotation_late++;
          if (rotation_late <= 3) begin
            bench::fail($sformatf("%s: rready low in cycle %0d of a run of beats in partition rotation, beats for partitions%s taken and one for %0d offered",
                                  bench::source_name(SOURCE), rotation_cycles, recent_list(), rid[7:6]));
          end
        end
        if (rready) begin
          rotation_beats++;
          recent_partitions.push_back(int'(rid[7:6]));
          if (recent_partitions.size() > 6) void'(recent_partitions.pop_front());
        end
        if (rotation_beats > longest_rotation_beats) begin
          longest_rotation_beats = rotation_beats;
          longest_rotation_cycles = rotation_cycles;
        end
      end else if (rotation_cycles != 0) begin
        if (rotation_late > 3) begin
          bench::fail($sformatf("%s: rready low in %0d cycles from the fifth of a run of %0d beats in partition rotation",
                                bench::source_name(SOURCE), rotation_late, rotation_beats));
        end
        rotation_cycles = 0;
        rotation_beats = 0;
        rotation_late = 0;
        recent_partitions.delete();
      end

      if (presenting && rready) begin
        if (presenting_stray) begin
          bench::note_stray(rid, stray_error);
          stray_beats++;
        end else begin
          if (presented_error) bench::note_error(SOURCE, presented.beat + presented.sent, presented.id);
          presented.sent++;
          beats_returned++;
          if (presented.sent == presented.beats) begin
            void'(per_id[presented.id].pop_front());
            remove_burst(presented);
            if (active == presented) active = null;
            if (bench::burst_returned(SOURCE, presented.id) && $urandom_range(99) < after_last_stray_percent) begin
              stray_ids.push_front(presented.id);
            end
          end
        end
        presenting = 0;
      end
      if (!presenting && (memory_mode == 4 || $urandom_range(99) >= rvalid_gap_percent)) begin
        b = memory_mode == 3 ? rotation_burst() : null;
        presented_rotation = b != null;
        if (b == null && memory_mode != 4 && pick_stray(stray_id)) begin
          presenting = 1;
          presenting_stray = 1;
          rid <= stray_id;
          rdata <= {16{$urandom}};
          stray_error = $urandom_range(99) < stray_error_percent;
          if (stray_error) rresp <= $urandom_range(1) ? 2'b10 : 2'b11;
          else rresp <= ($urandom_range(99) < exokay_percent) ? 2'b01 : 2'b00;
          rlast <= 1'b1;
        end else begin
          if (memory_mode == 4) b = oldest_burst();
          else if (b == null) b = (memory_mode == 2 && active != null) ? active : pick_burst();
          if (b != null) begin
            active = b;
            presented = b;
            presenting = 1;
            presenting_stray = 0;
            presented_error = $urandom_range(99) < error_percent;
            rid <= 8'(b.id);
            rdata <= bench::memory_beat(SOURCE, b.beat + b.sent);
            if (presented_error) rresp <= $urandom_range(1) ? 2'b10 : 2'b11;
            else rresp <= ($urandom_range(99) < exokay_percent) ? 2'b01 : 2'b00;
            rlast <= rlast_random ? 1'($urandom_range(1)) : (b.sent + 1 == b.beats);
          end
        end
      end
      if (!presenting) presented_rotation = 0;
      rvalid <= presenting;
    end
  end

endmodule
