// Exponent alignment
module align (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         vector_ready,
  input  wire [7:0]   vector_emax,
  output wire         vector_take,
  output wire         row_read,
  output wire [3:0]   row_index,
  input  wire [127:0] row_data,
  input  wire         blocked,
  input  wire         tail_valid,
  output wire         advance,
  output reg  [127:0] value,
  output reg          value_valid,
  output reg  [3:0]   value_index
);

  // row sequencer
  reg        busy;
  reg  [3:0] row;
  reg  [5:0] inflight;
  reg        active;
  reg  [7:0] token_emax;

  wire       last_read;
  wire       busy_next;
  wire [5:0] inflight_step;
  wire       gate_enable;
  wire       step_clk;

  // The whole path from here to the output beats moves on one step signal;
  // it idles when no row is in flight.
  assign advance = active & ~blocked;
  assign row_read = busy & advance;
  assign row_index = row;
  assign last_read = row_read & (row == 4'd15);
  assign vector_take = vector_ready & (~busy | last_read);
  assign busy_next = vector_take | (busy & ~last_read);

  // count rows between the row read and the output beats
  assign inflight_step = inflight + {5'd0, busy} - {5'd0, tail_valid};

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      row <= 4'd0;
      inflight <= 6'd0;
      active <= 1'b0;
    end else begin
      busy <= busy_next;
      if (vector_take)
        row <= 4'd0;
      else
        row <= row + {3'd0, row_read};
      if (advance)
        inflight <= inflight_step;
      if (advance)
        active <= busy_next | (inflight_step != 6'd0);
      else
        active <= busy_next | (inflight != 6'd0);
    end
  end

  always @(posedge clk) begin
    if (vector_take)
      token_emax <= vector_emax;
  end

  // gate the step clock
  assign gate_enable = advance | ~rst_n;

  clock_gate u_step_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(step_clk)
  );

  // first stage: shift distance per element
  reg  [7:0]  first_sign;
  reg  [55:0] first_fraction;
  reg  [31:0] first_shift;
  reg  [7:0]  first_zero;
  reg         first_valid;
  reg  [3:0]  first_index;

  wire [7:0]  sign;
  wire [55:0] fraction;
  wire [31:0] shift;
  wire [7:0]  zero;

  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : g_distance
      wire [7:0] exponent;
      wire [7:0] distance;
      assign exponent = row_data[16*l+14:16*l+7];
      assign distance = token_emax - exponent;
      assign sign[l] = row_data[16*l+15];
      assign fraction[7*l+6:7*l] = row_data[16*l+6:16*l];
      assign shift[4*l+3:4*l] = distance[3:0];
      assign zero[l] = (exponent == 8'd0) | (distance[7:4] != 4'd0);
    end
  endgenerate

  always @(posedge step_clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= busy;
  end

  always @(posedge step_clk) begin
    first_sign <= sign;
    first_fraction <= fraction;
    first_shift <= shift;
    first_zero <= zero;
    first_index <= row;
  end

  // second stage: shift, round half to even, apply the sign
  wire [127:0] aligned;

  generate
    for (l = 0; l < 8; l = l + 1) begin : g_round
      wire [30:0] wide;
      wire [14:0] magnitude;
      wire        round_bit;
      wire        sticky;
      wire        round_up;
      wire        negative;
      assign wide = {1'b1, first_fraction[7*l+6:7*l], 23'd0} >> first_shift[4*l+3:4*l];
      assign magnitude = first_zero[l] ? 15'd0 : wide[30:16];
      assign round_bit = wide[15] & ~first_zero[l];
      assign sticky = |wide[14:0];
      assign round_up = round_bit & (sticky | magnitude[0]);
      assign negative = first_sign[l] & ~first_zero[l];
      assign aligned[16*l+15:16*l] = ({1'b0, magnitude} ^ {16{negative}}) + {15'd0, round_up ^ negative};
    end
  endgenerate

  always @(posedge step_clk) begin
    if (!rst_n)
      value_valid <= 1'b0;
    else
      value_valid <= first_valid;
  end

  always @(posedge step_clk) begin
    value <= aligned;
    value_index <= first_index;
  end

endmodule
