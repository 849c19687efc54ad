// INT4 quantizer and token scale
module quant (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         advance,
  input  wire         token_push,
  input  wire [7:0]   token_emax,
  input  wire         token_nonfinite,
  input  wire         token_query,
  input  wire [183:0] result,
  input  wire         result_valid,
  input  wire [3:0]   result_index,
  output reg  [31:0]  level,
  output reg          level_valid,
  output reg  [3:0]   level_index,
  output reg  [15:0]  level_scale,
  output reg          level_query,
  output reg          event_nonfinite,
  output reg          event_scale_sat,
  output reg          event_scale_flush
);

  // The thresholds of a vector are ready 22 steps after its first row
  // arrives: the last row follows 15 steps later, the largest magnitude
  // takes two steps and the scale five. Every row waits that long in the
  // delay line. The token scale is ready two steps after the thresholds and
  // holds until the next vector's replaces it, from the fourth output row of
  // the vector to its last, where the output beats pick it up.
  localparam integer DELAY = 22;
  localparam integer ROW = 188;

  wire gate_enable;
  wire step_clk;

  assign gate_enable = advance | ~rst_n;

  clock_gate u_step_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(step_clk)
  );

  // hold token data until its scale is computed
  reg  [39:0] token_store;
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [9:0]  token_head;
  wire        token_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, token_push};
      read_pointer <= read_pointer + {1'b0, token_pop};
    end
  end

  always @(posedge clk) begin
    if (token_push & (write_pointer == 2'd0))
      token_store[9:0] <= {token_query, token_nonfinite, token_emax};
    if (token_push & (write_pointer == 2'd1))
      token_store[19:10] <= {token_query, token_nonfinite, token_emax};
    if (token_push & (write_pointer == 2'd2))
      token_store[29:20] <= {token_query, token_nonfinite, token_emax};
    if (token_push & (write_pointer == 2'd3))
      token_store[39:30] <= {token_query, token_nonfinite, token_emax};
  end

  always @(*) begin
    case (read_pointer)
      2'd0: token_head = token_store[9:0];
      2'd1: token_head = token_store[19:10];
      2'd2: token_head = token_store[29:20];
      default: token_head = token_store[39:30];
    endcase
  end

  // Magnitudes are handled as keys 2|y| - sign: the one's complement of y
  // with the sign appended. No negation is needed, and |y| = (key + 1) / 2.
  wire [183:0] key;

  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : g_key
      assign key[23*l+22:23*l] = {result[23*l+21:23*l] ^ {22{result[23*l+22]}}, result[23*l+22]};
    end
  endgenerate

  // Delay every row. Stages alternate between true and complemented keys
  // because the flops have an inverting output only.
  reg  [DELAY*ROW-1:0] line;
  reg  [DELAY-1:0]     line_valid;
  wire [ROW-1:0]       tap;

  always @(posedge step_clk) begin
    line <= {~line[(DELAY-1)*ROW-1:0], result_index, key};
  end

  always @(posedge step_clk) begin
    if (!rst_n)
      line_valid <= {DELAY{1'b0}};
    else
      line_valid <= {line_valid[DELAY-2:0], result_valid};
  end

  assign tap = line[DELAY*ROW-1:(DELAY-1)*ROW] ^ {ROW{DELAY % 2 == 0}};

  // largest key of each row, then of the vector
  function automatic [22:0] largest4;
    input [22:0] a;
    input [22:0] b;
    input [22:0] c;
    input [22:0] d;
    reg ab;
    reg ac;
    reg ad;
    reg bc;
    reg bd;
    reg cd;
    begin
      ab = a >= b;
      ac = a >= c;
      ad = a >= d;
      bc = b >= c;
      bd = b >= d;
      cd = c >= d;
      if (ab & ac & ad)
        largest4 = a;
      else if (bc & bd)
        largest4 = b;
      else if (cd)
        largest4 = c;
      else
        largest4 = d;
    end
  endfunction

  reg  [45:0] row_max;
  reg         row_valid;
  reg         row_first;
  reg         row_last;
  reg  [22:0] vector_max;
  reg  [21:0] amax;
  reg         go_scale;
  wire [45:0] row_max_next;
  wire [22:0] running;
  wire [21:0] running_amax;
  wire [21:0] row_amax0;
  wire [21:0] row_amax1;
  wire        keep_running;
  wire        take_row0;

  assign row_max_next[22:0] = largest4(key[22:0], key[45:23], key[68:46], key[91:69]);
  assign row_max_next[45:23] = largest4(key[114:92], key[137:115], key[160:138], key[183:161]);

  always @(posedge step_clk) begin
    row_max <= row_max_next;
    row_first <= result_index == 4'd0;
    row_last <= result_index == 4'd15;
  end

  // Keep the largest key and its magnitude (key + 1) / 2 side by side, so
  // that the increment runs beside the comparison.
  assign running = row_first ? 23'd0 : vector_max;
  assign running_amax = row_first ? 22'd0 : amax;
  assign row_amax0 = row_max[22:1] + {21'd0, row_max[0]};
  assign row_amax1 = row_max[45:24] + {21'd0, row_max[23]};
  assign keep_running = (running >= row_max[22:0]) & (running >= row_max[45:23]);
  assign take_row0 = row_max[22:0] >= row_max[45:23];

  always @(posedge step_clk) begin
    if (row_valid) begin
      if (keep_running) begin
        vector_max <= running;
        amax <= running_amax;
      end else if (take_row0) begin
        vector_max <= row_max[22:0];
        amax <= row_amax0;
      end else begin
        vector_max <= row_max[45:23];
        amax <= row_amax1;
      end
    end
  end

  assign token_pop = advance & go_scale;

  // Normalize the largest magnitude. A nonzero vector has an element of
  // magnitude at least 2^14 after alignment, and the transform keeps the
  // largest output at or above it, so at most seven leading zeros remain.
  reg  [2:0]  amax_zeros;

  always @(*) begin
    casez (amax[21:15])
      7'b1??????: amax_zeros = 3'd0;
      7'b01?????: amax_zeros = 3'd1;
      7'b001????: amax_zeros = 3'd2;
      7'b0001???: amax_zeros = 3'd3;
      7'b00001??: amax_zeros = 3'd4;
      7'b000001?: amax_zeros = 3'd5;
      7'b0000001: amax_zeros = 3'd6;
      default: amax_zeros = 3'd7;
    endcase
  end

  // Divide by seven: floor(A / 7) = floor((A + 1) * 0x249249 / 2^24) for
  // every A below 2^22, where 0x249249 = 9 * 65 * 4097, one factor a step.
  // The remainder is zero exactly when A + Q is a multiple of eight.
  wire [25:0] amax_nine;
  reg  [25:0] nine;
  reg  [2:0]  nine_zeros;
  reg         nine_zero;
  reg  [9:0]  nine_token;
  reg         go_multiply;

  // multiply before the shift, so that both run beside the zero count
  assign amax_nine = {4'd0, amax} + {1'd0, amax, 3'd0};

  always @(posedge step_clk) begin
    nine <= amax_nine << amax_zeros;
    nine_zeros <= amax_zeros;
    nine_zero <= amax[21:14] == 8'd0;
    nine_token <= token_head;
  end

  reg  [31:0] partial;
  reg  [2:0]  partial_zeros;
  reg         partial_zero;
  reg  [9:0]  partial_token;
  reg         go_quotient;
  wire [43:0] product;

  always @(posedge step_clk) begin
    partial <= {6'd0, nine} + {nine, 6'd0};
    partial_zeros <= nine_zeros;
    partial_zero <= nine_zero;
    partial_token <= nine_token;
  end

  assign product = {12'd0, partial} + {partial, 12'd0} + 44'h249249;

  reg  [19:0] quotient;
  reg  [2:0]  dividend_low;
  reg  [2:0]  quotient_zeros;
  reg         quotient_zero;
  reg  [9:0]  quotient_token;
  reg         go_round;

  always @(posedge step_clk) begin
    quotient <= product[43:24];
    dividend_low <= partial[2:0];
    quotient_zeros <= partial_zeros;
    quotient_zero <= partial_zero;
    quotient_token <= partial_token;
  end

  // round the quotient to eight bits, ties to even
  wire [2:0]  remainder_check;
  wire        inexact;
  wire        top_bit;
  wire [7:0]  truncated;
  wire        round_bit;
  wire        sticky;
  wire [8:0]  rounded;
  wire [7:0]  step_mantissa;
  wire [3:0]  step_exponent;

  assign remainder_check = dividend_low + quotient[2:0];
  assign inexact = remainder_check != 3'd0;
  assign top_bit = quotient[19];
  assign truncated = top_bit ? quotient[19:12] : quotient[18:11];
  assign round_bit = top_bit ? quotient[11] : quotient[10];
  assign sticky = inexact | (top_bit ? (quotient[10:0] != 11'd0) : (quotient[9:0] != 10'd0));
  assign rounded = {1'b0, truncated} + {8'd0, round_bit & (sticky | truncated[0])};
  assign step_mantissa = rounded[8] ? 8'd128 : rounded[7:0];
  assign step_exponent = 4'd11 + {3'd0, top_bit} + {3'd0, rounded[8]} - {1'b0, quotient_zeros};

  reg  [7:0]  mantissa;
  reg  [3:0]  exponent;
  reg         mantissa_zero;
  reg  [9:0]  mantissa_token;
  reg         go_threshold;

  always @(posedge step_clk) begin
    mantissa <= step_mantissa;
    exponent <= step_exponent;
    mantissa_zero <= quotient_zero;
    mantissa_token <= quotient_token;
  end

  // The step is s = M * 2^E with E from 4 to 12. Level k is passed when
  // 2|y| > (2k - 1) * s for odd k and 2|y| >= (2k - 1) * s for even k, so
  // that ties go to the even level. Both become 2|y| > C_k, with
  // C_k = (2k - 1) * s - 1 for even k, built as ((2k - 1) * M - 1) * 2^E
  // with ones in the low E bits.
  wire [11:0] multiple1;
  wire [11:0] multiple2;
  wire [11:0] multiple3;
  wire [11:0] multiple4;
  wire [11:0] multiple5;
  wire [11:0] multiple6;
  wire [11:0] multiple7;
  wire [23:0] low_ones;

  assign multiple1 = {4'd0, mantissa};
  assign multiple2 = {4'd0, mantissa} + {3'd0, mantissa, 1'b0} - 12'd1;
  assign multiple3 = {4'd0, mantissa} + {2'd0, mantissa, 2'd0};
  assign multiple4 = {1'd0, mantissa, 3'd0} - {4'd0, mantissa} - 12'd1;
  assign multiple5 = {1'd0, mantissa, 3'd0} + {4'd0, mantissa};
  assign multiple6 = {1'd0, mantissa, 3'd0} + {3'd0, mantissa, 1'b0} + {4'd0, mantissa} - 12'd1;
  assign multiple7 = {1'd0, mantissa, 3'd0} + {2'd0, mantissa, 2'd0} + {4'd0, mantissa};
  assign low_ones = ~(24'hFFFFFF << exponent);

  reg  [167:0] threshold;
  reg          silent;

  always @(posedge step_clk) begin
    if (go_threshold) begin
      threshold[23:0] <= {12'd0, multiple1} << exponent;
      threshold[47:24] <= ({12'd0, multiple2} << exponent) | low_ones;
      threshold[71:48] <= {12'd0, multiple3} << exponent;
      threshold[95:72] <= ({12'd0, multiple4} << exponent) | low_ones;
      threshold[119:96] <= {12'd0, multiple5} << exponent;
      threshold[143:120] <= ({12'd0, multiple6} << exponent) | low_ones;
      threshold[167:144] <= {12'd0, multiple7} << exponent;
      silent <= mantissa_zero | mantissa_token[8];
    end
  end

  // token scale: s * sqrt(2) * 2^(emax - 145), with sqrt(2) as 46341 / 2^15
  wire [23:0] scaled;

  assign scaled = {16'd0, mantissa} + {14'd0, mantissa, 2'd0} + {8'd0, mantissa, 8'd0} + {6'd0, mantissa, 10'd0} +
                  {4'd0, mantissa, 12'd0} + {3'd0, mantissa, 13'd0} + {1'd0, mantissa, 15'd0};

  reg  [23:0] product_scale;
  reg  [3:0]  product_exponent;
  reg         product_zero;
  reg  [9:0]  product_token;
  reg         go_pack;

  always @(posedge step_clk) begin
    product_scale <= scaled;
    product_exponent <= exponent;
    product_zero <= mantissa_zero;
    product_token <= mantissa_token;
  end

  // round the product to eight bits and sum the biased exponent
  wire        scale_top;
  wire [7:0]  scale_truncated;
  wire        scale_round;
  wire        scale_sticky;
  wire [8:0]  scale_rounded;
  wire [8:0]  biased_sum;

  assign scale_top = product_scale[23];
  assign scale_truncated = scale_top ? product_scale[23:16] : product_scale[22:15];
  assign scale_round = scale_top ? product_scale[15] : product_scale[14];
  assign scale_sticky = scale_top ? (product_scale[14:0] != 15'd0) : (product_scale[13:0] != 14'd0);
  assign scale_rounded = {1'b0, scale_truncated} + {8'd0, scale_round & (scale_sticky | scale_truncated[0])};
  assign biased_sum = 9'd15 + {8'd0, scale_top} + {8'd0, scale_rounded[8]} + {5'd0, product_exponent} + {1'b0, product_token[7:0]};

  reg  [6:0]  pack_fraction;
  reg  [8:0]  pack_sum;
  reg         pack_zero;
  reg         pack_nonfinite;
  reg         pack_query;
  reg         go_level;

  always @(posedge step_clk) begin
    pack_fraction <= scale_rounded[8] ? 7'd0 : scale_rounded[6:0];
    pack_sum <= biased_sum;
    pack_zero <= product_zero | product_token[8];
    pack_nonfinite <= product_token[8];
    pack_query <= product_token[9];
  end

  // The biased exponent is pack_sum - 26: saturate at 255 and above, flush
  // at zero and below.
  wire        saturate;
  wire        flush;
  wire [8:0]  biased;

  assign biased = pack_sum - 9'd26;
  assign saturate = pack_sum >= 9'd281;
  assign flush = pack_sum <= 9'd26;

  always @(posedge step_clk) begin
    if (go_level) begin
      level_query <= pack_query;
      if (pack_zero)
        level_scale <= 16'h0000;
      else if (saturate)
        level_scale <= 16'h7F7F;
      else if (flush)
        level_scale <= 16'h0000;
      else
        level_scale <= {1'b0, biased[7:0], pack_fraction};
    end
  end

  always @(posedge step_clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      go_scale <= 1'b0;
      go_multiply <= 1'b0;
      go_quotient <= 1'b0;
      go_round <= 1'b0;
      go_threshold <= 1'b0;
      go_pack <= 1'b0;
      go_level <= 1'b0;
    end else begin
      row_valid <= result_valid;
      go_scale <= row_valid & row_last;
      go_multiply <= go_scale;
      go_quotient <= go_multiply;
      go_round <= go_quotient;
      go_threshold <= go_round;
      go_pack <= go_threshold;
      go_level <= go_pack;
    end
  end

  // report token events once
  always @(posedge clk) begin
    if (!rst_n) begin
      event_nonfinite <= 1'b0;
      event_scale_sat <= 1'b0;
      event_scale_flush <= 1'b0;
    end else begin
      event_nonfinite <= advance & go_level & pack_nonfinite;
      event_scale_sat <= advance & go_level & ~pack_zero & saturate;
      event_scale_flush <= advance & go_level & ~pack_zero & flush;
    end
  end

  // count the levels passed
  wire [31:0] level_next;

  generate
    for (l = 0; l < 8; l = l + 1) begin : g_level
      wire [22:0] magnitude_key;
      wire        negative;
      wire [6:0]  pass;
      wire [2:0]  magnitude;
      wire [3:0]  signed_level;
      genvar k;
      assign magnitude_key = tap[23*l+22:23*l];
      assign negative = magnitude_key[0];
      for (k = 0; k < 7; k = k + 1) begin : g_compare
        wire [24:0] margin;
        assign margin = {2'b00, magnitude_key} + {1'b0, ~threshold[24*k+23:24*k]} + {24'd0, negative};
        assign pass[k] = margin[24];
      end
      assign magnitude[2] = pass[3];
      assign magnitude[1] = pass[5] | (pass[1] & ~pass[3]);
      assign magnitude[0] = pass[6] | (pass[4] & ~pass[5]) | (pass[2] & ~pass[3]) | (pass[0] & ~pass[1]);
      assign signed_level = ({1'b0, magnitude} ^ {4{negative}}) + {3'd0, negative};
      assign level_next[4*l+3:4*l] = silent ? 4'd0 : signed_level;
    end
  endgenerate

  always @(posedge step_clk) begin
    level <= level_next;
    level_index <= tap[187:184];
  end

  always @(posedge step_clk) begin
    if (!rst_n)
      level_valid <= 1'b0;
    else
      level_valid <= line_valid[DELAY-1];
  end

endmodule
