// Ibanda-AGU array tile

module agu_tile #(
  parameter KEYS = 16
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire [5:0]          scan_in,
  output wire [5:0]          scan_out,
  input  wire                col_valid,
  input  wire                col_first,
  input  wire                col_dump,
  input  wire                col_qbank,
  input  wire [31:0]         col_query,
  input  wire [4*KEYS-1:0]   col_key,
  input  wire                qs_we,
  input  wire                qs_bank,
  input  wire [2:0]          qs_row,
  input  wire [15:0]         qs_data,
  input  wire [15:0]         ks_data,
  output wire                score_valid,
  output wire [15:0]         score_data,
  output wire                score_sat
);

  // Epilogue latency
  // The score of drain step i leaves on the edge L_EPI cycles after the edge
  // that samples its key scale on ks_data.
  localparam L_EPI = 5;

  // Scan chains are stitched into the netlist after synthesis, so scan_in
  // has no load here and scan_out is tied low until then.
  assign scan_out = 6'd0;

  // Register the ports
  // The scale sign bits are not stored because the epilogue ignores them.
  reg              port_valid;
  reg              port_first;
  reg              port_dump;
  reg              port_qbank;
  reg [31:0]       port_query;
  reg [4*KEYS-1:0] port_key;
  reg              port_qs_we;
  reg              port_qs_bank;
  reg [2:0]        port_qs_row;
  reg [14:0]       port_qs_data;
  reg [14:0]       port_key_scale;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_dump <= 1'b0;
      port_qs_we <= 1'b0;
    end else begin
      port_valid <= col_valid;
      port_first <= col_valid & col_first;
      port_dump <= col_dump;
      port_qs_we <= qs_we;
    end
  end

  always @(posedge clk) begin
    port_qbank <= col_qbank;
    port_query <= col_query;
    port_key <= col_key;
    port_qs_bank <= qs_bank;
    port_qs_row <= qs_row;
    port_qs_data <= qs_data[14:0];
    port_key_scale <= ks_data[14:0];
  end

  // Recode the column for the array
  // Each query becomes two radix-4 digits held as one-hot selects, and each
  // key is held with its negative, so that an element only selects its two
  // partial products. This stage also carries the column from the pins
  // across the tile.
  wire [55:0]       digits;
  wire [9*KEYS-1:0] multiples;

  genvar q;
  generate
    for (q = 0; q < 8; q = q + 1) begin : recode
      wire [3:0] query;

      assign query = port_query[4*q+3:4*q];
      assign digits[7*q] = query[0] & ~query[1];
      assign digits[7*q+1] = query[0] & query[1];
      assign digits[7*q+2] = ~query[0] & query[1];
      assign digits[7*q+3] = ~query[3] & (query[2] ^ query[1]);
      assign digits[7*q+4] = ~query[3] & query[2] & query[1];
      assign digits[7*q+5] = query[3] & (query[2] ^ query[1]);
      assign digits[7*q+6] = query[3] & ~query[2] & ~query[1];
    end

    for (q = 0; q < KEYS; q = q + 1) begin : negate
      wire [3:0] key;

      assign key = port_key[4*q+3:4*q];
      assign multiples[9*q+3:9*q] = key;
      assign multiples[9*q+8:9*q+4] = 5'd0 - {key[3], key};
    end
  endgenerate

  reg              array_valid;
  reg [55:0]       array_digits;
  reg [9*KEYS-1:0] array_multiples;

  always @(posedge clk) begin
    if (!rst_n)
      array_valid <= 1'b0;
    else
      array_valid <= port_valid;
  end

  // Give a missing column zero digits, so that the sums stay put when the
  // array adds it.
  always @(posedge clk) begin
    if (port_valid)
      array_digits <= digits;
    else
      array_digits <= 56'd0;
    array_multiples <= multiples;
  end

  // Clock the sums for a column or a restart
  // A first column or a dump acts on the sums one edge ahead of the column
  // itself. At that edge the array adds the last column before it, so the
  // shadow copy and the restart come after the adder and not in front of it.
  wire sums_enable;

  assign sums_enable = array_valid | port_first;

  // Drain sequencer
  // The drain starts on the edge that copies the sums into the shadows.
  wire [7:0]      drain_rows;
  wire [KEYS-1:0] drain_keys;
  wire [2:0]      drain_row;
  wire            drain_bank;
  wire            pick_valid;

  tile_drain #(
    .KEYS (KEYS)
  ) u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (port_dump),
    .start_bank     (port_qbank),
    .rows           (drain_rows),
    .keys           (drain_keys),
    .row            (drain_row),
    .bank           (drain_bank),
    .pick_valid     (pick_valid)
  );

  // Array rows
  wire [127:0] row_picks;

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : row
      tile_row #(
        .KEYS (KEYS)
      ) u_row (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (sums_enable),
        .clear     (port_first),
        .dump      (port_dump),
        .digits    (array_digits[7*r+6:7*r]),
        .multiples (array_multiples),
        .select    (drain_rows[r]),
        .keys      (drain_keys),
        .pick      (row_picks[16*r+15:16*r])
      );
    end
  endgenerate

  // Merge the row picks
  // Only the selected row holds a nonzero pick.
  reg [15:0] drained;
  integer    index;

  always @(*) begin
    drained = 16'd0;
    for (index = 0; index < 8; index = index + 1)
      drained = drained | row_picks[16*index +: 16];
  end

  // Query scale banks
  wire [14:0] query_scale_pick;

  tile_qscale u_qscale (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (port_qs_we),
    .write_bank (port_qs_bank),
    .write_row  (port_qs_row),
    .write_data (port_qs_data),
    .read_bank  (drain_bank),
    .read_row   (drain_row),
    .pick       (query_scale_pick)
  );

  // Epilogue
  // The key scale needs no delay because ks_data for a step is sampled on
  // the edge that registers its row pick.
  tile_epilogue u_epilogue (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (pick_valid),
    .accumulator (drained),
    .query_scale (query_scale_pick),
    .key_scale   (port_key_scale),
    .score_valid (score_valid),
    .score_data  (score_data),
    .score_sat   (score_sat)
  );

endmodule
