// Memory-fabric port model: credits, in-order read responses with random
// latency, link-up cancellation and the slice's request rules
`timescale 1ns/1ps
module mem_fabric_port #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         link_up,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [31:4]  req_addr,
  input  logic [3:0]   req_len,
  input  logic [127:0] req_data,
  input  logic [15:0]  req_strb,
  output logic         credit,
  output logic         rsp_valid,
  output logic [127:0] rsp_data
);

  import depth_tb_pkg::*;

  typedef struct {
    longint       due;
    int           epoch;
    logic [127:0] data;
  } beat_t;

  int     epoch = 0;
  int     held = 0;
  bit     link_seen = 0;
  longint credit_due [$];
  longint last_credit_due = 0;
  beat_t  responses [$];
  longint last_due = 0;
  int     written_beats [int];

  initial begin
    credit = 0;
    rsp_valid = 0;
    rsp_data = '0;
  end

  function automatic string where();
    return $sformatf("fabric %0d", SLICE);
  endfunction

  function automatic void return_credit();
    longint due;
    due = cycle + longint'(urange(credit_delay_min, credit_delay_max));
    if (due < last_credit_due) due = last_credit_due;
    last_credit_due = due;
    credit_due.push_back(due);
  endfunction

  function automatic void queue_read(bit [27:0] address, int beats);
    beat_t  beat;
    longint due;
    due = cycle + longint'(urange(latency_min, latency_max));
    if (due <= last_due) due = last_due + 1;
    for (int k = 0; k < beats; k++) begin
      beat.due = due;
      beat.epoch = epoch;
      beat.data = memory_image::read(28'(address + 28'(k)));
      responses.push_back(beat);
      last_due = due;
      due = due + 1 + (chance(10) ? 1 : 0);
    end
  endfunction

  // Tile slot access: reads stay inside the tile's current format, and
  // writes are full beats, each once before the mode update
  function automatic void slot_access(int tile, int beat);
    logic [1:0] mode;
    if ((tile & 7) != SLICE) begin
      fail($sformatf("%s: access to the slot of %s", where(), tile_name(tile)));
      return;
    end
    if (req_write) begin
      if (req_strb != 16'hFFFF) fail($sformatf("%s: slot write of %s with strobes %h", where(), tile_name(tile), req_strb));
      if (written_beats.exists(tile) && written_beats[tile][beat]) begin
        fail($sformatf("%s: beat %0d of %s written twice before its mode update", where(), beat, tile_name(tile)));
      end
      if (!written_beats.exists(tile)) begin
        written_beats[tile] = 0;
        evicting_tile[SLICE] = tile;
        evictions_started[SLICE]++;
      end
      written_beats[tile][beat] = 1'b1;
      memory_image::write(req_addr, req_data, req_strb);
    end else begin
      mode = memory_image::mode_of(tile);
      if (beat + int'(req_len) >= beats_of(mode)) begin
        fail($sformatf("%s: read of beats %0d to %0d of %s, stored as mode %b", where(), beat,
                       beat + int'(req_len), tile_name(tile), mode));
      end
      if (beat == 0) begin
        if (!counter_model::mode_cached(SLICE, tile >> 7)) begin
          fail($sformatf("%s: fill of %s while its mode word is not cached", where(), tile_name(tile)));
        end
        counter_model::count(SLICE, COUNT_MISSES);
        if (mode == MODE_RESERVED) counter_model::count(SLICE, COUNT_DECODE_ERRORS);
      end
      queue_read(req_addr, int'(req_len) + 1);
    end
  endfunction

  // Mode update: one byte, after exactly the beats of its format; the slot
  // must then hold the canonical encoding of a value the tile has had
  function automatic void mode_update(int group);
    int         index;
    int         tile;
    logic [7:0] value;
    int         expected;

    if (!$onehot(req_strb)) begin
      fail($sformatf("%s: mode update with strobes %h", where(), req_strb));
      return;
    end
    index = $clog2(req_strb);
    tile = ((group * 16 + index) << 3) | SLICE;
    value = req_data[8*index +: 8];
    if (value[7:2] != 0 || value[1:0] == MODE_RESERVED) begin
      fail($sformatf("%s: mode byte %h written for %s", where(), value, tile_name(tile)));
    end
    expected = (1 << beats_of(value[1:0])) - 1;
    if (!written_beats.exists(tile) || written_beats[tile] != expected) begin
      fail($sformatf("%s: mode %b update of %s after slot beats %h", where(), value[1:0], tile_name(tile),
                     written_beats.exists(tile) ? written_beats[tile] : 0));
    end
    written_beats.delete(tile);
    memory_image::write(req_addr, req_data, req_strb);
    update_cycle[tile] = cycle;

    scoreboard::check_write_back(tile, value[1:0], where());

    case (value[1:0])
      MODE_ONE: counter_model::count(SLICE, COUNT_ONE);
      MODE_TWO: counter_model::count(SLICE, COUNT_TWO);
      default:  counter_model::count(SLICE, COUNT_RAW);
    endcase
    mode_updates++;
    if (first_update_time[SLICE] == 0.0) first_update_time[SLICE] = $realtime;
    last_update_time[SLICE] = $realtime;
  endfunction

  function automatic void request();
    bit [27:0] slot_offset;
    bit [27:0] mode_offset;

    if (!link_up) fail($sformatf("%s: request while link_up is low", where()));
    if (held == 0) fail($sformatf("%s: request without a credit", where()));
    else held--;
    return_credit();

    if (req_write) begin
      fabric_writes++;
      fabric_write_time = $realtime;
      if (fabric_first_write_time == 0.0) fabric_first_write_time = $realtime;
      fabric_write_cycle = cycle;
    end

    slot_offset = req_addr - memory_image::depth_base[31:4];
    mode_offset = req_addr - memory_image::mode_base[31:4];
    if (slot_offset < 28'h100_0000) begin
      slot_access(int'(slot_offset[27:4]), int'(slot_offset[3:0]));
    end else if (mode_offset < 28'h1_0000) begin
      if (mode_offset[2:0] != 3'(SLICE)) begin
        fail($sformatf("%s: access to the mode entry of slice %0d", where(), mode_offset[2:0]));
      end else if (req_write) begin
        mode_update(int'(mode_offset[27:3]));
      end else begin
        if (req_len != 0) fail($sformatf("%s: mode entry read of %0d beats", where(), req_len + 1));
        if (counter_model::mode_cached(SLICE, int'(mode_offset[27:3]))) begin
          fail($sformatf("%s: fetch of mode group 0x%04h, whose word is cached", where(), mode_offset[27:3]));
        end
        counter_model::mode_fetched(SLICE, int'(mode_offset[27:3]));
        counter_model::count(SLICE, COUNT_MODE_MISSES);
        queue_read(req_addr, int'(req_len) + 1);
      end
    end else begin
      fail($sformatf("%s: request to byte address %h, outside both tables", where(), {req_addr, 4'h0}));
    end
  endfunction

  always @(posedge clk) begin
    // the slice samples this edge's credit after deciding its request
    if (req_valid && checks_on) request();
    if (credit) held++;

    // link-up: cancel everything earlier on a fall, full grant on a rise
    if (link_seen && !link_up) begin
      epoch++;
      credit_due.delete();
      held = 0;
      written_beats.delete();
    end
    if (!link_seen && link_up) begin
      for (int i = 0; i < credit_count[SLICE]; i++) credit_due.push_back(cycle + 1);
    end
    link_seen = link_up;

    if (link_up && credit_due.size() != 0 && credit_due[0] <= cycle) begin
      credit <= #HOLD 1'b1;
      void'(credit_due.pop_front());
    end else begin
      credit <= #HOLD 1'b0;
    end

    while (responses.size() != 0 && responses[0].epoch != epoch) begin
      if (responses[0].due <= cycle) begin
        cancelled_beats++;
        void'(responses.pop_front());
      end else begin
        break;
      end
    end
    if (responses.size() != 0 && responses[0].due <= cycle) begin
      rsp_valid <= #HOLD 1'b1;
      rsp_data <= #HOLD responses[0].data;
      void'(responses.pop_front());
    end else begin
      rsp_valid <= #HOLD 1'b0;
      rsp_data <= #HOLD {4{$urandom}};
    end

    // status for the tests
    raw_eviction_busy[SLICE] = 0;
    foreach (written_beats[tile]) begin
      if ($countones(written_beats[tile]) >= 4 && written_beats[tile] != 32'hFFFF) raw_eviction_busy[SLICE] = 1;
    end
    fill_busy[SLICE] = responses.size() != 0;
    credits_held[SLICE] = held;
    open_slots[SLICE] = written_beats.size();
  end

endmodule
