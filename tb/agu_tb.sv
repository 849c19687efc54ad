// Ibanda-AGU top-level testbench
`timescale 1ns/1ps

module agu_tb;

  // Case sets
  localparam int WORKLOAD_TOKENS = 128;
  localparam int RANDOM_TOKENS = 128;
  localparam int ARITH_TOKENS = 96;
  localparam int EPI_CASES = 2048;
  localparam int WORKLOAD_BASE = 0;
  localparam int RANDOM_BASE = WORKLOAD_BASE + WORKLOAD_TOKENS;
  localparam int ARITH_BASE = RANDOM_BASE + RANDOM_TOKENS;
  localparam int TOKENS = ARITH_BASE + ARITH_TOKENS;
  localparam int SET_WORKLOAD = 0;
  localparam int SET_RANDOM = 1;
  localparam int SET_ARITH = 2;

  // Bench capacities
  localparam int PROGRAM_SIZE = 4096;
  localparam int KEY_SIZE = 9216;
  localparam int QUERY_SIZE = 4096;
  localparam int BLOCK_SIZE = 2048;
  localparam int PLAN_SIZE = 256;
  localparam int MAX_ERRORS = 20;

  // Random streams
  localparam int RNG_TEST = 0;
  localparam int RNG_PROJ = 1;
  localparam int RNG_READ = 2;
  localparam int RNG_SCORE = 3;
  localparam int RNG_WRITE = 4;
  localparam int RNG_KEYS = 5;

  // Key scale and value kinds
  localparam int SCALE_NORMAL = 0;
  localparam int SCALE_DISTINCT = 1;
  localparam int SCALE_EDGE = 2;
  localparam int VALUES_SYMMETRIC = 0;
  localparam int VALUES_FULL = 1;
  localparam int VALUES_EDGE = 2;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         proj_valid;
  wire          proj_ready;
  logic [511:0] proj_data;
  logic         proj_query;
  logic         proj_last;
  wire          cache_wr_valid;
  logic         cache_wr_ready;
  wire  [127:0] cache_wr_data;
  wire  [15:0]  cache_wr_scale;
  wire          cache_wr_last;
  logic         cache_rd_valid;
  wire          cache_rd_ready;
  logic [127:0] cache_rd_data;
  logic [15:0]  cache_rd_scale;
  logic         cache_rd_last;
  wire          score_valid;
  logic         score_ready;
  wire  [127:0] score_data;
  wire          score_last;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_shift;
  logic         ring_din;
  wire          ring_dout;
  logic         ring_update;
  logic         scan_en;
  logic [63:0]  scan_in;
  wire  [63:0]  scan_out;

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
    .ring_dout      (ring_dout),
    .ring_update    (ring_update),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string       test_name;
  string       power_name;
  int          seed;
  real         period_ns;
  int          clock_high_ps;
  int          clock_low_ps;
  bit          clock_enable;
  int          errors;
  longint      cycle;
  longint      watchdog_limit;
  longint      last_progress;
  longint unsigned rng [0:7];

  // Case data
  logic [2591:0] token_mem [0:TOKENS-1];
  byte           token_values [0:TOKENS-1][0:127];
  logic [79:0]   epi_mem [0:EPI_CASES-1];
  int            set_query [0:2][0:63];
  int            set_key [0:2][0:63];
  int            set_queries [0:2];
  int            set_keys [0:2];

  // Projection program
  int          proj_token [0:PROGRAM_SIZE-1];
  logic [3:0]  proj_pattern [0:PROGRAM_SIZE-1];
  bit          proj_flip [0:PROGRAM_SIZE-1];
  int          proj_length;
  int          proj_position;
  int          proj_beat;
  int          proj_gap_pct;
  int          proj_framing_count;

  // Cache-read program
  logic [511:0] key_data [0:KEY_SIZE-1];
  byte          key_values [0:KEY_SIZE-1][0:127];
  logic [15:0]  key_scale [0:KEY_SIZE-1];
  logic [3:0]   key_pattern [0:KEY_SIZE-1];
  int           key_length;
  int           key_position;
  int           read_beat;
  int           read_gap_pct;
  int           read_paced_from;
  int           read_slot;
  bit           read_scale_junk;
  int           read_framing_count;
  int           read_key_limit;
  int           loopback_keys;

  // Ready generators
  int          score_low_pct;
  int          score_edge_pct;
  int          score_long_permille;
  int          score_long_min;
  int          score_long_max;
  bit          score_sweep;
  int          score_hold;
  int          write_low_pct;
  int          write_long_permille;
  int          write_long_min;
  int          write_long_max;
  int          write_hold;

  // Scoreboard since the last core reset
  int          sb_query [0:QUERY_SIZE-1];
  int          sb_queries;
  int          sb_key [0:KEY_SIZE-1];
  int          sb_keys;
  int          write_queue [0:PROGRAM_SIZE-1];
  int          write_head;
  int          write_tail;
  int          write_beat;
  int          block_plan [0:PLAN_SIZE-1];
  int          core_blocks;
  int          score_query_block;
  int          score_block_in_query;
  int          score_blocks_in_query;
  int          score_key_base;
  int          score_beat;
  int          score_blocks;
  int          query_blocks_done;
  longint      block_end [0:BLOCK_SIZE-1];
  bit          scores_closed;
  logic [7:0]  status_expect;
  longint      scores_checked;
  longint      keys_checked;
  longint      blocks_total;

  // Reset tracking
  logic [2:0]  reset_history;
  int          reset_low_edges;
  bit          reset_seen;
  int          ring_low_edges;
  bit          xcheck_on;
  bit          ring_xcheck_on;
  int          ready_guard;
  int          ring_idle_edges;
  longint      release_cycle;
  int          ready_limit;
  int          ready_delay_min;
  int          ready_delay_max;
  bit          held_ok;
  logic        held_wr_valid;
  logic        held_wr_ready;
  logic [144:0] held_wr;
  logic        held_score_valid;
  logic        held_score_ready;
  logic [128:0] held_score;

  // Ring reset sweep
  logic [7:0]  clear_kept;
  logic [7:0]  clear_landed;
  int          clear_outcome;
  int          clear_shift;

  // Ring model
  logic [31:0] ring_word;
  bit          ring_word_known;
  bit          ring_top_known;
  logic [6:0]  ring_reserved;
  int          ring_blocks;
  int          held_blocks;

  // Random numbers
  function automatic longint unsigned next_random(input int stream);
    longint unsigned value;
    value = rng[stream];
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    rng[stream] = value;
    return value;
  endfunction

  function automatic int pick(input int stream, input int range);
    if (range <= 1) return 0;
    return int'(next_random(stream) % longint'(range));
  endfunction

  function automatic bit chance(input int stream, input int percent);
    if (percent <= 0) return 1'b0;
    return pick(stream, 100) < percent;
  endfunction

  // Failure reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void abort_run(input string message);
    $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Epilogue reference
  function automatic int bit_length(input longint unsigned value);
    int width;
    width = 0;
    while (value != 0) begin
      value >>= 1;
      width++;
    end
    return width;
  endfunction

  // Returns {mantissa, exponent}
  function automatic logic [95:0] round_significant(input longint unsigned mantissa, input int exponent, input int bits);
    int width;
    int shift;
    longint unsigned remainder;
    longint unsigned half;
    width = bit_length(mantissa);
    if (width > bits) begin
      shift = width - bits;
      remainder = mantissa & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      mantissa >>= shift;
      exponent += shift;
      if (remainder > half || (remainder == half && mantissa[0]))
        mantissa++;
      if (mantissa == (64'd1 << bits)) begin
        mantissa >>= 1;
        exponent++;
      end
    end
    return {mantissa, exponent};
  endfunction

  // Returns {saturated, score}
  function automatic logic [16:0] epilogue(input logic [15:0] acc, input logic [15:0] query_scale, input logic [15:0] key_scale_in);
    longint unsigned mantissa;
    int exponent;
    int signed_acc;
    int width;
    int biased;
    logic negative;
    if (acc == 16'h0 || query_scale[14:7] == 8'h0 || key_scale_in[14:7] == 8'h0)
      return 17'h0;
    signed_acc = int'($signed(acc));
    negative = signed_acc < 0;
    mantissa = longint'(negative ? -signed_acc : signed_acc);
    mantissa = mantissa * longint'(128 + query_scale[6:0]) * longint'(128 + key_scale_in[6:0]);
    exponent = int'(query_scale[14:7]) + int'(key_scale_in[14:7]) - 268;

    // Round to FP32, then to BF16
    {mantissa, exponent} = round_significant(mantissa, exponent, 24);
    {mantissa, exponent} = round_significant(mantissa, exponent, 8);
    width = bit_length(mantissa);
    if (width < 8) begin
      mantissa <<= (8 - width);
      exponent -= (8 - width);
    end
    biased = exponent + 134;
    if (biased >= 255)
      return {1'b1, negative, 15'h7F7F};
    if (biased <= 0)
      return 17'h0;
    return {1'b0, negative, biased[7:0], mantissa[6:0]};
  endfunction

  function automatic int dot(input int token, input int key);
    int sum;
    sum = 0;
    for (int d = 0; d < 128; d++)
      sum += int'(token_values[token][d]) * int'(key_values[key][d]);
    return sum;
  endfunction

  // Case files
  function automatic int header_count(input string path);
    int fd;
    int count;
    int number;
    string line;
    string unit;
    count = -1;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    for (int i = 0; i < 4; i++) begin
      if ($fgets(line, fd) == 0)
        break;
      if ($sscanf(line, "// %d %s", number, unit) == 2)
        count = number;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_set(input string path, input int base, input int count, input int set);
    int found;
    found = header_count(path);
    if (found != count)
      abort_run($sformatf("%s: header gives %0d tokens, the bench expects %0d", path, found, count));
    for (int i = 0; i < count; i++)
      token_mem[base + i] = '1;
    $readmemh(path, token_mem, base, base + count - 1);
    set_queries[set] = 0;
    set_keys[set] = 0;
    for (int i = 0; i < count; i++) begin
      if (token_mem[base + i][7:1] != 7'h0)
        abort_run($sformatf("%s: token %0d missing or malformed", path, i));
      for (int d = 0; d < 128; d++)
        token_values[base + i][d] = byte'($signed(token_mem[base + i][32 + 4 * d +: 4]));
      if (token_mem[base + i][0]) begin
        if (set_queries[set] < 64)
          set_query[set][set_queries[set]] = base + i;
        set_queries[set]++;
      end else begin
        if (set_keys[set] < 64)
          set_key[set][set_keys[set]] = base + i;
        set_keys[set]++;
      end
    end
    $display("loaded %s: %0d queries, %0d keys", path, set_queries[set], set_keys[set]);
  endtask

  task automatic load_cases;
    int found;
    int mismatches;
    logic [16:0] result;
    load_set("tests/cases/workload.tok.hex", WORKLOAD_BASE, WORKLOAD_TOKENS, SET_WORKLOAD);
    load_set("tests/cases/random.tok.hex", RANDOM_BASE, RANDOM_TOKENS, SET_RANDOM);
    load_set("tests/cases/arith.tok.hex", ARITH_BASE, ARITH_TOKENS, SET_ARITH);
    if (set_queries[SET_WORKLOAD] < 64 || set_keys[SET_WORKLOAD] < 64 || set_queries[SET_RANDOM] < 64 ||
        set_keys[SET_RANDOM] < 64 || set_queries[SET_ARITH] < 64 || set_keys[SET_ARITH] < 16)
      abort_run("a case set has fewer queries or keys than the runs need");

    // Check the epilogue reference against the model's cases
    found = header_count("tests/cases/epi.hex");
    if (found != EPI_CASES)
      abort_run($sformatf("tests/cases/epi.hex: header gives %0d cases, the bench expects %0d", found, EPI_CASES));
    for (int i = 0; i < EPI_CASES; i++)
      epi_mem[i] = '1;
    $readmemh("tests/cases/epi.hex", epi_mem);
    mismatches = 0;
    for (int i = 0; i < EPI_CASES; i++) begin
      if (epi_mem[i][15:1] != 15'h0)
        abort_run($sformatf("tests/cases/epi.hex: case %0d missing or malformed", i));
      result = epilogue(epi_mem[i][79:64], epi_mem[i][63:48], epi_mem[i][47:32]);
      if (result !== {epi_mem[i][0], epi_mem[i][31:16]}) begin
        mismatches++;
        if (mismatches <= 5)
          $display("epilogue case %0d: acc %h scales %h %h, model %h sat %b, bench %h sat %b", i,
                   epi_mem[i][79:64], epi_mem[i][63:48], epi_mem[i][47:32], epi_mem[i][31:16], epi_mem[i][0],
                   result[15:0], result[16]);
      end
    end
    if (mismatches != 0)
      abort_run($sformatf("bench epilogue differs from the model in %0d of %0d cases", mismatches, EPI_CASES));
    $display("epilogue reference matches the model in %0d cases", EPI_CASES);
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clock_enable);
    forever begin
      #(clock_low_ps / 1000.0) clk = 1'b1;
      #(clock_high_ps / 1000.0) clk = 1'b0;
    end
  end

  // Ring clock drifts against clk
  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Program building
  task automatic push_token(input int token, input logic [3:0] pattern = 4'b1000, input bit flip = 1'b0);
    if (proj_length >= PROGRAM_SIZE)
      abort_run("projection program full");
    proj_token[proj_length] = token;
    proj_pattern[proj_length] = pattern;
    proj_flip[proj_length] = flip;
    proj_length++;
  endtask

  task automatic push_queries(input int set, input int count, input int start, input int step);
    for (int i = 0; i < count; i++)
      push_token(set_query[set][(start + i * step) % 64]);
  endtask

  task automatic push_keys(input int set, input int count, input int start);
    for (int i = 0; i < count; i++)
      push_token(set_key[set][(start + i) % set_keys[set]]);
  endtask

  // Queries with a key after every second one
  task automatic push_mixed(input int set, input int start, input int step, input int key_set, input int key_start, input int key_count);
    int keys;
    keys = 0;
    for (int i = 0; i < 64; i++) begin
      push_token(set_query[set][(start + i * step) % 64]);
      if (i % 2 == 1 && keys < key_count) begin
        push_token(set_key[key_set][(key_start + keys) % set_keys[key_set]]);
        keys++;
      end
    end
    for (; keys < key_count; keys++)
      push_token(set_key[key_set][(key_start + keys) % set_keys[key_set]]);
  endtask

  function automatic logic [15:0] random_scale(input int kind, input int index);
    logic [15:0] scale;
    logic [15:0] edges [0:11];
    edges = '{16'h7F7F, 16'hFF7F, 16'h7F80, 16'h7FC1, 16'h0000, 16'h8000, 16'h0001, 16'h0080, 16'h8080,
              16'h3F80, 16'h7F00, 16'h00FF};
    case (kind)
      SCALE_DISTINCT: scale = {1'(next_random(RNG_KEYS)), 8'(100 + ((index >> 7) & 63)), 7'(index)};
      SCALE_EDGE: begin
        if (pick(RNG_KEYS, 2) == 0)
          scale = edges[pick(RNG_KEYS, 12)];
        else
          scale = 16'(next_random(RNG_KEYS));
      end
      default: scale = {1'(next_random(RNG_KEYS)), 8'(112 + pick(RNG_KEYS, 24)), 7'(next_random(RNG_KEYS))};
    endcase
    return scale;
  endfunction

  task automatic push_key_data(input logic [511:0] data, input logic [15:0] scale, input logic [3:0] pattern);
    if (key_length >= KEY_SIZE)
      abort_run("cache-read program full");
    key_data[key_length] = data;
    for (int d = 0; d < 128; d++)
      key_values[key_length][d] = byte'($signed(data[4 * d +: 4]));
    key_scale[key_length] = scale;
    key_pattern[key_length] = pattern;
    key_length++;
  endtask

  task automatic push_random_keys(input int count, input int scale_kind, input int value_kind);
    logic [511:0] data;
    logic [3:0] value;
    int fill;
    longint unsigned bits;
    for (int k = 0; k < count; k++) begin
      fill = pick(RNG_KEYS, 4);
      for (int d = 0; d < 128; d++) begin
        if (d % 16 == 0)
          bits = next_random(RNG_KEYS);
        value = 4'(bits >> (4 * (d % 16)));
        case (value_kind)
          VALUES_FULL: data[4 * d +: 4] = value;
          VALUES_EDGE: data[4 * d +: 4] = (fill == 0) ? 4'h7 : (fill == 1) ? 4'h8 : (fill == 2) ? 4'h9 : (value[0] ? 4'h7 : 4'h9);
          default: data[4 * d +: 4] = (value == 4'h8) ? 4'h0 : value;
        endcase
      end
      push_key_data(data, random_scale(scale_kind, key_length), 4'b1000);
    end
  endtask

  // Key that the unit wrote, fed back on the cache-read stream
  task automatic push_token_key(input int token);
    push_key_data(token_mem[token][32 +: 512], token_mem[token][31:16], 4'b1000);
  endtask

  // Scoreboard
  task automatic clear_scoreboard;
    sb_queries = 0;
    sb_keys = 0;
    write_head = 0;
    write_tail = 0;
    write_beat = 0;
    score_query_block = 0;
    score_block_in_query = 0;
    score_blocks_in_query = 0;
    score_key_base = 0;
    score_beat = 0;
    score_blocks = 0;
    query_blocks_done = 0;
    status_expect = 8'h00;
    loopback_keys = 0;
    scores_closed = 1'b0;
    read_slot = 0;
  endtask

  function automatic int planned_blocks(input int query_block);
    if (query_block < PLAN_SIZE && block_plan[query_block] != 0)
      return block_plan[query_block];
    return core_blocks;
  endfunction

  task automatic accept_proj;
    int token;
    token = proj_token[proj_position];
    if (proj_last != (proj_beat == 3)) begin
      status_expect[4] = 1'b1;
      proj_framing_count++;
    end
    if (proj_beat == 3) begin
      status_expect = status_expect | token_mem[token][15:8];
      if (token_mem[token][0]) begin
        sb_query[sb_queries] = token;
        sb_queries++;
      end else begin
        write_queue[write_tail] = token;
        write_tail++;
      end
    end
    proj_beat++;
    if (proj_beat == 4) begin
      proj_beat = 0;
      proj_position++;
    end
    last_progress = cycle;
  endtask

  task automatic present_proj(input bit active);
    int token;
    if (active) begin
      token = proj_token[proj_position];
      proj_valid <= 1'b1;
      proj_data <= token_mem[token][544 + 512 * proj_beat +: 512];
      proj_query <= token_mem[token][0] ^ (proj_beat != 0 && proj_flip[proj_position]);
      proj_last <= proj_pattern[proj_position][proj_beat];
    end else begin
      proj_valid <= 1'b0;
      proj_data <= {8{next_random(RNG_PROJ)}};
      proj_query <= 1'(next_random(RNG_PROJ));
      proj_last <= 1'(next_random(RNG_PROJ));
    end
  endtask

  function automatic int slot_of(input int beat);
    return (beat * 120 + 63) / 64;
  endfunction

  task automatic accept_read;
    int block_beat;
    block_beat = (sb_keys % 16) * 4 + read_beat;
    if (cache_rd_last != (read_beat == 3)) begin
      status_expect[5] = 1'b1;
      read_framing_count++;
    end
    if (read_beat == 3) begin
      sb_key[sb_keys] = key_position;
      sb_keys++;
    end
    read_beat++;
    if (read_beat == 4) begin
      read_beat = 0;
      key_position++;
    end
    if (block_beat == 63)
      read_slot = 0;
    last_progress = cycle;
  endtask

  task automatic present_read(input bit active);
    if (active) begin
      cache_rd_valid <= 1'b1;
      cache_rd_data <= key_data[key_position][128 * read_beat +: 128];
      cache_rd_scale <= (read_beat == 0 || !read_scale_junk) ? key_scale[key_position] : 16'(next_random(RNG_READ));
      cache_rd_last <= key_pattern[key_position][read_beat];
    end else begin
      cache_rd_valid <= 1'b0;
      cache_rd_data <= {2{next_random(RNG_READ)}};
      cache_rd_scale <= 16'(next_random(RNG_READ));
      cache_rd_last <= 1'(next_random(RNG_READ));
    end
  endtask

  task automatic next_read;
    bit paced;
    bit active;
    paced = read_paced_from >= 0 && sb_keys / 16 >= read_paced_from;
    if (key_position >= key_length || (read_beat == 0 && sb_keys >= read_key_limit))
      active = 1'b0;
    else if (paced)
      active = read_slot >= slot_of((sb_keys % 16) * 4 + read_beat);
    else
      active = !chance(RNG_READ, read_gap_pct);
    present_read(active);
    if (paced)
      read_slot++;
  endtask

  task automatic check_cache_write;
    int token;
    if (write_head == write_tail) begin
      fail("cache_wr beat with no key outstanding");
      return;
    end
    token = write_queue[write_head];
    if (cache_wr_data !== token_mem[token][32 + 128 * write_beat +: 128])
      fail($sformatf("cache_wr key %0d (token %0d) beat %0d: data %h, expected %h", write_head, token, write_beat,
                     cache_wr_data, token_mem[token][32 + 128 * write_beat +: 128]));
    if (cache_wr_scale !== token_mem[token][31:16])
      fail($sformatf("cache_wr key %0d (token %0d) beat %0d: scale %h, expected %h", write_head, token, write_beat,
                     cache_wr_scale, token_mem[token][31:16]));
    if (cache_wr_last !== (write_beat == 3))
      fail($sformatf("cache_wr key %0d beat %0d: last %b", write_head, write_beat, cache_wr_last));
    write_beat++;
    if (write_beat == 4) begin
      write_beat = 0;
      write_head++;
      keys_checked++;
      if (loopback_keys > 0) begin
        push_token_key(token);
        loopback_keys--;
      end
    end
    last_progress = cycle;
  endtask

  task automatic check_score;
    int row;
    int column;
    int key_block;
    int key;
    int token;
    int sum;
    logic [16:0] expected;
    bit expect_last;
    if (scores_closed) begin
      fail("score beat after every planned block has left");
      return;
    end
    if (score_beat == 0 && score_block_in_query == 0)
      score_blocks_in_query = planned_blocks(score_query_block);
    key_block = score_key_base + score_block_in_query;
    if (sb_queries < 64 * (score_query_block + 1) || sb_keys < 16 * (key_block + 1)) begin
      fail($sformatf("score beat for query block %0d, key block %0d before its inputs arrived (%0d queries, %0d keys)",
                     score_query_block, key_block, sb_queries, sb_keys));
      return;
    end
    row = score_beat / 16;
    column = score_beat % 16;
    key = sb_key[16 * key_block + column];
    for (int t = 0; t < 8; t++) begin
      token = sb_query[64 * score_query_block + 8 * row + t];
      sum = dot(token, key);
      expected = epilogue(16'(sum), token_mem[token][31:16], key_scale[key]);
      if (expected[16])
        status_expect[3] = 1'b1;
      if (score_data[16 * t +: 16] !== expected[15:0])
        fail($sformatf("score query block %0d key block %0d beat %0d lane %0d: %h, expected %h (acc %0d, scales %h %h)",
                       score_query_block, key_block, score_beat, t, score_data[16 * t +: 16], expected[15:0], sum,
                       token_mem[token][31:16], key_scale[key]));
    end
    expect_last = score_beat == 127 && score_block_in_query == score_blocks_in_query - 1;
    if (score_last !== expect_last)
      fail($sformatf("score_last %b on query block %0d key block %0d (%0d of %0d) beat %0d", score_last,
                     score_query_block, key_block, score_block_in_query + 1, score_blocks_in_query, score_beat));
    scores_checked += 8;
    score_beat++;
    if (score_beat == 128) begin
      score_beat = 0;
      if (score_blocks < BLOCK_SIZE)
        block_end[score_blocks] = cycle;
      score_blocks++;
      blocks_total++;
      score_block_in_query++;
      if (score_blocks % 64 == 0)
        $display("progress: %0d score blocks checked, cycle %0d", score_blocks, cycle);
      if (score_block_in_query == score_blocks_in_query) begin
        $display("progress: query block %0d done (%0d key blocks), cycle %0d", score_query_block,
                 score_blocks_in_query, cycle);
        score_key_base += score_blocks_in_query;
        score_query_block++;
        score_block_in_query = 0;
        query_blocks_done++;
      end
    end
    last_progress = cycle;
  endtask

  // Ready generators
  task automatic drive_score_ready;
    bit ready;
    if (score_hold > 0) begin
      score_hold--;
      score_ready <= 1'b0;
      return;
    end
    ready = !chance(RNG_SCORE, score_low_pct);
    if (score_edge_pct > 0 && (score_beat >= 126 || score_beat <= 1) && chance(RNG_SCORE, score_edge_pct)) begin
      ready = 1'b0;
      score_hold = pick(RNG_SCORE, 4);
    end
    if (score_long_permille > 0 && pick(RNG_SCORE, 1000) < score_long_permille) begin
      ready = 1'b0;
      score_hold = score_long_min + pick(RNG_SCORE, score_long_max - score_long_min + 1);
    end
    score_ready <= ready;
  endtask

  task automatic drive_write_ready;
    bit ready;
    if (write_hold > 0) begin
      write_hold--;
      cache_wr_ready <= 1'b0;
      return;
    end
    ready = !chance(RNG_WRITE, write_low_pct);
    if (write_long_permille > 0 && pick(RNG_WRITE, 1000) < write_long_permille) begin
      ready = 1'b0;
      write_hold = write_long_min + pick(RNG_WRITE, write_long_max - write_long_min + 1);
    end
    cache_wr_ready <= ready;
  endtask

  // Core clock cycle
  always @(posedge clk) begin : core_cycle
    bit ignore_edge;
    bit quiet_due;
    bit score_taken;
    cycle = cycle + 1;

    // Edge E samples rst_n low, the reset acts from E+2, outputs are low from the edge after
    quiet_due = reset_history[2] == 1'b0;
    ignore_edge = !rst_n || reset_history[0] == 1'b0 || reset_history[1] == 1'b0;
    if (!rst_n)
      reset_low_edges++;
    else
      reset_low_edges = 0;

    // Judge no output before the power-up reset has acted, since the design
    // starts from a random state
    if (quiet_due)
      reset_seen = 1'b1;

    // Check outputs in reset
    if (quiet_due && (proj_ready !== 1'b0 || cache_rd_ready !== 1'b0 || cache_wr_valid !== 1'b0 || score_valid !== 1'b0))
      fail($sformatf("valid or ready high in core reset: proj_ready %b cache_rd_ready %b cache_wr_valid %b score_valid %b",
                     proj_ready, cache_rd_ready, cache_wr_valid, score_valid));
    if (ready_guard > 0) begin
      if (proj_ready !== 1'b0 || cache_rd_ready !== 1'b0)
        fail("ready high after a core reset before the core could have asked for its configuration");
      ready_guard--;
    end
    if (xcheck_on && (^{proj_ready, cache_rd_ready, cache_wr_valid, cache_wr_last, score_valid, score_last}) === 1'bx)
      fail($sformatf("unknown output: proj_ready %b cache_rd_ready %b cache_wr_valid %b cache_wr_last %b score_valid %b score_last %b",
                     proj_ready, cache_rd_ready, cache_wr_valid, cache_wr_last, score_valid, score_last));
    if (xcheck_on && cache_wr_valid === 1'b1 && (^{cache_wr_data, cache_wr_scale}) === 1'bx)
      fail("unknown cache_wr data while valid");
    if (xcheck_on && score_valid === 1'b1 && (^score_data) === 1'bx)
      fail("unknown score data while valid");

    // Check held output streams
    if (reset_seen && !quiet_due && held_ok) begin
      if (held_wr_valid && !held_wr_ready && (cache_wr_valid !== 1'b1 || {cache_wr_data, cache_wr_scale, cache_wr_last} !== held_wr))
        fail("cache_wr beat changed or dropped while valid and not ready");
      if (held_score_valid && !held_score_ready && (score_valid !== 1'b1 || {score_data, score_last} !== held_score))
        fail("score beat changed or dropped while valid and not ready");
    end
    held_ok = !quiet_due;
    held_wr_valid = cache_wr_valid;
    held_wr_ready = cache_wr_ready;
    held_wr = {cache_wr_data, cache_wr_scale, cache_wr_last};
    held_score_valid = score_valid;
    held_score_ready = score_ready;
    held_score = {score_data, score_last};

    // Input streams restart every vector at beat 0 around a reset
    if (ignore_edge) begin
      proj_beat = 0;
      read_beat = 0;
      present_proj(proj_position < proj_length);
      present_read(key_position < key_length && sb_keys < read_key_limit);
    end else begin
      if (proj_valid && proj_ready)
        accept_proj();
      if (!(proj_valid && !proj_ready))
        present_proj(proj_position < proj_length && !chance(RNG_PROJ, proj_gap_pct));
      if (cache_rd_valid && cache_rd_ready)
        accept_read();
      if (!(cache_rd_valid && !cache_rd_ready))
        next_read();
    end

    // Output transfers up to E+2 are ordinary ones
    if (reset_seen && !quiet_due) begin
      if (cache_wr_valid === 1'b1 && cache_wr_ready)
        check_cache_write();
      score_taken = score_valid === 1'b1 && score_ready;
      if (score_taken)
        check_score();
      if (score_taken && score_sweep && score_beat == 0 && score_blocks >= 2)
        score_hold = (score_blocks * 37) % 263;
    end
    if (reset_history[1] == 1'b0)
      clear_scoreboard();
    drive_score_ready();
    drive_write_ready();

    // Watchdogs
    if (cycle >= watchdog_limit) begin
      report_state();
      abort_run($sformatf("watchdog: run longer than %0d cycles", watchdog_limit));
    end
    if (cycle - last_progress > 40000) begin
      report_state();
      abort_run("watchdog: no transfer on any stream for 40000 cycles");
    end
    reset_history = {reset_history[1:0], rst_n};
  end

  // Ring clock cycle
  always @(posedge ring_clk) begin : ring_cycle
    if (!ring_rst_n)
      ring_low_edges++;
    else
      ring_low_edges = 0;
    if (ring_update || !ring_rst_n)
      ring_idle_edges = 0;
    else
      ring_idle_edges++;
    if (ring_xcheck_on && (^ring_dout) === 1'bx)
      fail("unknown ring_dout");
  end

  task automatic report_state;
    $display("state: rst_n %b ring_rst_n %b, cycle %0d", rst_n, ring_rst_n, cycle);
    $display("state: proj %0d of %0d (beat %0d, valid %b ready %b), cache_rd %0d of %0d (beat %0d, valid %b ready %b)",
             proj_position, proj_length, proj_beat, proj_valid, proj_ready, key_position, key_length, read_beat,
             cache_rd_valid, cache_rd_ready);
    $display("state: %0d queries, %0d keys since reset; cache_wr %0d of %0d keys out; score query block %0d key block %0d beat %0d; %0d query blocks done",
             sb_queries, sb_keys, write_head, write_tail, score_query_block, score_block_in_query, score_beat,
             query_blocks_done);
  endtask

  // Core reset
  task automatic core_reset_assert;
    @(negedge clk);
    #(period_ns * (pick(RNG_TEST, 40) + 1) / 100.0);
    rst_n = 1'b0;
    ready_guard = 0;
  endtask

  // With the ring idle the core cannot ask for its configuration before 63 cycles out of reset
  task automatic core_reset_release(input int length);
    bit ring_quiet;
    ring_quiet = ring_idle_edges >= 16 && ring_rst_n;
    do
      @(negedge clk);
    while (reset_low_edges < length);
    #(period_ns * (pick(RNG_TEST, 40) + 1) / 100.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    if (ring_quiet && ring_idle_edges >= 16)
      ready_guard = 67;
    repeat (3) @(posedge clk);
  endtask

  // Callers queue the traffic for after the reset between these two
  task automatic core_reset_begin;
    $display("progress: core reset at cycle %0d", cycle);
    core_reset_assert();
    flush_programs();
  endtask

  task automatic core_reset_end(input int length);
    core_reset_release(length);
    held_blocks = ring_blocks;
  endtask

  // Ring reset
  task automatic rst_ring_now;
    ring_rst_n = 1'b0;
    ring_xcheck_on = 1'b0;
    ring_word = 32'h0000_0100;
    ring_word_known = 1'b1;
    ring_top_known = 1'b1;
    ring_blocks = 256;
  endtask

  task automatic ring_reset_release(input int length);
    do
      @(negedge ring_clk);
    while (ring_low_edges < length);
    #(0.1 * (pick(RNG_TEST, 40) + 1));
    ring_rst_n = 1'b1;
    if (cycle > release_cycle)
      release_cycle = cycle;

    // The ring takes ring_shift and ring_update from the third edge out of reset
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic ring_reset(input int length, input logic [31:0] word);
    $display("progress: ring reset for %0d ring cycles at cycle %0d", length, cycle);
    @(negedge ring_clk);
    #(0.1 * (pick(RNG_TEST, 40) + 1));
    rst_ring_now();
    ring_reset_finish(length, word);
  endtask

  // Shift from the first edge after the reset, of which the ring ignores the first two
  task automatic ring_reset_finish(input int length, input logic [31:0] word);
    logic [31:0] previous;
    logic [31:0] expected;
    do
      @(negedge ring_clk);
    while (ring_low_edges < length);
    #(0.1 * (pick(RNG_TEST, 40) + 1));
    ring_rst_n = 1'b1;
    ring_shift = 1'b1;
    ring_din = 1'b0;
    ring_xcheck_on = 1'b1;
    for (int i = 1; i <= 32; i++) begin
      @(negedge ring_clk);
      previous[i - 1] = ring_dout;
      ring_shift = i < 32;
      ring_din = word[i - 1];
    end
    expected = 32'h0000_0400;
    if (previous !== expected)
      fail($sformatf("ring_dout after the ring reset gave %h, expected %h", previous, expected));
    ring_word = {word[31:2], 2'b00};
    ring_word_known = 1'b1;
    ring_top_known = 1'b1;
  endtask

  // Both resets from one instant
  task automatic both_resets_begin;
    rst_n = 1'b0;
    ready_guard = 0;
    rst_ring_now();
    flush_programs();
    held_blocks = 256;
  endtask

  task automatic both_resets_end;
    fork
      core_reset_release(16);
      ring_reset_release(4);
    join
    ready_guard = 0;
    ring_xcheck_on = 1'b1;
  endtask

  // Power-up resets
  // The releases are sequenced here without a fork, because Verilator's split
  // functions lose a fork's join state in the initial block that calls this.
  task automatic power_up;
    int delay;
    if (power_name == "core") begin
      // Core reset at its minimum while the ring stays in reset
      core_reset_release(16);
      ring_reset_release(5 + pick(RNG_TEST, 8));
    end else if (power_name == "both") begin
      // Both at their minimum, the core reset started up to 36 cycles late so
      // that the two end in either order. The core runs from its start state
      // until then.
      delay = pick(RNG_TEST, 37);
      $display("progress: power-up with both resets at their minimum, core reset %0d cycles late", delay);
      if (delay > 0) begin
        rst_n = 1'b1;
        repeat (delay) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
      end
      while (rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
        @(negedge clk or negedge ring_clk);
        if (rst_n === 1'b0 && clk === 1'b0 && reset_low_edges >= 16) begin
          rst_n = 1'b1;
          release_cycle = cycle;
        end
        if (ring_rst_n === 1'b0 && ring_clk === 1'b0 && ring_low_edges >= 4) begin
          ring_rst_n = 1'b1;
          if (cycle > release_cycle)
            release_cycle = cycle;
        end
      end
    end else begin
      // Ring reset at its minimum, then the core
      ring_reset_release(4);
      core_reset_release(16);
    end
  endtask

  // Drop what is left of both input programs
  task automatic flush_programs;
    proj_position = proj_length;
    key_position = key_length;
    loopback_keys = 0;
    read_key_limit = 1 << 30;
  endtask

  // The configuration lands within 70 cycles and 12 ring cycles of the later reset release
  task automatic wait_ready;
    while (!(proj_ready === 1'b1 && cache_rd_ready === 1'b1)) begin
      @(negedge clk);
      if (cycle - release_cycle > ready_limit) begin
        report_state();
        abort_run($sformatf("readies not back %0d cycles after the reset ended", ready_limit));
      end
    end
    ready_delay_max = (cycle - release_cycle > ready_delay_max) ? int'(cycle - release_cycle) : ready_delay_max;
    ready_delay_min = (cycle - release_cycle < ready_delay_min) ? int'(cycle - release_cycle) : ready_delay_min;
  endtask

  // Ring access
  function automatic logic [31:0] ring_config(input int blocks, input bit clear);
    return {8'h00, ring_reserved, clear, blocks[15:0]};
  endfunction

  // The ring acts on ring_shift one edge after sampling it and takes ring_din at that edge
  task automatic ring_exchange(input logic [31:0] word_in, output logic [31:0] word_out);
    for (int i = 0; i <= 32; i++) begin
      @(negedge ring_clk);
      if (i > 0)
        word_out[i - 1] = ring_dout;
      ring_shift = i < 32;
      ring_din = (i > 0) ? word_in[i - 1] : 1'b0;
      ring_update = 1'b0;
    end
  endtask

  task automatic ring_shift_bits(input int count);
    for (int i = 0; i <= count; i++) begin
      @(negedge ring_clk);
      ring_shift = i < count;
      ring_din = 1'b0;
    end
    ring_word = ring_word >> count;
  endtask

  task automatic ring_pulse_update;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_top_known = 1'b0;
    if (ring_word_known) begin
      ring_blocks = (ring_word[15:0] == 16'h0) ? 65536 : int'(ring_word[15:0]);
      held_blocks = ring_blocks;
    end
  endtask

  // Shift a word in and check what comes out
  task automatic ring_load(input logic [31:0] word, input bit status_known, input logic [7:0] status);
    logic [31:0] previous;
    ring_exchange(word, previous);
    if (ring_word_known && previous[23:0] !== ring_word[23:0])
      fail($sformatf("ring chain read back %h, expected %h in bits 23:0", previous[23:0], ring_word[23:0]));
    if (ring_word_known && status_known && previous[31:24] !== status)
      fail($sformatf("ring chain read back %h in bits 31:24, expected %h", previous[31:24], status));
    ring_word = word;
    ring_word_known = 1'b1;
    ring_top_known = 1'b1;
  endtask

  task automatic ring_write(input int blocks);
    $display("progress: ring write key_blocks %0d at cycle %0d", blocks, cycle);
    ring_load(ring_config(blocks, 1'b0), ring_top_known, ring_word[31:24]);
    ring_pulse_update();
  endtask

  // Capture the status at the next ring edge and shift the chain's word back in
  task automatic ring_read_status(input logic [7:0] expected, input string label);
    logic [31:0] previous;
    ring_pulse_update();
    ring_exchange(ring_word, previous);
    if (previous[23:0] !== ring_word[23:0])
      fail($sformatf("ring chain read back %h, expected %h in bits 23:0", previous[23:0], ring_word[23:0]));
    if (previous[31:24] !== expected)
      fail($sformatf("status %s: read %h, expected %h", label, previous[31:24], expected));
    else
      $display("progress: status %s reads %h as expected, cycle %0d", label, previous[31:24], cycle);
  endtask

  // The update also resends the configuration that the chain holds
  task automatic ring_check_status(input logic [7:0] expected, input string label);
    logic [31:0] held;
    held = ring_config(held_blocks, 1'b0);
    if (!ring_word_known || ring_word[23:0] != held[23:0])
      ring_load(held, ring_top_known, ring_word[31:24]);
    repeat (16) @(posedge ring_clk);
    ring_read_status(expected, label);
  endtask

  task automatic ring_clear_status;
    $display("progress: status clear at cycle %0d", cycle);
    ring_load(ring_config(held_blocks, 1'b1), ring_top_known, ring_word[31:24]);
    ring_pulse_update();
    ring_load(ring_config(held_blocks, 1'b0), 1'b0, 8'h00);
    status_expect = 8'h00;
  endtask

  // Test steps
  task automatic settle_config;
    repeat (12) @(posedge ring_clk);
    core_blocks = held_blocks;
  endtask

  task automatic clear_plan;
    for (int i = 0; i < PLAN_SIZE; i++)
      block_plan[i] = 0;
  endtask

  task automatic wait_query_blocks(input int count);
    while (query_blocks_done < count)
      @(negedge clk);
  endtask

  task automatic wait_score_beat(input int query_block, input int block, input int beat);
    while (score_query_block < query_block ||
           (score_query_block == query_block && (score_block_in_query < block ||
            (score_block_in_query == block && score_beat < beat))))
      @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Let the streams drain, then close the score stream
  task automatic finish_traffic(input int query_blocks);
    wait_query_blocks(query_blocks);
    while (proj_position < proj_length || write_head != write_tail)
      @(negedge clk);
    scores_closed = 1'b1;
    wait_cycles(600);
  endtask

  task automatic quiet_streams;
    proj_gap_pct = 0;
    read_gap_pct = 0;
    read_paced_from = -1;
    read_scale_junk = 1'b0;
    score_low_pct = 0;
    score_edge_pct = 0;
    score_long_permille = 0;
    score_sweep = 1'b0;
    write_low_pct = 0;
    write_long_permille = 0;
  endtask

  // Scores per 1000 cycles between the ends of two blocks
  function automatic int window_rate(input int first, input int last);
    longint cycles;
    cycles = block_end[last] - block_end[first];
    return int'((longint'(last - first) * 1024 * 1000) / cycles);
  endfunction

  // Allow one cycle over a whole window. Its ends are single beats, and the specification fixes the block rate
  // but not the cycle in which one beat leaves. A loss of a cycle in every block gives 7937 and still fails.
  task automatic check_rate(input string name, input int first, input int last);
    longint cycles;
    cycles = block_end[last] - block_end[first];
    $display("%s: blocks %0d to %0d took %0d cycles, %0d expected at 8 scores per cycle", name, first, last, cycles,
             (last - first) * 128);
    if (cycles > longint'(last - first) * 128 + 1)
      fail($sformatf("%s: %0d scores per 1000 cycles, below 8000", name, window_rate(first, last)));
  endtask

  task automatic finish_run;
    $display("checked %0d scores in %0d blocks and %0d cache_wr keys", scores_checked, blocks_total, keys_checked);
    $display("readies rose %0d to %0d cycles after the resets ended (limit %0d)", ready_delay_min, ready_delay_max,
             ready_limit);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Runs
  task automatic test_workload;
    watchdog_limit = 120000;
    read_gap_pct = 20;
    ring_write(256);
    settle_config();
    for (int i = 0; i < 64; i++) begin
      push_token(set_query[SET_WORKLOAD][i]);
      push_token(set_key[SET_WORKLOAD][i]);
    end
    push_queries(SET_WORKLOAD, 64, 21, 5);
    loopback_keys = 64;
    while (loopback_keys > 0)
      @(negedge clk);
    push_random_keys(512 * 16 - 64, SCALE_NORMAL, VALUES_FULL);
    wait_query_blocks(2);
    $display("FIGURE scores_per_kcycle %0d", window_rate(8, 504));
    $display("FIGURE steady_start_ns %0d", int'(block_end[8] * period_ns));
    $display("FIGURE steady_end_ns %0d", int'(block_end[504] * period_ns));
    check_rate("workload", 8, 504);
    finish_traffic(2);
    ring_check_status(status_expect, "after the workload");
  endtask

  task automatic test_stalls;
    watchdog_limit = 60000;
    read_gap_pct = 10;
    score_low_pct = 25;
    score_edge_pct = 50;
    score_long_permille = 1;
    score_long_min = 100;
    score_long_max = 700;
    score_sweep = 1'b1;
    write_low_pct = 10;

    // Query block 0 runs long enough for block 1 to load behind it
    ring_write(32);
    settle_config();
    block_plan[0] = 32;
    block_plan[1] = 3;
    push_mixed(SET_WORKLOAD, 0, 1, SET_WORKLOAD, 0, 32);
    push_mixed(SET_RANDOM, 0, 1, SET_WORKLOAD, 32, 32);
    push_random_keys(35 * 16, SCALE_NORMAL, VALUES_FULL);

    // Set the next query block's length while this one runs
    wait_score_beat(0, 0, 1);
    ring_write(3);
    wait_query_blocks(2);
    finish_traffic(2);
    ring_check_status(status_expect, "after stalls");
  endtask

  task automatic test_keyrate;
    watchdog_limit = 40000;
    ring_write(40);
    settle_config();
    push_mixed(SET_WORKLOAD, 0, 1, SET_WORKLOAD, 0, 64);
    push_random_keys(40 * 16, SCALE_DISTINCT, VALUES_FULL);

    // Full rate up to key block 16, then one block every 120 cycles
    read_paced_from = 16;
    wait_query_blocks(1);
    check_rate("full-rate keys", 3, 15);
    check_rate("keys in 120 cycles", 20, 39);
    $display("FIGURE keyrate_scores_per_kcycle %0d", window_rate(20, 39));
    finish_traffic(1);
    ring_check_status(status_expect, "after keyrate");
  endtask

  task automatic test_core_reset;
    watchdog_limit = 60000;
    proj_gap_pct = 10;
    read_gap_pct = 20;
    score_low_pct = 20;
    ring_write(3);
    settle_config();

    // Leave a sticky bit that the reset must clear
    push_token(set_key[SET_WORKLOAD][0], 4'b0100);
    push_mixed(SET_WORKLOAD, 0, 1, SET_WORKLOAD, 1, 16);
    push_mixed(SET_WORKLOAD, 11, 5, SET_WORKLOAD, 17, 16);
    push_random_keys(12 * 16, SCALE_NORMAL, VALUES_FULL);
    while (proj_framing_count == 0)
      @(negedge clk);
    ring_check_status(8'h10, "before the core reset");

    // Reset the core alone in mid-traffic, with a vector waiting from the first cycle after
    wait_score_beat(0, 1, pick(RNG_TEST, 128));
    core_reset_begin();
    push_mixed(SET_WORKLOAD, 5, 3, SET_RANDOM, 0, 16);
    push_mixed(SET_RANDOM, 3, 7, SET_RANDOM, 16, 16);
    push_random_keys(6 * 16, SCALE_NORMAL, VALUES_FULL);
    core_reset_end(16);
    clear_plan();
    core_blocks = held_blocks;
    wait_ready();
    ring_check_status(8'h00, "after a core reset");

    // Reset again while the next query block loads, and update the ring during the reset
    while (sb_queries < 20 + pick(RNG_TEST, 20))
      @(negedge clk);
    ring_load(ring_config(2, 1'b0), ring_top_known, ring_word[31:24]);
    core_reset_begin();
    push_mixed(SET_WORKLOAD, 9, 11, SET_WORKLOAD, 40, 24);
    push_random_keys(2 * 16, SCALE_NORMAL, VALUES_FULL);
    $display("progress: ring update during the core reset, cycle %0d", cycle);
    ring_pulse_update();
    core_reset_end(16);
    clear_plan();
    block_plan[0] = 2;
    wait_ready();
    finish_traffic(1);
    ring_check_status(status_expect, "after the traffic");
  endtask

  task automatic test_ring_reset;
    watchdog_limit = 70000;
    proj_gap_pct = 10;
    read_gap_pct = 20;
    score_low_pct = 10;
    ring_write(3);
    settle_config();
    block_plan[0] = 3;
    block_plan[1] = 3;
    block_plan[2] = 2;
    push_mixed(SET_WORKLOAD, 0, 1, SET_WORKLOAD, 0, 32);
    push_mixed(SET_WORKLOAD, 7, 3, SET_WORKLOAD, 32, 32);
    push_mixed(SET_WORKLOAD, 13, 5, SET_WORKLOAD, 0, 32);
    push_random_keys(8 * 16, SCALE_NORMAL, VALUES_FULL);

    // Hold the last key block of query block 1 until its successor's configuration has landed
    read_key_limit = 5 * 16;

    // Reset the ring alone after one update
    wait_score_beat(0, 0, 20 + pick(RNG_TEST, 100));
    ring_reset(4, {8'(next_random(RNG_TEST)), ring_config(9, 1'b1)});
    ring_load(ring_config(3, 1'b0), 1'b1, ring_word[31:24]);

    // Reset it again after two more
    wait_score_beat(1, 0, 1);
    ring_write(5);
    ring_write(2);
    settle_config();
    read_key_limit = 1 << 30;
    wait_score_beat(1, 2, pick(RNG_TEST, 100));
    ring_reset(4, {8'(next_random(RNG_TEST)), ring_config(7, 1'b1)});
    ring_load(ring_config(2, 1'b0), 1'b1, ring_word[31:24]);
    wait_score_beat(2, 0, 1);
    ring_check_status(status_expect, "after two ring resets");
    finish_traffic(3);
    ring_check_status(status_expect, "after the traffic");
  endtask

  task automatic test_both_resets;
    int framing_seen;
    watchdog_limit = 90000;
    proj_gap_pct = 10;
    read_gap_pct = 10;

    // Resets in each cycle of a configuration crossing
    ring_shift_bits(8);
    for (int offset = 0; offset < 72; offset++) begin
      ring_pulse_update();
      repeat (offset) @(posedge clk);
      @(negedge clk);
      #(period_ns * pick(RNG_TEST, 50) / 100.0);
      both_resets_begin();
      push_keys(SET_WORKLOAD, 4, offset);
      push_random_keys(4, SCALE_NORMAL, VALUES_FULL);
      both_resets_end();

      // Shift the next value in while the core waits for its copy
      fork
        wait_ready();
        ring_shift_bits(8);
      join
    end
    $display("progress: resets swept over a configuration crossing, cycle %0d", cycle);

    // Resets in each cycle of a status crossing
    framing_seen = proj_framing_count;
    push_token(set_key[SET_WORKLOAD][0], 4'b0000);
    push_keys(SET_WORKLOAD, 2, 0);
    for (int offset = 0; offset < 64; offset++) begin
      while (proj_framing_count == framing_seen)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      @(negedge clk);
      #(period_ns * pick(RNG_TEST, 50) / 100.0);
      both_resets_begin();
      framing_seen = proj_framing_count;
      push_token(set_key[SET_WORKLOAD][(offset + 1) % 64], 4'b0000);
      push_keys(SET_WORKLOAD, 2, offset + 1);
      both_resets_end();
      wait_ready();
    end
    $display("progress: resets swept over a status crossing, cycle %0d", cycle);

    // With no transfer in flight the core takes the ring's reset value
    repeat (20) @(posedge ring_clk);
    @(negedge clk);
    both_resets_begin();
    clear_plan();
    block_plan[0] = 256;
    push_mixed(SET_WORKLOAD, 0, 1, SET_WORKLOAD, 0, 32);
    push_random_keys(6 * 16, SCALE_NORMAL, VALUES_FULL);
    both_resets_end();
    wait_ready();
    wait_score_beat(0, 3, pick(RNG_TEST, 128));

    // Both resets with scores in flight, then a fresh configuration
    @(negedge clk);
    both_resets_begin();
    push_mixed(SET_RANDOM, 0, 3, SET_RANDOM, 0, 32);
    push_random_keys(2 * 16, SCALE_NORMAL, VALUES_FULL);
    both_resets_end();
    wait_ready();
    ring_write(2);
    settle_config();
    clear_plan();
    block_plan[0] = 2;
    finish_traffic(1);
    ring_check_status(status_expect, "after the traffic");
  endtask

  task automatic test_backpressure;
    watchdog_limit = 90000;
    proj_gap_pct = 30;
    read_gap_pct = 40;
    read_scale_junk = 1'b1;
    score_low_pct = 50;
    score_long_permille = 2;
    score_long_min = 50;
    score_long_max = 600;
    write_low_pct = 50;
    write_long_permille = 1;
    write_long_min = 100;
    write_long_max = 800;
    ring_write(4);
    settle_config();
    for (int i = 0; i < RANDOM_TOKENS; i++)
      push_token(RANDOM_BASE + i);
    push_mixed(SET_WORKLOAD, 7, 9, SET_WORKLOAD, 0, 32);
    push_random_keys(8 * 16, SCALE_NORMAL, VALUES_FULL);
    finish_traffic(2);
    ring_check_status(status_expect, "after back-pressure");
  endtask

  task automatic test_arith;
    watchdog_limit = 40000;
    read_gap_pct = 10;
    ring_write(4);
    settle_config();
    for (int i = 0; i < ARITH_TOKENS; i++)
      push_token(ARITH_BASE + i);

    // Keys the unit wrote, then keys with edge scales and values
    loopback_keys = 32;
    while (loopback_keys > 0)
      @(negedge clk);
    push_random_keys(32, SCALE_EDGE, VALUES_EDGE);
    finish_traffic(1);
    ring_check_status(status_expect, "after edge values");
    ring_clear_status();
    wait_cycles(200);
    ring_check_status(8'h00, "after clear");
  endtask

  // Start the next case set from a core reset at its minimum length
  task automatic restart_core;
    core_reset_begin();
    core_reset_end(16);
    clear_plan();
    quiet_streams();
    wait_ready();
  endtask

  task automatic test_framing;
    logic [3:0] pattern;
    watchdog_limit = cycle + 40000;
    read_scale_junk = 1'b1;
    ring_write(4);
    settle_config();

    // Clean traffic first
    push_keys(SET_WORKLOAD, 16, 0);
    push_random_keys(32, SCALE_NORMAL, VALUES_FULL);
    while (write_head < 16 || sb_keys < 32)
      @(negedge clk);
    wait_cycles(300);
    ring_check_status(status_expect, "after clean traffic");

    // Malformed last and query flags
    for (int i = 0; i < 64; i++) begin
      pattern = 4'b1000;
      if (i % 4 == 1)
        pattern = 4'(pick(RNG_TEST, 8));
      push_token(set_query[SET_WORKLOAD][i], pattern, i % 3 == 0);
      if (i % 4 == 3)
        push_token(set_key[SET_WORKLOAD][16 + i / 4], (i % 8 == 3) ? 4'b0000 : 4'b1010, 1'b1);
    end
    push_random_keys(32, SCALE_NORMAL, VALUES_FULL);
    for (int k = key_length - 32; k < key_length; k += 3)
      key_pattern[k] = (k % 2 == 0) ? 4'b0000 : 4'(1 << pick(RNG_TEST, 3));
    finish_traffic(1);
    if (status_expect[5:4] != 2'b11)
      fail("framing run sent no malformed vector on one of the streams");
    ring_check_status(status_expect, "after malformed vectors");
    ring_clear_status();
    wait_cycles(200);
    ring_check_status(8'h00, "after clear");
  endtask

  // A cached key with its last flag on beat 0 waits at the boundary while both key-memory slots are full
  task automatic test_read_framing;
    int first;
    int framing_seen;
    longint start_cycle;
    longint first_cycle;
    longint taken_cycle;
    watchdog_limit = cycle + 20000;
    ring_write(3);
    settle_config();

    // Queue key blocks 0 and 1, then key 0 of block 2 with its last flag on beats 0 and 3
    first = key_length;
    framing_seen = read_framing_count;
    push_random_keys(33, SCALE_NORMAL, VALUES_FULL);
    key_pattern[first + 32] = 4'b1001;
    start_cycle = cycle;
    first_cycle = -1;

    // Wait for the unit to take the wrong beat
    while (read_framing_count == framing_seen) begin
      @(negedge clk);
      if (first_cycle < 0 && (key_position > first || read_beat > 0))
        first_cycle = cycle;
      if (cycle - start_cycle > 1000) begin
        report_state();
        abort_run("beat 0 of key block 2 not taken within 1000 cycles");
      end
    end
    taken_cycle = cycle;
    $display("progress: 129 cache-read beats taken in cycles %0d to %0d, the last with its last flag on beat 0",
             first_cycle, taken_cycle);

    // Capture the status at the first ring edge after the bound
    // The core byte may take 4 cycles and the ring's copy 13 ring cycles more, so
    // the update is sampled at the 13th ring edge and captures at the 14th.
    repeat (4) @(posedge clk);
    repeat (12) @(posedge ring_clk);
    ring_read_status(8'h20, "at the bound after the wrong last");

    // Read it again with the beat still waiting
    wait_cycles(1000);
    ring_check_status(8'h20, "1000 cycles later");
    if (key_position != first + 32 || read_beat != 1)
      fail($sformatf("cache-read stream moved on to key %0d beat %0d while both key-memory slots are full",
                     key_position - first, read_beat));

    // Drop the waiting beat with a core reset, which also clears the bit
    restart_core();
    ring_check_status(8'h00, "after the core reset");
  endtask

  task automatic test_early_queries;
    watchdog_limit = 70000;
    ring_write(2);
    settle_config();

    // The keys of block p go out just ahead of the queries of block p+2
    push_queries(SET_WORKLOAD, 64, 0, 1);
    push_queries(SET_RANDOM, 64, 0, 1);
    push_keys(SET_WORKLOAD, 32, 0);
    push_queries(SET_WORKLOAD, 64, 17, 7);
    push_keys(SET_WORKLOAD, 32, 32);
    push_keys(SET_RANDOM, 32, 0);
    loopback_keys = 96;
    finish_traffic(3);
    ring_check_status(status_expect, "after early queries");
  endtask

  task automatic test_config;
    logic [31:0] previous;
    watchdog_limit = 70000;
    proj_gap_pct = 5;
    read_gap_pct = 10;
    ring_write(5);
    settle_config();
    block_plan[0] = 5;
    block_plan[1] = 3;
    block_plan[2] = 1;
    push_token(set_key[SET_ARITH][12]);
    push_token(set_key[SET_ARITH][22]);
    push_mixed(SET_WORKLOAD, 0, 1, SET_WORKLOAD, 0, 16);
    push_mixed(SET_WORKLOAD, 3, 5, SET_WORKLOAD, 16, 16);
    push_mixed(SET_WORKLOAD, 9, 7, SET_WORKLOAD, 32, 16);
    push_random_keys(9 * 16, SCALE_NORMAL, VALUES_FULL);

    // Land each update after the first score of a query block and before its last key block
    read_key_limit = 4 * 16;
    ring_load(ring_config(3, 1'b0), ring_top_known, ring_word[31:24]);
    wait_score_beat(0, 0, 1);
    $display("progress: ring update key_blocks 3 in query block 0, cycle %0d", cycle);
    ring_pulse_update();
    settle_config();
    read_key_limit = 7 * 16;
    ring_load(ring_config(1, 1'b0), 1'b0, 8'h00);
    wait_score_beat(1, 0, 1);
    $display("progress: ring update key_blocks 1 in query block 1, cycle %0d", cycle);
    ring_pulse_update();
    settle_config();
    read_key_limit = 1 << 30;
    finish_traffic(3);
    ring_check_status(status_expect, "after the traffic");
    ring_clear_status();
    wait_cycles(200);
    ring_check_status(8'h00, "after clear");

    // Land a clear while a framing bit is on its way to the ring, then set the bit again.
    // The ring must end with the set bit even though the byte that it receives may be the
    // cleared one. Each pass starts with the byte cleared and sent, and its second update
    // clears it again and captures the copy, which by then has had 16 ring cycles to follow.
    proj_gap_pct = 0;
    ring_load(ring_config(held_blocks, 1'b1), ring_top_known, ring_word[31:24]);
    for (int offset = 0; offset < 24; offset += 2) begin
      fork
        begin
          // Clear, and wait until it has landed
          ring_pulse_update();
          repeat (2) @(posedge ring_clk);
          wait_cycles(4);
        end
        begin
          // Set the bit while the clear travels
          @(negedge ring_clk);
          wait_cycles(offset);
          push_token(set_key[SET_WORKLOAD][offset], 4'b0000);
          wait_cycles(40);
        end
      join
      push_token(set_key[SET_WORKLOAD][offset + 1], 4'b0000);
      while (proj_position < proj_length)
        @(negedge clk);

      // Read the copy and clear again
      repeat (16) @(posedge ring_clk);
      ring_pulse_update();
      ring_exchange(ring_word, previous);
      ring_top_known = 1'b1;
      if (previous[23:0] !== ring_word[23:0])
        fail($sformatf("ring chain read back %h, expected %h in bits 23:0", previous[23:0], ring_word[23:0]));
      if (previous[31:24] !== 8'h10)
        fail($sformatf("status after a clear in flight, offset %0d: read %h, expected 10", offset, previous[31:24]));
    end
    $display("progress: clears swept over a status crossing, cycle %0d", cycle);
    status_expect = 8'h00;
    ring_check_status(8'h00, "after the last clear");
  endtask

  task automatic test_random;
    int blocks [0:2];
    watchdog_limit = 90000;
    proj_gap_pct = pick(RNG_TEST, 30);
    read_gap_pct = pick(RNG_TEST, 50);
    read_scale_junk = 1'b1;
    score_low_pct = pick(RNG_TEST, 40);
    score_edge_pct = 20;
    score_long_permille = 1;
    score_long_min = 20;
    score_long_max = 400;
    write_low_pct = pick(RNG_TEST, 40);
    write_long_permille = 1;
    write_long_min = 50;
    write_long_max = 600;

    // A query block with one key block leaves no window for a deterministic update
    blocks[0] = 2 + pick(RNG_TEST, 3);
    blocks[1] = 2 + pick(RNG_TEST, 3);
    blocks[2] = 1 + pick(RNG_TEST, 4);
    ring_write(blocks[0]);
    settle_config();
    for (int p = 0; p < 3; p++)
      block_plan[p] = blocks[p];
    for (int i = 0; i < RANDOM_TOKENS; i++)
      push_token(RANDOM_BASE + i, chance(RNG_TEST, 3) ? 4'(pick(RNG_TEST, 16)) : 4'b1000, chance(RNG_TEST, 5));
    push_mixed(SET_ARITH, 11, 3, SET_WORKLOAD, 0, 20);
    push_mixed(SET_WORKLOAD, 5, 13, SET_ARITH, 0, 12);
    for (int i = 0; i < 12; i++) begin
      push_random_keys(16, pick(RNG_TEST, 3), pick(RNG_TEST, 3));
      if (chance(RNG_TEST, 10))
        key_pattern[key_length - 1 - pick(RNG_TEST, 16)] = 4'(pick(RNG_TEST, 16));
    end
    read_key_limit = 16 * (blocks[0] - 1);
    wait_score_beat(0, 0, 1 + pick(RNG_TEST, 64));
    ring_write(blocks[1]);
    settle_config();
    read_key_limit = 16 * (blocks[0] + blocks[1] - 1);
    wait_score_beat(1, 0, 1 + pick(RNG_TEST, 64));
    ring_write(blocks[2]);
    settle_config();
    read_key_limit = 1 << 30;
    finish_traffic(3);
    ring_check_status(status_expect, "after the traffic");
  endtask

  // Reset sweeps
  // Queue a key whose framing sets status bit 4, or a cached key whose framing sets bit 5
  task automatic push_framing_error(input int status_bit, input int index);
    if (status_bit == 4) begin
      push_token(set_key[SET_WORKLOAD][index % 64], 4'b0000);
    end else begin
      push_random_keys(1, SCALE_NORMAL, VALUES_FULL);
      key_pattern[key_length - 1] = 4'b0100;
    end
  endtask

  task automatic wait_framing_taken(input int proj_seen, input int read_seen);
    while (proj_framing_count == proj_seen && read_framing_count == read_seen)
      @(posedge clk);
  endtask

  task automatic wait_inputs_taken;
    while (proj_position < proj_length || key_position < key_length)
      @(negedge clk);
  endtask

  // Read the chain after an update and shift the next word in
  task automatic ring_read_back(input logic [31:0] word, input logic [23:0] low, input logic [7:0] status,
                                input string label);
    logic [31:0] previous;
    ring_exchange(word, previous);
    if (previous[23:0] !== low)
      fail($sformatf("%s: ring chain read back %h, expected %h in bits 23:0", label, previous[23:0], low));
    if (previous[31:24] !== status)
      fail($sformatf("%s: status read %h, expected %h", label, previous[31:24], status));
    ring_word = word;
    ring_word_known = 1'b1;
    ring_top_known = 1'b1;
  endtask

  // Reset the core for its minimum length, offset cycles from now, with a framing error
  // and two cached keys waiting from the first cycle after. Return once the status
  // that the error sets has reached the ring.
  task automatic core_reset_pulse(input int offset, input int status_bit, input int index);
    repeat (offset) @(posedge clk);
    @(negedge clk);
    #(period_ns * pick(RNG_TEST, 50) / 100.0);
    rst_n = 1'b0;
    ready_guard = 0;
    flush_programs();
    push_framing_error(status_bit, index);
    push_random_keys(2, SCALE_NORMAL, VALUES_FULL);
    core_reset_end(16);
    wait_ready();
    wait_inputs_taken();
    repeat (14) @(posedge ring_clk);
  endtask

  // The update starts a configuration crossing and captures the status that the
  // previous reset left. The core reset is placed at each clk edge of each ring
  // cycle of the crossing, counted from the ring edge that starts the cycle, so
  // that no step of one clk cycle is skipped as the two clocks drift.
  task automatic core_sweep_config(input int ring_edges);
    logic [31:0] word;
    logic [7:0]  status;
    string       label;
    int          index;
    label = "before the core reset sweep";
    index = 0;
    for (int ring_edge = 1; ring_edge <= ring_edges; ring_edge++) begin
      for (int offset = 0; offset < 11; offset++) begin
        word = ring_word;
        status = status_expect;
        ring_pulse_update();
        fork
          ring_read_back(ring_config(2 + index % 2, 1'b0), word[23:0], status, label);
          begin
            repeat (ring_edge) @(posedge ring_clk);
            core_reset_pulse(offset, 4 + index % 2, index);
          end
        join
        label = $sformatf("core reset %0d cycles after ring edge %0d of a configuration crossing", offset, ring_edge);
        index++;
      end
      $display("progress: core reset swept over ring cycle %0d of a configuration crossing, cycle %0d", ring_edge,
               cycle);
    end
  endtask

  // A framing error starts a status crossing and the core reset falls in each of
  // its cycles, counted from the error's transfer and then from each ring edge.
  // The refresh after the reset and the error queued behind it must leave the
  // ring with that error's bit alone.
  task automatic core_sweep_status(input int ring_edges);
    logic [31:0] word;
    logic [7:0]  status;
    int          proj_seen;
    int          read_seen;
    string       label;
    int          index;
    label = "after the configuration sweep";
    index = 0;
    for (int ring_edge = 0; ring_edge <= ring_edges; ring_edge++) begin
      for (int offset = 0; offset < 11; offset++) begin
        word = ring_word;
        status = status_expect;
        ring_pulse_update();
        fork
          ring_read_back(word, word[23:0], status, label);
          begin
            repeat (8) @(posedge ring_clk);
            proj_seen = proj_framing_count;
            read_seen = read_framing_count;
            push_framing_error(4 + index % 2, index);
            wait_framing_taken(proj_seen, read_seen);
            repeat (ring_edge) @(posedge ring_clk);
            core_reset_pulse(offset, 4 + index % 2, index + 1);
          end
        join
        label = $sformatf("core reset %0d cycles after ring edge %0d of a status crossing", offset, ring_edge);
        index++;
      end
      $display("progress: core reset swept over ring cycle %0d of a status crossing, cycle %0d", ring_edge, cycle);
    end
  endtask

  // Pulse ring_update and assert the ring reset so that the edge that first samples
  // it low comes shift edges after the edge that samples the update
  task automatic ring_update_reset(input int shift);
    int first;
    int last;
    first = (shift < 0) ? shift : 0;
    last = (shift > 1) ? shift : 1;
    for (int n = first; n <= last; n++) begin
      @(negedge ring_clk);
      if (n == 0) begin
        ring_shift = 1'b0;
        ring_update = 1'b1;
      end
      if (n == 1)
        ring_update = 1'b0;
      if (n == shift) begin
        #(0.1 * (pick(RNG_TEST, 40) + 1));
        rst_ring_now();
      end
    end
  endtask

  // Read the status that the last ring reset around an update with a clear
  // left, and shift the next word in. A clear that landed leaves only the bit
  // set after the reset.
  task automatic ring_read_outcome(input logic [31:0] word);
    logic [31:0] previous;
    logic [7:0]  status;
    ring_pulse_update();
    ring_exchange(word, previous);
    status = previous[31:24];
    if (previous[23:0] !== ring_word[23:0])
      fail($sformatf("ring chain read back %h, expected %h in bits 23:0", previous[23:0], ring_word[23:0]));
    if (status === clear_landed && clear_outcome >= 0)
      status_expect = clear_landed;
    else if (status === clear_kept && clear_outcome <= 0)
      status_expect = clear_kept;
    else
      fail($sformatf("ring reset %0d edges after an update with a clear: status %h, expected %s", clear_shift,
                     status, (clear_outcome > 0) ? $sformatf("%h", clear_landed) : (clear_outcome < 0) ?
                     $sformatf("%h", clear_kept) : $sformatf("%h or %h", clear_landed, clear_kept)));
    ring_word = word;
    ring_word_known = 1'b1;
    ring_top_known = 1'b1;
  endtask

  // Each update carries a status clear. It must land when the reset acts after
  // the crossing has had time to finish (shift 1 or more), must not when the
  // reset drops the update (shift -1), and may either way at shift 0. The
  // shifts run downwards, so the sweep ends on a dropped update.
  task automatic ring_sweep_config(input int passes);
    int status_bit;
    int proj_seen;
    int read_seen;
    ring_load(ring_config(4, 1'b0), ring_top_known, ring_word[31:24]);
    proj_seen = proj_framing_count;
    read_seen = read_framing_count;
    push_framing_error(4, 0);
    wait_framing_taken(proj_seen, read_seen);
    repeat (14) @(posedge ring_clk);
    clear_kept = status_expect;
    clear_landed = 8'hFF;
    clear_outcome = -1;
    clear_shift = 0;
    status_bit = 4;
    for (int pass = 0; pass < passes; pass++) begin
      for (int shift = 8; shift >= -1; shift--) begin
        ring_read_outcome(ring_config(8, 1'b1));

        // Update with a clear, reset the ring around it, and set the other bit afterwards
        status_bit = 9 - status_bit;
        clear_landed = 8'h1 << status_bit;
        clear_kept = status_expect | clear_landed;
        clear_outcome = (shift < 0) ? -1 : (shift == 0) ? 0 : 1;
        clear_shift = shift;
        ring_update_reset(shift);
        fork
          ring_reset_finish(4, ring_config(4, 1'b0));
          begin
            wait (ring_rst_n === 1'b1);
            push_framing_error(status_bit, shift + 20);
            wait_inputs_taken();
          end
        join
      end
      $display("progress: ring reset swept over a configuration crossing, pass %0d, cycle %0d", pass, cycle);
    end
  endtask

  // A framing error starts a status crossing and the ring reset falls in each ring
  // cycle of it, from a reset that acts before the ring first samples the request
  // to one that acts after the crossing has ended. The crossing must land whole
  // after the reset.
  task automatic ring_sweep_status(input int passes);
    int    proj_seen;
    int    read_seen;
    int    index;
    string label;
    ring_load(ring_config(4, 1'b1), ring_top_known, ring_word[31:24]);
    index = 0;
    label = "before the ring reset sweep of a status crossing";
    for (int pass = 0; pass < passes; pass++) begin
      for (int shift = -2; shift < 8; shift++) begin
        // Read the last status and clear it
        ring_check_update(ring_config(4, 1'b1), label);
        label = $sformatf("ring reset %0d edges into a status crossing", shift);
        status_expect = 8'h00;
        proj_seen = proj_framing_count;
        read_seen = read_framing_count;

        // The reset is first sampled shift + 1 edges after the error's transfer
        if (shift < 0) begin
          @(negedge ring_clk);
          #(0.1 * (pick(RNG_TEST, 40) + 1));
          rst_ring_now();
          repeat (-shift) @(posedge ring_clk);
          @(negedge clk);
        end
        push_framing_error(4 + index % 2, index);
        index++;
        wait_framing_taken(proj_seen, read_seen);
        if (shift >= 0) begin
          repeat (shift) @(posedge ring_clk);
          @(negedge ring_clk);
          #(0.1 * (pick(RNG_TEST, 40) + 1));
          rst_ring_now();
        end
        ring_reset_finish(4, ring_config(4, 1'b1));
      end
      $display("progress: ring reset swept over a status crossing, pass %0d, cycle %0d", pass, cycle);
    end
    ring_check_update(ring_config(4, 1'b1), label);
    status_expect = 8'h00;
  endtask

  // Update with the word in the chain, which carries a clear, and check the status it captured
  task automatic ring_check_update(input logic [31:0] word, input string label);
    logic [31:0] low;
    low = ring_word;
    ring_pulse_update();
    ring_read_back(word, low[23:0], status_expect, label);
  endtask

  task automatic test_reset_sweep;
    watchdog_limit = 250000;
    ring_load(ring_config(2, 1'b0), ring_top_known, ring_word[31:24]);
    repeat (14) @(posedge ring_clk);
    core_sweep_config(7);
    core_sweep_status(6);
    ring_sweep_status(2);
    ring_sweep_config(2);

    // Score a query block. The last update was dropped by the ring reset, so
    // the core must still hold the 4 key blocks of the one before.
    $display("progress: query block after the sweeps, cycle %0d", cycle);
    clear_plan();
    block_plan[0] = 4;
    push_mixed(SET_WORKLOAD, 0, 1, SET_WORKLOAD, 0, 16);
    push_random_keys(64, SCALE_NORMAL, VALUES_FULL);
    finish_traffic(1);
    ring_read_outcome(ring_config(4, 1'b0));
    ring_check_status(status_expect, "after the sweeps");
  endtask

  // Main sequence
  initial begin
    errors = 0;
    cycle = 0;
    last_progress = 0;
    watchdog_limit = 200000;
    clock_enable = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    proj_valid = 1'b0;
    proj_data = '0;
    proj_query = 1'b0;
    proj_last = 1'b0;
    cache_wr_ready = 1'b0;
    cache_rd_valid = 1'b0;
    cache_rd_data = '0;
    cache_rd_scale = '0;
    cache_rd_last = 1'b0;
    score_ready = 1'b0;
    ring_shift = 1'b0;
    ring_din = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_history = 3'b111;
    reset_seen = 1'b0;
    reset_low_edges = 0;
    ring_low_edges = 0;
    ring_idle_edges = 0;
    xcheck_on = 1'b0;
    ring_xcheck_on = 1'b0;
    ready_guard = 1'b0;
    held_ok = 1'b0;
    proj_length = 0;
    proj_position = 0;
    proj_beat = 0;
    proj_framing_count = 0;
    read_framing_count = 0;
    key_length = 0;
    key_position = 0;
    read_beat = 0;
    score_hold = 0;
    write_hold = 0;
    scores_checked = 0;
    keys_checked = 0;
    blocks_total = 0;
    ring_word = 32'h0000_0100;
    ring_word_known = 1'b1;
    ring_top_known = 1'b1;
    release_cycle = 0;
    ready_delay_min = 1 << 30;
    ready_delay_max = 0;
    read_key_limit = 1 << 30;
    ring_blocks = 256;
    held_blocks = 256;
    core_blocks = 256;
    clear_plan();
    clear_scoreboard();
    quiet_streams();

    // Options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("power=%s", power_name))
      power_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clock_high_ps = int'(period_ns * 1000.0) / 2;
    clock_low_ps = int'(period_ns * 1000.0) - clock_high_ps;
    ready_limit = 70 + int'(120.0 / period_ns) + 4;
    for (int i = 0; i < 8; i++)
      rng[i] = 64'h9E3779B97F4A7C15 * longint'(seed * 8 + i + 1) ^ 64'hD1B54A32D192ED03;
    for (int i = 0; i < 8; i++)
      void'(next_random(i));
    ring_reserved = 7'(next_random(RNG_TEST));
    $display("agu_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    load_cases();
    clock_enable = 1'b1;

    power_up();
    xcheck_on = 1'b1;
    ring_xcheck_on = 1'b1;
    wait_ready();
    $display("progress: out of reset at cycle %0d", cycle);
    if (power_name != "")
      ring_check_status(8'h00, "after power-up");

    if (test_name == "workload")
      test_workload();
    else if (test_name == "stalls")
      test_stalls();
    else if (test_name == "keyrate")
      test_keyrate();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "ring_reset")
      test_ring_reset();
    else if (test_name == "both_resets")
      test_both_resets();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "arith") begin
      test_arith();
      restart_core();
      test_framing();
      restart_core();
      test_read_framing();
    end
    else if (test_name == "read_framing")
      test_read_framing();
    else if (test_name == "early_queries")
      test_early_queries();
    else if (test_name == "config")
      test_config();
    else if (test_name == "random")
      test_random();
    else if (test_name == "reset_sweep")
      test_reset_sweep();
    else
      abort_run($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
