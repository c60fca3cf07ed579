// Tag table of the partition. Each tag holds its read's slot, length and byte
// range, the next half index and its bank (advanced as halves arrive), the count
// of halves written and an error bit. A packet's first tag also counts the
// packet's reads not yet complete and holds its closed and error status, so the
// drain sees a packet ready without walking it. Each queue keeps its packets in
// descriptor order as a list of first tags, and each packet its reads as a list.
module tag_table
  import txg_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [NUM_QUEUES-1:0]        queue_enable,

  input  logic                         alloc_valid,
  input  logic [TAG_BITS-1:0]          alloc_tag,
  input  logic [SLOT_BITS-1:0]         alloc_slot,
  input  logic                         alloc_source,
  input  logic [2:0]                   alloc_beats,
  input  logic [5:0]                   alloc_start,
  input  logic [8:0]                   alloc_end,
  input  logic                         alloc_first,
  input  logic                         alloc_last,
  input  logic [QUEUE_BITS-1:0]        alloc_queue,
  input  logic [TAG_BITS-1:0]          alloc_packet,
  input  logic [TAG_BITS-1:0]          alloc_previous,

  input  logic                         close_valid,
  input  logic [TAG_BITS-1:0]          close_packet,
  input  logic [TAG_BITS-1:0]          close_last,

  input  logic [1:0][NUM_TAGS-1:0]     lookup_select,
  output logic [1:0][7:0]              lookup_word,
  output logic [1:0][1:0]              lookup_bank,
  output logic [1:0]                   lookup_hit,
  input  logic [1:0]                   advance,
  input  logic [1:0]                   advance_error,

  input  logic [1:0]                   wr_done,
  input  logic [1:0][TAG_BITS-1:0]     wr_done_tag,

  output logic [NUM_QUEUES-1:0]        ready,
  input  logic                         pick_valid,
  input  logic [QUEUE_BITS-1:0]        pick_queue,
  output logic [TAG_BITS-1:0]          pick_tag,

  input  logic [TAG_BITS-1:0]          fetch_tag,
  output logic [SLOT_BITS-1:0]         fetch_slot,
  output logic                         fetch_source,
  output logic [5:0]                   fetch_start,
  output logic [8:0]                   fetch_end,
  output logic                         fetch_last,
  output logic [TAG_BITS-1:0]          fetch_next,
  output logic                         fetch_error,

  input  logic                         free_valid,
  input  logic [TAG_BITS-1:0]          free_tag
);

  localparam int TAG_SPACE = 1 << TAG_BITS;

  // A packet has up to 15 reads, for example three segments of 1,026 bytes and
  // one of 1,018 bytes, each starting at the last byte of a 4 KB page.
  localparam int COUNT_BITS = 4;

  // per tag, loaded at allocation
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 source;
    logic [2:0]           beats;
    logic [5:0]           start_byte;
    logic [8:0]           end_byte;
    logic [TAG_BITS-1:0]  packet;
  } read_t;

  read_t                 read         [NUM_TAGS];

  // per tag, links
  logic [TAG_BITS-1:0]   next         [NUM_TAGS];
  logic [TAG_BITS-1:0]   next_packet  [NUM_TAGS];

  // per tag, state
  logic [NUM_TAGS-1:0]   outstanding;
  logic [3:0]            next_half    [NUM_TAGS];
  logic [1:0]            next_bank    [NUM_TAGS];
  logic [NUM_TAGS-1:0]   exhausted;
  logic [3:0]            written      [NUM_TAGS];
  logic [NUM_TAGS-1:0]   error;
  logic [NUM_TAGS-1:0]   last;

  // per first tag, packet state
  logic [NUM_TAGS-1:0]   closed;
  logic [COUNT_BITS-1:0] incomplete   [NUM_TAGS];
  logic [NUM_TAGS-1:0]   packet_error;

  // per queue, packets not yet picked by the drain
  logic [TAG_BITS-1:0]   head         [NUM_QUEUES];
  logic [TAG_BITS-1:0]   tail         [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] pending;

  // completions, one cycle after the write that completes a read
  logic [1:0]                 complete_valid;
  logic [1:0][TAG_BITS-1:0]   complete_packet;
  logic [1:0]                 complete_error;

  // lookups over the whole tag space, so a tag past NUM_TAGS reads as absent
  logic [TAG_SPACE-1:0]       final_space;
  logic [TAG_SPACE-1:0]       ready_space;
  logic [NUM_TAGS-1:0]        final_write;
  logic [NUM_TAGS-1:0]        packet_ready;

  // ready bits found again a group of queues at a time
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = NUM_QUEUES / GROUPS;
  localparam int GROUP_BITS = $clog2(GROUP_SIZE);
  localparam int GROUP_INDEX_BITS = $clog2(GROUPS);

  logic [GROUP_INDEX_BITS-1:0] refresh_group;

  logic [TAG_BITS-1:0]        append_tail;
  logic [TAG_BITS-1:0]        pick_tail;

  // tag state
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
    logic                  allocate_here;
    logic                  extend_here;
    logic                  close_here;
    logic                  advance_here;
    logic                  advance_error_here;
    logic                  written_here;
    logic [1:0]            complete_here;
    logic                  complete_error_here;
    logic [COUNT_BITS-1:0] incomplete_next;
    logic                  read_clock;
    read_t                 stored;

    assign allocate_here = alloc_valid && alloc_tag == TAG_BITS'(t);
    assign extend_here = alloc_valid && !alloc_first && alloc_packet == TAG_BITS'(t);
    assign close_here = close_valid && close_packet == TAG_BITS'(t);
    assign advance_here = (advance[0] && lookup_select[0][t]) || (advance[1] && lookup_select[1][t]);
    assign advance_error_here = (advance[0] && lookup_select[0][t] && advance_error[0]) ||
                                (advance[1] && lookup_select[1][t] && advance_error[1]);
    assign written_here = (wr_done[0] && wr_done_tag[0] == TAG_BITS'(t)) ||
                          (wr_done[1] && wr_done_tag[1] == TAG_BITS'(t));
    assign complete_here[0] = complete_valid[0] && complete_packet[0] == TAG_BITS'(t);
    assign complete_here[1] = complete_valid[1] && complete_packet[1] == TAG_BITS'(t);
    assign complete_error_here = (complete_here[0] && complete_error[0]) ||
                                 (complete_here[1] && complete_error[1]);

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      stored <= '{slot: alloc_slot, source: alloc_source, beats: alloc_beats, start_byte: alloc_start,
                  end_byte: alloc_end, packet: alloc_packet};
    end

    assign read[t] = stored;

    // links
    always_ff @(posedge clk) begin
      if (alloc_valid && !alloc_first && alloc_previous == TAG_BITS'(t)) begin
        next[t] <= alloc_tag;
      end
      if (alloc_valid && alloc_first && pending[alloc_queue] && append_tail == TAG_BITS'(t)) begin
        next_packet[t] <= alloc_tag;
      end
    end

    // arrivals and writes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[t] <= 1'b0;
        next_half[t] <= '0;
        next_bank[t] <= '0;
        exhausted[t] <= 1'b0;
        written[t] <= '0;
        error[t] <= 1'b0;
        last[t] <= 1'b0;
      end else if (allocate_here) begin
        outstanding[t] <= 1'b1;
        next_half[t] <= '0;
        next_bank[t] <= alloc_slot[1:0];
        exhausted[t] <= 1'b0;
        written[t] <= '0;
        error[t] <= 1'b0;
        last[t] <= alloc_last;
      end else begin
        if (free_valid && free_tag == TAG_BITS'(t)) begin
          outstanding[t] <= 1'b0;
        end
        if (advance_here) begin
          next_half[t] <= next_half[t] + 4'd1;
          next_bank[t] <= next_bank[t] + 2'd1;
          exhausted[t] <= next_half[t] == {stored.beats, 1'b1};
        end
        if (advance_error_here) begin
          error[t] <= 1'b1;
        end
        if (written_here) begin
          written[t] <= written[t] + 4'd1;
        end
        if (close_valid && close_last == TAG_BITS'(t)) begin
          last[t] <= 1'b1;
        end
      end
    end

    assign final_write[t] = written[t] == {stored.beats, 1'b1};

    // packet, at its first tag
    assign incomplete_next = incomplete[t] + COUNT_BITS'(extend_here) - COUNT_BITS'(complete_here[0]) -
                             COUNT_BITS'(complete_here[1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed[t] <= 1'b0;
        incomplete[t] <= '0;
        packet_error[t] <= 1'b0;
      end else if (allocate_here && alloc_first) begin
        closed[t] <= alloc_last;
        incomplete[t] <= COUNT_BITS'(1);
        packet_error[t] <= 1'b0;
      end else begin
        incomplete[t] <= incomplete_next;
        if ((extend_here && alloc_last) || close_here) begin
          closed[t] <= 1'b1;
        end
        if (close_here || complete_error_here) begin
          packet_error[t] <= 1'b1;
        end
      end
    end

    assign packet_ready[t] = closed[t] && incomplete[t] == '0;
  end

  // arrival lookups, one-hot on the head's tag; a tag past NUM_TAGS selects none
  for (genvar s = 0; s < 2; s++) begin : g_stream
    always_comb begin
      lookup_hit[s] = 1'b0;
      lookup_bank[s] = '0;
      lookup_word[s] = '0;
      for (int t = 0; t < NUM_TAGS; t++) begin
        lookup_hit[s] |= lookup_select[s][t] && outstanding[t] && read[t].source == 1'(s) && !exhausted[t];
        lookup_bank[s] |= {2{lookup_select[s][t]}} & next_bank[t];
        lookup_word[s] |= {8{lookup_select[s][t]}} & {read[t].slot, next_half[t][3:2]};
      end
    end
  end

  // completions
  always_comb begin
    final_space = '0;
    final_space[NUM_TAGS-1:0] = final_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        complete_valid[s] <= wr_done[s] && final_space[wr_done_tag[s]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      complete_packet[s] <= read[wr_done_tag[s]].packet;
      complete_error[s] <= error[wr_done_tag[s]];
    end
  end

  // queue lists: append a packet's first tag, and pick the oldest for the drain
  assign append_tail = tail[alloc_queue];
  assign pick_tag = head[pick_queue];
  assign pick_tail = tail[pick_queue];

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic append_here;
    logic pick_here;
    logic pick_empties;

    assign append_here = alloc_valid && alloc_first && alloc_queue == QUEUE_BITS'(q);
    assign pick_here = pick_valid && pick_queue == QUEUE_BITS'(q);
    assign pick_empties = pick_here && pick_tag == pick_tail;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[q] <= 1'b0;
      end else begin
        pending[q] <= (pending[q] && !pick_empties) || append_here;
      end
    end

    always_ff @(posedge clk) begin
      if (append_here && (!pending[q] || pick_empties)) begin
        head[q] <= alloc_tag;
      end else if (pick_here) begin
        head[q] <= next_packet[pick_tag];
      end
      if (append_here) begin
        tail[q] <= alloc_tag;
      end
    end
  end

  // drain view
  always_comb begin
    ready_space = '0;
    ready_space[NUM_TAGS-1:0] = packet_ready;
  end

  // A queue's ready bit is found again for a quarter of the queues each cycle,
  // which saves most of the lookups of head packets. A packet only becomes ready
  // until it is picked, and the bit is cleared as its queue is picked, so a late
  // bit only delays a pick and a bit from a picked head is never set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_group <= '0;
    end else begin
      refresh_group <= refresh_group + 1'b1;
    end
  end

  for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_refresh
    logic [QUEUE_BITS-1:0] queue;
    logic                  found;

    assign queue = QUEUE_BITS'({refresh_group, GROUP_BITS'(i)});
    assign found = pending[queue] && queue_enable[queue] && ready_space[head[queue]];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int Q = g * GROUP_SIZE + i;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ready[Q] <= 1'b0;
        end else if (pick_valid && pick_queue == QUEUE_BITS'(Q)) begin
          ready[Q] <= 1'b0;
        end else if (refresh_group == GROUP_INDEX_BITS'(g)) begin
          ready[Q] <= found;
        end
      end
    end
  end

  assign fetch_slot = read[fetch_tag].slot;
  assign fetch_source = read[fetch_tag].source;
  assign fetch_start = read[fetch_tag].start_byte;
  assign fetch_end = read[fetch_tag].end_byte;
  assign fetch_last = last[fetch_tag];
  assign fetch_next = next[fetch_tag];
  assign fetch_error = packet_error[fetch_tag];

endmodule
