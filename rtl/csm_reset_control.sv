module csm_reset_control (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_reset,
  output logic core_reset_cfg,
  output logic core_reset
);

  logic cfg_rst_sync_n;
  logic core_rst_sync_n;
  logic core_reset_q;

  csm_reset_sync u_cfg_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // the core reset is first seen in cfg_clk, so that the slave closes before the core enters reset
  csm_reset_sync u_core_sync (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  assign cfg_reset = ~cfg_rst_sync_n;
  assign core_reset_cfg = ~core_rst_sync_n;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset_cfg;
  end

  logic core_reset_n;

  csm_reset_bypass u_core_bypass (
    .test_mode  (test_mode),
    .rst_n_pin  (core_rst_n),
    .rst_n_sync (~core_reset_q),
    .rst_n_out  (core_reset_n)
  );

  assign core_reset = ~core_reset_n;

endmodule
