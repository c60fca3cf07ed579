// AR channel of one read port
//
// Each partition's requests wait in its own queue, and the arbiter issues
// every beat as a burst of its own, round robin over the partitions with a
// request. A memory that returns bursts in issue order then interleaves the
// partitions' beats as the arbiter did, which the read buffers need, because
// each partition's link takes only half a beat a cycle. The burst is loaded
// into the AR register whenever that register is empty or being taken, and
// arready only enables the load.
module read_arbiter
  import txg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // requests from the partitions
  input  logic [NUM_PARTS-1:0]        req_valid,
  input  logic [NUM_PARTS-1:0][63:6]  req_address,
  input  logic [NUM_PARTS-1:0][2:0]   req_beats,
  input  logic [NUM_PARTS-1:0][5:0]   req_tag,
  output logic [NUM_PARTS-1:0]        req_credit,

  // read address port
  output logic                        arvalid,
  input  logic                        arready,
  output logic [63:0]                 araddr,
  output logic [7:0]                  arid,
  output logic [7:0]                  arlen,
  output logic [2:0]                  arsize,
  output logic [1:0]                  arburst
);

  logic [NUM_PARTS-1:0]       head_valid;
  logic [NUM_PARTS-1:0][63:6] head_address;
  logic [NUM_PARTS-1:0][5:0]  head_tag;
  logic [NUM_PARTS-1:0]       issue;
  logic [1:0]                 last_grant;
  logic [1:0]                 grant;
  logic [NUM_PARTS-1:0]       grant_select;
  logic                       grant_valid;
  logic [63:6]                grant_address;
  logic [5:0]                 grant_tag;
  logic                       load;
  logic                       address_clk;
  logic [63:6]                burst_address;
  logic [7:0]                 burst_id;

  for (genvar part = 0; part < NUM_PARTS; part++) begin : gen_part
    assign grant_select[part] = grant_valid && (grant == 2'(part));
    assign issue[part] = load && grant_select[part];

    request_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (req_valid[part]),
      .push_address (req_address[part]),
      .push_beats   (req_beats[part]),
      .push_tag     (req_tag[part]),
      .credit       (req_credit[part]),
      .head_valid   (head_valid[part]),
      .head_address (head_address[part]),
      .head_tag     (head_tag[part]),
      .issue        (issue[part])
    );
  end

  // round robin, starting after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant = last_grant;
    for (int offset = NUM_PARTS; offset >= 1; offset--) begin
      if (head_valid[2'(last_grant + 2'(offset))]) begin
        grant_valid = 1'b1;
        grant = 2'(last_grant + 2'(offset));
      end
    end
  end

  // AND-OR select of the granted head
  always_comb begin
    grant_address = '0;
    grant_tag = '0;
    for (int part = 0; part < NUM_PARTS; part++) begin
      grant_address = grant_address | (head_address[part] & {58{grant_select[part]}});
      grant_tag = grant_tag | (head_tag[part] & {6{grant_select[part]}});
    end
  end

  assign load = grant_valid && (!arvalid || arready);

  // AR register
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    burst_address <= grant_address;
    burst_id <= {grant, grant_tag};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid <= 1'b0;
      last_grant <= 2'(NUM_PARTS - 1);
    end else begin
      arvalid <= grant_valid || (arvalid && !arready);
      if (load) begin
        last_grant <= grant;
      end
    end
  end

  assign araddr = {burst_address, 6'd0};
  assign arid = burst_id;
  assign arlen = 8'd0;
  assign arsize = 3'd6;
  assign arburst = 2'b01;

endmodule
