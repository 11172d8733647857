// Reset synchronizer. Both edges of the reset pass through two plain flops,
// so every flop behind it sees assertion and release on the same core edge.
// The flops use no asynchronous clear: the clock runs through every reset.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
