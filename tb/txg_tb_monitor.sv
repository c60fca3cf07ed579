// Port rules around the core and fabric resets
module txg_tb_monitor (
  input logic       core_clk,
  input logic       fab_clk,
  input logic       core_rst_n,
  input logic       fab_rst_n,
  input logic       test_mode,
  input logic       desc_ready,
  input logic [3:0] desc_credit,
  input logic       host_rready,
  input logic       dev_rready,
  input logic       host_arvalid,
  input logic       dev_arvalid,
  input logic [3:0] tvalid,
  input logic       hsel,
  input logic [1:0] htrans,
  input logic       hreadyout,
  input logic       hresp
);

  import txg_tb_pkg::*;

  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_open = 0;
  int fab_low_edges = 0;
  int fab_release_edges = 0;
  int fab_window_edges = 0;
  bit error_owed = 0;
  bit error_started = 0;
  bit [2:0] ready_seen = '0;
  bit bypassed = 0;

  function automatic string core_outputs();
    return $sformatf("desc_ready %0b host_rready %0b dev_rready %0b host_arvalid %0b dev_arvalid %0b tvalid %04b desc_credit %04b",
                     desc_ready, host_rready, dev_rready, host_arvalid, dev_arvalid, tvalid, desc_credit);
  endfunction

  // Core reset: the spine's ports close at the second edge after assertion and the streams at the third, and
  // the ready signals open again from the 4th (sooner in test mode) to the 16th edge after release. A value is
  // sampled at the edge after the one that set it.
  always @(posedge core_clk) begin
    bit [2:0] ready;
    ready = {dev_rready, host_rready, desc_ready};
    if (!core_rst_n) begin
      if (core_high_edges != 0 || core_low_edges == 0) core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
      core_open = 0;
      ready_seen = '0;
      bypassed = test_mode;
      if (core_low_edges >= (first_core_reset ? 16 : 3)) begin
        if (ready != 0 || host_arvalid || dev_arvalid || desc_credit != 0) begin
          bench::fail($sformatf("port open at core edge %0d of a core reset: %s", core_low_edges, core_outputs()));
        end
      end
      if (core_low_edges >= (first_core_reset ? 16 : 4) && tvalid != 0) begin
        bench::fail($sformatf("stream open at core edge %0d of a core reset: %s", core_low_edges, core_outputs()));
      end
    end else if (core_low_edges != 0) begin
      core_high_edges++;
      if (core_high_edges <= 4 && ready != 0 && !bypassed) begin
        bench::fail($sformatf("ready %03b after edge %0d from the core reset release (earliest edge 4)", ready, core_high_edges - 1));
      end
      ready_seen |= ready;
      if (core_high_edges == 17 && ready_seen != 3'b111) begin
        bench::fail($sformatf("desc_ready/host_rready/dev_rready %03b not all up by edge 16 after the core reset release",
                              ready_seen));
      end
      if (!core_open && !desc_ready && (host_arvalid || dev_arvalid || tvalid != 0 || desc_credit != 0)) begin
        bench::fail({"port active before desc_ready rose: ", core_outputs()});
      end
      if (desc_ready) core_open = 1;
      else if (core_open) bench::fail("desc_ready fell outside a core reset");
      if (core_high_edges > 17 && core_open) core_low_edges = 0;
    end else if (checks_armed && !desc_ready) begin
      bench::fail("desc_ready low outside a core reset");
    end
  end

  // Fabric reset: the slave is in reset from the second edge with fab_rst_n low to the third edge after it rises.
  // From the third edge of that window it is ready with OKAY, except for the two-cycle ERROR of a transfer
  // sampled in the window. The first two edges are left to the transfer in progress when the reset started,
  // which includes one sampled at the first edge with fab_rst_n low.
  always @(posedge fab_clk) begin
    bit in_reset;
    bit allowed;
    string expected;
    // In reset when fab_rst_n was low at one of the three edges before
    in_reset = fab_release_edges <= 2;
    fab_release_edges = fab_rst_n ? fab_release_edges + 1 : 0;
    fab_low_edges = fab_rst_n ? 0 : fab_low_edges + 1;
    fab_window_edges = in_reset ? fab_window_edges + 1 : 0;

    // Response owed to a transfer sampled in reset
    expected = "";
    if (error_owed) begin
      allowed = hresp && hreadyout == error_started;
      expected = error_started ? ", expected the second ERROR cycle" : ", expected the first ERROR cycle";
      error_started = !hreadyout && hresp;
      if (hreadyout) error_owed = 0;
    end else begin
      allowed = hreadyout && !hresp;
    end

    if (in_reset && fab_window_edges >= (first_fab_reset ? 8 : 3) && !allowed) begin
      bench::fail($sformatf("AHB hreadyout %0b hresp %0b at fab edge %0d %s%s", hreadyout, hresp,
                            fab_rst_n ? fab_release_edges : fab_low_edges,
                            fab_rst_n ? string'("after the fabric reset release") : string'("of a fabric reset"),
                            expected));
    end

    if (in_reset && hsel && htrans[1] && hreadyout) begin
      error_owed = 1;
      error_started = 0;
    end
  end

endmodule
