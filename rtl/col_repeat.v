// Column repeater for one tile row

module col_repeat (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        column_valid,
  input  wire        column_first,
  input  wire        column_dump,
  input  wire        column_qbank,
  input  wire [31:0] query_left,
  input  wire [31:0] query_right,
  input  wire [63:0] key,
  input  wire [15:0] key_scale,

  output reg         tile_valid,
  output reg         tile_first,
  output reg         tile_dump,
  output reg         tile_qbank,
  output reg  [31:0] tile_query_left,
  output reg  [31:0] tile_query_right,
  output reg  [63:0] tile_key,
  output reg  [15:0] tile_key_scale
);

  // Repeat the column controls
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_first <= 1'b0;
      tile_dump <= 1'b0;
    end else begin
      tile_valid <= column_valid;
      tile_first <= column_first;
      tile_dump <= column_dump;
    end
  end

  // Repeat the operands
  always @(posedge clk) begin
    tile_qbank <= column_qbank;
    tile_query_left <= query_left;
    tile_query_right <= query_right;
    tile_key <= key;
    tile_key_scale <= key_scale;
  end

endmodule
