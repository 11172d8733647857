// Test-mode bypass of a reset synchronizer. It is built from two kit cells so
// that synthesis cannot add a consensus term: with test_mode held low, no path
// is left from the raw reset to the output.
module reset_bypass (
  input  logic test_mode,
  input  logic raw_reset_n,
  input  logic sync_reset_n,
  output logic reset_n
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (raw_reset_n),
    .B1 (test_mode_n),
    .B2 (sync_reset_n),
    .Y  (reset_n)
  );

endmodule
