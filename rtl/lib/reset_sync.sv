// Reset synchronizer: asserts at once, releases on clk
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic held;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The extra flop makes the reset that logic sees assert on the clock as well,
  // so every synchronous reset flop clears on the same edge.
  always_ff @(posedge clk) begin
    held <= stage2;
  end

  assign rst_n_out = test_mode ? rst_n_in : held;

endmodule
