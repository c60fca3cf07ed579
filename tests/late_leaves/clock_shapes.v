// Clock shapes that a top's latest port register can sit on, for the late
// leaves' lookup (tests/late_leaves/check.tcl). Each register is named after
// its shape.
module clock_shapes (
  input  clk,
  input  clk_direct,
  input  clk_port_leaf,
  input  en,
  input  d,
  output [4:0] q
);
  wire root, trunk, gated, gated_leaf, port_leaf;
  wire [3:0] leaf;
  BUFx4_ASAP7_75t_L root_buffer (.A(clk), .Y(root));
  BUFx4_ASAP7_75t_L trunk_buffer (.A(root), .Y(trunk));
  BUFx4_ASAP7_75t_L leaf0 (.A(trunk), .Y(leaf[0]));
  BUFx4_ASAP7_75t_L leaf1 (.A(trunk), .Y(leaf[1]));
  BUFx4_ASAP7_75t_L leaf2 (.A(trunk), .Y(leaf[2]));
  BUFx4_ASAP7_75t_L leaf3 (.A(trunk), .Y(leaf[3]));
  ICGx1_ASAP7_75t_L gate (.ENA(en), .SE(1'b0), .CLK(root), .GCLK(gated));
  BUFx4_ASAP7_75t_L gated_leaf_buffer (.A(gated), .Y(gated_leaf));
  BUFx4_ASAP7_75t_L port_leaf_buffer (.A(clk_port_leaf), .Y(port_leaf));
  // a leaf behind a buffer, as the tree builder makes it
  DFFHQNx1_ASAP7_75t_L on_buffer_leaf (.CLK(leaf[0]), .D(d), .QN(q[0]));
  // straight on a clock gate's output
  DFFHQNx1_ASAP7_75t_L on_gate (.CLK(gated), .D(d), .QN(q[1]));
  // on a leaf whose input is a clock gate's output
  DFFHQNx1_ASAP7_75t_L on_gated_leaf (.CLK(gated_leaf), .D(d), .QN(q[2]));
  // on a leaf that a port drives
  DFFHQNx1_ASAP7_75t_L on_port_leaf (.CLK(port_leaf), .D(d), .QN(q[3]));
  // straight on a clock port
  DFFHQNx1_ASAP7_75t_L on_port (.CLK(clk_direct), .D(d), .QN(q[4]));
endmodule
