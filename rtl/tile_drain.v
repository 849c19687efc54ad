// Shadow drain sequencer

module tile_drain #(
  parameter KEYS = 16
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     start,
  input  wire                     start_bank,
  output wire [7:0]               rows,
  output wire [KEYS-1:0]          keys,
  output reg  [2:0]               row,
  output reg                      bank,
  output reg                      pick_valid
);

  localparam integer LAST_KEY = KEYS - 1;

  reg                    active;
  reg [$clog2(KEYS)-1:0] key;

  // Step through rows, then keys within a row
  // A new dump restarts the count, although the sender keeps dumps a full
  // drain apart.
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 3'd0;
      key <= {$clog2(KEYS){1'b0}};
    end else if (start) begin
      active <= 1'b1;
      row <= 3'd0;
      key <= {$clog2(KEYS){1'b0}};
    end else if (active) begin
      if (key == LAST_KEY[$clog2(KEYS)-1:0]) begin
        key <= {$clog2(KEYS){1'b0}};
        row <= row + 3'd1;
        if (row == 3'd7)
          active <= 1'b0;
      end else begin
        key <= key + 1'b1;
      end
    end
  end

  // Hold the query-scale bank of this drain
  always @(posedge clk) begin
    if (start)
      bank <= start_bank;
  end

  // Select the element being read
  assign rows = active ? 8'd1 << row : 8'd0;
  assign keys = {{(KEYS-1){1'b0}}, 1'b1} << key;

  // Mark the row picks valid
  always @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= active;
  end

endmodule
