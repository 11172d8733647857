// Depth-test requester: sends queued tile transfers, takes return beats
// independently of its requests and checks every read against the scoreboard
`timescale 1ns/1ps
module dt_requester #(
  parameter bit PORT = 0
) (
  input  logic         clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_op,
  output logic [19:0]  req_tile,
  output logic [2:0]   req_row,
  output logic [255:0] req_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [19:0]  rsp_tile,
  input  logic [2:0]   rsp_row,
  input  logic [255:0] rsp_data
);

  import depth_tb_pkg::*;

  typedef struct {
    int     seq;
    int     tile;
    int     fence;
    longint accepted;
  } read_t;

  // settings
  int        read_room = 4;
  int        idle_percent = 0;
  int        ready_percent = 100;

  // request side
  transfer_t queue [$];
  transfer_t current;
  bit        active = 0;
  int        beat = 0;
  int        reserved = 0;
  int        seq = 0;
  bit        abort_pending = 0;
  longint    starts [$];

  // return side
  read_t     outstanding [8][$];
  read_t     returning;
  int        return_row = 0;
  tile_t     collected;
  longint    return_start = 0;
  int        newest_returned = 0;

  // results
  int        reads_done = 0;
  int        out_of_order = 0;
  longint    last_latency = -1;

  // tile-write burst monitor
  bit        in_burst = 0;
  logic [19:0] burst_tile = '0;
  int        burst_row = 0;

  initial begin
    req_valid = 0;
    req_op = 0;
    req_tile = '0;
    req_row = '0;
    req_data = '0;
    rsp_ready = 0;
    current.write = 0;
    current.tile = 0;
    current.data = '0;
    returning = '{0, 0, 0, 0};
    collected = '0;
  end

  function automatic void push_write(int tile, tile_t data);
    transfer_t t;
    t.write = 1;
    t.tile = tile;
    t.data = data;
    queue.push_back(t);
  endfunction

  function automatic void push_read(int tile);
    transfer_t t;
    t.write = 0;
    t.tile = tile;
    t.data = '0;
    queue.push_back(t);
  endfunction

  function automatic bit busy();
    return active || queue.size() != 0 || reserved != 0;
  endfunction

  // Drops the transfer in progress and every outstanding read, as a core
  // reset does; queued transfers stay.
  function automatic void abort();
    abort_pending = 1;
  endfunction

  function automatic void accept_beat();
    read_t read;
    if (beat == 0) begin
      seq++;
      starts.push_back(cycle);
      if (current.write) begin
        scoreboard::record_write(PORT, seq, current.tile, current.data);
        counter_model::write(current.tile);
      end else begin
        scoreboard::touch(current.tile);
        counter_model::read(current.tile);
        read.seq = seq;
        read.tile = current.tile;
        read.fence = scoreboard::fence[!PORT][current.tile & 7];
        read.accepted = cycle;
        outstanding[current.tile & 7].push_back(read);
      end
    end
    if (!current.write || beat == 7) active = 0;
    else beat++;
  endfunction

  // Return rule: rows 0 to 7 in order and consecutive, each read answered
  // in port order among the reads of its slice
  function automatic void take_return_beat();
    int slice = int'(rsp_tile[2:0]);
    if (return_row == 0) begin
      if (rsp_row != 0) begin
        fail($sformatf("port %0d: return of tile %h starts at row %0d", PORT, rsp_tile, rsp_row));
        return;
      end
      if (outstanding[slice].size() == 0) begin
        fail($sformatf("port %0d: return of tile %h with no read outstanding", PORT, rsp_tile));
        return;
      end
      if (outstanding[slice][0].tile != int'(rsp_tile)) begin
        fail($sformatf("port %0d: return of tile %h before the older read of tile %h", PORT, rsp_tile,
                       outstanding[slice][0].tile));
      end
      returning = outstanding[slice].pop_front();
      return_start = cycle;
      last_latency = cycle - returning.accepted;
      scoreboard::return_started(PORT, returning.seq, returning.tile);
      if (returning.seq < newest_returned) out_of_order++;
      else newest_returned = returning.seq;
    end else if (rsp_tile != 20'(returning.tile) || rsp_row != 3'(return_row)) begin
      fail($sformatf("port %0d: beat of tile %h row %0d inside the return of tile %h at row %0d", PORT,
                     rsp_tile, rsp_row, returning.tile, return_row));
    end
    collected[return_row] = rsp_data;
    return_row++;
    if (return_row == 8) begin
      scoreboard::check_read(PORT, returning.seq, returning.tile, returning.fence, return_start, collected);
      return_row = 0;
      reserved--;
      reads_done++;
    end
  endfunction

  always @(posedge clk) begin
    bit presented;

    presented = req_valid && !req_ready;
    if (abort_pending) begin
      abort_pending = 0;
      active = 0;
      reserved = 0;
      return_row = 0;
      in_burst = 0;
      presented = 0;
      for (int s = 0; s < 8; s++) outstanding[s].delete();
    end else begin
      if (req_valid && req_ready) accept_beat();
      if (rsp_valid && rsp_ready && checks_on) take_return_beat();
    end

    // a read starts only with room for its eight rows
    if (!active && queue.size() != 0 && (queue[0].write || reserved < read_room)) begin
      current = queue.pop_front();
      active = 1;
      beat = 0;
      if (!current.write) reserved++;
    end

    // a presented beat stays until it is taken; idle cycles come before it
    if (!presented) begin
      if (active && !chance(idle_percent)) begin
        req_valid <= #HOLD 1'b1;
        req_op <= #HOLD current.write;
        req_tile <= #HOLD 20'(current.tile);
        req_row <= #HOLD 3'(beat);
        req_data <= #HOLD current.write ? current.data[beat] : {8{$urandom}};
      end else begin
        req_valid <= #HOLD 1'b0;
      end
    end
    rsp_ready <= #HOLD chance(ready_percent);
  end

  // Tile-write burst rule on the port pins
  always @(posedge clk) begin
    if (req_valid && req_ready && checks_on) begin
      if (in_burst) begin
        burst_row++;
        tile_write_burst: assert (req_op && req_tile == burst_tile && int'(req_row) == burst_row)
          else fail($sformatf("port %0d: beat op %0d tile %h row %0d inside the write of tile %h at row %0d",
                              PORT, req_op, req_tile, req_row, burst_tile, burst_row));
        if (burst_row == 7) in_burst = 0;
      end else begin
        read_or_write_start: assert (req_row == 0)
          else fail($sformatf("port %0d: transfer of tile %h starts at row %0d", PORT, req_tile, req_row));
        in_burst = req_op;
        burst_tile = req_tile;
        burst_row = 0;
      end
    end
  end

endmodule
