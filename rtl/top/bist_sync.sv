// BIST crossings between the TAP and the core. The start toggle enters the
// core through one synchronizer and becomes one registered pulse, and the
// done flag and the fail flags go back to TCK through synchronizers.
module bist_sync (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        bist_enable,
  input  logic        start_toggle,
  output logic        start_pulse,
  input  logic [7:0]  slice_done,
  input  logic [23:0] slice_fail,
  output logic [24:0] tck_status
);

  logic toggle_sync;
  logic toggle_seen;
  logic all_done;

  sync_2ff #(.WIDTH(1)) u_start_sync (
    .clk      (core_clk),
    .async_in (start_toggle),
    .sync_out (toggle_sync)
  );

  // The last seen level follows through reset, so a reset makes no start.
  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= (toggle_sync ^ toggle_seen) & bist_enable;
    end
  end

  // registered before the crossing, so the AND cannot glitch into TCK
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      all_done <= 1'b0;
    end else begin
      all_done <= &slice_done;
    end
  end

  sync_2ff #(.WIDTH(25)) u_status_sync (
    .clk      (tck),
    .async_in ({slice_fail, all_done}),
    .sync_out (tck_status)
  );

endmodule
