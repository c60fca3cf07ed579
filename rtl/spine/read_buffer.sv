// Read buffer of one partition on one read port
//
// Holds up to two beats as four halves and sends the oldest half on the
// partition's link in every cycle in which it holds a link credit. A beat is
// written whole, at its R handshake, into the free pair of halves, and its
// halves leave in order, half 0 first. Each pair counts its slack down from
// WRITE_DEADLINE - 1 from the cycle it was written, so every half carries the
// cycles left before staging must write it.
module read_buffer
  import txg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat from the read port
  input  logic         write,
  input  logic [511:0] beat_data,
  input  logic [5:0]   beat_tag,
  input  logic         beat_error,

  // room for a beat next cycle, with and without this cycle's write
  output logic         room_after_write,
  output logic         room_after_idle,

  // link to the partition
  output logic         link_valid,
  output logic [255:0] link_data,
  output logic [5:0]   link_tag,
  output logic         link_error,
  output logic [2:0]   link_slack,
  input  logic         link_credit
);

  logic [2:0]   occupancy;
  logic [3:0]   send_select;
  logic         send_slot;
  logic         write_slot;
  logic [2:0]   credits;
  logic [2:0]   credits_next;
  logic [2:0]   occupancy_after_write;
  logic [2:0]   occupancy_after_idle;
  logic [1:0]   slot_write;
  logic [3:0]   half_clk;
  logic [255:0] half_data [4];
  logic [5:0]   slot_tag [2];
  logic         slot_error [2];
  logic [2:0]   slot_slack [2];

  // storage, one clock gate per half
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    assign slot_write[slot] = write && (write_slot == 1'(slot));

    for (genvar half = 0; half < 2; half++) begin : gen_half
      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[slot]),
        .test_enable (scan_en),
        .gated_clk   (half_clk[2*slot+half])
      );

      logic [255:0] data;

      always_ff @(posedge half_clk[2*slot+half]) begin
        data <= beat_data[256*half +: 256];
      end

      assign half_data[2*slot+half] = data;
    end

    logic [5:0] tag;
    logic       error;

    always_ff @(posedge half_clk[2*slot]) begin
      tag <= beat_tag;
      error <= beat_error;
    end

    assign slot_tag[slot] = tag;
    assign slot_error[slot] = error;
  end

  // link, AND-OR select on a one-hot pointer
  assign link_valid = (occupancy != 3'd0) && (credits != 3'd0);
  assign send_slot = send_select[2] || send_select[3];
  assign link_tag = slot_tag[send_slot];
  assign link_error = slot_error[send_slot];
  assign link_slack = slot_slack[send_slot];

  always_comb begin
    link_data = '0;
    for (int half = 0; half < 4; half++) begin
      link_data = link_data | (half_data[half] & {256{send_select[half]}});
    end
  end

  // room for a whole beat next cycle
  // A pair that holds one half frees at the edge that sends it, so three halves
  // next cycle still leave room when a credit will be there to send one.
  assign credits_next = credits - 3'(link_valid) + 3'(link_credit);
  assign occupancy_after_write = occupancy + 3'd2 - 3'(link_valid);
  assign occupancy_after_idle = occupancy - 3'(link_valid);
  assign room_after_write = (occupancy_after_write <= 3'd2) || (occupancy_after_write == 3'd3 && credits_next != 3'd0);
  assign room_after_idle = (occupancy_after_idle <= 3'd2) || (occupancy_after_idle == 3'd3 && credits_next != 3'd0);

  // pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
      send_select <= 4'b0001;
      write_slot <= 1'b0;
      credits <= 3'(LINK_CREDITS);
    end else begin
      occupancy <= occupancy + (write ? 3'd2 : 3'd0) - 3'(link_valid);
      if (link_valid) begin
        send_select <= {send_select[2:0], send_select[3]};
      end
      write_slot <= write_slot ^ write;
      credits <= credits_next;
    end
  end

  // slack per pair, saturating at zero
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst_n) begin
        slot_slack[slot] <= 3'd0;
      end else if (slot_write[slot]) begin
        slot_slack[slot] <= 3'(WRITE_DEADLINE - 1);
      end else if (slot_slack[slot] != 3'd0) begin
        slot_slack[slot] <= slot_slack[slot] - 3'd1;
      end
    end
  end

endmodule
