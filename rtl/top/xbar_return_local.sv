// Return side beside one slice. It queues the port of every read handed to
// the slice, because the slice returns reads in that order, and asks the
// port's return controller for the bus. Ownership of a port's bus is held
// from the grant until the slice's eighth row, and is dropped when the grant
// is taken back before the first row has gone.
module xbar_return_local (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  // reads handed to the slice
  input  logic         read_push,
  input  logic         read_push_port,
  output logic         read_full,

  // slice return pins
  input  logic         xb_rsp_valid,
  output logic         xb_rsp_ready,
  input  logic         xb_rsp_port,
  input  logic [16:0]  xb_rsp_tile,
  input  logic [2:0]   xb_rsp_row,
  input  logic [255:0] xb_rsp_data,

  // return controllers
  input  logic [1:0]   grant,
  input  logic [1:0]   go,
  output logic [1:0]   wanting,
  output logic         own,
  output logic         started,
  output logic         tile_end,

  // AND-OR bus contribution of each port
  output logic [1:0]   bus_valid,
  output logic [19:0]  bus_tile [2],
  output logic [2:0]   bus_row [2],
  output logic [255:0] bus_data [2]
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] queue_port;
  logic [DEPTH-1:0] queue_port_next;
  logic [2:0]       queue_count;
  logic [2:0]       count_after_pop;
  logic [2:0]       count_next;
  logic             pending;
  logic             pending_port;
  logic             own_next;
  logic [1:0]       bus_gate;
  logic             transfer;
  logic             last_row;
  logic [2:0]       row_count;
  logic             cooldown;
  logic             grant_seen;

  // Return order queue with the head in entry 0. The request to each port's
  // controller is registered from the queue's next state.
  assign pending         = (queue_count != 3'd0);
  assign pending_port    = queue_port[0];
  assign read_full       = (queue_count == 3'(DEPTH));
  assign count_after_pop = queue_count - {2'd0, last_row};
  assign count_next      = count_after_pop + {2'd0, read_push};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (read_push && count_after_pop == 3'(i)) begin
        queue_port_next[i] = read_push_port;
      end else if (last_row && i < DEPTH - 1) begin
        queue_port_next[i] = queue_port[i+1];
      end else begin
        queue_port_next[i] = queue_port[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      wanting     <= 2'b00;
    end else begin
      queue_count <= count_next;
      wanting[0]  <= (count_next != 3'd0) & ~queue_port_next[0];
      wanting[1]  <= (count_next != 3'd0) & queue_port_next[0];
    end
  end

  always_ff @(posedge clk) begin
    queue_port <= queue_port_next;
  end

  // bus ownership
  assign xb_rsp_ready = own & go[pending_port];
  assign transfer     = xb_rsp_valid & xb_rsp_ready;
  assign last_row     = transfer & (row_count == 3'd7);
  assign grant_seen   = grant[pending_port] & ~cooldown;

  // The cycle after a tile ends, the controller has not yet seen the end,
  // so its grant is ignored once. The bus gates are registered copies of
  // the ownership, one for each port, to keep their wide fan-out off the
  // ownership logic.
  assign own_next = pending & ~last_row & (grant_seen | started | transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 3'd0;
      own       <= 1'b0;
      bus_gate  <= 2'b00;
      cooldown  <= 1'b0;
      tile_end  <= 1'b0;
    end else begin
      if (transfer) begin
        row_count <= row_count + 3'd1;
      end
      own         <= own_next;
      bus_gate[0] <= own_next & ~queue_port_next[0];
      bus_gate[1] <= own_next & queue_port_next[0];
      cooldown    <= last_row;
      tile_end    <= last_row;
    end
  end

  assign started = (row_count != 3'd0);

  // bus contribution
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bus_valid[p] = transfer & (pending_port == 1'(p));
      bus_tile[p]  = bus_gate[p] ? {xb_rsp_tile, slice_id} : 20'd0;
      bus_row[p]   = bus_gate[p] ? xb_rsp_row : 3'd0;
      bus_data[p]  = bus_gate[p] ? xb_rsp_data : 256'd0;
    end
  end

  // The slice returns reads in the order it took them. The check waits for a
  // reset to have acted, since the strip's reset registers start at random
  // in gate simulation.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && xb_rsp_valid && own) begin
      return_order: assert (pending && xb_rsp_port == pending_port);
    end
  end
`endif

endmodule
