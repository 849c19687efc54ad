// Key memory two-port wrapper

module regfile_128x64 (
  input  wire        clk,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata
);

  // Write whole words: every mask bit is held high.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
