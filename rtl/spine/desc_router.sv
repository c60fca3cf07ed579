// Descriptor port and per-port queues
//
// Every descriptor taken at the port goes into the port register, with the
// reserved bits folded into one bit, and is written into the queue of the port
// that its port field names in the next cycle. desc_ready is a flop that is
// high whenever the ports are open, because the credits of the source, two per
// port, keep every queue from overflowing.
module desc_router
  import txg_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         ports_open,

  // descriptor port
  input  logic                         desc_valid,
  output logic                         desc_ready,
  input  logic [127:0]                 desc_data,
  output logic [NUM_PARTS-1:0]         desc_credit,

  // to the partitions
  output logic [NUM_PARTS-1:0]         part_desc_valid,
  output logic [NUM_PARTS-1:0][86:0]   part_desc_data,
  input  logic [NUM_PARTS-1:0]         part_desc_ready,

  // to the register file
  output logic [NUM_PARTS-1:0]         overflow,
  output logic [NUM_PARTS-1:0]         busy
);

  logic        port_valid;
  logic [86:0] port_data;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      desc_ready <= ports_open;
      port_valid <= desc_valid && desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= {|desc_data[127:86], desc_data[85:0]};
  end

  // queues
  for (genvar part = 0; part < NUM_PARTS; part++) begin : gen_part
    logic push;
    logic queue_busy;

    assign push = port_valid && (port_data[79:78] == 2'(part));
    assign busy[part] = queue_busy || push;

    descriptor_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push),
      .push_data  (port_data),
      .overflow   (overflow[part]),
      .head_valid (part_desc_valid[part]),
      .head_data  (part_desc_data[part]),
      .head_ready (part_desc_ready[part]),
      .credit     (desc_credit[part]),
      .busy       (queue_busy)
    );
  end

endmodule
