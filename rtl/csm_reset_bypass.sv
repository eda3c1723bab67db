module csm_reset_bypass (
  input  logic test_mode,
  input  logic rst_n_pin,
  input  logic rst_n_sync,
  output logic rst_n_out
);

  logic pin_term;

  // the pin's term is a kit cell of its own, so that test_mode = 0 visibly closes the pin's path into the logic
  AND2x2_ASAP7_75t_L u_pin_gate (
    .A (test_mode),
    .B (rst_n_pin),
    .Y (pin_term)
  );

  assign rst_n_out = pin_term | (~test_mode & rst_n_sync);

endmodule
