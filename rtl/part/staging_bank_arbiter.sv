// Access of the four staging banks for the next cycle, from registered state.
// Each bank takes an urgent write first (earlier deadline, host on a tie), else
// the drain's read, else a write. Each stream writes at most one half a cycle,
// its oldest that may go, or its next oldest when the other stream wins that
// bank (urgent first, then the earlier deadline, host on a tie). A
// half in its lookup cycle is granted as well when its bank has no other
// candidate and its stream has no ready half, which needs no ordering at all,
// and always when it is urgent on arrival: it then takes its bank from every
// other access, and its stream writes nothing else.
module staging_bank_arbiter
  import txg_pkg::*;
(
  input  logic [1:0][LINK_CREDITS-1:0]                   entry_ready,
  input  logic [1:0][LINK_CREDITS-1:0][1:0]              entry_bank,
  input  logic [1:0][LINK_CREDITS-1:0]                   entry_urgent,
  input  logic [1:0][LINK_CREDITS-1:0][3:0]              entry_deadline,
  input  logic [1:0][LINK_CREDITS-1:0][LINK_CREDITS-1:0] entry_older,
  input  logic [1:0]                                     arrival_valid,
  input  logic [1:0][LINK_CREDITS-1:0]                   arrival_entry,
  input  logic [1:0][1:0]                                arrival_bank,
  input  logic [1:0]                                     arrival_urgent,

  input  logic                                           read_valid,
  input  logic [1:0]                                     read_bank,
  output logic                                           read_ready,

  output logic [1:0][LINK_CREDITS-1:0]                   grant,
  output logic [1:0][3:0]                                bank_write,
  output logic [3:0]                                     bank_read
);

  localparam int DEPTH = LINK_CREDITS;

  // per stream and bank: candidates, the oldest of them, and its deadline
  logic [1:0][3:0][DEPTH-1:0] candidate;
  logic [1:0][3:0][DEPTH-1:0] oldest;
  logic [1:0][3:0]            present;
  logic [1:0][3:0]            pressing;
  logic [1:0][3:0][3:0]       oldest_deadline;
  logic [1:0][3:0][3:0]       ahead;

  // per bank
  logic [3:0]                 read_request;
  logic [3:0]                 urgent_bank;
  logic [3:0]                 host_first;
  logic [1:0][3:0]            eligible;
  logic [3:0]                 host_wins;
  logic [1:0][3:0]            choice;
  logic [1:0][3:0]            fallback;
  logic                       clash;
  logic [1:0][3:0]            keep;
  logic [1:0]                 bypass;
  logic [1:0]                 forced;
  logic [1:0]                 stream_pressing;
  logic [3:0]                 forced_banks;
  logic [1:0][3:0]            bypass_bank;
  logic [1:0]                 stream_ready;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign stream_ready[s] = |entry_ready[s];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      always_comb begin
        for (int k = 0; k < DEPTH; k++) begin
          candidate[s][b][k] = entry_ready[s][k] && entry_bank[s][k] == 2'(b);
        end
      end

      always_comb begin
        for (int k = 0; k < DEPTH; k++) begin
          oldest[s][b][k] = candidate[s][b][k];
          for (int j = 0; j < DEPTH; j++) begin
            if (candidate[s][b][j] && entry_older[s][j][k]) begin
              oldest[s][b][k] = 1'b0;
            end
          end
        end
      end

      assign present[s][b] = |candidate[s][b];
      assign pressing[s][b] = |(candidate[s][b] & entry_urgent[s]);

      always_comb begin
        oldest_deadline[s][b] = '0;
        for (int k = 0; k < DEPTH; k++) begin
          oldest_deadline[s][b] |= {4{oldest[s][b][k]}} & entry_deadline[s][k];
        end
      end

      // ahead[s][b][c]: the oldest half for bank b came before the one for c
      always_comb begin
        for (int c = 0; c < 4; c++) begin
          ahead[s][b][c] = 1'b0;
          for (int k = 0; k < DEPTH; k++) begin
            for (int j = 0; j < DEPTH; j++) begin
              if (oldest[s][b][k] && oldest[s][c][j] && entry_older[s][k][j]) begin
                ahead[s][b][c] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // per bank: urgent writes, then the read, then the older write
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] difference;

    assign read_request[b] = read_valid && read_bank == 2'(b);
    assign urgent_bank[b] = pressing[0][b] || pressing[1][b];

    // Live deadlines lie within a few cycles of each other, so the sign of
    // their 4-bit difference orders them without now.
    assign difference = oldest_deadline[0][b] - oldest_deadline[1][b];
    assign host_first[b] = difference[3] || difference == 4'd0;

    // banks each stream may write: its urgent ones, or any free of the read
    assign eligible[0][b] = pressing[0][b] || (present[0][b] && !urgent_bank[b] && !read_request[b]);
    assign eligible[1][b] = pressing[1][b] || (present[1][b] && !urgent_bank[b] && !read_request[b]);
    assign host_wins[b] = (pressing[0][b] && !pressing[1][b]) || (pressing[0][b] == pressing[1][b] && host_first[b]);

    assign bank_read[b] = read_request[b] && !urgent_bank[b] && !forced_banks[b];
  end

  assign read_ready = !urgent_bank[read_bank] && !forced_banks[read_bank];

  // One write per stream. Each stream picks the bank of its oldest eligible
  // half, and its next oldest in case the other stream takes the same bank,
  // where the urgent or earlier half wins.
  function automatic logic [3:0] first_of(logic [3:0] banks, logic [3:0][3:0] order);
    logic [3:0] pick;
    for (int b = 0; b < 4; b++) begin
      pick[b] = banks[b];
      for (int c = 0; c < 4; c++) begin
        if (c != b && banks[c] && order[c][b]) begin
          pick[b] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_choice
    assign choice[s] = first_of(eligible[s], ahead[s]);
    assign fallback[s] = first_of(eligible[s] & ~choice[s], ahead[s]);
  end

  assign clash = |(choice[0] & choice[1]);
  assign keep[0] = (clash && !(|(choice[0] & host_wins))) ? fallback[0] : choice[0];
  assign keep[1] = (clash && (|(choice[1] & host_wins))) ? fallback[1] : choice[1];

  // halves in their lookup cycle, to a bank nobody else wants
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      bypass_bank[s] = 4'b0001 << arrival_bank[s];
    end
  end

  // Urgent arrivals, host first on one bank. An urgent half already waiting
  // is older and goes first, so that a stream under steady traffic can't hold
  // it back for ever.
  assign stream_pressing[0] = |(entry_ready[0] & entry_urgent[0]);
  assign stream_pressing[1] = |(entry_ready[1] & entry_urgent[1]);
  assign forced[0] = arrival_valid[0] && arrival_urgent[0] && !stream_pressing[0];
  assign forced[1] = arrival_valid[1] && arrival_urgent[1] && !stream_pressing[1]
                   && !(forced[0] && arrival_bank[0] == arrival_bank[1]);
  assign forced_banks = (forced[0] ? bypass_bank[0] : 4'b0000) | (forced[1] ? bypass_bank[1] : 4'b0000);

  assign bypass[0] = arrival_valid[0] && (forced[0] || (!stream_ready[0]
                   && !(|(bypass_bank[0] & (present[0] | present[1] | read_request | forced_banks)))));
  assign bypass[1] = arrival_valid[1] && (forced[1] || (!stream_ready[1]
                   && !(|(bypass_bank[1] & (present[0] | present[1] | read_request | forced_banks)))
                   && !(bypass[0] && arrival_bank[0] == arrival_bank[1])));

  // grants, one-hot per stream
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      grant[s] = bypass[s] ? arrival_entry[s] : '0;
      bank_write[s] = bypass[s] ? bypass_bank[s] : 4'b0000;
      for (int b = 0; b < 4; b++) begin
        if (keep[s][b] && !forced_banks[b] && !forced[s]) begin
          grant[s] |= oldest[s][b];
          bank_write[s][b] = 1'b1;
        end
      end
    end
  end

endmodule
