// Reset synchronizer

module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  // Sample the asynchronous reset through two plain flops. Assertion is
  // synchronous too, because the kit's scan flops have no asynchronous reset.
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
