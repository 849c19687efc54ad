// Unknown-state check after reset
`timescale 1ns/1ps

module xcheck_tb;

  // Run lengths in clk cycles
  localparam CORE_RESET_CYCLES = 16;
  localparam RING_RESET_CYCLES = 4;
  localparam IDLE_CYCLES = 200;
  localparam TAIL_CYCLES = 300;
  localparam WAIT_LIMIT = 2000;
  localparam MAX_REPORTS = 10;

  // Ports
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          proj_valid = 1'b0;
  wire         proj_ready;
  reg  [511:0] proj_data = {512{1'bx}};
  reg          proj_query = 1'bx;
  reg          proj_last = 1'bx;
  wire         cache_wr_valid;
  reg          cache_wr_ready = 1'b0;
  wire [127:0] cache_wr_data;
  wire [15:0]  cache_wr_scale;
  wire         cache_wr_last;
  reg          cache_rd_valid = 1'b0;
  wire         cache_rd_ready;
  reg  [127:0] cache_rd_data = {128{1'bx}};
  reg  [15:0]  cache_rd_scale = {16{1'bx}};
  reg          cache_rd_last = 1'bx;
  wire         score_valid;
  reg          score_ready = 1'b0;
  wire [127:0] score_data;
  wire         score_last;
  reg          ring_clk = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          ring_shift = 1'b0;
  reg          ring_din = 1'b0;
  reg          ring_update = 1'b0;
  wire         ring_dout;
  reg          scan_en = 1'b0;
  reg  [59:0]  scan_in = 60'd0;
  wire [59:0]  scan_out;

  agu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .proj_valid     (proj_valid),
    .proj_ready     (proj_ready),
    .proj_data      (proj_data),
    .proj_query     (proj_query),
    .proj_last      (proj_last),
    .cache_wr_valid (cache_wr_valid),
    .cache_wr_ready (cache_wr_ready),
    .cache_wr_data  (cache_wr_data),
    .cache_wr_scale (cache_wr_scale),
    .cache_wr_last  (cache_wr_last),
    .cache_rd_valid (cache_rd_valid),
    .cache_rd_ready (cache_rd_ready),
    .cache_rd_data  (cache_rd_data),
    .cache_rd_scale (cache_rd_scale),
    .cache_rd_last  (cache_rd_last),
    .score_valid    (score_valid),
    .score_ready    (score_ready),
    .score_data     (score_data),
    .score_last     (score_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_shift     (ring_shift),
    .ring_din       (ring_din),
    .ring_update    (ring_update),
    .ring_dout      (ring_dout),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // clk runs at 0.943 ns and ring_clk at 10 ns, with an offset so that
  // their edges do not line up.
  always #0.4715 clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Check the control outputs in every cycle after reset
  integer core_checks = 0;
  integer ring_checks = 0;
  integer unknowns = 0;
  reg     core_checking = 1'b0;
  reg     ring_checking = 1'b0;

  always @(negedge clk) begin
    if (core_checking) begin
      core_checks = core_checks + 1;
      if (^{proj_ready, cache_rd_ready, cache_wr_valid, cache_wr_last, score_valid, score_last} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= MAX_REPORTS)
          $display("xcheck: %0.3f ns clk cycle %0d: proj_ready %b cache_rd_ready %b cache_wr_valid %b cache_wr_last %b score_valid %b score_last %b",
                   $realtime, core_checks, proj_ready, cache_rd_ready, cache_wr_valid, cache_wr_last, score_valid, score_last);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks = ring_checks + 1;
      if (^ring_dout === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= MAX_REPORTS)
          $display("xcheck: %0.3f ns ring_clk cycle %0d: ring_dout %b", $realtime, ring_checks, ring_dout);
      end
    end
  end

  // Count the cache-write beats that leave
  integer written = 0;

  always @(posedge clk) begin
    if (core_checking && cache_wr_valid === 1'b1 && cache_wr_ready === 1'b1)
      written = written + 1;
  end

  // Vary the downstream readies
  integer seed = 7;

  always @(negedge clk) begin
    score_ready <= $random(seed) % 4 != 0;
    cache_wr_ready <= $random(seed) % 3 != 0;
  end

  // Build a vector beat of BF16 elements near 1.0
  function [511:0] beat_data;
    input integer vector;
    input integer beat;
    integer element;
    begin
      for (element = 0; element < 32; element = element + 1)
        beat_data[16 * element +: 16] = {element[0] ^ vector[0], 8'd124 + element[2:0], 7'd3 * element[6:0] + beat[6:0]};
    end
  endfunction

  // Send one projection beat
  integer waited;

  task project;
    input [511:0] data;
    input         query;
    input         last;
    begin
      proj_valid = 1'b1;
      proj_data = data;
      proj_query = query;
      proj_last = last;
      waited = 0;
      @(posedge clk);
      while (proj_ready !== 1'b1) begin
        waited = waited + 1;
        if (waited > WAIT_LIMIT) begin
          $display("xcheck: proj_ready stayed low for %0d cycles", WAIT_LIMIT);
          $display("xcheck: FAIL");
          $finish;
        end
        @(posedge clk);
      end
      @(negedge clk);
      proj_valid = 1'b0;
      proj_data = {512{1'bx}};
      proj_query = 1'bx;
      proj_last = 1'bx;
    end
  endtask

  // Send one cache-read beat
  task read_key;
    input [127:0] data;
    input [15:0]  scale;
    input         last;
    begin
      cache_rd_valid = 1'b1;
      cache_rd_data = data;
      cache_rd_scale = scale;
      cache_rd_last = last;
      waited = 0;
      @(posedge clk);
      while (cache_rd_ready !== 1'b1) begin
        waited = waited + 1;
        if (waited > WAIT_LIMIT) begin
          $display("xcheck: cache_rd_ready stayed low for %0d cycles", WAIT_LIMIT);
          $display("xcheck: FAIL");
          $finish;
        end
        @(posedge clk);
      end
      @(negedge clk);
      cache_rd_valid = 1'b0;
      cache_rd_data = {128{1'bx}};
      cache_rd_scale = {16{1'bx}};
      cache_rd_last = 1'bx;
    end
  endtask

  // Release the ring reset and write a configuration
  // key_blocks is 2 and status_clear is 1. Bit 0 goes first.
  reg [31:0] config_word = 32'h0001_0002;
  reg        ring_done = 1'b0;
  integer    bit_index;

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_checking = 1'b1;
    $display("xcheck: ring_rst_n released at %0.3f ns", $realtime);
    repeat (3) @(negedge ring_clk);
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
      ring_shift = 1'b1;
      ring_din = config_word[bit_index];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_done = 1'b1;
    $display("xcheck: configuration shifted in and updated at %0.3f ns", $realtime);
  end

  // Release the core reset, then run traffic
  integer vector;
  integer beat;
  integer key_beat;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
    $display("xcheck: rst_n released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xcheck: idle for %0d cycles, sending traffic", IDLE_CYCLES);

    // Send a query and a key on the projection stream
    for (vector = 0; vector < 2; vector = vector + 1)
      for (beat = 0; beat < 4; beat = beat + 1)
        project(beat_data(vector, beat), vector == 0, beat == 3);
    $display("xcheck: 8 projection beats sent by %0.3f ns", $realtime);

    // Send two cached keys
    for (key_beat = 0; key_beat < 8; key_beat = key_beat + 1)
      read_key({4{key_beat[7:0], 24'h13579b}}, 16'h3c00 + key_beat, key_beat % 4 == 3);
    $display("xcheck: 8 cache-read beats sent by %0.3f ns", $realtime);

    repeat (TAIL_CYCLES) @(negedge clk);
    if (!ring_done) begin
      $display("xcheck: the ring configuration did not finish");
      $display("xcheck: FAIL");
      $finish;
    end

    $display("xcheck: %0d cache-write beats left the unit", written);
    $display("xcheck: %0d clk cycles and %0d ring_clk cycles checked, %0d unknown outputs", core_checks, ring_checks, unknowns);
    if (unknowns == 0)
      $display("xcheck: PASS");
    else
      $display("xcheck: FAIL");
    $finish;
  end

endmodule
