module csm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // both edges are synchronized, so the reset never reaches logic between clock edges
  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  csm_reset_bypass u_bypass (
    .test_mode  (test_mode),
    .rst_n_pin  (rst_n_in),
    .rst_n_sync (sync_q),
    .rst_n_out  (rst_n_out)
  );

endmodule
