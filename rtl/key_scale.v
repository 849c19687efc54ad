// Key scale banks

module key_scale (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        scale_write,
  input  wire [1:0]  scale_bank,
  input  wire [15:0] scale_data,

  input  wire        dump,
  output reg  [15:0] key_scale,
  output reg  [3:0]  bank_release
);

  reg        draining;
  reg [6:0]  step;
  reg [1:0]  drain_bank;
  reg [1:0]  next_bank;

  wire [63:0] heads;

  // Start a drain on each dump, banks in key block order
  always @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      step <= 7'd0;
      drain_bank <= 2'd0;
      next_bank <= 2'd0;
    end else if (dump) begin
      draining <= 1'b1;
      step <= 7'd0;
      drain_bank <= next_bank;
      next_bank <= next_bank + 2'd1;
    end else if (draining) begin
      step <= step + 7'd1;
      if (step == 7'd127) begin
        draining <= 1'b0;
      end
    end
  end

  // Shift scales in by key, rotate them out during the drain
  // Keys arrive in order, so each bank is a 16-entry shift register. Its head
  // holds the key of the current drain step, and 128 steps rotate it back.
  // Odd entries hold their scale inverted. The kit's flops have only an
  // inverted output, so the shift then needs no inverter between entries.
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam [1:0] BANK = b;
      wire        rotate = draining && (drain_bank == BANK);
      wire        gated_clk;
      reg [255:0] entries;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (rotate || (scale_write && (scale_bank == BANK))),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always @(posedge gated_clk) begin
        entries <= ~{rotate ? entries[15:0] : scale_data, entries[255:16]};
      end

      assign heads[16*b+15:16*b] = entries[15:0];
    end
  endgenerate

  // Read one scale a cycle
  always @(posedge clk) begin
    if (draining) begin
      key_scale <= heads[16*drain_bank+:16];
    end
  end

  // Free the bank after its last read
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_release <= 4'b0000;
    end else begin
      bank_release <= {3'b000, draining && (step == 7'd127)} << drain_bank;
    end
  end

endmodule
