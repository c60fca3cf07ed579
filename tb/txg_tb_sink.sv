// AXI4-Stream sink for one transmit stream, with random or held tready
module txg_tb_sink #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  output logic         tready,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast,
  input  logic [4:0]   tid,
  input  logic         tuser
);

  import txg_tb_pkg::*;

  bit waiting = 0;
  bit [255:0] held_data = '0;
  bit [31:0] held_keep = '0;
  bit held_last = 0;
  bit [4:0] held_tid = '0;
  bit held_user = 0;

  initial tready = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || !checks_armed) begin
      waiting = 0;
      first_beat_waiting[PORT] = 0;
    end else begin
      if (waiting) begin
        if (!tvalid) bench::fail($sformatf("tx%0d: tvalid dropped before tready", PORT));
        else if (tdata != held_data || tkeep != held_keep || tlast != held_last || tid != held_tid || tuser != held_user) begin
          bench::fail($sformatf("tx%0d: payload changed while waiting for tready", PORT));
        end
      end
      if (tvalid && tready) bench::stream_beat(PORT, tdata, tkeep, tlast, tid, tuser);
      waiting = tvalid && !tready;
      first_beat_waiting[PORT] = waiting && current[PORT] == null && !skipping[PORT];
      waiting_tid[PORT] = tid;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
      held_tid = tid;
      held_user = tuser;
    end
    tready <= !ready_held_low[PORT] && $urandom_range(99) < ready_percent[PORT];
  end

endmodule
