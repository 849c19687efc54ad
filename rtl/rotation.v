// Rotation path
module rotation (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         enable,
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
  output wire         query_valid,
  input  wire         query_ready,
  output wire [511:0] query_data,
  output wire [15:0]  query_scale,
  output wire         event_nonfinite,
  output wire         event_scale_sat,
  output wire         event_scale_flush,
  output wire         event_proj_framing
);

  wire         vector_ready;
  wire         vector_new;
  wire [7:0]   vector_emax;
  wire         vector_nonfinite;
  wire         vector_query;
  wire         vector_take;
  wire         row_read;
  wire [3:0]   row_index;
  wire [127:0] row_data;
  wire         blocked;
  wire         advance;
  wire [127:0] value;
  wire         value_valid;
  wire [3:0]   value_index;
  wire [183:0] result;
  wire         result_valid;
  wire [3:0]   result_index;
  wire [31:0]  level;
  wire         level_valid;
  wire [3:0]   level_index;
  wire [15:0]  level_scale;
  wire         level_query;

  proj_ingest u_proj_ingest (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .scan_en(scan_en),
    .proj_valid(proj_valid),
    .proj_ready(proj_ready),
    .proj_data(proj_data),
    .proj_query(proj_query),
    .proj_last(proj_last),
    .vector_ready(vector_ready),
    .vector_new(vector_new),
    .vector_emax(vector_emax),
    .vector_nonfinite(vector_nonfinite),
    .vector_query(vector_query),
    .vector_take(vector_take),
    .row_read(row_read),
    .row_index(row_index),
    .row_data(row_data),
    .event_proj_framing(event_proj_framing)
  );

  align u_align (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .vector_ready(vector_ready),
    .vector_emax(vector_emax),
    .vector_take(vector_take),
    .row_read(row_read),
    .row_index(row_index),
    .row_data(row_data),
    .blocked(blocked),
    .tail_valid(level_valid),
    .advance(advance),
    .value(value),
    .value_valid(value_valid),
    .value_index(value_index)
  );

  fwht u_fwht (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .value(value),
    .value_valid(value_valid),
    .value_index(value_index),
    .result(result),
    .result_valid(result_valid),
    .result_index(result_index)
  );

  quant u_quant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .token_push(vector_new),
    .token_emax(vector_emax),
    .token_nonfinite(vector_nonfinite),
    .token_query(vector_query),
    .result(result),
    .result_valid(result_valid),
    .result_index(result_index),
    .level(level),
    .level_valid(level_valid),
    .level_index(level_index),
    .level_scale(level_scale),
    .level_query(level_query),
    .event_nonfinite(event_nonfinite),
    .event_scale_sat(event_scale_sat),
    .event_scale_flush(event_scale_flush)
  );

  cache_wr u_cache_wr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .level(level),
    .level_valid(level_valid),
    .level_index(level_index),
    .level_scale(level_scale),
    .level_query(level_query),
    .blocked(blocked),
    .cache_wr_valid(cache_wr_valid),
    .cache_wr_ready(cache_wr_ready),
    .cache_wr_data(cache_wr_data),
    .cache_wr_scale(cache_wr_scale),
    .cache_wr_last(cache_wr_last),
    .query_valid(query_valid),
    .query_ready(query_ready),
    .query_data(query_data),
    .query_scale(query_scale)
  );

endmodule
