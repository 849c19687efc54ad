// Single-port 64x256 SRAM behavioural model

module fakeram7_64x256 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [5:0] addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // Write the whole word, or read it; the output holds between reads.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
