// Lowest set bit, found in groups of eight with log-depth selects (up to 64 bits)
module priority_encoder #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [63:0]      padded;
  logic [7:0]       group_found;
  logic [7:0][2:0]  group_index;
  logic [2:0]       group;

  function automatic logic [2:0] lowest_of_eight(logic [7:0] bits);
    logic [2:0] quarter;
    logic       upper_half;
    logic       upper_quarter;
    logic       even;
    upper_half = bits[3:0] == '0;
    quarter = upper_half ? bits[6:4] : bits[2:0];
    upper_quarter = quarter[1:0] == '0;
    even = upper_quarter ? quarter[2] : quarter[0];
    return {upper_half, upper_quarter, !even};
  endfunction

  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = request;
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_found[g] = |padded[8*g +: 8];
    assign group_index[g] = lowest_of_eight(padded[8*g +: 8]);
  end

  assign found = |group_found;
  assign group = lowest_of_eight(group_found);
  assign index = INDEX_BITS'({group, group_index[group]});

endmodule
