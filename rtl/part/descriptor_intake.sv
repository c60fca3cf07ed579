// Descriptor intake of the partition. The spine's descriptor is captured in one
// register, checked against the malformed rules with the open packet's queue,
// byte count and segment count, and passed to the splitter as a segment command.
// A malformed descriptor is dropped, and if a packet is open it sends a close
// command instead, which ends that packet at the bytes it already has.
module descriptor_intake
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  desc_valid,
  input  logic [86:0]           desc_data,
  output logic                  desc_ready,

  output logic                  command_valid,
  output logic                  command_close,
  output logic [63:0]           command_address,
  output logic [12:0]           command_length,
  output logic                  command_source,
  output logic [QUEUE_BITS-1:0] command_queue,
  output logic                  command_last,
  output logic                  command_carry,
  input  logic                  command_ready,

  output logic                  busy,
  output logic                  event_bad_desc
);

  logic                  held_valid;
  logic                  held_valid_next;
  logic [84:0]           held;
  logic                  held_clock;
  logic                  take;

  logic [63:0]           address;
  logic [12:0]           length;
  logic                  source;
  logic [QUEUE_BITS-1:0] queue;
  logic                  last;
  logic                  reserved;

  logic                  open;
  logic [QUEUE_BITS-1:0] open_queue;
  logic [12:0]           open_bytes;
  logic [1:0]            open_segments;
  logic [13:0]           total_bytes;

  logic                  length_bad;
  logic                  joins_badly;
  logic                  malformed;
  logic                  command_free;
  logic                  consume;
  logic                  emit;
  logic                  command_clock;

  // capture at the pin
  assign take = desc_valid && desc_ready;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= {desc_data[86:80], desc_data[77:0]};
  end

  // the port field is the spine's, so it is not kept
  assign address  = held[63:0];
  assign length   = held[76:64];
  assign source   = held[77];
  assign queue    = held[82:78];
  assign last     = held[83];
  assign reserved = held[84];

  // malformed rules
  assign total_bytes = {1'b0, open_bytes} + {1'b0, length};
  assign length_bad = (length == 13'd0) || (length > 13'd4096) || reserved;
  assign joins_badly = (queue != open_queue) || (total_bytes > 14'd4096) || (open_segments == 2'd3);
  assign malformed = length_bad || (open && joins_badly);

  // a malformed descriptor with no open packet needs no command
  assign command_free = !command_valid || command_ready;
  assign consume = held_valid && (command_free || (malformed && !open));
  assign emit = consume && (!malformed || open);

  // desc_ready is the registered inverse of the next held state, so the spine
  // sees room exactly when the register will be empty.
  assign held_valid_next = take || (held_valid && !consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      desc_ready <= !held_valid_next;
    end
  end

  // open packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_queue <= '0;
      open_bytes <= '0;
      open_segments <= '0;
    end else if (consume) begin
      if (malformed) begin
        open <= 1'b0;
      end else if (open) begin
        open <= !last;
        open_bytes <= total_bytes[12:0];
        open_segments <= open_segments + 2'd1;
      end else begin
        open <= !last;
        open_queue <= queue;
        open_bytes <= length;
        open_segments <= 2'd0;
      end
    end
  end

  // command to the splitter, with the carry out of the low half of the page
  // number so that the splitter's page increment is two short chains
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_close <= malformed;
    command_address <= address;
    command_length <= length;
    command_source <= source;
    command_queue <= queue;
    command_last <= last;
    command_carry <= &address[37:12];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      event_bad_desc <= 1'b0;
    end else begin
      command_valid <= emit || (command_valid && !command_ready);
      event_bad_desc <= consume && malformed;
    end
  end

  assign busy = held_valid || command_valid || open;

endmodule
