// Request side of the crossbar interface. Every beat is registered at the
// pins. The first beat of a transfer is taken only when the controller can
// start it at once, and a write then keeps the port ready until its eighth
// beat, so the controller takes every accepted beat straight from the pin
// register and no skid buffer is needed. A read hit that waited at the pins
// of a slice whose ways are all dirty starts from the pin register in the
// cycle its ready is raised, one cycle before the usual accepted beat.
module slice_req_if (
  input  logic         clk,
  input  logic         rst_n,

  // crossbar pins
  input  logic         xb_req_valid,
  output logic         xb_req_ready,
  input  logic         xb_req_port,
  input  logic         xb_req_op,
  input  logic [16:0]  xb_req_tile,
  input  logic [2:0]   xb_req_row,
  input  logic [255:0] xb_req_data,

  // from the controller: a transfer may start
  input  logic         start_ok,
  input  logic         start_waiting,
  output logic         waiting,

  // accepted beat, valid for one cycle
  output logic         beat_valid,
  output logic         beat_early,
  output logic         beat_first,
  output logic         beat_port,
  output logic         beat_write,
  output logic [16:0]  beat_tile,
  output logic [2:0]   beat_row,
  output logic [255:0] beat_data
);

  logic       accept;
  logic [2:0] beats_left;

  assign accept = xb_req_valid & xb_req_ready;

  // The ready for a first beat must also fall in the cycle after an
  // accepted first beat, before the controller has seen it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left   <= 3'd0;
      xb_req_ready <= 1'b0;
      beat_valid   <= 1'b0;
      beat_early   <= 1'b0;
      waiting      <= 1'b0;
    end else begin
      if (accept) begin
        beats_left   <= (beats_left != 3'd0) ? beats_left - 3'd1 : {3{xb_req_op}};
        xb_req_ready <= (beats_left > 3'd1) | ((beats_left == 3'd0) & xb_req_op);
      end else begin
        xb_req_ready <= (beats_left != 3'd0) | start_ok;
      end
      beat_valid <= accept & ~beat_early;
      beat_early <= xb_req_valid & ~xb_req_ready & (beats_left == 3'd0) & start_waiting;
      waiting    <= xb_req_valid & ~xb_req_ready;
    end
  end

  // The pin registers load in every cycle, to keep the pins' paths short.
  always_ff @(posedge clk) begin
    beat_first <= (beats_left == 3'd0);
    beat_port  <= xb_req_port;
    beat_write <= xb_req_op;
    beat_tile  <= xb_req_tile;
    beat_row   <= xb_req_row;
    beat_data  <= xb_req_data;
  end

  // The early start relies on the crossbar holding a waiting beat until it is
  // taken. The check waits for a reset to have acted, since the pin
  // registers start at random in gate simulation.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && beat_early) begin
      early_beat_held: assert (accept && !xb_req_op && xb_req_port == beat_port && xb_req_tile == beat_tile);
    end
  end
`endif

endmodule
