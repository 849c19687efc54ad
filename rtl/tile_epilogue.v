// Score epilogue

module tile_epilogue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        valid,
  input  wire [15:0] accumulator,
  input  wire [14:0] query_scale,
  input  wire [14:0] key_scale,
  output reg         score_valid,
  output reg  [15:0] score_data,
  output reg         score_sat
);

  // Stage 1: magnitude, significand product and exponent sum
  wire [7:0]  query_exponent;
  wire [7:0]  key_exponent;
  wire        negative;
  wire [15:0] magnitude;
  wire        zero;

  assign query_exponent = query_scale[14:7];
  assign key_exponent = key_scale[14:7];
  assign negative = accumulator[15];
  assign magnitude = negative ? 16'd0 - accumulator : accumulator;
  assign zero = accumulator == 16'd0 || query_exponent == 8'd0 || key_exponent == 8'd0;

  reg        mag_valid;
  reg [15:0] mag_value;
  reg        mag_sign;
  reg        mag_zero;
  reg [15:0] mag_sig;
  reg [8:0]  mag_exp;

  always @(posedge clk) begin
    if (!rst_n)
      mag_valid <= 1'b0;
    else
      mag_valid <= valid;
  end

  always @(posedge clk) begin
    mag_value <= magnitude;
    mag_sign <= negative;
    mag_zero <= zero;
    mag_sig <= {1'b1, query_scale[6:0]} * {1'b1, key_scale[6:0]};
    mag_exp <= query_exponent + key_exponent;
  end

  // Stage 2: normalize the magnitude and the significand product
  // Both multiplier operands then carry their leading one in bit 15, so the
  // full product needs at most a one-bit shift.
  wire        shift8;
  wire        shift4;
  wire        shift2;
  wire        shift1;
  wire [15:0] step8;
  wire [15:0] step4;
  wire [15:0] step2;
  wire [15:0] step1;
  wire        sig_shift;

  assign shift8 = ~|mag_value[15:8];
  assign step8 = shift8 ? {mag_value[7:0], 8'd0} : mag_value;
  assign shift4 = ~|step8[15:12];
  assign step4 = shift4 ? {step8[11:0], 4'd0} : step8;
  assign shift2 = ~|step4[15:14];
  assign step2 = shift2 ? {step4[13:0], 2'd0} : step4;
  assign shift1 = ~step2[15];
  assign step1 = shift1 ? {step2[14:0], 1'b0} : step2;
  assign sig_shift = ~mag_sig[15];

  reg        norm_valid;
  reg [15:0] norm_value;
  reg [15:0] norm_sig;
  reg [3:0]  norm_count;
  reg        norm_sig_shift;
  reg [8:0]  norm_exp;
  reg        norm_sign;
  reg        norm_zero;

  always @(posedge clk) begin
    if (!rst_n)
      norm_valid <= 1'b0;
    else
      norm_valid <= mag_valid;
  end

  always @(posedge clk) begin
    norm_value <= step1;
    norm_sig <= sig_shift ? {mag_sig[14:0], 1'b0} : mag_sig;
    norm_count <= {shift8, shift4, shift2, shift1};
    norm_sig_shift <= sig_shift;
    norm_exp <= mag_exp;
    norm_sign <= mag_sign;
    norm_zero <= mag_zero;
  end

  // Stage 3: partial products and the biased exponent
  // The exponent assumes a product leading one in bit 30. The constant 111
  // folds the two scale offsets of 134, the BF16 bias and that position.
  reg        part_valid;
  reg [23:0] part_low;
  reg [23:0] part_high;
  reg [9:0]  part_exp;
  reg        part_sign;
  reg        part_zero;

  always @(posedge clk) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= norm_valid;
  end

  always @(posedge clk) begin
    part_low <= norm_value[7:0] * norm_sig;
    part_high <= norm_value[15:8] * norm_sig;
    part_exp <= {1'b0, norm_exp} - {6'd0, norm_count} - {9'd0, norm_sig_shift} - 10'd111;
    part_sign <= norm_sign;
    part_zero <= norm_zero;
  end

  // Stage 4: full product, rounding to 24 and then to 8 significant bits
  // The rounding to 8 bits sees the result of the rounding to 24 bits: a
  // carry out of the low bits can make a guard bit with nothing below it,
  // which is then a tie.
  wire [31:0] product;
  wire        top;
  wire [31:0] aligned;
  wire [7:0]  mantissa;
  wire        guard;
  wire        middle_all;
  wire        middle_any;
  wire        wide_up;
  wire        round_up;

  assign product = {part_high, 8'd0} + {8'd0, part_low};
  assign top = product[31];
  assign aligned = top ? product : {product[30:0], 1'b0};
  assign mantissa = aligned[31:24];
  assign guard = aligned[23];
  assign middle_all = &aligned[22:8];
  assign middle_any = |aligned[22:8];
  assign wide_up = aligned[7] & (aligned[8] | (|aligned[6:0]));
  assign round_up = wide_up && middle_all ? guard | mantissa[0] : guard & (middle_any | wide_up | mantissa[0]);

  reg       round_valid;
  reg [6:0] round_mant;
  reg       round_inc;
  reg       round_carry;
  reg [9:0] round_exp;
  reg       round_sign;
  reg       round_zero;

  always @(posedge clk) begin
    if (!rst_n)
      round_valid <= 1'b0;
    else
      round_valid <= part_valid;
  end

  always @(posedge clk) begin
    round_mant <= mantissa[6:0];
    round_inc <= round_up;
    round_carry <= round_up & (&mantissa);
    round_exp <= part_exp + {9'd0, top};
    round_sign <= part_sign;
    round_zero <= part_zero;
  end

  // Stage 5: range checks and the BF16 score
  wire [9:0] exponent;
  wire [6:0] rounded;
  wire       overflow;
  wire       underflow;

  assign exponent = round_exp + {9'd0, round_carry};
  assign rounded = round_mant + {6'd0, round_inc};
  assign overflow = ~exponent[9] & (exponent[8] | (&exponent[7:0]));
  assign underflow = exponent[9] | ~|exponent;

  always @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_sat <= 1'b0;
    end else begin
      score_valid <= round_valid;
      score_sat <= round_valid & ~round_zero & overflow;
    end
  end

  always @(posedge clk) begin
    if (round_zero || underflow)
      score_data <= 16'h0000;
    else if (overflow)
      score_data <= {round_sign, 15'h7F7F};
    else
      score_data <= {round_sign, exponent[7:0], rounded};
  end

endmodule
