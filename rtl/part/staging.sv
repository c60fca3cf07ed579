// Staging buffer of the partition: four banks of 256 words by 256 bits, each
// two SRAMs side by side, written by the host and device streams and read by
// the drain. Halves wait in their stream's store until the bank arbitration
// grants them, one access per bank a cycle, and the grant registers then drive
// the SRAM pins. The drain's read data is selected from its bank in the cycle
// after the SRAM read, captured, and passed to the aligner that forms the
// transmit stream.
module staging
  import txg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               now,

  input  logic [1:0]               link_valid,
  input  logic [1:0][255:0]        link_data,
  input  logic [1:0][TAG_BITS-1:0] link_tag,
  input  logic [1:0]               link_error,
  input  logic [1:0][2:0]          link_slack,
  output logic [1:0]               link_credit,

  output logic [1:0][NUM_TAGS-1:0] lookup_select,
  input  logic [1:0][7:0]          lookup_word,
  input  logic [1:0][1:0]          lookup_bank,
  input  logic [1:0]               lookup_hit,
  output logic [1:0]               advance,
  output logic [1:0]               advance_error,

  output logic [1:0]               wr_done,
  output logic [1:0][TAG_BITS-1:0] wr_done_tag,
  output logic [1:0]               event_stray,

  input  logic                     rd_valid,
  input  logic [SLOT_BITS-1:0]     rd_slot,
  input  logic [3:0]               rd_half,
  input  logic [4:0]               rd_first_byte,
  input  logic [4:0]               rd_last_byte,
  input  logic                     rd_packet_last,
  input  logic [QUEUE_BITS-1:0]    rd_queue,
  input  logic                     rd_error,
  output logic                     rd_ready,

  output logic                     tx_tvalid,
  input  logic                     tx_tready,
  output logic [255:0]             tx_tdata,
  output logic [31:0]              tx_tkeep,
  output logic                     tx_tlast,
  output logic [QUEUE_BITS-1:0]    tx_tid,
  output logic                     tx_tuser
);

  localparam int DEPTH = LINK_CREDITS;

  // stores
  logic [1:0][DEPTH-1:0]             entry_ready;
  logic [1:0][DEPTH-1:0][1:0]        entry_bank;
  logic [1:0][DEPTH-1:0]             entry_urgent;
  logic [1:0][DEPTH-1:0][3:0]        entry_deadline;
  logic [1:0][DEPTH-1:0][DEPTH-1:0]  entry_older;
  logic [1:0]                        arrival_valid;
  logic [1:0][DEPTH-1:0]             arrival_entry;
  logic [1:0][1:0]                   arrival_bank;
  logic [1:0]                        arrival_urgent;
  logic [1:0][DEPTH-1:0]             grant;
  logic [1:0]                        write_valid;
  logic [1:0][7:0]                   write_word;
  logic [1:0][255:0]                 write_data;

  // arbitration and grants
  logic [1:0]                        read_bank;
  logic                              read_room;
  logic                              read_granted;
  logic                              read_accept;
  logic [1:0][3:0]                   bank_write;
  logic [3:0]                        bank_read;
  logic [3:0]                        host_select;
  logic [3:0]                        device_select;
  logic [3:0]                        read_select;
  logic [7:0]                        read_word;

  // banks
  logic [3:0]                        bank_enable;
  logic [3:0]                        bank_write_enable;
  logic [3:0][7:0]                   bank_address;
  logic [3:0][255:0]                 bank_write_data;
  logic [3:0][255:0]                 bank_read_data;

  // drain read data
  logic [3:0]                        capture_select;
  logic [255:0]                      capture_data;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    link_input u_input (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .now            (now),
      .rd_valid       (link_valid[s]),
      .rd_data        (link_data[s]),
      .rd_tag         (link_tag[s]),
      .rd_error       (link_error[s]),
      .rd_slack       (link_slack[s]),
      .rd_credit      (link_credit[s]),
      .lookup_select  (lookup_select[s]),
      .lookup_word    (lookup_word[s]),
      .lookup_bank    (lookup_bank[s]),
      .lookup_hit     (lookup_hit[s]),
      .advance        (advance[s]),
      .advance_error  (advance_error[s]),
      .entry_ready    (entry_ready[s]),
      .entry_bank     (entry_bank[s]),
      .entry_urgent   (entry_urgent[s]),
      .entry_deadline (entry_deadline[s]),
      .entry_older    (entry_older[s]),
      .arrival_valid  (arrival_valid[s]),
      .arrival_entry  (arrival_entry[s]),
      .arrival_bank   (arrival_bank[s]),
      .arrival_urgent (arrival_urgent[s]),
      .grant          (grant[s]),
      .write_valid    (write_valid[s]),
      .write_word     (write_word[s]),
      .write_data     (write_data[s]),
      .wr_done        (wr_done[s]),
      .wr_done_tag    (wr_done_tag[s]),
      .event_stray    (event_stray[s])
    );
  end

  // The drain's request comes from its own flops, so it joins the arbitration
  // directly. A read is taken when it is granted, which needs aligner room.
  assign read_bank = rd_slot[1:0] + rd_half[1:0];

  staging_bank_arbiter u_arbiter (
    .entry_ready    (entry_ready),
    .entry_bank     (entry_bank),
    .entry_urgent   (entry_urgent),
    .entry_deadline (entry_deadline),
    .entry_older    (entry_older),
    .arrival_valid  (arrival_valid),
    .arrival_entry  (arrival_entry),
    .arrival_bank   (arrival_bank),
    .arrival_urgent (arrival_urgent),
    .read_valid     (rd_valid && read_room),
    .read_bank      (read_bank),
    .read_ready     (read_granted),
    .grant          (grant),
    .bank_write     (bank_write),
    .bank_read      (bank_read)
  );

  assign rd_ready = read_room && read_granted;
  assign read_accept = rd_valid && rd_ready;

  // grants, one-hot source per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_select <= '0;
      device_select <= '0;
      read_select <= '0;
    end else begin
      host_select <= bank_write[0];
      device_select <= bank_write[1];
      read_select <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_word <= {rd_slot, rd_half[3:2]};
    end
  end

  // bank pins, AND-OR on the grant flops
  for (genvar b = 0; b < 4; b++) begin : g_pins
    assign bank_enable[b] = host_select[b] || device_select[b] || read_select[b];
    assign bank_write_enable[b] = host_select[b] || device_select[b];
    assign bank_address[b] = ({8{host_select[b]}} & write_word[0])
                           | ({8{device_select[b]}} & write_word[1])
                           | ({8{read_select[b]}} & read_word);
    assign bank_write_data[b] = ({256{host_select[b]}} & write_data[0])
                              | ({256{device_select[b]}} & write_data[1]);
  end

  // SRAMs, low half of the bank in one and high half in the other
  sram_256x128 u_bank0_low (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write_enable[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][127:0]),
    .read_data  (bank_read_data[0][127:0])
  );

  sram_256x128 u_bank0_high (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write_enable[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][255:128]),
    .read_data  (bank_read_data[0][255:128])
  );

  sram_256x128 u_bank1_low (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write_enable[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][127:0]),
    .read_data  (bank_read_data[1][127:0])
  );

  sram_256x128 u_bank1_high (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write_enable[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][255:128]),
    .read_data  (bank_read_data[1][255:128])
  );

  sram_256x128 u_bank2_low (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write_enable[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2][127:0]),
    .read_data  (bank_read_data[2][127:0])
  );

  sram_256x128 u_bank2_high (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write_enable[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2][255:128]),
    .read_data  (bank_read_data[2][255:128])
  );

  sram_256x128 u_bank3_low (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write_enable[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3][127:0]),
    .read_data  (bank_read_data[3][127:0])
  );

  sram_256x128 u_bank3_high (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write_enable[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3][255:128]),
    .read_data  (bank_read_data[3][255:128])
  );

  // bank select of the read done at the last edge, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_select <= 4'b0000;
    end else begin
      capture_select <= read_select;
    end
  end

  assign capture_data = ({256{capture_select[0]}} & bank_read_data[0])
                      | ({256{capture_select[1]}} & bank_read_data[1])
                      | ({256{capture_select[2]}} & bank_read_data[2])
                      | ({256{capture_select[3]}} & bank_read_data[3]);

  aligner u_aligner (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_accept      (read_accept),
    .read_first_byte  (rd_first_byte),
    .read_last_byte   (rd_last_byte),
    .read_packet_last (rd_packet_last),
    .read_queue       (rd_queue),
    .read_error       (rd_error),
    .read_room        (read_room),
    .capture_data     (capture_data),
    .tx_tvalid        (tx_tvalid),
    .tx_tready        (tx_tready),
    .tx_tdata         (tx_tdata),
    .tx_tkeep         (tx_tkeep),
    .tx_tlast         (tx_tlast),
    .tx_tid           (tx_tid),
    .tx_tuser         (tx_tuser)
  );

endmodule
