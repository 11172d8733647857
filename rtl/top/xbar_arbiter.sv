// Request arbiter beside one slice. Each port has a one-beat skid register
// loaded from the strip, and the arbiter picks between the ports round-robin
// by transfer: once a write's first beat is forwarded, the arbiter stays on
// that port until the eighth. A beat shown to the slice stays until taken.
module xbar_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_enable,

  // strip broadcast of both ports
  input  logic [1:0]   strip_valid,
  input  logic [1:0]   strip_op,
  input  logic [16:0]  strip_tile [2],
  input  logic [2:0]   strip_row [2],
  input  logic [255:0] strip_data [2],

  // slice request pins
  output logic         xb_req_valid,
  input  logic         xb_req_ready,
  output logic         xb_req_port,
  output logic         xb_req_op,
  output logic [16:0]  xb_req_tile,
  output logic [2:0]   xb_req_row,
  output logic [255:0] xb_req_data,

  // credits back to the east edge, one per port
  output logic [1:0]   credit_return,

  // reads handed to the slice, for the return side
  output logic         read_push,
  output logic         read_push_port,
  input  logic         read_full,

  // the slice has been ready since reset or BIST
  output logic         warm
);

  logic [1:0]   skid_valid;
  logic [1:0]   skid_op;
  logic [16:0]  skid_tile [2];
  logic [2:0]   skid_row [2];
  logic [255:0] skid_data [2];

  logic         locked;
  logic         lock_port;
  logic [2:0]   lock_beats;
  logic         shown;
  logic         shown_port;
  logic         prefer;
  logic [1:0]   eligible;
  logic         select;
  logic         fire;
  logic         transfer_done;

  // A read waits while the return queue is full.
  assign eligible[0] = skid_valid[0] & (skid_op[0] | ~read_full);
  assign eligible[1] = skid_valid[1] & (skid_op[1] | ~read_full);

  // port select
  always_comb begin
    if (locked) begin
      select = lock_port;
    end else if (shown) begin
      select = shown_port;
    end else if (eligible[0] && eligible[1]) begin
      select = prefer;
    end else begin
      select = eligible[1];
    end
  end

  assign xb_req_valid = locked ? skid_valid[lock_port] : |eligible;
  assign xb_req_port  = select;
  assign xb_req_op    = skid_op[select];
  assign xb_req_tile  = skid_tile[select];
  assign xb_req_row   = skid_row[select];
  assign xb_req_data  = skid_data[select];

  assign fire          = xb_req_valid & xb_req_ready;
  assign transfer_done = fire & (~xb_req_op | (locked & lock_beats == 3'd7));

  // Only first beats travel with a credit.
  assign credit_return[0] = fire & ~locked & (select == 1'b0);
  assign credit_return[1] = fire & ~locked & (select == 1'b1);
  assign read_push        = fire & ~xb_req_op;
  assign read_push_port   = select;

  // skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (strip_valid[p]) begin
          skid_valid[p] <= 1'b1;
        end else if (fire && select == 1'(p)) begin
          skid_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (strip_valid[p]) begin
        skid_op[p]   <= strip_op[p];
        skid_tile[p] <= strip_tile[p];
        skid_row[p]  <= strip_row[p];
        skid_data[p] <= strip_data[p];
      end
    end
  end

  // transfer lock and round-robin state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      lock_port  <= 1'b0;
      lock_beats <= 3'd0;
      shown      <= 1'b0;
      shown_port <= 1'b0;
      prefer     <= 1'b0;
    end else begin
      if (fire && xb_req_op) begin
        locked     <= ~transfer_done;
        lock_port  <= select;
        lock_beats <= locked ? lock_beats + 3'd1 : 3'd1;
      end
      shown      <= xb_req_valid & ~xb_req_ready & ~locked;
      shown_port <= select;
      if (transfer_done) begin
        prefer <= ~select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_enable) begin
      warm <= 1'b0;
    end else if (xb_req_ready) begin
      warm <= 1'b1;
    end
  end

  // A skid register is refilled only after its beat has gone. The check
  // waits for a reset to have acted, since the strip's reset registers start
  // at random in gate simulation.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      for (int p = 0; p < 2; p++) begin
        skid_refill: assert (!(strip_valid[p] && skid_valid[p] && !(fire && select == 1'(p))));
      end
    end
  end
`endif

endmodule
