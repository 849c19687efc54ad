// Cache-read stream into the key memories

module cache_rd (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         enable,

  input  wire         cache_rd_valid,
  output reg          cache_rd_ready,
  input  wire [127:0] cache_rd_data,
  input  wire [15:0]  cache_rd_scale,
  input  wire         cache_rd_last,

  input  wire [1:0]   slot_release,
  output reg  [1:0]   slot_full,
  input  wire [3:0]   bank_release,

  output wire         write_enable,
  output wire [6:0]   write_address,
  output wire [63:0]  write_even,
  output wire [63:0]  write_odd,

  output wire         scale_write,
  output wire [1:0]   scale_bank,
  output wire [15:0]  scale_data,

  output reg          framing_error
);

  reg         border_valid;
  reg [127:0] border_data;
  reg [15:0]  border_scale;
  reg         border_last;
  reg         border_fresh;
  reg [1:0]   port_beat;

  reg [5:0]   beat;
  reg [1:0]   block;
  reg [3:0]   bank_full;

  // Write while the slot and the key scale bank are free
  wire writable = !slot_full[block[0]] && !bank_full[block];
  wire take = border_valid && writable;
  wire block_done = take && (beat == 6'd63);

  // Work out the next state to set the ready flop
  wire [1:0] block_next = block + {1'b0, block_done};
  wire [1:0] slot_full_next = (slot_full & ~slot_release) | ({1'b0, block_done} << block[0]);
  wire [3:0] bank_full_next = (bank_full & ~bank_release) | ({3'b000, block_done} << block);
  wire       writable_next = !slot_full_next[block_next[0]] && !bank_full_next[block_next];
  wire       border_valid_next = cache_rd_ready ? cache_rd_valid : (border_valid && !take);

  // Capture the port beat at the boundary
  // Ready stays high only while the beat held next cycle can be written, so
  // the boundary register never has to be overwritten.
  always @(posedge clk) begin
    if (!rst_n) begin
      border_valid <= 1'b0;
      border_fresh <= 1'b0;
      cache_rd_ready <= 1'b0;
    end else begin
      border_valid <= border_valid_next;
      border_fresh <= cache_rd_ready;
      cache_rd_ready <= enable && !(border_valid_next && !writable_next);
    end
  end

  always @(posedge clk) begin
    if (cache_rd_ready) begin
      border_data <= cache_rd_data;
      border_scale <= cache_rd_scale;
      border_last <= cache_rd_last;
    end
  end

  // Count beats and key blocks
  always @(posedge clk) begin
    if (!rst_n) begin
      beat <= 6'd0;
      block <= 2'd0;
      slot_full <= 2'b00;
      bank_full <= 4'b0000;
    end else begin
      if (take) begin
        beat <= beat + 6'd1;
      end
      block <= block_next;
      slot_full <= slot_full_next;
      bank_full <= bank_full_next;
    end
  end

  // Flag a last that is not on the fourth beat
  // The check runs on the beat just transferred, with a count of its own,
  // because a beat can wait in the boundary register for its slot.
  wire border_new = border_fresh && border_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_beat <= 2'd0;
      framing_error <= 1'b0;
    end else begin
      port_beat <= port_beat + {1'b0, border_new};
      framing_error <= border_new && (border_last != (port_beat == 2'd3));
    end
  end

  // Write the beat into both key memories, its scale on beat 0
  assign write_enable = take;
  assign write_address = {block[0], beat};
  assign write_even = border_data[63:0];
  assign write_odd = border_data[127:64];
  assign scale_write = take && (beat[1:0] == 2'd0);
  assign scale_bank = block;
  assign scale_data = border_scale;

endmodule
