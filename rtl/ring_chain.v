// Configuration ring shift chain

module ring_chain (
  input  wire        ring_clk,
  input  wire        ring_reset_n,
  input  wire        ring_shift,
  input  wire        ring_din,
  input  wire        ring_update,
  output wire        ring_dout,
  output reg         config_request,
  output reg  [16:0] config_data,
  input  wire        config_acknowledge,
  input  wire        status_request,
  input  wire [6:0]  status_data,
  output reg         status_acknowledge
);

  localparam [31:0] CHAIN_RESET = 32'h0000_0100;

  reg        shift_q;
  reg        update_q;
  reg [31:0] chain;
  reg [15:0] stored_key_blocks;
  reg        clear_pending;
  reg        send_pending;
  reg [5:0]  status_copy;
  reg        refresh_copy;
  reg        status_landed;

  wire       config_acknowledge_sync;
  wire       status_request_sync;

  // Synchronize the core's acknowledge and request
  cdc_sync #(.WIDTH(1)) u_config_acknowledge_sync (
    .clk (ring_clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  cdc_sync #(.WIDTH(1)) u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // Decode handshake steps
  wire update_event = update_q & ~shift_q;
  wire config_launch = send_pending & ~config_request & ~config_acknowledge_sync;
  wire status_land = status_request_sync & ~status_acknowledge;

  // Register the control ports
  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      shift_q <= 1'b0;
      update_q <= 1'b0;
    end else begin
      shift_q <= ring_shift;
      update_q <= ring_update;
    end
  end

  // Shift, or load status on update
  // ring_din enters the first chain flop directly, one edge after ring_shift. A separate
  // input flop would clock on every edge and duplicate a bit in the next unit of the ring.
  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      chain <= CHAIN_RESET;
    end else if (shift_q) begin
      chain <= {ring_din, chain[31:1]};
    end else if (update_event) begin
      chain[31:24] <= {2'b00, status_copy};
    end
  end

  assign ring_dout = chain[0];

  // Store the configuration and what the core still has to receive
  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      stored_key_blocks <= CHAIN_RESET[15:0];
      clear_pending <= 1'b0;
      send_pending <= 1'b0;
    end else begin
      if (update_event) begin
        stored_key_blocks <= chain[15:0];
      end
      clear_pending <= (update_event & chain[16]) | (clear_pending & ~config_launch);
      send_pending <= update_event | (status_landed & refresh_copy) | (send_pending & ~config_launch);
    end
  end

  // Request a configuration transfer
  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      config_request <= 1'b0;
    end else if (config_launch) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_sync) begin
      config_request <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset_n && config_launch) begin
      config_data <= {clear_pending, stored_key_blocks};
    end
  end

  // Take a status transfer
  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      status_acknowledge <= 1'b0;
      status_landed <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
      status_landed <= status_land;
    end
  end

  // The status copy has no reset, so that a ring reset alone keeps the core's last status.
  always @(posedge ring_clk) begin
    if (ring_reset_n && status_land) begin
      status_copy <= status_data[5:0];
      refresh_copy <= status_data[6];
    end
  end

endmodule
