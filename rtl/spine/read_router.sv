// R channel of one read port into the partitions' read buffers
//
// Every beat taken at the port is written straight into the buffer of the
// partition that rid[7:6] names, so the port needs no input register of its
// own. rready comes from a flop and is set only when every buffer will still
// have room for a whole beat after this cycle's write and link sends, so a beat
// is never refused once taken. Beats with an error response are reported per
// partition for the register file.
module read_router
  import txg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            ports_open,

  // read data port
  input  logic                            rvalid,
  output logic                            rready,
  input  logic [511:0]                    rdata,
  input  logic [7:0]                      rid,
  input  logic [1:0]                      rresp,

  // links to the partitions
  output logic [NUM_PARTS-1:0]            link_valid,
  output logic [NUM_PARTS-1:0][255:0]     link_data,
  output logic [NUM_PARTS-1:0][5:0]       link_tag,
  output logic [NUM_PARTS-1:0]            link_error,
  output logic [NUM_PARTS-1:0][2:0]       link_slack,
  input  logic [NUM_PARTS-1:0]            link_credit,

  // error responses for the counters
  output logic [NUM_PARTS-1:0]            error_beat
);

  logic                 accept;
  logic [NUM_PARTS-1:0] write;
  logic [NUM_PARTS-1:0] room_after_write;
  logic [NUM_PARTS-1:0] room_after_idle;
  logic [NUM_PARTS-1:0] room_next;

  assign accept = rvalid && rready;

  for (genvar part = 0; part < NUM_PARTS; part++) begin : gen_part
    assign write[part] = accept && (rid[7:6] == 2'(part));
    assign room_next[part] = write[part] ? room_after_write[part] : room_after_idle[part];

    read_buffer u_buffer (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .write            (write[part]),
      .beat_data        (rdata),
      .beat_tag         (rid[5:0]),
      .beat_error       (rresp[1]),
      .room_after_write (room_after_write[part]),
      .room_after_idle  (room_after_idle[part]),
      .link_valid       (link_valid[part]),
      .link_data        (link_data[part]),
      .link_tag         (link_tag[part]),
      .link_error       (link_error[part]),
      .link_slack       (link_slack[part]),
      .link_credit      (link_credit[part])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready <= 1'b0;
      error_beat <= '0;
    end else begin
      rready <= ports_open && (&room_next);
      error_beat <= write & {NUM_PARTS{rresp[1]}};
    end
  end

endmodule
