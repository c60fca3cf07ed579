// Register file on the core clock
//
// Carries out one register access at a time from the core side of the
// register crossing: a write updates its register at the end of the access
// cycle, and a read returns the value in that cycle. It drives the
// configuration of each partition from flops and counts the partitions'
// events and the read ports' error responses.
module reg_file
  import txg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // register access
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [11:2]                 access_address,
  input  logic [31:0]                 access_write_data,
  output logic [31:0]                 read_value,

  // status and events
  input  logic [NUM_PARTS-1:0]        part_idle,
  input  logic [NUM_PARTS-1:0]        desc_busy,
  input  logic [NUM_PARTS-1:0]        desc_overflow,
  input  logic [NUM_PARTS-1:0]        event_packet,
  input  logic [NUM_PARTS-1:0]        event_bad_desc,
  input  logic [NUM_PARTS-1:0][1:0]   event_stray,
  input  logic [NUM_PARTS-1:0]        host_error,
  input  logic [NUM_PARTS-1:0]        dev_error,

  // configuration
  output logic [NUM_PARTS-1:0][31:0]  cfg_queue_enable,
  output logic [NUM_PARTS-1:0][6:0]   cfg_host_slots,
  output logic [NUM_PARTS-1:0][6:0]   cfg_dev_slots
);

  localparam logic [31:0] BLOCK_ID = 32'h5458_4701;

  logic                       global_block;
  logic                       port_block;
  logic [5:0]                 global_offset;
  logic [1:0]                 port_index;
  logic [2:0]                 port_offset;
  logic                       write_strobe;
  logic [NUM_PARTS-1:0]       idle_registered;
  logic [NUM_PARTS-1:0]       idle;
  logic [NUM_PARTS-1:0]       overflow_flags;
  logic [NUM_PARTS-1:0]       overflow_clear;
  logic [NUM_PARTS-1:0][3:0]  flags;
  logic [NUM_PARTS-1:0][31:0] packets;
  logic [NUM_PARTS-1:0][31:0] read_errors;
  logic [NUM_PARTS-1:0][31:0] bad_descriptors;
  logic [NUM_PARTS-1:0][31:0] stray_data;

  // decode
  assign global_block = (access_address[11:8] == 4'h0);
  assign port_block = (access_address[11:8] == 4'h1) && !access_address[7];
  assign global_offset = access_address[7:2];
  assign port_index = access_address[6:5];
  assign port_offset = access_address[4:2];
  assign write_strobe = access_valid && access_write;

  // idle, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_registered <= '0;
    end else begin
      idle_registered <= part_idle;
    end
  end

  assign idle = idle_registered & ~desc_busy;

  // DESC_OVERFLOW
  assign overflow_clear = (write_strobe && global_block && global_offset == 6'd2) ? access_write_data[NUM_PARTS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_flags <= '0;
    end else begin
      overflow_flags <= (overflow_flags & ~overflow_clear) | desc_overflow;
    end
  end

  // per-port registers
  for (genvar part = 0; part < NUM_PARTS; part++) begin : gen_part
    logic selected;

    assign selected = write_strobe && port_block && (port_index == 2'(part));

    port_registers u_registers (
      .clk                (clk),
      .rst_n              (rst_n),
      .write_queue_enable (selected && port_offset == 3'd0),
      .write_pool_size    (selected && port_offset == 3'd1),
      .write_flags        (selected && port_offset == 3'd2),
      .write_data         (access_write_data),
      .idle               (idle[part]),
      .event_packet       (event_packet[part]),
      .event_bad_desc     (event_bad_desc[part]),
      .event_stray        (event_stray[part]),
      .host_error         (host_error[part]),
      .dev_error          (dev_error[part]),
      .queue_enable       (cfg_queue_enable[part]),
      .host_slots         (cfg_host_slots[part]),
      .dev_slots          (cfg_dev_slots[part]),
      .flags              (flags[part]),
      .packets            (packets[part]),
      .read_errors        (read_errors[part]),
      .bad_descriptors    (bad_descriptors[part]),
      .stray_data         (stray_data[part])
    );
  end

  // read
  always_comb begin
    read_value = '0;
    if (global_block) begin
      case (global_offset)
        6'd0: read_value = BLOCK_ID;
        6'd1: read_value = 32'(idle);
        6'd2: read_value = 32'(overflow_flags);
        default: read_value = '0;
      endcase
    end else if (port_block) begin
      case (port_offset)
        3'd0: read_value = cfg_queue_enable[port_index];
        3'd1: read_value = {17'd0, cfg_dev_slots[port_index], 1'b0, cfg_host_slots[port_index]};
        3'd2: read_value = 32'(flags[port_index]);
        3'd3: read_value = packets[port_index];
        3'd4: read_value = read_errors[port_index];
        3'd5: read_value = bad_descriptors[port_index];
        3'd6: read_value = stray_data[port_index];
        default: read_value = '0;
      endcase
    end
  end

endmodule
