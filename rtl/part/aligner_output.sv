// AXI4-Stream output register with a skid register behind it.
// The aligner pushes a beat whenever the skid register is empty, which it
// knows from its own flops, so tx_tready drives only the load enables of these
// two registers. The payload pins come straight from the output register.
module aligner_output
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [255:0]          push_data,
  input  logic [31:0]           push_keep,
  input  logic                  push_last,
  input  logic [QUEUE_BITS-1:0] push_id,
  input  logic                  push_user,
  output logic                  room,

  output logic                  tx_tvalid,
  input  logic                  tx_tready,
  output logic [255:0]          tx_tdata,
  output logic [31:0]           tx_tkeep,
  output logic                  tx_tlast,
  output logic [QUEUE_BITS-1:0] tx_tid,
  output logic                  tx_tuser
);

  logic                  skid_valid;
  logic [255:0]          skid_data;
  logic [31:0]           skid_keep;
  logic                  skid_last;
  logic [QUEUE_BITS-1:0] skid_id;
  logic                  skid_user;
  logic                  output_load;
  logic                  skid_load;
  logic                  output_clock;
  logic                  skid_clock;

  assign room = !skid_valid;
  assign output_load = !rst_n || ((!tx_tvalid || tx_tready) && (skid_valid || push));
  assign skid_load = push && tx_tvalid && !tx_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tx_tvalid <= skid_valid || push || (tx_tvalid && !tx_tready);
      skid_valid <= skid_load || (skid_valid && !tx_tready);
    end
  end

  // output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      tx_tlast <= 1'b0;
    end else if (skid_valid) begin
      tx_tdata <= skid_data;
      tx_tkeep <= skid_keep;
      tx_tlast <= skid_last;
      tx_tid <= skid_id;
      tx_tuser <= skid_user;
    end else begin
      tx_tdata <= push_data;
      tx_tkeep <= push_keep;
      tx_tlast <= push_last;
      tx_tid <= push_id;
      tx_tuser <= push_user;
    end
  end

  // skid register
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
    skid_keep <= push_keep;
    skid_last <= push_last;
    skid_id <= push_id;
    skid_user <= push_user;
  end

endmodule
