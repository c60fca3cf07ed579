// Splitter of the partition. Each segment is cut into reads of up to eight beats,
// each starting at the beat after the one before and ending early at a 4 KB page,
// and each read takes a tag and a slot of its source's pool in descriptor order. The
// request goes out on the source's request credits, and the tag table is told
// the read's slot, length and byte range one cycle later, from registers.
module splitter
  import txg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       command_valid,
  input  logic                       command_close,
  input  logic [63:0]                command_address,
  input  logic [12:0]                command_length,
  input  logic                       command_source,
  input  logic [QUEUE_BITS-1:0]      command_queue,
  input  logic                       command_last,
  input  logic                       command_carry,
  output logic                       command_ready,

  input  logic                       tag_available,
  input  logic [TAG_BITS-1:0]        tag_next,
  input  logic [1:0]                 slot_available,
  input  logic [SLOT_BITS-1:0]       slot_next,
  output logic                       allocate,
  output logic                       allocate_source,

  output logic [1:0]                 req_valid,
  output logic [1:0][57:0]           req_addr,
  output logic [1:0][2:0]            req_beats,
  output logic [1:0][TAG_BITS-1:0]   req_tag,
  input  logic [1:0]                 req_credit,

  output logic                       alloc_valid,
  output logic [TAG_BITS-1:0]        alloc_tag,
  output logic [SLOT_BITS-1:0]       alloc_slot,
  output logic                       alloc_source,
  output logic [2:0]                 alloc_beats,
  output logic [5:0]                 alloc_start,
  output logic [8:0]                 alloc_end,
  output logic                       alloc_first,
  output logic                       alloc_last,
  output logic [QUEUE_BITS-1:0]      alloc_queue,
  output logic [TAG_BITS-1:0]        alloc_packet,
  output logic [TAG_BITS-1:0]        alloc_previous,

  output logic                       close_valid,
  output logic [TAG_BITS-1:0]        close_packet,
  output logic [TAG_BITS-1:0]        close_last,

  output logic                       busy
);

  localparam int CREDIT_BITS = $clog2(REQ_CREDITS + 1);

  // segment being split
  logic                  work_valid;
  logic                  work_close;
  logic [57:0]           beat;
  logic [51:0]           page_next;
  logic [12:0]           span;
  logic [5:0]            offset;
  logic                  source;
  logic [QUEUE_BITS-1:0] queue;
  logic                  segment_last;

  // packet being allocated
  logic                  open;
  logic [TAG_BITS-1:0]   packet_tag;
  logic [TAG_BITS-1:0]   latest_tag;
  logic [TAG_BITS-1:0]   earlier_tag;

  // request credits
  logic [1:0]                  credit_in;
  logic [1:0][CREDIT_BITS-1:0] credit;

  // this read
  logic [2:0]            room;
  logic                  read_last;
  logic [2:0]            beats;
  logic [3:0]            beat_count;
  logic [8:0]            end_byte;
  logic [6:0]            low_sum;
  logic                  issue;
  logic                  done;
  logic                  alloc_clock;

  // span holds the bytes from the current beat's start to the segment's last
  // byte, less one, so that a read's end byte in its slot is read off directly.

  // beats less one up to eight or to the end of the 4 KB page
  assign room = (beat[5:3] == 3'd7) ? ~beat[2:0] : 3'd7;
  assign read_last = span[12:6] <= {4'd0, room};
  assign beats = read_last ? span[8:6] : room;
  assign beat_count = {1'b0, beats} + 4'd1;
  assign end_byte = read_last ? span[8:0] : {room, 6'h3f};

  // A segment crosses at most one 4 KB page, so the next page number is found
  // once, when the segment is loaded, and a read ending on the page selects it.
  assign low_sum = {1'b0, beat[5:0]} + {3'd0, beat_count};

  assign issue = work_valid && !work_close && tag_available && slot_available[source] &&
                 (credit[source] != '0);
  assign done = work_valid && (work_close || (issue && read_last));
  assign command_ready = !work_valid || done;

  assign allocate = issue;
  assign allocate_source = source;

  // segment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
    end else begin
      work_valid <= (work_valid && !done) || command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && command_ready) begin
      work_close <= command_close;
      beat <= command_address[63:6];
      page_next <= {command_address[63:38] + 26'(command_carry), command_address[37:12] + 26'd1};
      span <= {7'd0, command_address[5:0]} + command_length - 13'd1;
      offset <= command_address[5:0];
      source <= command_source;
      queue <= command_queue;
      segment_last <= command_last;
    end else if (issue) begin
      beat <= {low_sum[6] ? page_next : beat[57:6], low_sum[5:0]};
      span <= span - {3'd0, beat_count, 6'd0};
      offset <= 6'd0;
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (issue) begin
      open <= !(read_last && segment_last);
    end else if (work_valid && work_close) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (!open) begin
        packet_tag <= tag_next;
      end
      latest_tag <= tag_next;
      earlier_tag <= latest_tag;
    end
  end

  // allocation and close reports
  clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (alloc_clock)
  );

  always_ff @(posedge alloc_clock) begin
    alloc_slot <= slot_next;
    alloc_source <= source;
    alloc_beats <= beats;
    alloc_start <= offset;
    alloc_end <= end_byte;
    alloc_first <= !open;
    alloc_last <= read_last && segment_last;
    alloc_queue <= queue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      alloc_valid <= issue;
      close_valid <= work_valid && work_close;
    end
  end

  // The reports read the packet registers one cycle after the event, when they
  // hold the new read's tag, its packet's first tag and the read before it.
  assign alloc_tag = latest_tag;
  assign alloc_packet = packet_tag;
  assign alloc_previous = earlier_tag;
  assign close_packet = packet_tag;
  assign close_last = latest_tag;

  // requests, per source
  for (genvar s = 0; s < 2; s++) begin : g_source
    logic                request_clock;
    logic [57:0]         address;
    logic [2:0]          length;
    logic [TAG_BITS-1:0] tag;

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (issue && source == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock) begin
      address <= beat;
      length <= beats;
      tag <= tag_next;
    end

    assign req_addr[s] = address;
    assign req_beats[s] = length;
    assign req_tag[s] = tag;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[s] <= 1'b0;
        credit_in[s] <= 1'b0;
        credit[s] <= CREDIT_BITS'(REQ_CREDITS);
      end else begin
        req_valid[s] <= issue && source == 1'(s);
        credit_in[s] <= req_credit[s];
        credit[s] <= credit[s] + CREDIT_BITS'(credit_in[s]) - CREDIT_BITS'(issue && source == 1'(s));
      end
    end
  end

  assign busy = work_valid;

endmodule
