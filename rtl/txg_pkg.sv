// Colorado-TXG shared sizes
package txg_pkg;

  // tags and slots
  localparam int NUM_TAGS = 40;
  localparam int TAG_BITS = 6;
  localparam int NUM_SLOTS = 64;
  localparam int SLOT_BITS = 6;

  // queues and partitions
  localparam int NUM_QUEUES = 32;
  localparam int QUEUE_BITS = 5;
  localparam int NUM_PARTS = 4;

  // credits between the levels
  localparam int LINK_CREDITS = 6;
  localparam int REQ_CREDITS = 2;
  localparam int DESC_CREDITS = 2;

  // pools, in 512-byte slots
  localparam int HOST_SLOTS_RESET = 40;
  localparam int DEV_SLOTS_RESET = 24;
  localparam int POOL_MIN_SLOTS = 15;

  // edges from the R handshake to the staging write
  localparam int WRITE_DEADLINE = 6;

endpackage
