// Cache-write and query packer
module cache_wr (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         advance,
  input  wire [31:0]  level,
  input  wire         level_valid,
  input  wire [3:0]   level_index,
  input  wire [15:0]  level_scale,
  input  wire         level_query,
  output wire         blocked,
  output reg          cache_wr_valid,
  input  wire         cache_wr_ready,
  output reg  [127:0] cache_wr_data,
  output reg  [15:0]  cache_wr_scale,
  output reg          cache_wr_last,
  output reg          query_valid,
  input  wire         query_ready,
  output wire [511:0] query_data,
  output wire [15:0]  query_scale
);

  // Four beat registers take rows in order, four rows each. A key leaves
  // beat by beat; a query leaves whole once its last row is in.
  reg  [127:0] beat0;
  reg  [127:0] beat1;
  reg  [127:0] beat2;
  reg  [127:0] beat3;
  reg  [15:0]  scale0;
  reg  [15:0]  scale1;
  reg  [15:0]  scale2;
  reg  [15:0]  scale3;
  reg          query0;
  reg          query1;
  reg          query2;
  reg          query3;
  reg  [3:0]   beat_full;
  reg  [1:0]   send_beat;

  wire         row_take;
  wire [3:0]   row_beat;
  wire         beat_end;
  wire         query_accept;
  wire         send;
  wire [3:0]   sent;
  wire [3:0]   filled;
  wire         beat0_clk;
  wire         beat1_clk;
  wire         beat2_clk;
  wire         beat3_clk;
  wire         send_clk;

  assign row_take = advance & level_valid;
  assign row_beat[0] = row_take & (level_index[3:2] == 2'd0);
  assign row_beat[1] = row_take & (level_index[3:2] == 2'd1);
  assign row_beat[2] = row_take & (level_index[3:2] == 2'd2);
  assign row_beat[3] = row_take & (level_index[3:2] == 2'd3);
  assign beat_end = level_index[1:0] == 2'd3;
  assign filled = row_beat & {4{beat_end}};

  // A row may not enter a beat that still holds data. A waiting query is
  // freed in the cycle it is taken, so query_ready reaches the step signal
  // of the whole path and should come straight from a flop. A waiting key
  // beat is freed only after it moved to the output register.
  assign query_accept = query_valid & query_ready;
  assign blocked = level_valid & beat_full[level_index[3:2]] & ~query_accept;

  // fill beats
  clock_gate u_beat0_gate (
    .clk(clk),
    .enable(row_beat[0]),
    .scan_en(scan_en),
    .gclk(beat0_clk)
  );

  clock_gate u_beat1_gate (
    .clk(clk),
    .enable(row_beat[1]),
    .scan_en(scan_en),
    .gclk(beat1_clk)
  );

  clock_gate u_beat2_gate (
    .clk(clk),
    .enable(row_beat[2]),
    .scan_en(scan_en),
    .gclk(beat2_clk)
  );

  clock_gate u_beat3_gate (
    .clk(clk),
    .enable(row_beat[3]),
    .scan_en(scan_en),
    .gclk(beat3_clk)
  );

  always @(posedge beat0_clk) begin
    beat0 <= {level, beat0[127:32]};
    if (beat_end) begin
      scale0 <= level_scale;
      query0 <= level_query;
    end
  end

  always @(posedge beat1_clk) begin
    beat1 <= {level, beat1[127:32]};
    if (beat_end) begin
      scale1 <= level_scale;
      query1 <= level_query;
    end
  end

  always @(posedge beat2_clk) begin
    beat2 <= {level, beat2[127:32]};
    if (beat_end) begin
      scale2 <= level_scale;
      query2 <= level_query;
    end
  end

  always @(posedge beat3_clk) begin
    beat3 <= {level, beat3[127:32]};
    if (beat_end) begin
      scale3 <= level_scale;
      query3 <= level_query;
    end
  end

  // send key beats
  reg  [127:0] send_data;
  reg  [15:0]  send_scale;
  reg          send_full;
  reg          send_query;

  always @(*) begin
    case (send_beat)
      2'd0: begin
        send_data = beat0;
        send_scale = scale0;
      end
      2'd1: begin
        send_data = beat1;
        send_scale = scale1;
      end
      2'd2: begin
        send_data = beat2;
        send_scale = scale2;
      end
      default: begin
        send_data = beat3;
        send_scale = scale3;
      end
    endcase
  end

  always @(*) begin
    send_full = beat_full[send_beat];
    case (send_beat)
      2'd0: send_query = query0;
      2'd1: send_query = query1;
      2'd2: send_query = query2;
      default: send_query = query3;
    endcase
  end

  assign send = send_full & ~send_query & (~cache_wr_valid | cache_wr_ready);
  assign sent[0] = send & (send_beat == 2'd0);
  assign sent[1] = send & (send_beat == 2'd1);
  assign sent[2] = send & (send_beat == 2'd2);
  assign sent[3] = send & (send_beat == 2'd3);

  clock_gate u_send_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gclk(send_clk)
  );

  always @(posedge send_clk) begin
    cache_wr_data <= send_data;
    cache_wr_scale <= send_scale;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= 4'd0;
      send_beat <= 2'd0;
      cache_wr_valid <= 1'b0;
      cache_wr_last <= 1'b0;
      query_valid <= 1'b0;
    end else begin
      beat_full <= (beat_full & ~sent & ~{4{query_accept}}) | filled;
      send_beat <= send_beat + {1'b0, send};
      cache_wr_valid <= send | (cache_wr_valid & ~cache_wr_ready);
      if (send)
        cache_wr_last <= send_beat == 2'd3;
      query_valid <= (query_valid & ~query_ready) | (filled[3] & level_query);
    end
  end

  assign query_data = {beat3, beat2, beat1, beat0};
  assign query_scale = scale3;

endmodule
