// Drain of the partition. A round robin over the ready queues picks a packet,
// whose first tag comes from the queue's list and whose reads are then fetched
// one tag ahead of the one being sent, so that the output register can issue one
// half read a cycle from the packet's first half to its last, and the next
// packet's first tag is already waiting when the last half goes. Each tag and
// slot is freed when its read's last half is taken by staging.
module drain
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [NUM_QUEUES-1:0] ready,
  output logic                  pick_valid,
  output logic [QUEUE_BITS-1:0] pick_queue,
  input  logic [TAG_BITS-1:0]   pick_tag,

  output logic [TAG_BITS-1:0]   fetch_tag,
  input  logic [SLOT_BITS-1:0]  fetch_slot,
  input  logic                  fetch_source,
  input  logic [5:0]            fetch_start,
  input  logic [8:0]            fetch_end,
  input  logic                  fetch_last,
  input  logic [TAG_BITS-1:0]   fetch_next,
  input  logic                  fetch_error,

  output logic                  rd_valid,
  output logic [SLOT_BITS-1:0]  rd_slot,
  output logic [3:0]            rd_half,
  output logic [4:0]            rd_first_byte,
  output logic [4:0]            rd_last_byte,
  output logic                  rd_packet_last,
  output logic [QUEUE_BITS-1:0] rd_queue,
  output logic                  rd_error,
  input  logic                  rd_ready,

  output logic                  free_valid,
  output logic [TAG_BITS-1:0]   free_tag,
  output logic [SLOT_BITS-1:0]  free_slot,
  output logic                  free_source
);

  // round robin
  logic [QUEUE_BITS-1:0] last_queue;
  logic [NUM_QUEUES-1:0] busy_queues;
  logic [NUM_QUEUES-1:0] candidates;
  logic [NUM_QUEUES-1:0] after_last;
  logic                  found_after;
  logic [QUEUE_BITS-1:0] queue_after;
  logic                  found_any;
  logic [QUEUE_BITS-1:0] queue_any;
  logic                  grant;

  // picked queue, waiting for its first tag
  logic                  picked;
  logic [QUEUE_BITS-1:0] picked_queue;

  // first tag of the next packet
  logic                  first_held;
  logic [TAG_BITS-1:0]   first_tag;
  logic [QUEUE_BITS-1:0] first_queue;
  logic                  first_take;

  // tag after the one being sent
  logic                  ahead_held;
  logic [TAG_BITS-1:0]   ahead_tag;
  logic [SLOT_BITS-1:0]  ahead_slot;
  logic                  ahead_source;
  logic [5:0]            ahead_start;
  logic [8:0]            ahead_end;
  logic                  ahead_single;
  logic                  ahead_last;
  logic [TAG_BITS-1:0]   ahead_next;
  logic [QUEUE_BITS-1:0] ahead_queue;
  logic                  ahead_error;
  logic                  fetch_within;
  logic                  ahead_load;

  // tag being sent
  logic [TAG_BITS-1:0]   current_tag;
  logic                  current_source;
  logic [3:0]            end_half;
  logic [4:0]            end_byte;
  logic                  current_last;
  logic                  at_end;
  logic                  taken;
  logic                  move;
  logic                  next_at_end;

  // Queues already picked and not yet moved on in the tag table's lists are
  // left out, because their ready bit is a cycle behind.
  always_comb begin
    busy_queues = '0;
    if (picked) begin
      busy_queues[picked_queue] = 1'b1;
    end
    if (first_held) begin
      busy_queues[first_queue] = 1'b1;
    end
  end

  assign candidates = ready & ~busy_queues;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      after_last[q] = candidates[q] && (QUEUE_BITS'(q) > last_queue);
    end
  end

  priority_encoder #(
    .WIDTH      (NUM_QUEUES),
    .INDEX_BITS (QUEUE_BITS)
  ) u_after_encoder (
    .request (after_last),
    .found   (found_after),
    .index   (queue_after)
  );

  priority_encoder #(
    .WIDTH      (NUM_QUEUES),
    .INDEX_BITS (QUEUE_BITS)
  ) u_any_encoder (
    .request (candidates),
    .found   (found_any),
    .index   (queue_any)
  );

  // pick, then the queue's first tag once the first tag register is free
  assign pick_valid = picked && !first_held;
  assign pick_queue = picked_queue;
  assign grant = found_any && (!picked || pick_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked <= 1'b0;
      last_queue <= '0;
      first_held <= 1'b0;
    end else begin
      if (grant) begin
        picked <= 1'b1;
        last_queue <= found_after ? queue_after : queue_any;
      end else if (pick_valid) begin
        picked <= 1'b0;
      end
      first_held <= pick_valid || (first_held && !first_take);
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      picked_queue <= found_after ? queue_after : queue_any;
    end
    if (pick_valid) begin
      first_tag <= pick_tag;
      first_queue <= picked_queue;
    end
  end

  // fetch: the next tag of the packet, or the next packet's first tag
  assign taken = rd_valid && rd_ready;
  assign move = ahead_held && (!rd_valid || (at_end && rd_ready));
  assign fetch_within = ahead_held && !ahead_last;
  assign fetch_tag = fetch_within ? ahead_next : first_tag;
  assign first_take = first_held && (!ahead_held || (move && ahead_last));
  assign ahead_load = (move && fetch_within) || first_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_held <= 1'b0;
    end else if (move || first_take) begin
      ahead_held <= ahead_load;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_load) begin
      ahead_tag <= fetch_tag;
      ahead_slot <= fetch_slot;
      ahead_source <= fetch_source;
      ahead_start <= fetch_start;
      ahead_end <= fetch_end;
      ahead_single <= fetch_end[8:5] == {3'd0, fetch_start[5]};
      ahead_last <= fetch_last;
      ahead_next <= fetch_next;
      if (!fetch_within) begin
        ahead_queue <= first_queue;
        ahead_error <= fetch_error;
      end
    end
  end

  // output register, one half a cycle
  assign next_at_end = rd_half + 4'd1 == end_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (move) begin
      rd_valid <= 1'b1;
    end else if (taken && at_end) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      current_tag <= ahead_tag;
      current_source <= ahead_source;
      rd_slot <= ahead_slot;
      rd_half <= {3'd0, ahead_start[5]};
      end_half <= ahead_end[8:5];
      end_byte <= ahead_end[4:0];
      rd_first_byte <= ahead_start[4:0];
      rd_last_byte <= ahead_single ? ahead_end[4:0] : 5'd31;
      at_end <= ahead_single;
      current_last <= ahead_last;
      rd_packet_last <= ahead_last && ahead_single;
      rd_queue <= ahead_queue;
      rd_error <= ahead_error;
    end else if (taken) begin
      rd_half <= rd_half + 4'd1;
      rd_first_byte <= 5'd0;
      rd_last_byte <= next_at_end ? end_byte : 5'd31;
      at_end <= next_at_end;
      rd_packet_last <= current_last && next_at_end;
    end
  end

  // frees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= taken && at_end;
    end
  end

  always_ff @(posedge clk) begin
    if (taken && at_end) begin
      free_tag <= current_tag;
      free_slot <= rd_slot;
      free_source <= current_source;
    end
  end

endmodule
