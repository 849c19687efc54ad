// Projection ingest
module proj_ingest (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         enable,
  input  wire         scan_en,
  input  wire         proj_valid,
  output wire         proj_ready,
  input  wire [511:0] proj_data,
  input  wire         proj_query,
  input  wire         proj_last,
  output wire         vector_ready,
  output reg          vector_new,
  output wire [7:0]   vector_emax,
  output wire         vector_nonfinite,
  output wire         vector_query,
  input  wire         vector_take,
  input  wire         row_read,
  input  wire [3:0]   row_index,
  output wire [127:0] row_data,
  output reg          event_proj_framing
);

  // boundary register
  reg         ready_q;
  reg         in_valid;
  reg         in_new;
  reg  [1:0]  in_beat;
  reg  [1:0]  accept_beat;
  reg  [511:0] in_data;
  reg         in_query;
  reg         in_last;

  // vector slots, one per beat
  reg  [3:0]  slot_full;
  reg  [511:0] slot0;
  reg  [511:0] slot1;
  reg  [511:0] slot2;
  reg  [511:0] slot3;

  // exponent pipeline
  reg         peek_valid;
  reg  [1:0]  peek_beat;
  reg         peek_query;
  reg         peek_inf;
  reg  [31:0] peek_max;
  reg  [7:0]  emax;
  reg         inf_seen;
  reg         query_flag;
  reg         emax_done;

  wire        accept;
  wire [3:0]  release_slot;
  wire [3:0]  slot_free;
  wire        drain;
  wire [3:0]  drain_slot;
  wire        in_valid_next;
  wire [1:0]  in_beat_next;
  wire [3:0]  slot_full_next;
  wire        ready_next;
  wire        in_clk;
  wire        slot0_clk;
  wire        slot1_clk;
  wire        slot2_clk;
  wire        slot3_clk;

  assign proj_ready = ready_q;
  assign accept = proj_valid & ready_q;

  // free a slot when align reads its last row
  assign release_slot[0] = row_read & (row_index == 4'd3);
  assign release_slot[1] = row_read & (row_index == 4'd7);
  assign release_slot[2] = row_read & (row_index == 4'd11);
  assign release_slot[3] = row_read & (row_index == 4'd15);
  assign slot_free = ~slot_full | release_slot;

  // move the held beat into its slot
  assign drain = in_valid & slot_free[in_beat];
  assign drain_slot[0] = drain & (in_beat == 2'd0);
  assign drain_slot[1] = drain & (in_beat == 2'd1);
  assign drain_slot[2] = drain & (in_beat == 2'd2);
  assign drain_slot[3] = drain & (in_beat == 2'd3);

  // Predict one cycle ahead that the boundary register can take a beat, so
  // that proj_ready leaves a flop. A slot that align frees in the next cycle
  // cannot be foreseen, so the beat for it waits one more cycle; the last
  // beat of a vector still arrives in time for a vector every 16 cycles.
  assign in_valid_next = accept | (in_valid & ~drain);
  assign in_beat_next = accept ? accept_beat : in_beat;
  assign slot_full_next = (slot_full & ~release_slot) | drain_slot;
  assign ready_next = enable & (~in_valid_next | ~slot_full_next[in_beat_next]);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      in_new <= 1'b0;
      accept_beat <= 2'd0;
      slot_full <= 4'd0;
      event_proj_framing <= 1'b0;
    end else begin
      ready_q <= ready_next;
      in_valid <= in_valid_next;
      in_new <= accept;
      accept_beat <= accept_beat + {1'b0, accept};
      slot_full <= slot_full_next;
      event_proj_framing <= in_new & (in_last != (in_beat == 2'd3));
    end
  end

  always @(posedge clk) begin
    if (accept)
      in_beat <= accept_beat;
  end

  // capture the beat
  clock_gate u_in_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(in_clk)
  );

  always @(posedge in_clk) begin
    in_data <= proj_data;
    in_query <= proj_query;
    in_last <= proj_last;
  end

  // write slots
  clock_gate u_slot0_gate (
    .clk(clk),
    .enable(drain_slot[0]),
    .scan_en(scan_en),
    .gclk(slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk(clk),
    .enable(drain_slot[1]),
    .scan_en(scan_en),
    .gclk(slot1_clk)
  );

  clock_gate u_slot2_gate (
    .clk(clk),
    .enable(drain_slot[2]),
    .scan_en(scan_en),
    .gclk(slot2_clk)
  );

  clock_gate u_slot3_gate (
    .clk(clk),
    .enable(drain_slot[3]),
    .scan_en(scan_en),
    .gclk(slot3_clk)
  );

  // Slots hold the complement of the beat: the flops have an inverting
  // output only, and this saves an inverter per bit.
  always @(posedge slot0_clk) begin
    slot0 <= ~in_data;
  end

  always @(posedge slot1_clk) begin
    slot1 <= ~in_data;
  end

  always @(posedge slot2_clk) begin
    slot2 <= ~in_data;
  end

  always @(posedge slot3_clk) begin
    slot3 <= ~in_data;
  end

  // read one row of eight elements
  reg [511:0] slot_word;
  reg [127:0] row_word;

  always @(*) begin
    case (row_index[3:2])
      2'd0: slot_word = slot0;
      2'd1: slot_word = slot1;
      2'd2: slot_word = slot2;
      default: slot_word = slot3;
    endcase
  end

  always @(*) begin
    case (row_index[1:0])
      2'd0: row_word = slot_word[127:0];
      2'd1: row_word = slot_word[255:128];
      2'd2: row_word = slot_word[383:256];
      default: row_word = slot_word[511:384];
    endcase
  end

  assign row_data = ~row_word;

  // Reduce the beat's exponents to four. An Inf or NaN exponent of 255 may
  // win, because such a token is forced to zero later.
  function automatic [7:0] larger;
    input [7:0] a;
    input [7:0] b;
    begin
      if (a >= b)
        larger = a;
      else
        larger = b;
    end
  endfunction

  function automatic [7:0] largest3;
    input [7:0] a;
    input [7:0] b;
    input [7:0] c;
    reg ab;
    reg ac;
    reg bc;
    begin
      ab = a >= b;
      ac = a >= c;
      bc = b >= c;
      if (ab & ac)
        largest3 = a;
      else if (bc)
        largest3 = b;
      else
        largest3 = c;
    end
  endfunction

  function automatic [7:0] largest4;
    input [7:0] a;
    input [7:0] b;
    input [7:0] c;
    input [7:0] d;
    reg ab;
    reg ac;
    reg ad;
    reg bc;
    reg bd;
    reg cd;
    begin
      ab = a >= b;
      ac = a >= c;
      ad = a >= d;
      bc = b >= c;
      bd = b >= d;
      cd = c >= d;
      if (ab & ac & ad)
        largest4 = a;
      else if (bc & bd)
        largest4 = b;
      else if (cd)
        largest4 = c;
      else
        largest4 = d;
    end
  endfunction

  wire [31:0] element_inf;
  wire [63:0] level1;
  wire [31:0] level2;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_element
      assign element_inf[i] = &in_data[16*i+14:16*i+7];
    end
    for (i = 0; i < 8; i = i + 1) begin : g_level1
      assign level1[8*i+7:8*i] = largest4(in_data[64*i+14:64*i+7], in_data[64*i+30:64*i+23],
                                          in_data[64*i+46:64*i+39], in_data[64*i+62:64*i+55]);
    end
    for (i = 0; i < 4; i = i + 1) begin : g_level2
      assign level2[8*i+7:8*i] = larger(level1[16*i+7:16*i], level1[16*i+15:16*i+8]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      peek_valid <= 1'b0;
    else
      peek_valid <= in_new;
  end

  always @(posedge clk) begin
    peek_beat <= in_beat;
    peek_query <= in_query;
    peek_inf <= |element_inf;
    peek_max <= level2;
  end

  // merge into the vector's exponent
  wire [7:0] merge_base;
  wire [7:0] merge_front;
  wire [7:0] merge_back;
  wire [7:0] merge_max;
  wire       merge_last;

  assign merge_base = (peek_beat == 2'd0) ? 8'd0 : emax;
  assign merge_front = largest3(merge_base, peek_max[7:0], peek_max[15:8]);
  assign merge_back = larger(peek_max[23:16], peek_max[31:24]);
  assign merge_max = larger(merge_front, merge_back);
  assign merge_last = peek_valid & (peek_beat == 2'd3);

  always @(posedge clk) begin
    if (peek_valid) begin
      emax <= merge_max;
      inf_seen <= peek_inf | (inf_seen & (peek_beat != 2'd0));
    end
    if (peek_valid & (peek_beat == 2'd0))
      query_flag <= peek_query;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      emax_done <= 1'b0;
      vector_new <= 1'b0;
    end else begin
      emax_done <= (emax_done & ~vector_take) | merge_last;
      vector_new <= merge_last;
    end
  end

  // A vector may start once its last beat is in: beats 0 to 2 are then in
  // their slots, and beat 3 reaches slot 3 before align reads row 12.
  assign vector_ready = emax_done;
  assign vector_emax = emax;
  assign vector_nonfinite = inf_seen;
  assign vector_query = query_flag;

endmodule
