// Score buffer and score stream

module score_out (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         tile_valid,
  input  wire [127:0] tile_scores,
  input  wire         dump,
  input  wire         dump_last,

  output reg          block_read,
  output reg          qblock_drained,

  output reg          score_valid,
  input  wire         score_ready,
  output reg  [127:0] score_data,
  output reg          score_last,

  output reg  [1:0]   sram_ce,
  output reg  [1:0]   sram_we,
  output reg  [6:0]   address_even,
  output reg  [6:0]   address_odd,
  output reg  [63:0]  wdata_left,
  output reg  [63:0]  wdata_right,
  input  wire [63:0]  rdata_left_even,
  input  wire [63:0]  rdata_left_odd,
  input  wire [63:0]  rdata_right_even,
  input  wire [63:0]  rdata_right_odd
);

  reg [8:0] write_pointer;
  reg [8:0] read_pointer;
  reg       out_odd;
  reg [1:0] place_last;
  reg       dump_place;
  reg [1:0] pending;
  reg [1:0] held;
  reg [1:0] pending_last;
  reg [1:0] held_last;

  // Note whether each place holds the last block of a query block
  always @(posedge clk) begin
    if (!rst_n) begin
      place_last <= 2'b00;
      dump_place <= 1'b0;
    end else if (dump) begin
      place_last[dump_place] <= dump_last;
      dump_place <= !dump_place;
    end
  end

  // Move the next beat from its SRAM output into the output register
  // Each SRAM output holds its last read, so the two outputs work as a
  // two-entry queue in front of the output register.
  wire out_ready = held[out_odd];
  wire load = out_ready && (!score_valid || score_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_last <= 1'b0;
      out_odd <= 1'b0;
    end else begin
      if (load) begin
        score_valid <= 1'b1;
        score_last <= held_last[out_odd];
        out_odd <= !out_odd;
      end else if (score_ready) begin
        score_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (load) begin
      score_data <= out_odd ? {rdata_right_odd, rdata_left_odd} : {rdata_right_even, rdata_left_even};
    end
  end

  // Read a beat once written, when its SRAM output is free and not written now
  // score_ready reaches this issue logic, so that the SRAM output emptied by a
  // beat leaving for the output register is refilled in the same cycle.
  wire       write_odd = write_pointer[0];
  wire       read_odd = read_pointer[0];
  wire       readable = (read_pointer != write_pointer);
  wire       collide = tile_valid && (write_odd == read_odd);
  wire       output_free = !pending[read_odd] && (!held[read_odd] || (load && (out_odd == read_odd)));
  wire       issue = readable && output_free && !collide;
  wire       issue_last = (read_pointer[6:0] == 7'd127);
  wire [1:0] issue_bit = {1'b0, issue} << read_odd;
  wire [1:0] load_bit = {1'b0, load} << out_odd;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      pending <= 2'b00;
      held <= 2'b00;
    end else begin
      if (tile_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      pending <= issue_bit;
      held <= pending | (held & ~load_bit);
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      pending_last[read_odd] <= issue_last && place_last[read_pointer[7]];
    end
    if (pending[0]) begin
      held_last[0] <= pending_last[0];
    end
    if (pending[1]) begin
      held_last[1] <= pending_last[1];
    end
  end

  // Drive the SRAM pins, writes first
  always @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 2'b00;
      sram_we <= 2'b00;
    end else begin
      sram_ce[0] <= (tile_valid && !write_odd) || (issue && !read_odd);
      sram_ce[1] <= (tile_valid && write_odd) || (issue && read_odd);
      sram_we[0] <= tile_valid && !write_odd;
      sram_we[1] <= tile_valid && write_odd;
    end
  end

  always @(posedge clk) begin
    if (tile_valid && !write_odd) begin
      address_even <= {write_pointer[7], write_pointer[6:1]};
    end else begin
      address_even <= {read_pointer[7], read_pointer[6:1]};
    end
    if (tile_valid && write_odd) begin
      address_odd <= {write_pointer[7], write_pointer[6:1]};
    end else begin
      address_odd <= {read_pointer[7], read_pointer[6:1]};
    end
    if (tile_valid) begin
      wdata_left <= tile_scores[63:0];
      wdata_right <= tile_scores[127:64];
    end
  end

  // Report progress for the dump rule and the buffer release
  always @(posedge clk) begin
    if (!rst_n) begin
      block_read <= 1'b0;
      qblock_drained <= 1'b0;
    end else begin
      block_read <= issue && issue_last;
      qblock_drained <= tile_valid && (write_pointer[6:0] == 7'd127) && place_last[write_pointer[7]];
    end
  end

endmodule
