// Query buffer port and read select

module query_fetch (
  input  wire          read_enable,
  input  wire          read_buffer,
  input  wire [5:0]    read_address,

  input  wire          write_request,
  input  wire          write_enable,
  input  wire          write_buffer,
  input  wire          write_side,
  input  wire [5:0]    write_address,

  output wire [3:0]    sram_ce,
  output wire [3:0]    sram_we,
  output wire [23:0]   sram_address,
  input  wire [1023:0] sram_rdata,

  input  wire          fetch_half,
  input  wire          fetch_buffer,

  output wire [127:0]  query_left,
  output wire [127:0]  query_right
);

  genvar k;

  // Give each SRAM to the reader or the loader
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_port
      localparam [1:0] INDEX = k;
      wire read_hit = read_enable && (read_buffer == INDEX[1]);
      wire write_hit = write_request && (write_buffer == INDEX[1]) && (write_side == INDEX[0]);

      assign sram_ce[k] = read_hit || write_hit;
      assign sram_we[k] = write_hit && write_enable;
      assign sram_address[6*k+5:6*k] = read_hit ? read_address : write_address;
    end
  endgenerate

  // Select the active buffer and half word
  // The SRAM output holds a word for both of its columns, so it serves as the
  // read data register and the repeaters take the selected half directly.
  wire [255:0] left_word = fetch_buffer ? sram_rdata[767:512] : sram_rdata[255:0];
  wire [255:0] right_word = fetch_buffer ? sram_rdata[1023:768] : sram_rdata[511:256];

  assign query_left = fetch_half ? left_word[255:128] : left_word[127:0];
  assign query_right = fetch_half ? right_word[255:128] : right_word[127:0];

endmodule
