// East-edge input of one depth-test port. A beat is taken into a holding
// register and sent west along the strip as soon as its slice's arbiter can
// take it.
//
// Flow control uses one credit per slice, which stands for the one-beat skid
// register of this port at that slice's arbiter, so an uncontended beat is
// sent at once. The first beat of a transfer spends the credit, and the
// arbiter returns it when it forwards that beat to the slice. For a write,
// that return also tells us the slice has started the transfer and will take
// the remaining seven beats without a gap, so they follow without credits.
module xbar_port_in (
  input  logic         clk,
  input  logic         rst_n,

  // depth-test port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_op,
  input  logic [19:0]  req_tile,
  input  logic [2:0]   req_row,
  input  logic [255:0] req_data,

  // port control
  input  logic         open,
  input  logic         stop,
  output logic         drained,

  // strip broadcast
  output logic [7:0]   send_slice,
  output logic         send_op,
  output logic [16:0]  send_tile,
  output logic [2:0]   send_row,
  output logic [255:0] send_data,
  input  logic [7:0]   credit_return
);

  logic         accept;
  logic [2:0]   port_beats;

  logic         hold_valid;
  logic         hold_first;
  logic         hold_last;
  logic         hold_op;
  logic [7:0]   hold_slice;
  logic [16:0]  hold_tile;
  logic [2:0]   hold_row;
  logic [255:0] hold_data;

  logic [7:0]   credit;
  logic         write_waiting;
  logic         write_streaming;
  logic [7:0]   write_slice;
  logic         hold_free;
  logic         send;
  logic         sendable;
  logic [7:0]   credit_next;
  logic         waiting_next;
  logic         streaming_next;
  logic [7:0]   slice_next;
  logic         first_next;
  logic [1:0]   quiet;

  // port side: new transfers stop at a transfer boundary
  assign accept    = req_valid & req_ready;
  assign req_ready = open & ((port_beats != 3'd0) | ~stop) & (~hold_valid | send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beats <= 3'd0;
    end else if (accept) begin
      port_beats <= req_op ? port_beats + 3'd1 : 3'd0;
    end
  end

  // Holding register. It loads whenever it is free, so that the wide load
  // enable does not wait for the port's ready, and the valid bit says
  // whether a beat was taken. The slice is held one-hot for the credit check.
  assign hold_free = ~hold_valid | send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accept | ~hold_free;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_free) begin
      hold_first <= (port_beats == 3'd0);
      hold_last  <= ~req_op | (port_beats == 3'd7);
      hold_op    <= req_op;
      hold_slice <= slice_next;
      hold_tile  <= req_tile[19:3];
      hold_row   <= req_row;
      hold_data  <= req_data;
    end
  end

  // Credits and the streaming state of the current write. Whether the held
  // beat may go is registered from their next values, to keep the credit
  // check off the wide load enable and the port's ready.
  assign send = hold_valid & sendable;

  always_comb begin
    credit_next    = credit;
    waiting_next   = write_waiting;
    streaming_next = write_streaming;
    for (int s = 0; s < 8; s++) begin
      if (credit_return[s]) begin
        credit_next[s] = 1'b1;
      end else if (send && hold_first && hold_slice[s]) begin
        credit_next[s] = 1'b0;
      end
    end
    if (send && hold_first && hold_op) begin
      waiting_next = 1'b1;
    end else if (write_waiting && (credit_return & write_slice) != 8'd0) begin
      waiting_next   = 1'b0;
      streaming_next = 1'b1;
    end
    if (send && hold_last && !hold_first) begin
      streaming_next = 1'b0;
    end
  end

  assign slice_next = hold_free ? (8'd1 << req_tile[2:0]) : hold_slice;
  assign first_next = hold_free ? (port_beats == 3'd0) : hold_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit          <= 8'hff;
      write_waiting   <= 1'b0;
      write_streaming <= 1'b0;
      write_slice     <= 8'd0;
      sendable        <= 1'b0;
    end else begin
      credit          <= credit_next;
      write_waiting   <= waiting_next;
      write_streaming <= streaming_next;
      if (send && hold_first && hold_op) begin
        write_slice <= hold_slice;
      end
      sendable <= first_next ? ((slice_next & credit_next) != 8'd0) : streaming_next;
    end
  end

  // A beat sent without a credit reaches the slice three cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n || send) begin
      quiet <= 2'd0;
    end else if (quiet != 2'd3) begin
      quiet <= quiet + 2'd1;
    end
  end

  assign drained = ~hold_valid & (port_beats == 3'd0) & (&credit) & ~write_waiting
                 & ~write_streaming & (quiet == 2'd3);

  // strip broadcast
  assign send_slice = send ? hold_slice : 8'd0;

  assign send_op   = hold_op;
  assign send_tile = hold_tile;
  assign send_row  = hold_row;
  assign send_data = hold_data;

endmodule
