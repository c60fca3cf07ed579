// Two-entry descriptor queue of one port
//
// The head entry drives the partition's descriptor input directly, and the
// second entry moves into it when the partition takes the head. A descriptor
// that finds both entries full was sent without a credit and is dropped. The
// credit for a taken descriptor is returned from a flop in the next cycle.
module descriptor_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the port register
  input  logic        push,
  input  logic [86:0] push_data,
  output logic        overflow,

  // to the partition
  output logic        head_valid,
  output logic [86:0] head_data,
  input  logic        head_ready,
  output logic        credit,

  // a descriptor is held or was just handed over
  output logic        busy
);

  logic        next_valid;
  logic [86:0] next_data;
  logic        pop;
  logic        load_head;
  logic        load_next;
  logic        head_clk;
  logic        next_clk;
  logic        taken;

  assign pop = head_valid && head_ready;
  assign overflow = push && next_valid;
  assign load_head = (push && (!head_valid || (pop && !next_valid))) || (pop && next_valid);
  assign load_next = push && head_valid && !next_valid && !pop;

  // entries
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= next_valid ? next_data : push_data;
  end

  always_ff @(posedge next_clk) begin
    next_data <= push_data;
  end

  // state and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      credit <= 1'b0;
      taken <= 1'b0;
    end else begin
      head_valid <= load_head || (head_valid && !pop);
      next_valid <= load_next || (next_valid && !pop);
      credit <= pop;
      taken <= credit;
    end
  end

  // The partition's idle output falls up to two cycles after it takes a
  // descriptor, so the port counts as busy over that gap.
  assign busy = head_valid || credit || taken;

endmodule
