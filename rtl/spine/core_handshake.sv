// Core side of the register crossing
//
// A rising request from the fabric side, after its synchronizer, loads the
// held address, direction and write data into core registers, and the access
// follows in the next cycle. The read data is held in a register and
// acknowledge is raised with it, and both stay until the request falls, so the
// fabric side can take the read data without a synchronizer.
module core_handshake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // fabric side
  input  logic        request,
  input  logic [11:2] held_address,
  input  logic        held_write,
  input  logic [31:0] held_write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] read_value
);

  logic request_sync;
  logic capture;
  logic capture_clk;
  logic read_clk;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = request_sync && !acknowledge && !access_valid;

  // transfer, held by the fabric side
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address <= held_address;
    access_write <= held_write;
    access_write_data <= held_write_data;
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= capture;
      acknowledge <= access_valid || (acknowledge && request_sync);
    end
  end

  // read data
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid && !access_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
