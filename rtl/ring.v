// Configuration ring

module ring (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_shift,
  input  wire        ring_din,
  input  wire        ring_update,
  output wire        ring_dout,
  input  wire [7:0]  status_set,
  output wire [15:0] key_blocks,
  output wire        config_valid,
  output wire [7:0]  status
);

  wire        ring_reset_n;
  wire        config_request;
  wire [16:0] config_data;
  wire        config_acknowledge;
  wire        status_request;
  wire [6:0]  status_data;
  wire        status_acknowledge;

  // Synchronize the ring reset
  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // Run the shift chain on ring_clk
  ring_chain u_chain (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_shift         (ring_shift),
    .ring_din           (ring_din),
    .ring_update        (ring_update),
    .ring_dout          (ring_dout),
    .config_request     (config_request),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge)
  );

  // Receive the configuration and send status on clk
  ring_core_port u_core_port (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .status_set         (status_set),
    .key_blocks         (key_blocks),
    .config_valid       (config_valid),
    .status             (status),
    .config_request     (config_request),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge)
  );

endmodule
