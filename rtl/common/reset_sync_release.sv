// Reset synchronizer for a reset that is synchronous to its clock on the way
// in. The first edge that samples the reset low takes it, and the release
// still passes through two plain flops, so a release from an asynchronous
// source is safe. Like reset_sync, it uses no asynchronous clear.
module reset_sync_release (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1 & rst_in_n;
  end

  assign rst_out_n = stage2 & rst_in_n;

endmodule
