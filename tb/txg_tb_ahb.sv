// AHB-Lite master, pipelined, with the slave's response rules checked
module txg_tb_ahb (
  input  logic        clk,
  input  logic        fab_rst_n,
  input  logic        core_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import txg_tb_pkg::*;

  bit address_busy = 0;
  ahb_request_t address_request;
  bit data_busy = 0;
  ahb_request_t data_request;
  ahb_result_t result;
  bit error_first = 0;
  int fab_reset_count = 0;
  int start_fab_reset_count = 0;
  int edges_since_fab_reset = 0;
  int edges_of_fab_reset = 0;
  bit slave_in_reset;
  bit cut_by_reset;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  always @(negedge fab_rst_n) fab_reset_count++;

  always @(posedge clk) begin
    fab_edges++;
    // The slave is in reset from the second edge with fab_rst_n low to the third edge after it rises, so at an edge
    // at which fab_rst_n was low at one of the three edges before
    slave_in_reset = edges_since_fab_reset <= 2;
    edges_since_fab_reset = fab_rst_n ? edges_since_fab_reset + 1 : 0;
    edges_of_fab_reset = fab_rst_n ? 0 : edges_of_fab_reset + 1;

    // Data phase
    if (data_busy) begin
      cut_by_reset = fab_reset_count != start_fab_reset_count;
      if (!fab_rst_n || cut_by_reset) result.fab_reset = 1;
      if (hreadyout) begin
        result.error = hresp;
        result.data = hrdata;
        if ((!result.fab_reset || (result.slave_reset && !cut_by_reset)) && checks_armed) begin
          if (hresp && !error_first) bench::fail($sformatf("AHB 0x%03h: ERROR response of one cycle", data_request.address));
          if (!hresp && error_first) bench::fail($sformatf("AHB 0x%03h: ERROR response not completed", data_request.address));
        end
        // A transfer taken before the core reset may have been carried out already and end OKAY, and the
        // tests then expect the reset values
        if (result.core_reset && !result.fab_reset && !hresp && checks_armed) begin
          bench::fail($sformatf("AHB %s 0x%03h taken during core reset ended OKAY",
                                data_request.write ? string'("write") : string'("read"), data_request.address));
        end
        // A transfer sampled while the slave is in reset must end with ERROR unless a further fabric reset cut it.
        // One sampled at the first edge with fab_rst_n low is in progress when the reset starts and may end either way.
        if (result.slave_reset && !cut_by_reset && checks_armed && !hresp) begin
          bench::fail($sformatf("AHB %s 0x%03h sampled %s ended OKAY after %0d wait cycles, expected the two-cycle ERROR",
                                data_request.write ? string'("write") : string'("read"), data_request.address,
                                result.reset_edge != 0 ? $sformatf("at fab edge %0d of a fabric reset", result.reset_edge) :
                                $sformatf("at fab edge %0d after the fabric reset release", result.release_edge),
                                result.waits));
        end else if (result.waits == 0 && !result.fab_reset && checks_armed) begin
          bench::fail($sformatf("AHB transfer to 0x%03h not taken", data_request.address));
        end
        ahb_results[data_request.tag] = result;
        data_busy = 0;
      end else begin
        result.waits++;
        error_first = hresp;
      end
    end else if (checks_armed && fab_rst_n && (!hreadyout || hresp)) begin
      bench::fail("AHB: slave not ready with OKAY outside a transfer");
    end

    // Address phase, advanced when the bus is ready
    if (hreadyout) begin
      if (address_busy) begin
        if (address_request.trans[1]) begin
          data_request = address_request;
          data_busy = 1;
          error_first = 0;
          result = '{error: 0, data: 0, waits: 0, core_reset: !core_rst_n, fab_reset: !fab_rst_n,
                     release_edge: edges_since_fab_reset, reset_edge: edges_of_fab_reset,
                     slave_reset: slave_in_reset};
          start_fab_reset_count = fab_reset_count;
          hwdata <= address_request.write ? address_request.data : 32'h0;
        end else begin
          ahb_results[address_request.tag] = '{error: 0, data: 0, waits: 0, core_reset: 0, fab_reset: 0,
                                               release_edge: edges_since_fab_reset, reset_edge: edges_of_fab_reset,
                                               slave_reset: 0};
        end
        address_busy = 0;
      end
      if (ahb_requests.size() != 0) begin
        address_request = ahb_requests.pop_front();
        address_busy = 1;
        ahb_drive_edge[address_request.tag] = int'(fab_edges);
        hsel <= 1'b1;
        haddr <= address_request.address;
        htrans <= address_request.trans;
        hwrite <= address_request.write;
        hsize <= address_request.size;
      end else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
      end
    end
  end

endmodule
