// Joins the byte ranges of the drain's half reads into a contiguous stream of
// 32-byte beats. A read's range and its place in the packet's byte stream are
// known before its data arrives, so the rotation of each half is worked out
// while the SRAM is read and is stored with the captured data. In the next
// stage the half is rotated to the residue's fill level and registered, and in
// the one after it is merged with the residue. A packet whose last half
// overflows the beat sends one more beat from the residue in the next cycle.
module aligner
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  read_accept,
  input  logic [4:0]            read_first_byte,
  input  logic [4:0]            read_last_byte,
  input  logic                  read_packet_last,
  input  logic [QUEUE_BITS-1:0] read_queue,
  input  logic                  read_error,
  output logic                  read_room,
  input  logic [255:0]          capture_data,

  output logic                  tx_tvalid,
  input  logic                  tx_tready,
  output logic [255:0]          tx_tdata,
  output logic [31:0]           tx_tkeep,
  output logic                  tx_tlast,
  output logic [QUEUE_BITS-1:0] tx_tid,
  output logic                  tx_tuser
);

  // read granted, during its bank access
  logic                  access_valid;
  logic [4:0]            access_first;
  logic [4:0]            access_last;
  logic                  access_end;
  logic [QUEUE_BITS-1:0] access_id;
  logic                  access_user;

  // read in flight
  logic                  read_valid;
  logic [4:0]            read_first;
  logic [4:0]            read_last;
  logic                  read_end;
  logic [QUEUE_BITS-1:0] read_id;
  logic                  read_user;
  logic [4:0]            offset;
  logic [5:0]            read_bytes;
  logic [5:0]            read_total;
  logic [4:0]            read_shift;
  logic [9:0]            read_rotate;

  // capture entries
  typedef struct packed {
    logic [255:0]          data;
    logic [9:0]            rotate;
    logic [5:0]            total;
    logic                  packet_end;
    logic [QUEUE_BITS-1:0] id;
    logic                  user;
  } entry_t;

  localparam int ENTRIES = 3;

  entry_t                entry [ENTRIES];
  entry_t                head;
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    write_select;
  logic [ENTRIES-1:0]    head_select;
  logic [2:0]            fill;

  // head
  logic [255:0]          head_data;
  logic [9:0]            head_rotate;
  logic [255:0]          rotate_low;
  logic [255:0]          rotate_middle;
  logic [5:0]            head_total;
  logic                  head_end;
  logic [QUEUE_BITS-1:0] head_id;
  logic                  head_user;
  logic [255:0]          rotated;
  logic                  pop;

  // rotated half
  logic                  shifted_valid;
  logic                  shifted_clock;
  logic [255:0]          shifted_data;
  logic [5:0]            shifted_total;
  logic                  shifted_end;
  logic [QUEUE_BITS-1:0] shifted_id;
  logic                  shifted_user;
  logic                  shifted_beat;
  logic                  shifted_overflow;
  logic                  take;

  // residue
  logic                  residue_clock;
  logic [255:0]          residue_data;
  logic [4:0]            residue_count;
  logic                  residue_flush;
  logic [QUEUE_BITS-1:0] residue_id;
  logic                  residue_user;
  logic [31:0]           residue_lane;

  // beat to the output register
  logic                  output_room;
  logic                  push;
  logic [255:0]          push_data;
  logic [31:0]           push_keep;
  logic                  push_last;
  logic [5:0]            push_count;
  logic [QUEUE_BITS-1:0] push_id;
  logic                  push_user;

  // access and read stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_valid <= read_accept;
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_first <= read_first_byte;
    access_last <= read_last_byte;
    access_end <= read_packet_last;
    access_id <= read_queue;
    access_user <= read_error;
    read_first <= access_first;
    read_last <= access_last;
    read_end <= access_end;
    read_id <= access_id;
    read_user <= access_user;
  end

  // place of the half in the packet's byte stream
  assign read_bytes = 6'(read_last) - 6'(read_first) + 6'd1;
  assign read_total = 6'(offset) + read_bytes;
  assign read_shift = offset - read_first;

  // rotation as one-hot digits: bytes 0-3, words of 4 bytes 0-3, 16 bytes 0-1
  assign read_rotate[3:0] = 4'b0001 << read_shift[1:0];
  assign read_rotate[7:4] = 4'b0001 << read_shift[3:2];
  assign read_rotate[9:8] = read_shift[4] ? 2'b10 : 2'b01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 5'd0;
    end else if (read_valid) begin
      offset <= read_end ? 5'd0 : read_total[4:0];
    end
  end

  // capture, straight from the bank select
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic   entry_clock;
    entry_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (read_valid && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= '{data: capture_data, rotate: read_rotate, total: read_total, packet_end: read_end, id: read_id,
                  user: read_user};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_select <= ENTRIES'(1);
      head_select <= ENTRIES'(1);
      fill <= 3'd0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (read_valid && write_select[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && head_select[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (read_valid) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (pop) begin
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
      fill <= fill + 3'(read_accept) - 3'(take);
    end
  end

  // Credits for reads up to the rotated half. The access and read stages add
  // two cycles ahead of the capture, so four credits keep one read a cycle, and
  // the third entry holds the read that lands while the rotated half waits.
  assign read_room = (fill != 3'd4) || take;

  // head entry, one-hot select
  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head = head | ({$bits(entry_t){head_select[i]}} & entry[i]);
    end
  end

  assign head_data = head.data;
  assign head_rotate = head.rotate;
  assign head_total = head.total;
  assign head_end = head.packet_end;
  assign head_id = head.id;
  assign head_user = head.user;
  assign pop = |(entry_valid & head_select) && (!shifted_valid || take);

  // byte rotation towards higher lanes, in three AND-OR steps
  always_comb begin
    rotate_low = '0;
    rotate_middle = '0;
    for (int d = 0; d < 4; d++) begin
      rotate_low = rotate_low | ({256{head_rotate[d]}} & ((head_data << (8 * d)) | (head_data >> (256 - 8 * d))));
    end
    for (int d = 0; d < 4; d++) begin
      rotate_middle = rotate_middle
                    | ({256{head_rotate[4 + d]}} & ((rotate_low << (32 * d)) | (rotate_low >> (256 - 32 * d))));
    end
    rotated = ({256{head_rotate[8]}} & rotate_middle)
            | ({256{head_rotate[9]}} & ((rotate_middle << 128) | (rotate_middle >> 128)));
  end

  clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (shifted_clock)
  );

  always_ff @(posedge shifted_clock) begin
    shifted_data <= rotated;
    shifted_total <= head_total;
    shifted_end <= head_end;
    shifted_id <= head_id;
    shifted_user <= head_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else if (pop) begin
      shifted_valid <= 1'b1;
    end else if (take) begin
      shifted_valid <= 1'b0;
    end
  end

  assign shifted_beat = shifted_total[5] || shifted_end;
  assign shifted_overflow = shifted_end && shifted_total[5] && (shifted_total[4:0] != 5'd0);

  // lanes held in the residue
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      residue_lane[k] = 5'(k) < residue_count;
    end
  end

  assign take = shifted_valid && !residue_flush && output_room;
  assign push = (take && shifted_beat) || (residue_flush && output_room);

  // merge
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      push_data[8*k +: 8] = (residue_flush || residue_lane[k]) ? residue_data[8*k +: 8] : shifted_data[8*k +: 8];
    end
  end

  assign push_last = residue_flush || (shifted_end && !shifted_overflow);
  assign push_count = residue_flush ? 6'(residue_count) : shifted_total;
  assign push_id = residue_flush ? residue_id : shifted_id;
  assign push_user = residue_flush ? residue_user : shifted_user;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      push_keep[k] = !push_last || (6'(k) < push_count);
    end
  end

  // residue
  clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (residue_clock)
  );

  always_ff @(posedge residue_clock) begin
    for (int k = 0; k < 32; k++) begin
      if (shifted_beat || !residue_lane[k]) begin
        residue_data[8*k +: 8] <= shifted_data[8*k +: 8];
      end
    end
    residue_id <= shifted_id;
    residue_user <= shifted_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_count <= 5'd0;
      residue_flush <= 1'b0;
    end else if (take) begin
      residue_count <= (shifted_end && !shifted_total[5]) ? 5'd0 : shifted_total[4:0];
      residue_flush <= shifted_overflow;
    end else if (residue_flush && output_room) begin
      residue_count <= 5'd0;
      residue_flush <= 1'b0;
    end
  end

  aligner_output u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .push_keep (push_keep),
    .push_last (push_last),
    .push_id   (push_id),
    .push_user (push_user),
    .room      (output_room),
    .tx_tvalid (tx_tvalid),
    .tx_tready (tx_tready),
    .tx_tdata  (tx_tdata),
    .tx_tkeep  (tx_tkeep),
    .tx_tlast  (tx_tlast),
    .tx_tid    (tx_tid),
    .tx_tuser  (tx_tuser)
  );

endmodule
