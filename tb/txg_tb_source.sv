// Descriptor source: one queue per port, sending only on a held credit
module txg_tb_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  input  logic [3:0]   desc_credit
);

  import txg_tb_pkg::*;

  logic offer = 1'b0;
  int offer_port = 0;
  longint unsigned taken[PORTS] = '{0, 0, 0, 0};

  // The offer is gated by the reset so that it drops at once and can stand ready in the first cycle after
  assign desc_valid = offer && rst_n;

  initial desc_data = '0;

  function automatic int choose_port();
    int start;
    int p;
    start = $urandom_range(PORTS - 1);
    for (int i = 0; i < PORTS; i++) begin
      p = (start + i) % PORTS;
      if (pending[p].size() != 0 && (credits[p] > 0 || pending_force[p][0])) return p;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int p;
    bit [127:0] d;
    if (!rst_n) begin
      for (int i = 0; i < PORTS; i++) begin
        credits[i] = 2;
        owed[i] = 0;
      end
      p = choose_port();
      offer <= p >= 0;
      if (p >= 0) begin
        offer_port = p;
        desc_data <= pending[p][0];
      end
    end else begin

      // Credits
      for (int i = 0; i < PORTS; i++) begin
        if (desc_credit[i]) begin
          last_credit_cycle[i] = cycle;
          if (owed[i] == 0) bench::fail($sformatf("desc_credit[%0d] with no credit owed", i));
          else begin
            owed[i]--;
            credits[i]++;
          end
        end
      end

      // Handshake
      p = -1;
      if (offer && desc_ready) begin
        d = pending[offer_port].pop_front();
        if (d != desc_data) bench::fail("bench: descriptor offer changed");
        taken[offer_port]++;
        if (pending_force[offer_port].pop_front()) begin
          model_overflow[offer_port] = 1;
          dropped_descriptors++;
        end else begin
          credits[offer_port]--;
          owed[offer_port]++;
          bench::accept_descriptor(d);
        end
      end else if (offer) begin
        p = offer_port;
      end

      // Next offer, held until taken
      if (p < 0 && $urandom_range(99) >= descriptor_gap_percent) p = choose_port();
      offer <= p >= 0;
      if (p >= 0) begin
        offer_port = p;
        desc_data <= pending[p][0];
      end
    end
  end

endmodule
