// Configuration ring core port

module ring_core_port (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire [7:0]  status_set,
  output reg  [15:0] key_blocks,
  output reg         config_valid,
  output wire [7:0]  status,
  input  wire        config_request,
  input  wire [16:0] config_data,
  output reg         config_acknowledge,
  output reg         status_request,
  output reg  [6:0]  status_data,
  input  wire        status_acknowledge
);

  reg        clear_requested;
  reg        config_landed;
  reg [5:0]  sticky;
  reg [5:0]  sent_status;
  reg [5:0]  settle_count;

  wire       config_request_sync;
  wire       status_acknowledge_sync;

  // Synchronize the ring's request and acknowledge
  cdc_sync #(.WIDTH(1)) u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  cdc_sync #(.WIDTH(1)) u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  // Decode handshake steps
  wire settled = &settle_count;
  wire config_land = settled & config_request_sync & ~config_acknowledge;
  wire status_changed = |(sticky ^ sent_status);
  wire status_launch = settled & ~status_request & ~status_acknowledge_sync & (~config_valid | status_changed);

  // Hold both handshakes for 63 cycles after reset
  // A status request cut short by the reset can still be taken by the ring up to two
  // ring_clk periods later, and its data must hold until then. At power-up the ring's
  // request is random until the ring reset has acted, and must not be taken either.
  // The wait covers ring_clk periods up to about 28 ns.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count <= 6'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  // Take a configuration transfer
  always @(posedge clk) begin
    if (!core_rst_n) begin
      config_acknowledge <= 1'b0;
      config_landed <= 1'b0;
      config_valid <= 1'b0;
      key_blocks <= 16'd256;
    end else begin
      config_acknowledge <= config_land | (config_acknowledge & config_request_sync);
      config_landed <= config_land;
      if (config_land) begin
        config_valid <= 1'b1;
        key_blocks <= config_data[15:0];
      end
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && config_land) begin
      clear_requested <= config_data[16];
    end
  end

  // Update sticky status, set winning over clear
  always @(posedge clk) begin
    if (!core_rst_n) begin
      sticky <= 6'd0;
    end else if (config_landed && clear_requested) begin
      sticky <= status_set[5:0];
    end else begin
      sticky <= sticky | status_set[5:0];
    end
  end

  assign status = {2'b00, sticky};

  // Send status, asking for a refresh until configured
  always @(posedge clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
      sent_status <= 6'd0;
    end else if (status_launch) begin
      status_request <= 1'b1;
      sent_status <= sticky;
    end else if (status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && status_launch) begin
      status_data <= {~config_valid, sticky};
    end
  end

endmodule
