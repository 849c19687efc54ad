// Ibanda-AGU top level

module agu (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         proj_valid,
  output wire         proj_ready,
  input  wire [511:0] proj_data,
  input  wire         proj_query,
  input  wire         proj_last,

  output wire         cache_wr_valid,
  input  wire         cache_wr_ready,
  output wire [127:0] cache_wr_data,
  output wire [15:0]  cache_wr_scale,
  output wire         cache_wr_last,

  input  wire         cache_rd_valid,
  output wire         cache_rd_ready,
  input  wire [127:0] cache_rd_data,
  input  wire [15:0]  cache_rd_scale,
  input  wire         cache_rd_last,

  output wire         score_valid,
  input  wire         score_ready,
  output wire [127:0] score_data,
  output wire         score_last,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_shift,
  input  wire         ring_din,
  input  wire         ring_update,
  output wire         ring_dout,

  input  wire         scan_en,
  // The top's own chains are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [63:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [63:0]  scan_out
);

  // Synchronize the core reset
  wire core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // Distribute the reset to the tile rows
  reg       tile_reset_stage;
  reg [3:0] tile_reset_n;

  always @(posedge clk) begin
    tile_reset_stage <= core_rst_n;
    tile_reset_n <= {4{tile_reset_stage}};
  end

  // Configuration ring and status
  wire [15:0] key_blocks;
  wire        config_valid;
  wire [7:0]  status_set;
  reg         enable;

  always @(posedge clk) begin
    enable <= core_rst_n && config_valid;
  end

  ring u_ring (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_din     (ring_din),
    .ring_update  (ring_update),
    .ring_dout    (ring_dout),
    .status_set   (status_set),
    .key_blocks   (key_blocks),
    .config_valid (config_valid),
    // verilator lint_off PINCONNECTEMPTY
    .status       ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Rotation path
  wire         query_valid;
  wire         query_ready;
  wire [511:0] query_data;
  wire [15:0]  query_scale;
  wire         event_nonfinite;
  wire         event_scale_sat;
  wire         event_scale_flush;
  wire         event_proj_framing;

  rotation u_rotation (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .proj_valid         (proj_valid),
    .proj_ready         (proj_ready),
    .proj_data          (proj_data),
    .proj_query         (proj_query),
    .proj_last          (proj_last),
    .cache_wr_valid     (cache_wr_valid),
    .cache_wr_ready     (cache_wr_ready),
    .cache_wr_data      (cache_wr_data),
    .cache_wr_scale     (cache_wr_scale),
    .cache_wr_last      (cache_wr_last),
    .query_valid        (query_valid),
    .query_ready        (query_ready),
    .query_data         (query_data),
    .query_scale        (query_scale),
    .event_nonfinite    (event_nonfinite),
    .event_scale_sat    (event_scale_sat),
    .event_scale_flush  (event_scale_flush),
    .event_proj_framing (event_proj_framing)
  );

  // Query buffer loader
  wire [1:0]   buffer_free;
  wire         load_done;
  wire         load_buffer;
  wire         qwrite_request;
  wire         qwrite_enable;
  wire         qwrite_buffer;
  wire         qwrite_side;
  wire [5:0]   qwrite_address;
  wire [255:0] qbuf_wdata;
  wire [1023:0] qbuf_rdata;
  wire [7:0]   qs_we;
  wire         qs_bank;
  wire [2:0]   qs_row;
  wire [15:0]  qs_data;

  qbuf_write u_qbuf_write (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .query_valid   (query_valid),
    .query_ready   (query_ready),
    .query_data    (query_data),
    .query_scale   (query_scale),
    .buffer_free   (buffer_free),
    .load_done     (load_done),
    .load_buffer   (load_buffer),
    .sram_request  (qwrite_request),
    .sram_write    (qwrite_enable),
    .sram_buffer   (qwrite_buffer),
    .sram_side     (qwrite_side),
    .sram_address  (qwrite_address),
    .sram_wdata    (qbuf_wdata),
    .sram_rdata    (qbuf_rdata),
    .scale_write   (qs_we),
    .scale_bank    (qs_bank),
    .scale_row     (qs_row),
    .scale_data    (qs_data)
  );

  // Cache-read stream
  wire [1:0]  slot_release;
  wire [1:0]  slot_full;
  wire [3:0]  bank_release;
  wire        keymem_wen;
  wire [6:0]  keymem_waddr;
  wire [63:0] keymem_wdata_even;
  wire [63:0] keymem_wdata_odd;
  wire        scale_write;
  wire [1:0]  scale_bank;
  wire [15:0] scale_data;
  wire        cache_rd_framing;

  cache_rd u_cache_rd (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .cache_rd_valid (cache_rd_valid),
    .cache_rd_ready (cache_rd_ready),
    .cache_rd_data  (cache_rd_data),
    .cache_rd_scale (cache_rd_scale),
    .cache_rd_last  (cache_rd_last),
    .slot_release   (slot_release),
    .slot_full      (slot_full),
    .bank_release   (bank_release),
    .write_enable   (keymem_wen),
    .write_address  (keymem_waddr),
    .write_even     (keymem_wdata_even),
    .write_odd      (keymem_wdata_odd),
    .scale_write    (scale_write),
    .scale_bank     (scale_bank),
    .scale_data     (scale_data),
    .framing_error  (cache_rd_framing)
  );

  // Key memories
  wire        keymem_read_even;
  wire        keymem_read_odd;
  wire [6:0]  keymem_raddr;
  wire [63:0] keymem_rdata_even;
  wire [63:0] keymem_rdata_odd;

  regfile_128x64 u_keymem_even (
    .clk   (clk),
    .wen   (keymem_wen),
    .waddr (keymem_waddr),
    .wdata (keymem_wdata_even),
    .ren   (keymem_read_even),
    .raddr (keymem_raddr),
    .rdata (keymem_rdata_even)
  );

  regfile_128x64 u_keymem_odd (
    .clk   (clk),
    .wen   (keymem_wen),
    .waddr (keymem_waddr),
    .wdata (keymem_wdata_odd),
    .ren   (keymem_read_odd),
    .raddr (keymem_raddr),
    .rdata (keymem_rdata_odd)
  );

  // Key corner turner
  wire        keys_ready;
  wire        block_start;
  wire [63:0] key_column;

  key_turn u_key_turn (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slot_full    (slot_full),
    .start        (block_start),
    .ready        (keys_ready),
    .slot_release (slot_release),
    .read_even    (keymem_read_even),
    .read_odd     (keymem_read_odd),
    .read_address (keymem_raddr),
    .rdata_even   (keymem_rdata_even),
    .rdata_odd    (keymem_rdata_odd),
    .key_column   (key_column)
  );

  // Key scales
  wire        column_dump;
  wire [15:0] key_scale_data;

  key_scale u_key_scale (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scale_write  (scale_write),
    .scale_bank   (scale_bank),
    .scale_data   (scale_data),
    .dump         (column_dump),
    .key_scale    (key_scale_data),
    .bank_release (bank_release)
  );

  // Block schedule
  wire       qblock_drained;
  wire       block_read;
  wire       qread_enable;
  wire       qread_buffer;
  wire [5:0] qread_address;
  wire       fetch_half;
  wire       fetch_buffer;
  wire       column_valid;
  wire       column_first;
  wire       column_qbank;
  wire       dump_last;

  sched u_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .key_blocks     (key_blocks),
    .load_done      (load_done),
    .load_buffer    (load_buffer),
    .buffer_free    (buffer_free),
    .qblock_drained (qblock_drained),
    .keys_ready     (keys_ready),
    .start          (block_start),
    .block_read     (block_read),
    .read_enable    (qread_enable),
    .read_buffer    (qread_buffer),
    .read_address   (qread_address),
    .fetch_half     (fetch_half),
    .fetch_buffer   (fetch_buffer),
    .column_valid   (column_valid),
    .column_first   (column_first),
    .column_dump    (column_dump),
    .column_qbank   (column_qbank),
    .dump_last      (dump_last)
  );

  // Query buffers
  wire [3:0]   qbuf_ce;
  wire [3:0]   qbuf_we;
  wire [23:0]  qbuf_address;
  wire [127:0] query_left;
  wire [127:0] query_right;

  query_fetch u_query_fetch (
    .read_enable   (qread_enable),
    .read_buffer   (qread_buffer),
    .read_address  (qread_address),
    .write_request (qwrite_request),
    .write_enable  (qwrite_enable),
    .write_buffer  (qwrite_buffer),
    .write_side    (qwrite_side),
    .write_address (qwrite_address),
    .sram_ce       (qbuf_ce),
    .sram_we       (qbuf_we),
    .sram_address  (qbuf_address),
    .sram_rdata    (qbuf_rdata),
    .fetch_half    (fetch_half),
    .fetch_buffer  (fetch_buffer),
    .query_left    (query_left),
    .query_right   (query_right)
  );

  sram_64x256 u_qbuf0 (
    .clk   (clk),
    .ce    (qbuf_ce[0]),
    .we    (qbuf_we[0]),
    .addr  (qbuf_address[5:0]),
    .wdata (qbuf_wdata),
    .rdata (qbuf_rdata[255:0])
  );
  sram_64x256 u_qbuf1 (
    .clk   (clk),
    .ce    (qbuf_ce[1]),
    .we    (qbuf_we[1]),
    .addr  (qbuf_address[11:6]),
    .wdata (qbuf_wdata),
    .rdata (qbuf_rdata[511:256])
  );
  sram_64x256 u_qbuf2 (
    .clk   (clk),
    .ce    (qbuf_ce[2]),
    .we    (qbuf_we[2]),
    .addr  (qbuf_address[17:12]),
    .wdata (qbuf_wdata),
    .rdata (qbuf_rdata[767:512])
  );
  sram_64x256 u_qbuf3 (
    .clk   (clk),
    .ce    (qbuf_ce[3]),
    .we    (qbuf_we[3]),
    .addr  (qbuf_address[23:18]),
    .wdata (qbuf_wdata),
    .rdata (qbuf_rdata[1023:768])
  );

  // Repeaters beside the tile rows
  wire [3:0]   row_valid;
  wire [3:0]   row_first;
  wire [3:0]   row_dump;
  wire [3:0]   row_qbank;
  wire [127:0] row_query_left;
  wire [127:0] row_query_right;
  wire [255:0] row_key;
  wire [63:0]  row_key_scale;

  col_repeat u_repeat0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_dump      (column_dump),
    .column_qbank     (column_qbank),
    .query_left       (query_left[31:0]),
    .query_right      (query_right[31:0]),
    .key              (key_column),
    .key_scale        (key_scale_data),
    .tile_valid       (row_valid[0]),
    .tile_first       (row_first[0]),
    .tile_dump        (row_dump[0]),
    .tile_qbank       (row_qbank[0]),
    .tile_query_left  (row_query_left[31:0]),
    .tile_query_right (row_query_right[31:0]),
    .tile_key         (row_key[63:0]),
    .tile_key_scale   (row_key_scale[15:0])
  );
  col_repeat u_repeat1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_dump      (column_dump),
    .column_qbank     (column_qbank),
    .query_left       (query_left[63:32]),
    .query_right      (query_right[63:32]),
    .key              (key_column),
    .key_scale        (key_scale_data),
    .tile_valid       (row_valid[1]),
    .tile_first       (row_first[1]),
    .tile_dump        (row_dump[1]),
    .tile_qbank       (row_qbank[1]),
    .tile_query_left  (row_query_left[63:32]),
    .tile_query_right (row_query_right[63:32]),
    .tile_key         (row_key[127:64]),
    .tile_key_scale   (row_key_scale[31:16])
  );
  col_repeat u_repeat2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_dump      (column_dump),
    .column_qbank     (column_qbank),
    .query_left       (query_left[95:64]),
    .query_right      (query_right[95:64]),
    .key              (key_column),
    .key_scale        (key_scale_data),
    .tile_valid       (row_valid[2]),
    .tile_first       (row_first[2]),
    .tile_dump        (row_dump[2]),
    .tile_qbank       (row_qbank[2]),
    .tile_query_left  (row_query_left[95:64]),
    .tile_query_right (row_query_right[95:64]),
    .tile_key         (row_key[191:128]),
    .tile_key_scale   (row_key_scale[47:32])
  );
  col_repeat u_repeat3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_dump      (column_dump),
    .column_qbank     (column_qbank),
    .query_left       (query_left[127:96]),
    .query_right      (query_right[127:96]),
    .key              (key_column),
    .key_scale        (key_scale_data),
    .tile_valid       (row_valid[3]),
    .tile_first       (row_first[3]),
    .tile_dump        (row_dump[3]),
    .tile_qbank       (row_qbank[3]),
    .tile_query_left  (row_query_left[127:96]),
    .tile_query_right (row_query_right[127:96]),
    .tile_key         (row_key[255:192]),
    .tile_key_scale   (row_key_scale[63:48])
  );

  // Array tiles
  wire [7:0]   tile_valid;
  wire [127:0] tile_scores;
  wire [7:0]   tile_sat;

  agu_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_reset_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:0]),
    .scan_out    (scan_out[5:0]),
    .col_valid   (row_valid[0]),
    .col_first   (row_first[0]),
    .col_dump    (row_dump[0]),
    .col_qbank   (row_qbank[0]),
    .col_query   (row_query_left[31:0]),
    .col_key     (row_key[63:0]),
    .qs_we       (qs_we[0]),
    .qs_bank     (qs_bank),
    .qs_row      (qs_row),
    .qs_data     (qs_data),
    .ks_data     (row_key_scale[15:0]),
    .score_valid (tile_valid[0]),
    .score_data  (tile_scores[15:0]),
    .score_sat   (tile_sat[0])
  );
  agu_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_reset_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:6]),
    .scan_out    (scan_out[11:6]),
    .col_valid   (row_valid[1]),
    .col_first   (row_first[1]),
    .col_dump    (row_dump[1]),
    .col_qbank   (row_qbank[1]),
    .col_query   (row_query_left[63:32]),
    .col_key     (row_key[127:64]),
    .qs_we       (qs_we[1]),
    .qs_bank     (qs_bank),
    .qs_row      (qs_row),
    .qs_data     (qs_data),
    .ks_data     (row_key_scale[31:16]),
    .score_valid (tile_valid[1]),
    .score_data  (tile_scores[31:16]),
    .score_sat   (tile_sat[1])
  );
  agu_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_reset_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[17:12]),
    .scan_out    (scan_out[17:12]),
    .col_valid   (row_valid[2]),
    .col_first   (row_first[2]),
    .col_dump    (row_dump[2]),
    .col_qbank   (row_qbank[2]),
    .col_query   (row_query_left[95:64]),
    .col_key     (row_key[191:128]),
    .qs_we       (qs_we[2]),
    .qs_bank     (qs_bank),
    .qs_row      (qs_row),
    .qs_data     (qs_data),
    .ks_data     (row_key_scale[47:32]),
    .score_valid (tile_valid[2]),
    .score_data  (tile_scores[47:32]),
    .score_sat   (tile_sat[2])
  );
  agu_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_reset_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:18]),
    .scan_out    (scan_out[23:18]),
    .col_valid   (row_valid[3]),
    .col_first   (row_first[3]),
    .col_dump    (row_dump[3]),
    .col_qbank   (row_qbank[3]),
    .col_query   (row_query_left[127:96]),
    .col_key     (row_key[255:192]),
    .qs_we       (qs_we[3]),
    .qs_bank     (qs_bank),
    .qs_row      (qs_row),
    .qs_data     (qs_data),
    .ks_data     (row_key_scale[63:48]),
    .score_valid (tile_valid[3]),
    .score_data  (tile_scores[63:48]),
    .score_sat   (tile_sat[3])
  );
  agu_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_reset_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[29:24]),
    .scan_out    (scan_out[29:24]),
    .col_valid   (row_valid[0]),
    .col_first   (row_first[0]),
    .col_dump    (row_dump[0]),
    .col_qbank   (row_qbank[0]),
    .col_query   (row_query_right[31:0]),
    .col_key     (row_key[63:0]),
    .qs_we       (qs_we[4]),
    .qs_bank     (qs_bank),
    .qs_row      (qs_row),
    .qs_data     (qs_data),
    .ks_data     (row_key_scale[15:0]),
    .score_valid (tile_valid[4]),
    .score_data  (tile_scores[79:64]),
    .score_sat   (tile_sat[4])
  );
  agu_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_reset_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:30]),
    .scan_out    (scan_out[35:30]),
    .col_valid   (row_valid[1]),
    .col_first   (row_first[1]),
    .col_dump    (row_dump[1]),
    .col_qbank   (row_qbank[1]),
    .col_query   (row_query_right[63:32]),
    .col_key     (row_key[127:64]),
    .qs_we       (qs_we[5]),
    .qs_bank     (qs_bank),
    .qs_row      (qs_row),
    .qs_data     (qs_data),
    .ks_data     (row_key_scale[31:16]),
    .score_valid (tile_valid[5]),
    .score_data  (tile_scores[95:80]),
    .score_sat   (tile_sat[5])
  );
  agu_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_reset_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[41:36]),
    .scan_out    (scan_out[41:36]),
    .col_valid   (row_valid[2]),
    .col_first   (row_first[2]),
    .col_dump    (row_dump[2]),
    .col_qbank   (row_qbank[2]),
    .col_query   (row_query_right[95:64]),
    .col_key     (row_key[191:128]),
    .qs_we       (qs_we[6]),
    .qs_bank     (qs_bank),
    .qs_row      (qs_row),
    .qs_data     (qs_data),
    .ks_data     (row_key_scale[47:32]),
    .score_valid (tile_valid[6]),
    .score_data  (tile_scores[111:96]),
    .score_sat   (tile_sat[6])
  );
  agu_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_reset_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:42]),
    .scan_out    (scan_out[47:42]),
    .col_valid   (row_valid[3]),
    .col_first   (row_first[3]),
    .col_dump    (row_dump[3]),
    .col_qbank   (row_qbank[3]),
    .col_query   (row_query_right[127:96]),
    .col_key     (row_key[255:192]),
    .qs_we       (qs_we[7]),
    .qs_bank     (qs_bank),
    .qs_row      (qs_row),
    .qs_data     (qs_data),
    .ks_data     (row_key_scale[63:48]),
    .score_valid (tile_valid[7]),
    .score_data  (tile_scores[127:112]),
    .score_sat   (tile_sat[7])
  );

  assign scan_out[63:48] = 16'd0;

  // Score buffer and stream
  wire [1:0]  score_ce;
  wire [1:0]  score_we;
  wire [6:0]  score_address_even;
  wire [6:0]  score_address_odd;
  wire [63:0] score_wdata_left;
  wire [63:0] score_wdata_right;
  wire [63:0] score_rdata_left_even;
  wire [63:0] score_rdata_left_odd;
  wire [63:0] score_rdata_right_even;
  wire [63:0] score_rdata_right_odd;

  score_out u_score_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .tile_valid       (tile_valid[0]),
    .tile_scores      (tile_scores),
    .dump             (column_dump),
    .dump_last        (dump_last),
    .block_read       (block_read),
    .qblock_drained   (qblock_drained),
    .score_valid      (score_valid),
    .score_ready      (score_ready),
    .score_data       (score_data),
    .score_last       (score_last),
    .sram_ce          (score_ce),
    .sram_we          (score_we),
    .address_even     (score_address_even),
    .address_odd      (score_address_odd),
    .wdata_left       (score_wdata_left),
    .wdata_right      (score_wdata_right),
    .rdata_left_even  (score_rdata_left_even),
    .rdata_left_odd   (score_rdata_left_odd),
    .rdata_right_even (score_rdata_right_even),
    .rdata_right_odd  (score_rdata_right_odd)
  );

  sram_128x64 u_score_left_even (
    .clk   (clk),
    .ce    (score_ce[0]),
    .we    (score_we[0]),
    .addr  (score_address_even),
    .wdata (score_wdata_left),
    .rdata (score_rdata_left_even)
  );
  sram_128x64 u_score_left_odd (
    .clk   (clk),
    .ce    (score_ce[1]),
    .we    (score_we[1]),
    .addr  (score_address_odd),
    .wdata (score_wdata_left),
    .rdata (score_rdata_left_odd)
  );
  sram_128x64 u_score_right_even (
    .clk   (clk),
    .ce    (score_ce[0]),
    .we    (score_we[0]),
    .addr  (score_address_even),
    .wdata (score_wdata_right),
    .rdata (score_rdata_right_even)
  );
  sram_128x64 u_score_right_odd (
    .clk   (clk),
    .ce    (score_ce[1]),
    .we    (score_we[1]),
    .addr  (score_address_odd),
    .wdata (score_wdata_right),
    .rdata (score_rdata_right_odd)
  );

  // Collect the sticky status events
  reg score_saturated;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      score_saturated <= 1'b0;
    end else begin
      score_saturated <= ((tile_valid & tile_sat) != 8'd0);
    end
  end

  assign status_set[0] = event_nonfinite;
  assign status_set[1] = event_scale_sat;
  assign status_set[2] = event_scale_flush;
  assign status_set[3] = score_saturated;
  assign status_set[4] = event_proj_framing;
  assign status_set[5] = cache_rd_framing;
  assign status_set[7:6] = 2'b00;

endmodule
