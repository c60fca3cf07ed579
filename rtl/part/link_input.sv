// Read data store of one stream. Each half from the spine is captured straight
// into a free entry, chosen a cycle ahead, with its deadline. In the next cycle
// its tag is looked up: a half of an outstanding read takes its bank and word
// and becomes ready for the bank arbitration, any other half frees its entry.
// The granted entry drives the stream's write for one cycle and is freed at the
// edge that writes it, which also returns its link credit.
module link_input
  import txg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [3:0]                            now,

  input  logic                                  rd_valid,
  input  logic [255:0]                          rd_data,
  input  logic [TAG_BITS-1:0]                   rd_tag,
  input  logic                                  rd_error,
  input  logic [2:0]                            rd_slack,
  output logic                                  rd_credit,

  output logic [NUM_TAGS-1:0]                   lookup_select,
  input  logic [7:0]                            lookup_word,
  input  logic [1:0]                            lookup_bank,
  input  logic                                  lookup_hit,
  output logic                                  advance,
  output logic                                  advance_error,

  output logic [LINK_CREDITS-1:0]               entry_ready,
  output logic [LINK_CREDITS-1:0][1:0]          entry_bank,
  output logic [LINK_CREDITS-1:0]               entry_urgent,
  output logic [LINK_CREDITS-1:0][3:0]          entry_deadline,
  output logic [LINK_CREDITS-1:0][LINK_CREDITS-1:0] entry_older,
  output logic                                  arrival_valid,
  output logic [LINK_CREDITS-1:0]               arrival_entry,
  output logic [1:0]                            arrival_bank,
  output logic                                  arrival_urgent,
  input  logic [LINK_CREDITS-1:0]               grant,

  output logic                                  write_valid,
  output logic [7:0]                            write_word,
  output logic [255:0]                          write_data,
  output logic                                  wr_done,
  output logic [TAG_BITS-1:0]                   wr_done_tag,

  output logic                                  event_stray
);

  localparam int DEPTH = LINK_CREDITS;

  // per entry
  logic [DEPTH-1:0]               valid;
  logic [DEPTH-1:0]               ready;
  logic [DEPTH-1:0]               urgent;
  logic [DEPTH-1:0][255:0]        data;
  logic [DEPTH-1:0][TAG_BITS-1:0] tag;
  logic [DEPTH-1:0][3:0]          deadline;
  logic [DEPTH-1:0][1:0]          bank;
  logic [DEPTH-1:0][7:0]          word;
  logic [DEPTH-1:0][DEPTH-1:0]    older;

  // capture
  logic [DEPTH-1:0]               free_pointer;
  logic [DEPTH-1:0]               pointer_if_idle;
  logic [DEPTH-1:0]               pointer_if_capture;
  logic [DEPTH-1:0]               capture;
  logic [3:0]                     capture_deadline;

  // lookup
  logic                           arrived;
  logic [DEPTH-1:0]               arrived_entry;
  logic [TAG_BITS-1:0]            arrived_tag;
  logic                           arrived_error;
  logic                           arrived_urgent;
  logic                           stray;

  // write and credits
  logic [DEPTH-1:0]               write_select;
  logic [TAG_BITS-1:0]            write_tag;
  logic [DEPTH-1:0]               freed;
  logic [2:0]                     owed;
  logic [2:0]                     owed_total;

  function automatic logic [DEPTH-1:0] lowest(logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] first;
    first = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (bits[k]) begin
        first = DEPTH'(1) << k;
      end
    end
    return first;
  endfunction

  // The deadline is the value of now in the cycle that begins with the last
  // edge at which the half may be written: one past the capture cycle, plus
  // the slack.
  assign capture_deadline = now + 4'(rd_slack) + 4'd1;

  // The next free entry is worked out both ways before the pin settles, so
  // rd_valid only picks one of two registered choices.
  assign capture = rd_valid ? free_pointer : '0;
  assign pointer_if_idle = lowest(~valid);
  assign pointer_if_capture = lowest(~valid & ~free_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= DEPTH'(1);
    end else begin
      free_pointer <= rd_valid ? pointer_if_capture : pointer_if_idle;
    end
  end

  // entries, loaded at the pin
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                entry_clock;
    logic [255:0]        stored_data;
    logic [TAG_BITS-1:0] stored_tag;
    logic [3:0]          stored_deadline;
    logic [1:0]          stored_bank;
    logic [7:0]          stored_word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (capture[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_data <= rd_data;
      stored_tag <= rd_tag;
      stored_deadline <= capture_deadline;
    end

    always_ff @(posedge clk) begin
      if (arrived && arrived_entry[k]) begin
        stored_bank <= lookup_bank;
        stored_word <= lookup_word;
      end
    end

    assign data[k] = stored_data;
    assign tag[k] = stored_tag;
    assign deadline[k] = stored_deadline;
    assign bank[k] = stored_bank;
    assign word[k] = stored_word;
  end

  // tag of the newest half, looked up one-hot in the cycle after capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      arrived_entry <= free_pointer;
      arrived_tag <= rd_tag;
      arrived_error <= rd_error;
      arrived_urgent <= rd_slack <= 3'd3;
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      lookup_select[t] = arrived && arrived_tag == TAG_BITS'(t);
    end
  end

  assign advance = arrived && lookup_hit;
  assign advance_error = arrived_error;
  assign stray = arrived && !lookup_hit;

  assign arrival_valid = arrived && lookup_hit;
  assign arrival_entry = arrived_entry;
  assign arrival_bank = lookup_bank;

  // In its lookup cycle a half has deadline - now equal to its slack. Under
  // steady traffic the spine sends a beat's halves with slack 3 and 2, one a
  // cycle, and a stream writes one half a cycle, so both must be granted in
  // their lookup cycles: a half with slack 3 or less is urgent on arrival.
  assign arrival_urgent = arrived_urgent;

  // A half granted this cycle is written at the second edge from now, so it is
  // urgent when deadline - now <= 2. The flag is registered a cycle ahead, with
  // deadline - now <= 3, and stays set so that a late half never reads as early
  // once the 4-bit difference wraps.
  function automatic logic soon(logic [3:0] last_cycle, logic [3:0] count);
    logic [3:0] remaining;
    remaining = last_cycle - count;
    return $signed(remaining) <= 4'sd3;
  endfunction

  // entry state
  assign freed = write_select | (stray ? arrived_entry : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= '0;
      urgent <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (capture[k]) begin
          valid[k] <= 1'b1;
          urgent[k] <= 1'b0;
        end else begin
          if (freed[k]) begin
            valid[k] <= 1'b0;
          end
          urgent[k] <= valid[k] && (urgent[k] || soon(deadline[k], now));
        end
        if (arrived && arrived_entry[k] && lookup_hit && !grant[k]) begin
          ready[k] <= 1'b1;
        end else if (grant[k]) begin
          ready[k] <= 1'b0;
        end
      end
    end
  end

  // Arrival order, kept as the upper triangle: older[i][j] for i < j means
  // entry i came first. A captured entry is younger than every other.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_column
      if (i < j) begin : g_stored
        logic first;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            first <= 1'b1;
          end else if (capture[j]) begin
            first <= 1'b1;
          end else if (capture[i]) begin
            first <= 1'b0;
          end
        end

        assign older[i][j] = first;
        assign older[j][i] = !first;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  assign entry_ready = ready;
  assign entry_bank = bank;
  assign entry_urgent = urgent;
  assign entry_deadline = deadline;
  assign entry_older = older;

  // write of the entry granted last cycle, one-hot AND-OR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      write_select <= grant;
    end
  end

  always_comb begin
    write_data = '0;
    write_word = '0;
    write_tag = '0;
    for (int k = 0; k < DEPTH; k++) begin
      write_data |= {256{write_select[k]}} & data[k];
      write_word |= {8{write_select[k]}} & word[k];
      write_tag |= {TAG_BITS{write_select[k]}} & tag[k];
    end
  end

  assign write_valid = |write_select;

  // Reports, and one credit a cycle. A stray and a write can free two entries
  // at one edge, so credits not yet returned are counted.
  assign owed_total = owed + 3'(write_valid) + 3'(stray);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      rd_credit <= 1'b0;
      wr_done <= 1'b0;
      event_stray <= 1'b0;
    end else begin
      owed <= (owed_total == '0) ? '0 : owed_total - 3'd1;
      rd_credit <= owed_total != '0;
      wr_done <= write_valid;
      event_stray <= stray;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      wr_done_tag <= write_tag;
    end
  end

endmodule
