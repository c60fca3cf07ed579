// Tags and staging slots of the partition. Tags and slot numbers come from free
// lists (NUM_TAGS tags, 64 slots), and the host and device pools are counts of
// slots in use against their configured sizes. The next free tag and slot are
// kept in registers. Any free one will do, so each is found twice from registered
// state, as if this cycle allocates and as if not, and the allocation only picks.
module credits
  import txg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [6:0]           host_slots,
  input  logic [6:0]           dev_slots,

  output logic                 tag_available,
  output logic [TAG_BITS-1:0]  tag_next,
  output logic [1:0]           slot_available,
  output logic [SLOT_BITS-1:0] slot_next,
  input  logic                 allocate,
  input  logic                 allocate_source,

  input  logic                 free_valid,
  input  logic [TAG_BITS-1:0]  free_tag,
  input  logic [SLOT_BITS-1:0] free_slot,
  input  logic                 free_source,

  input  logic                 busy,
  output logic                 idle
);

  logic [NUM_TAGS-1:0]       tag_free;
  logic [NUM_TAGS-1:0]       tag_kept;
  logic [NUM_TAGS-1:0]       tag_taken;
  logic [NUM_SLOTS-1:0]      slot_free;
  logic [NUM_SLOTS-1:0]      slot_kept;
  logic [NUM_SLOTS-1:0]      slot_taken;
  logic                      tag_found_kept;
  logic [TAG_BITS-1:0]       tag_first_kept;
  logic                      tag_found_taken;
  logic [TAG_BITS-1:0]       tag_first_taken;
  logic                      slot_found_kept;
  logic [SLOT_BITS-1:0]      slot_first_kept;
  logic                      slot_found_taken;
  logic [SLOT_BITS-1:0]      slot_first_taken;
  logic                      slot_found;
  logic [1:0][6:0]           used;
  logic [1:0][6:0]           used_next;
  logic [1:0][6:0]           size;

  // free lists after this cycle, kept: no allocation, taken: the next ones allocated
  always_comb begin
    tag_kept = tag_free;
    slot_kept = slot_free;
    if (free_valid) begin
      tag_kept[free_tag] = 1'b1;
      slot_kept[free_slot] = 1'b1;
    end
    tag_taken = tag_kept;
    slot_taken = slot_kept;
    tag_taken[tag_next] = 1'b0;
    slot_taken[slot_next] = 1'b0;
  end

  priority_encoder #(
    .WIDTH      (NUM_TAGS),
    .INDEX_BITS (TAG_BITS)
  ) u_tag_kept_encoder (
    .request (tag_kept),
    .found   (tag_found_kept),
    .index   (tag_first_kept)
  );

  priority_encoder #(
    .WIDTH      (NUM_TAGS),
    .INDEX_BITS (TAG_BITS)
  ) u_tag_taken_encoder (
    .request (tag_taken),
    .found   (tag_found_taken),
    .index   (tag_first_taken)
  );

  priority_encoder #(
    .WIDTH      (NUM_SLOTS),
    .INDEX_BITS (SLOT_BITS)
  ) u_slot_kept_encoder (
    .request (slot_kept),
    .found   (slot_found_kept),
    .index   (slot_first_kept)
  );

  priority_encoder #(
    .WIDTH      (NUM_SLOTS),
    .INDEX_BITS (SLOT_BITS)
  ) u_slot_taken_encoder (
    .request (slot_taken),
    .found   (slot_found_taken),
    .index   (slot_first_taken)
  );

  assign slot_found = allocate ? slot_found_taken : slot_found_kept;

  // pools
  assign size[0] = host_slots;
  assign size[1] = dev_slots;

  for (genvar s = 0; s < 2; s++) begin : g_pool
    assign used_next[s] = used[s] + 7'(allocate && allocate_source == 1'(s)) -
                          7'(free_valid && free_source == 1'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[s] <= '0;
        slot_available[s] <= 1'b0;
      end else begin
        used[s] <= used_next[s];
        slot_available[s] <= slot_found && (used_next[s] < size[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free <= '1;
      slot_free <= '1;
      tag_available <= 1'b0;
      tag_next <= '0;
      slot_next <= '0;
      idle <= 1'b0;
    end else begin
      tag_free <= allocate ? tag_taken : tag_kept;
      slot_free <= allocate ? slot_taken : slot_kept;
      tag_available <= allocate ? tag_found_taken : tag_found_kept;
      tag_next <= allocate ? tag_first_taken : tag_first_kept;
      slot_next <= allocate ? slot_first_taken : slot_first_kept;
      idle <= !busy && (&tag_free) && (&slot_free);
    end
  end

endmodule
