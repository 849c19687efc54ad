// Streaming Walsh-Hadamard transform
module fwht (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         advance,
  input  wire [127:0] value,
  input  wire         value_valid,
  input  wire [3:0]   value_index,
  output wire [183:0] result,
  output wire         result_valid,
  output wire [3:0]   result_index
);

  // Row r carries elements 8r to 8r+7, one per lane. The four row-index bits
  // are transformed first by delay-line butterflies of span 8, 4, 2 and 1
  // rows, then the three lane-index bits within the row. Buses between
  // stages carry every lane sign-extended to 23 bits.
  wire [183:0] bus [0:7];
  wire [7:0]   bus_valid;
  wire [31:0]  bus_index;

  wire gate_enable;
  wire step_clk;

  assign gate_enable = advance | ~rst_n;

  clock_gate u_step_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(step_clk)
  );

  genvar s;
  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : g_input
      assign bus[0][23*l+22:23*l] = {{7{value[16*l+15]}}, value[16*l+15:16*l]};
    end
  endgenerate

  assign bus_valid[0] = value_valid;
  assign bus_index[3:0] = value_index;

  // butterflies across rows
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_rows
      localparam integer SPAN = 8 >> s;
      localparam integer WIDTH = 17 + s;
      localparam integer ROW = 8 * WIDTH;

      reg  [SPAN*ROW-1:0] line;
      reg  [ROW-1:0]      out;
      reg  [SPAN:0]       valid_line;
      reg  [4*SPAN+3:0]   index_line;

      wire              pair;
      wire [ROW-1:0]    head;
      wire [ROW-1:0]    line_in;
      wire [ROW-1:0]    out_next;

      // A row with the stage bit clear waits in the line. Its partner, SPAN
      // rows later, sends the sum on and leaves the difference in the line,
      // so rows keep their order and come out SPAN + 1 steps later.
      assign pair = bus_valid[s] & bus_index[4*s+3-s];

      // Line entries alternate between true and complemented values. The
      // flops have an inverting output only, so no inverter sits between them.
      assign head = line[SPAN*ROW-1:(SPAN-1)*ROW] ^ {ROW{SPAN % 2 == 0}};

      for (l = 0; l < 8; l = l + 1) begin : g_lane
        wire [WIDTH-1:0] x;
        wire [WIDTH-1:0] h;
        assign x = bus[s][23*l+WIDTH-1:23*l];
        assign h = head[WIDTH*l+WIDTH-1:WIDTH*l];
        assign out_next[WIDTH*l+WIDTH-1:WIDTH*l] = pair ? h + x : h;
        assign line_in[WIDTH*l+WIDTH-1:WIDTH*l] = pair ? h - x : x;
        assign bus[s+1][23*l+22:23*l] = {{(23-WIDTH){out[WIDTH*l+WIDTH-1]}}, out[WIDTH*l+WIDTH-1:WIDTH*l]};
      end

      if (SPAN > 1) begin : g_long
        always @(posedge step_clk) begin
          line <= {~line[(SPAN-1)*ROW-1:0], line_in};
        end
      end else begin : g_short
        always @(posedge step_clk) begin
          line <= line_in;
        end
      end

      always @(posedge step_clk) begin
        out <= out_next;
        index_line <= {index_line[4*SPAN-1:0], bus_index[4*s+3:4*s]};
      end

      always @(posedge step_clk) begin
        if (!rst_n)
          valid_line <= {(SPAN+1){1'b0}};
        else
          valid_line <= {valid_line[SPAN-1:0], bus_valid[s]};
      end

      assign bus_valid[s+1] = valid_line[SPAN];
      assign bus_index[4*s+7:4*s+4] = index_line[4*SPAN+3:4*SPAN];
    end
  endgenerate

  // butterflies across lanes
  generate
    for (s = 0; s < 3; s = s + 1) begin : g_lanes
      localparam integer WIDTH = 21 + s;
      localparam integer MASK = 1 << s;

      reg  [8*WIDTH-1:0] out;
      reg                valid;
      reg  [3:0]         index;
      wire [8*WIDTH-1:0] out_next;

      for (l = 0; l < 8; l = l + 1) begin : g_lane
        wire [WIDTH-1:0] own;
        wire [WIDTH-1:0] partner;
        assign own = bus[s+4][23*l+WIDTH-1:23*l];
        assign partner = bus[s+4][23*(l^MASK)+WIDTH-1:23*(l^MASK)];
        if ((l & MASK) == 0) begin : g_sum
          assign out_next[WIDTH*l+WIDTH-1:WIDTH*l] = own + partner;
        end else begin : g_difference
          assign out_next[WIDTH*l+WIDTH-1:WIDTH*l] = partner - own;
        end
        if (WIDTH < 23) begin : g_extend
          assign bus[s+5][23*l+22:23*l] = {{(23-WIDTH){out[WIDTH*l+WIDTH-1]}}, out[WIDTH*l+WIDTH-1:WIDTH*l]};
        end else begin : g_full
          assign bus[s+5][23*l+22:23*l] = out[WIDTH*l+WIDTH-1:WIDTH*l];
        end
      end

      always @(posedge step_clk) begin
        out <= out_next;
      end

      always @(posedge step_clk) begin
        index <= bus_index[4*s+19:4*s+16];
      end

      always @(posedge step_clk) begin
        if (!rst_n)
          valid <= 1'b0;
        else
          valid <= bus_valid[s+4];
      end

      assign bus_valid[s+5] = valid;
      assign bus_index[4*s+23:4*s+20] = index;
    end
  endgenerate

  assign result = bus[7];
  assign result_valid = bus_valid[7];
  assign result_index = bus_index[31:28];

endmodule
