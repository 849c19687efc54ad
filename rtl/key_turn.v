// Key corner turner

module key_turn (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [1:0]  slot_full,
  input  wire        start,
  output reg         ready,
  output reg  [1:0]  slot_release,

  output reg         read_even,
  output reg         read_odd,
  output reg  [6:0]  read_address,
  input  wire [63:0] rdata_even,
  input  wire [63:0] rdata_odd,

  output reg  [63:0] key_column
);

  reg         emitting;
  reg  [6:0]  emit_count;
  reg         emit_slot;
  reg         loading;
  reg  [3:0]  load_count;
  reg         load_slot;
  reg         next_slot;

  reg         shift_issued;
  reg         shift_odd_issued;
  reg         shift;
  reg         shift_odd;
  reg  [3:0]  shift_count;
  reg         direction;

  reg  [1023:0] grid;

  // Step the emission, one read per column
  wire        emit_continue = emitting && (emit_count != 7'd127);
  wire        emit_issue = start || emit_continue;
  wire [6:0]  emit_next = start ? 7'd0 : emit_count + 7'd1;
  wire        emit_slot_next = start ? load_slot : emit_slot;
  wire        emit_read = emit_issue && (emit_next[6:4] != 3'd7);
  wire [2:0]  emit_group = emit_next[6:4] + 3'd1;

  // Load the first group of the next block
  wire        load_start = !loading && !ready && slot_full[next_slot] && (emit_issue ? (emit_next == 7'd112) : 1'b1);
  wire        load_issue = load_start || loading;
  wire [3:0]  load_word = load_start ? 4'd0 : load_count;
  wire        load_slot_next = load_start ? next_slot : load_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      emit_count <= 7'd0;
      emit_slot <= 1'b0;
    end else begin
      emitting <= emit_issue;
      if (emit_issue) begin
        emit_count <= emit_next;
        emit_slot <= emit_slot_next;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_count <= 4'd0;
      load_slot <= 1'b0;
      next_slot <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        load_slot <= next_slot;
        next_slot <= !next_slot;
      end
      if (load_issue) begin
        load_count <= load_word + 4'd1;
      end
      if (load_issue && (load_word == 4'd15)) begin
        loading <= 1'b0;
        ready <= 1'b1;
      end else if (start) begin
        ready <= 1'b0;
      end
    end
  end

  // Drive the key memory read ports
  always @(posedge clk) begin
    if (!rst_n) begin
      read_even <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      read_even <= (emit_read && !emit_group[0]) || load_issue;
      read_odd <= emit_read && emit_group[0];
    end
  end

  always @(posedge clk) begin
    if (emit_read) begin
      read_address <= {emit_slot_next, emit_next[3:0], emit_group[2:1]};
    end else begin
      read_address <= {load_slot_next, load_word, 2'b00};
    end
  end

  // Release the slot when its last group starts to read
  // The refill writes key j's last beat no earlier than beat 4j+3 of the
  // block, at most a beat a cycle, so it lands after the read of key j.
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_release <= 2'b00;
    end else begin
      slot_release[0] <= emit_issue && (emit_next == 7'd96) && !emit_slot_next;
      slot_release[1] <= emit_issue && (emit_next == 7'd96) && emit_slot_next;
    end
  end

  // Shift two cycles after each read
  always @(posedge clk) begin
    if (!rst_n) begin
      shift_issued <= 1'b0;
      shift <= 1'b0;
    end else begin
      shift_issued <= emit_issue || load_issue;
      shift <= shift_issued;
    end
  end

  always @(posedge clk) begin
    shift_odd_issued <= emit_read && emit_group[0];
    shift_odd <= shift_odd_issued;
  end

  // Alternate the shift direction every group
  always @(posedge clk) begin
    if (!rst_n) begin
      shift_count <= 4'd0;
      direction <= 1'b0;
    end else if (shift) begin
      shift_count <= shift_count + 4'd1;
      if (shift_count == 4'd15) begin
        direction <= !direction;
      end
    end
  end

  // Gate the transposer clock while idle
  wire gated_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (shift),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  wire [63:0] word_in = shift_odd ? rdata_odd : rdata_even;
  wire [63:0] column_x;
  wire [63:0] column_y;
  wire [1023:0] grid_next;
  wire [63:0] column_flip = {8{8'hF0}} ^ {64{shift_count[0]}};

  // Shift rows in along one axis and columns out along the other
  // Every cell stores the inverse of what it takes in. The kit's flops have
  // only an inverted output, so the shift then needs no inverter per bit. A
  // nibble leaves inverted when its key and dim differ in parity, which the
  // output register undoes.
  genvar x;
  genvar y;
  generate
    for (x = 0; x < 16; x = x + 1) begin : g_row
      for (y = 0; y < 16; y = y + 1) begin : g_cell
        localparam integer CELL = 4 * (16 * x + y);
        wire [3:0] from_x;
        wire [3:0] from_y;
        if (x == 15) begin : g_edge_x
          assign from_x = word_in[4*y+3:4*y];
        end else begin : g_inner_x
          assign from_x = grid[CELL+67:CELL+64];
        end
        if (y == 15) begin : g_edge_y
          assign from_y = word_in[4*x+3:4*x];
        end else begin : g_inner_y
          assign from_y = grid[CELL+7:CELL+4];
        end
        assign grid_next[CELL+3:CELL] = ~(direction ? from_y : from_x);
      end
      assign column_x[4*x+3:4*x] = grid[4*x+3:4*x];
      assign column_y[4*x+3:4*x] = grid[64*x+3:64*x];
    end
  endgenerate

  always @(posedge gated_clk) begin
    grid <= grid_next;
    key_column <= (direction ? column_y : column_x) ^ column_flip;
  end

endmodule
