// Read buffer of one partition on one read port
//
// Holds a few beats as pairs of halves and sends the oldest half on the
// partition's link in every cycle in which it holds a link credit. A beat is
// written whole, at its R handshake, into the next free pair, and its halves
// leave in order, half 0 first. Each pair counts its slack down from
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

  // A beat taken with more halves than this ahead of it would be written too
  // late: its second half is sent that many cycles plus one after the handshake,
  // captured a cycle later, and written two cycles after the capture.
  localparam int AHEAD = WRITE_DEADLINE - 4;

  // room for those halves and the beat
  localparam int PAIRS = (AHEAD + 3) / 2;
  localparam int HALVES = 2 * PAIRS;

  logic [2:0]             occupancy;
  logic [HALVES-1:0]      send_select;
  logic [PAIRS-1:0]       send_pair;
  logic [PAIRS-1:0]       write_select;
  logic [2:0]             credits;
  logic [2:0]             credits_next;
  logic [2:0]             occupancy_after_write;
  logic [2:0]             occupancy_after_idle;
  logic [PAIRS-1:0]       slot_write;
  logic [HALVES-1:0]      half_clk;
  logic [255:0]           half_data [HALVES];
  logic [5:0]             slot_tag [PAIRS];
  logic                   slot_error [PAIRS];
  logic [2:0]             slot_slack [PAIRS];

  // storage, one clock gate per half
  for (genvar slot = 0; slot < PAIRS; slot++) begin : gen_slot
    assign slot_write[slot] = write && write_select[slot];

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
    assign send_pair[slot] = send_select[2*slot] || send_select[2*slot+1];
  end

  // link, AND-OR select on a one-hot pointer
  assign link_valid = (occupancy != 3'd0) && (credits != 3'd0);

  always_comb begin
    link_data = '0;
    link_tag = '0;
    link_error = 1'b0;
    link_slack = '0;
    for (int half = 0; half < HALVES; half++) begin
      link_data = link_data | (half_data[half] & {256{send_select[half]}});
    end
    for (int slot = 0; slot < PAIRS; slot++) begin
      link_tag = link_tag | (slot_tag[slot] & {6{send_pair[slot]}});
      link_error = link_error | (slot_error[slot] && send_pair[slot]);
      link_slack = link_slack | (slot_slack[slot] & {3{send_pair[slot]}});
    end
  end

  // Room for a whole beat next cycle: at most AHEAD halves left in front of it
  // once next cycle's send, if a credit is there for it, has gone.
  assign credits_next = credits - 3'(link_valid) + 3'(link_credit);
  assign occupancy_after_write = occupancy + 3'd2 - 3'(link_valid);
  assign occupancy_after_idle = occupancy - 3'(link_valid);
  assign room_after_write = (occupancy_after_write <= 3'(AHEAD))
                         || (occupancy_after_write == 3'(AHEAD + 1) && credits_next != 3'd0);
  assign room_after_idle = (occupancy_after_idle <= 3'(AHEAD))
                        || (occupancy_after_idle == 3'(AHEAD + 1) && credits_next != 3'd0);

  // pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
      send_select <= HALVES'(1);
      write_select <= PAIRS'(1);
      credits <= 3'(LINK_CREDITS);
    end else begin
      occupancy <= occupancy + (write ? 3'd2 : 3'd0) - 3'(link_valid);
      if (link_valid) begin
        send_select <= {send_select[HALVES-2:0], send_select[HALVES-1]};
      end
      if (write) begin
        write_select <= {write_select[PAIRS-2:0], write_select[PAIRS-1]};
      end
      credits <= credits_next;
    end
  end

  // slack per pair, saturating at zero
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PAIRS; slot++) begin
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
