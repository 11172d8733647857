// AXI4-Lite clock gate and the two reset synchronizers
module clock_reset (
  input  logic core_clk,
  input  logic clk_div_phase,
  input  logic core_rst_n,
  input  logic axil_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic axil_clk,
  output logic core_reset_n,
  output logic axil_reset_n
);

  logic phase;
  logic core_sync_n;
  logic axil_sync_n;

  // The phase register has no reset, so axil_clk runs through every reset.
  always_ff @(posedge core_clk) begin
    phase <= clk_div_phase;
  end

  clock_gate u_axil_gate (
    .clk         (core_clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

  reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_sync_n)
  );

  // AXI4 lets ARESETn fall at any time and requires its rise to be
  // synchronous to ACLK. The interface takes the reset at the first axil_clk
  // edge that samples it low, so no response is left standing.
  reset_sync_release u_axil_sync (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .rst_out_n (axil_sync_n)
  );

  // the tester drives the resets directly in scan and capture
  reset_bypass u_core_bypass (
    .test_mode    (test_mode),
    .raw_reset_n  (core_rst_n),
    .sync_reset_n (core_sync_n),
    .reset_n      (core_reset_n)
  );

  reset_bypass u_axil_bypass (
    .test_mode    (test_mode),
    .raw_reset_n  (axil_rst_n),
    .sync_reset_n (axil_sync_n),
    .reset_n      (axil_reset_n)
  );

endmodule
