// Query buffer loader

module qbuf_write (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          enable,

  input  wire          query_valid,
  output reg           query_ready,
  input  wire [511:0]  query_data,
  input  wire [15:0]   query_scale,

  input  wire [1:0]    buffer_free,
  output reg           load_done,
  output reg           load_buffer,

  output reg           sram_request,
  output reg           sram_write,
  output reg           sram_buffer,
  output reg           sram_side,
  output reg  [5:0]    sram_address,
  output wire [255:0]  sram_wdata,
  input  wire [1023:0] sram_rdata,

  output reg  [7:0]    scale_write,
  output reg           scale_bank,
  output reg  [2:0]    scale_row,
  output reg  [15:0]   scale_data
);

  reg        busy;
  reg [5:0]  word;
  reg [1:0]  phase;
  reg [5:0]  count;
  reg        buffer;
  reg [31:0] lane;

  // Work on the query while the rotation path holds it, and take it at the end
  // The query is not copied. Its source keeps it stable until query_ready.
  wire begin_query = enable && query_valid && !query_ready && !busy && buffer_free[buffer];
  wire last_step = busy && (word == 6'd63) && (phase == 2'd2);
  wire block_done = last_step && (count == 6'd63);

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= 6'd0;
      phase <= 2'd0;
      count <= 6'd0;
      buffer <= 1'b0;
      query_ready <= 1'b0;
    end else begin
      query_ready <= last_step;
      if (begin_query) begin
        busy <= 1'b1;
        word <= 6'd0;
        phase <= 2'd0;
      end else if (busy && phase == 2'd2) begin
        word <= word + 6'd1;
        phase <= 2'd0;
      end else if (busy) begin
        phase <= phase + 2'd1;
      end
      if (last_step) begin
        busy <= 1'b0;
        count <= count + 6'd1;
      end
      if (block_done) begin
        buffer <= !buffer;
      end
    end
  end

  // Signal a full buffer after its last write
  always @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 1'b0;
    end else begin
      load_done <= block_done;
    end
  end

  always @(posedge clk) begin
    if (block_done) begin
      load_buffer <= buffer;
    end
  end

  // Write the query scale into its tile and row
  always @(posedge clk) begin
    if (!rst_n) begin
      scale_write <= 8'd0;
    end else begin
      scale_write <= {7'd0, begin_query} << count[2:0];
    end
  end

  always @(posedge clk) begin
    if (begin_query) begin
      scale_bank <= buffer;
      scale_row <= count[5:3];
      scale_data <= query_scale;
      lane <= 32'd1 << {count[1:0], count[5:3]};
    end
  end

  // Read each word, merge it into a register, then write it back
  // The merge register sits between the read and the write, because the query
  // SRAMs stand on both sides of the column and a read-to-write path in one
  // cycle missed the clock by 190 ps after placement. A word takes 3 cycles.
  reg         read_done;
  reg [255:0] merged;

  always @(posedge clk) begin
    if (!rst_n) begin
      sram_request <= 1'b0;
      sram_write <= 1'b0;
      read_done <= 1'b0;
    end else begin
      sram_request <= busy && phase != 2'd1;
      sram_write <= busy && phase == 2'd2;
      read_done <= sram_request && !sram_write;
    end
  end

  always @(posedge clk) begin
    sram_buffer <= buffer;
    sram_side <= count[2];
    sram_address <= word;
  end

  // Merge the query into the word read back
  wire [255:0] read_word = sram_rdata[256*{sram_buffer, sram_side}+:256];
  wire [7:0]   dims = query_data[8*sram_address+:8];
  wire [255:0] merge_word;

  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_lane
      assign merge_word[4*k+3:4*k] = lane[k] ? dims[3:0] : read_word[4*k+3:4*k];
      assign merge_word[128+4*k+3:128+4*k] = lane[k] ? dims[7:4] : read_word[128+4*k+3:128+4*k];
    end
  endgenerate

  always @(posedge clk) begin
    if (read_done) begin
      merged <= merge_word;
    end
  end

  assign sram_wdata = merged;

endmodule
