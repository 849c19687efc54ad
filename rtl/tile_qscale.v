// Query scale banks

module tile_qscale (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        write,
  input  wire        write_bank,
  input  wire [2:0]  write_row,
  input  wire [14:0] write_data,
  input  wire        read_bank,
  input  wire [2:0]  read_row,
  output reg  [14:0] pick
);

  wire [239:0] entries;

  // Store each bank and row behind its own clock gate
  // The gate replaces the write-enable multiplexer of the entry.
  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : entry
      wire       entry_clock;
      reg [14:0] scale;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (write && {write_bank, write_row} == e),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        scale <= write_data;
      end

      assign entries[15*e+14:15*e] = scale;
    end
  endgenerate

  // Read the scale of the drained row
  always @(posedge clk) begin
    pick <= entries[15*{read_bank, read_row} +: 15];
  end

endmodule
