// Block schedule

module sched (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire [15:0] key_blocks,

  input  wire        load_done,
  input  wire        load_buffer,
  output wire [1:0]  buffer_free,
  input  wire        qblock_drained,

  input  wire        keys_ready,
  output wire        start,

  input  wire        block_read,

  output reg         read_enable,
  output reg         read_buffer,
  output reg  [5:0]  read_address,

  output reg         fetch_half,
  output reg         fetch_buffer,

  output reg         column_valid,
  output reg         column_first,
  output reg         column_dump,
  output reg         column_qbank,
  output reg         dump_last
);

  reg        running;
  reg [6:0]  position;
  reg        dump_owed;
  reg        owed_qbank;
  reg        owed_last;
  reg [1:0]  credit;
  reg        qblock_open;
  reg [15:0] blocks_left;
  reg        next_buffer;
  reg        current_buffer;
  reg [1:0]  buffer_ready;
  reg [1:0]  buffer_busy;
  reg        drain_buffer;

  reg        dump_issued;
  reg        issued_qbank;
  reg        issued_last;

  reg        address_valid;
  reg        address_first;
  reg        address_dump;
  reg        address_qbank;
  reg        address_last;
  reg        address_half;

  // Decide the next block boundary
  wire        block_end = !running || (position == 7'd127);
  wire        new_qblock = !qblock_open;
  wire        commit_buffer = new_qblock ? next_buffer : current_buffer;
  wire        queries_ready = !new_qblock || buffer_ready[next_buffer];
  wire        dump_allowed = (credit != 2'd0);
  wire        block_ready = enable && keys_ready && queries_ready && block_end;
  wire        commit = block_ready && (!dump_owed || dump_allowed);
  wire        lone_dump = enable && block_end && dump_owed && dump_allowed && !block_ready;
  wire        dump_now = (commit && dump_owed) || lone_dump;
  wire [15:0] left_base = new_qblock ? key_blocks : blocks_left;
  wire [15:0] left_after = left_base - 16'd1;
  wire        commit_last = (left_after == 16'd0);
  wire        column_next = running && (position != 7'd127);

  assign start = commit;
  assign buffer_free = ~(buffer_ready | buffer_busy);

  // Track the running block
  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= 7'd0;
    end else if (commit) begin
      running <= 1'b1;
      position <= 7'd0;
    end else if (column_next) begin
      position <= position + 7'd1;
    end else begin
      running <= 1'b0;
    end
  end

  // Track the sums that still owe a dump
  always @(posedge clk) begin
    if (!rst_n) begin
      dump_owed <= 1'b0;
    end else if (commit) begin
      dump_owed <= 1'b1;
    end else if (lone_dump) begin
      dump_owed <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (commit) begin
      owed_qbank <= commit_buffer;
      owed_last <= commit_last;
    end
  end

  // Count score places free for a dump
  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'd2;
    end else if (dump_now && !block_read) begin
      credit <= credit - 2'd1;
    end else if (block_read && !dump_now) begin
      credit <= credit + 2'd1;
    end
  end

  // Count key blocks of the query block
  always @(posedge clk) begin
    if (!rst_n) begin
      qblock_open <= 1'b0;
      next_buffer <= 1'b0;
      current_buffer <= 1'b0;
    end else if (commit) begin
      qblock_open <= !commit_last;
      current_buffer <= commit_buffer;
      if (new_qblock) begin
        next_buffer <= !next_buffer;
      end
    end
  end

  always @(posedge clk) begin
    if (commit) begin
      blocks_left <= left_after;
    end
  end

  // Track query buffer ownership
  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_ready <= 2'b00;
      buffer_busy <= 2'b00;
      drain_buffer <= 1'b0;
    end else begin
      if (load_done) begin
        buffer_ready[load_buffer] <= 1'b1;
      end
      if (commit && new_qblock) begin
        buffer_ready[next_buffer] <= 1'b0;
        buffer_busy[next_buffer] <= 1'b1;
      end
      if (qblock_drained) begin
        buffer_busy[drain_buffer] <= 1'b0;
        drain_buffer <= !drain_buffer;
      end
    end
  end

  // Hold the dump with the first column, or alone
  always @(posedge clk) begin
    if (!rst_n) begin
      dump_issued <= 1'b0;
    end else begin
      dump_issued <= dump_now;
    end
  end

  always @(posedge clk) begin
    issued_qbank <= owed_qbank;
    issued_last <= owed_last;
  end

  // Issue query addresses, a word every other column
  always @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      address_valid <= 1'b0;
      address_first <= 1'b0;
      address_dump <= 1'b0;
    end else begin
      read_enable <= running && !position[0];
      address_valid <= running;
      address_first <= running && (position == 7'd0);
      address_dump <= dump_issued;
    end
  end

  always @(posedge clk) begin
    read_buffer <= current_buffer;
    read_address <= position[6:1];
    address_half <= position[0];
    address_qbank <= issued_qbank;
    address_last <= issued_last;
  end

  // Align the controls with the SRAM read data
  always @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_dump <= 1'b0;
    end else begin
      column_valid <= address_valid;
      column_first <= address_first;
      column_dump <= address_dump;
    end
  end

  always @(posedge clk) begin
    fetch_half <= address_half;
    fetch_buffer <= read_buffer;
    column_qbank <= address_qbank;
    dump_last <= address_last;
  end

endmodule
