// 32-bit event counter, wraps at 2**32
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
