// Array tile row

module tile_row #(
  parameter KEYS = 16
) (
  input  wire                     clk,
  input  wire                     scan_en,
  input  wire                     enable,
  input  wire                     clear,
  input  wire                     dump,
  input  wire [6:0]               digits,
  input  wire [9*KEYS-1:0]        multiples,
  input  wire                     select,
  input  wire [KEYS-1:0]          keys,
  output reg  [15:0]              pick
);

  wire               sum_clock;
  wire               shadow_clock;
  wire [16*KEYS-1:0] totals;
  reg  [16*KEYS-1:0] shadow;

  // Gate the accumulator and shadow clocks
  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (dump),
    .scan_en (scan_en),
    .gclk    (shadow_clock)
  );

  // Multiply and accumulate, one key per element
  // The two partial products go into the low byte only. The high byte then
  // moves by at most one, so it is stepped up or down from the low carry
  // instead of sitting on the adder's carry chain.
  genvar k;
  generate
    for (k = 0; k < KEYS; k = k + 1) begin : element
      wire [3:0]  value;
      wire [4:0]  negated;
      wire [5:0]  plus;
      wire [5:0]  minus;
      wire [5:0]  low_part;
      wire [5:0]  high_part;
      wire [9:0]  low_sum;
      wire        up;
      wire        down;
      wire [15:0] total;
      reg  [7:0]  high_next;
      reg  [7:0]  below;
      reg         ones;
      reg         zeros;
      reg  [15:0] sum;
      integer     i;

      // Select the partial products
      assign value = multiples[9*k+3:9*k];
      assign negated = multiples[9*k+8:9*k+4];
      assign plus = {{2{value[3]}}, value};
      assign minus = {negated[4], negated};
      assign low_part = ({6{digits[0]}} & plus) | ({6{digits[1]}} & minus) | ({6{digits[2]}} & {negated, 1'b0});
      assign high_part = ({6{digits[3]}} & plus) | ({6{digits[4]}} & {value[3], value, 1'b0}) | ({6{digits[5]}} & minus) | ({6{digits[6]}} & {negated, 1'b0});

      // Add into the low byte
      // Inverting the sign bits adds 32 and 128 to the partial products, and
      // 96 makes the bias 256, so the two carry bits count the step of the
      // high byte from 0 (down) to 2 (up).
      assign low_sum = {2'd0, sum[7:0]} + {4'd0, ~low_part[5], low_part[4:0]} + {2'd0, ~high_part[5], high_part[4:0], 2'd0} + 10'd96;
      assign up = low_sum[9];
      assign down = ~low_sum[9] & ~low_sum[8];

      // Step the high byte
      always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
          below = (8'd1 << i) - 8'd1;
          ones = &(sum[15:8] | ~below);
          zeros = ~|(sum[15:8] & below);
          high_next[i] = sum[8+i] ^ ((up & ones) | (down & zeros));
        end
      end

      assign total = {high_next, low_sum[7:0]};
      assign totals[16*k+15:16*k] = total;

      // Restart after the last column of a block
      always @(posedge sum_clock) begin
        if (clear)
          sum <= 16'd0;
        else
          sum <= total;
      end
    end
  endgenerate

  // Copy finished sums on dump
  // The copy is taken from the adder outputs at the edge that adds the last
  // column before the dump, together with the restart of the sums.
  always @(posedge shadow_clock) begin
    shadow <= totals;
  end

  // Read one shadow sum per drain step
  // Unselected rows pick zero so that the tile can OR the rows together.
  wire [KEYS-1:0] lines;
  reg  [15:0]     selected;
  integer         j;

  assign lines = keys & {KEYS{select}};

  always @(*) begin
    selected = 16'd0;
    for (j = 0; j < KEYS; j = j + 1)
      selected = selected | (shadow[16*j +: 16] & {16{lines[j]}});
  end

  always @(posedge clk) begin
    pick <= selected;
  end

endmodule
