// AHB-Lite slave and fabric side of the register crossing
//
// A transfer's address, direction and write data are held in registers that
// no reset clears, and a four-phase request and acknowledge carries it to the
// core side, so a fabric reset drops the request but never changes what the
// core side may still be reading. A new request is raised only once the last
// acknowledge has been seen low. A transfer ends with a two-cycle ERROR while
// the slave itself or the core logic is in reset, when the core logic enters
// reset before the acknowledge arrives, or when hsize is not a word.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // core side
  output logic        request,
  output logic [11:2] held_address,
  output logic        held_write,
  output logic [31:0] held_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_ready_sync;
  logic   take;
  logic   refuse;
  logic   data_clk;
  logic   read_clk;

  sync_cell u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // This synchronizer runs through a fabric reset, so the core's reset state
  // is already known when the slave leaves reset.
  sync_cell u_core_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  assign take = hsel && hready && htrans[1] && hreadyout;
  assign refuse = !core_ready_sync || (hsize != 3'b010);

  // transfer state
  // The slave leaves a fabric reset three edges after the pin rises, and a
  // master reset by the same pin may start a transfer at the first of them.
  // While in reset the slave therefore answers a transfer with ERROR instead
  // of the OKAY that the reset state would give it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      if (state == ERROR_FIRST) begin
        state <= ERROR_SECOND;
        hreadyout <= 1'b1;
      end else if (take) begin
        state <= ERROR_FIRST;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else begin
        state <= IDLE;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (take && refuse) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (take) begin
            state <= REQUEST;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        REQUEST: begin
          if (!core_ready_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_ready_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            request <= 1'b0;
          end
        end
        // first ERROR cycle
        default: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // held transfer, never reset
  always_ff @(posedge clk) begin
    if (take) begin
      held_address <= haddr[11:2];
      held_write <= hwrite;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (state == REQUEST),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_write_data <= hwdata;
  end

  // read data, taken once acknowledge is seen
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == WAIT && acknowledge_sync && core_ready_sync && !held_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata <= read_data;
  end

endmodule
