// Registers and counters of one port
//
// Holds QUEUE_ENABLE, POOL_SIZE and FLAGS of one port and counts its events.
// A POOL_SIZE write is refused, and POOL_REFUSED set, when either pool is
// below POOL_MIN_SLOTS, the two pools need more than NUM_SLOTS or the port is
// not idle. In FLAGS a bit that is set in the cycle of a clearing write stays
// set.
module port_registers
  import txg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register writes
  input  logic        write_queue_enable,
  input  logic        write_pool_size,
  input  logic        write_flags,
  input  logic [31:0] write_data,

  // port state and events
  input  logic        idle,
  input  logic        event_packet,
  input  logic        event_bad_desc,
  input  logic [1:0]  event_stray,
  input  logic        host_error,
  input  logic        dev_error,

  // register values
  output logic [31:0] queue_enable,
  output logic [6:0]  host_slots,
  output logic [6:0]  dev_slots,
  output logic [3:0]  flags,
  output logic [31:0] packets,
  output logic [31:0] read_errors,
  output logic [31:0] bad_descriptors,
  output logic [31:0] stray_data
);

  logic       packet_pulse;
  logic       bad_pulse;
  logic [1:0] stray_pulse;
  logic [6:0] new_host_slots;
  logic [6:0] new_dev_slots;
  logic [7:0] new_total;
  logic       refused;
  logic [3:0] flags_set;
  logic [3:0] flags_clear;

  // partition events, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_pulse <= 1'b0;
      bad_pulse <= 1'b0;
      stray_pulse <= 2'b0;
    end else begin
      packet_pulse <= event_packet;
      bad_pulse <= event_bad_desc;
      stray_pulse <= event_stray;
    end
  end

  // pool size check
  assign new_host_slots = write_data[6:0];
  assign new_dev_slots = write_data[14:8];
  assign new_total = {1'b0, new_host_slots} + {1'b0, new_dev_slots};
  assign refused = (new_host_slots < 7'(POOL_MIN_SLOTS)) || (new_dev_slots < 7'(POOL_MIN_SLOTS)) || (new_total > 8'(NUM_SLOTS)) || !idle;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_enable <= '1;
      host_slots <= 7'(HOST_SLOTS_RESET);
      dev_slots <= 7'(DEV_SLOTS_RESET);
    end else begin
      if (write_queue_enable) begin
        queue_enable <= write_data;
      end
      if (write_pool_size && !refused) begin
        host_slots <= new_host_slots;
        dev_slots <= new_dev_slots;
      end
    end
  end

  // flags, set wins over clear
  assign flags_set = {stray_pulse != 2'b0, bad_pulse, host_error || dev_error, write_pool_size && refused};
  assign flags_clear = write_flags ? write_data[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 4'b0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // counters
  event_counter u_packets (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({1'b0, packet_pulse}),
    .count     (packets)
  );

  event_counter u_read_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (2'(host_error) + 2'(dev_error)),
    .count     (read_errors)
  );

  event_counter u_bad_descriptors (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({1'b0, bad_pulse}),
    .count     (bad_descriptors)
  );

  event_counter u_stray_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (2'(stray_pulse[0]) + 2'(stray_pulse[1])),
    .count     (stray_data)
  );

endmodule
