// Read request queue of one partition on one read port
//
// Holds the partition's requests, one per request credit, and presents the
// next beat of the oldest one as a burst of its own. A read never crosses 4 KB,
// so a burst address only changes the low six bits of the beat address. The
// request is popped, and its credit returned, when its last beat is issued.
module request_queue
  import txg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request from the partition
  input  logic        push,
  input  logic [63:6] push_address,
  input  logic [2:0]  push_beats,
  input  logic [5:0]  push_tag,
  output logic        credit,

  // next beat
  output logic        head_valid,
  output logic [63:6] head_address,
  output logic [5:0]  head_tag,
  input  logic        issue
);

  logic [REQ_CREDITS-1:0] write_select;
  logic [REQ_CREDITS-1:0] read_select;
  logic [REQ_CREDITS-1:0] entry_valid;
  logic [REQ_CREDITS-1:0] entry_clk;
  logic [63:6]            entry_address [REQ_CREDITS];
  logic [2:0]             entry_beats [REQ_CREDITS];
  logic [5:0]             entry_tag [REQ_CREDITS];
  logic [63:6]            address;
  logic [2:0]             beats;
  logic [2:0]             beat;
  logic                   last;
  logic                   pop;

  // entries, one-hot write and read pointers
  for (genvar entry = 0; entry < REQ_CREDITS; entry++) begin : gen_entry
    logic [63:6] held_address;
    logic [2:0]  held_beats;
    logic [5:0]  held_tag;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      held_address <= push_address;
      held_beats <= push_beats;
      held_tag <= push_tag;
    end

    assign entry_address[entry] = held_address;
    assign entry_beats[entry] = held_beats;
    assign entry_tag[entry] = held_tag;
  end

  // oldest entry, AND-OR select
  always_comb begin
    address = '0;
    beats = '0;
    head_tag = '0;
    for (int entry = 0; entry < REQ_CREDITS; entry++) begin
      address = address | (entry_address[entry] & {58{read_select[entry]}});
      beats = beats | (entry_beats[entry] & {3{read_select[entry]}});
      head_tag = head_tag | (entry_tag[entry] & {6{read_select[entry]}});
    end
  end

  // next beat
  assign head_valid = |(entry_valid & read_select);
  assign last = (beat == beats);
  assign head_address = {address[63:12], address[11:6] + {3'd0, beat}};
  assign pop = issue && last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= REQ_CREDITS'(1);
      read_select <= REQ_CREDITS'(1);
      entry_valid <= '0;
      beat <= 3'd0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[REQ_CREDITS-2:0], write_select[REQ_CREDITS-1]};
      end
      if (pop) begin
        read_select <= {read_select[REQ_CREDITS-2:0], read_select[REQ_CREDITS-1]};
      end
      entry_valid <= (entry_valid | (push ? write_select : '0)) & ~(pop ? read_select : '0);
      if (pop) begin
        beat <= 3'd0;
      end else if (issue) begin
        beat <= beat + 3'd1;
      end
      credit <= pop;
    end
  end

endmodule
