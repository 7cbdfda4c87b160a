// -----------------------------------------------------------------------------
// stubcomp_reset_mux.sv
// Test-mode reset select on a kit multiplexer
// -----------------------------------------------------------------------------

module stubcomp_reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // One cell, so that synthesis cannot merge the test path into the
  // functional reset logic, where case analysis could no longer cut it.
  sg13g2_mux2_1 u_cell (
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
