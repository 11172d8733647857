// Slice controller. It serves one tile transfer at a time: a read hit
// streams its rows from the tile store, a write puts its rows into a way
// that is not dirty and drops any older copy of the tile, and a read miss
// finds the tile's mode, reads the compressed tile and writes the decoded
// rows into the store as they are returned. Between transfers it runs
// flushes, invalidates, mode-cache sweeps and BIST, and when every way is
// dirty and the request waiting at the pins needs a way, it writes one back
// first. A read hit needs no way and starts as soon as the lookup shows it.
module slice_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // configuration and commands
  input  logic         enable,
  input  logic         flush,
  input  logic         invalidate,
  input  logic         bist_enable,
  input  logic         bist_running,
  input  logic [2:0]   slice_id,
  input  logic [31:8]  depth_base,
  input  logic [31:4]  mode_base,
  output logic         done,
  output logic         idle,

  // request side
  output logic         start_ok,
  output logic         start_waiting,
  input  logic         waiting,
  input  logic         beat_valid,
  input  logic         beat_early,
  input  logic         beat_first,
  input  logic         beat_port,
  input  logic         beat_write,
  input  logic [16:0]  beat_tile,
  input  logic [2:0]   beat_row,
  input  logic [255:0] beat_data,

  // tag array
  input  logic         lookup_hit,
  input  logic [4:0]   lookup_way,
  input  logic [4:0]   victim_way,
  input  logic         all_dirty,
  output logic         tag_set_valid,
  output logic         tag_set_dirty,
  output logic         tag_touch,
  output logic         tag_drop,
  output logic [4:0]   tag_drop_way,
  output logic [4:0]   tag_way,
  output logic [16:0]  tag_tile,
  output logic         tag_clear_all,

  // tile store
  output logic         store_enable,
  output logic         store_write,
  output logic [7:0]   store_address,
  output logic [255:0] store_wdata,

  // row queue
  input  logic         queue_room,
  input  logic         queue_empty,
  output logic         queue_read,
  output logic [2:0]   queue_row,
  output logic         queue_port,
  output logic         fill_push,

  // decoder
  output logic         decoder_start,
  output logic [1:0]   decoder_mode,
  output logic         decoder_beat_valid,
  input  logic         decoder_beat_ready,
  input  logic         decoder_row_valid,
  input  logic [2:0]   decoder_row_index,
  input  logic [255:0] decoder_row_data,
  output logic         decoder_row_ready,

  // memory port
  output logic         enq_valid,
  output logic [31:4]  enq_addr,
  output logic [3:0]   enq_len,
  input  logic [2:0]   enq_count,
  input  logic [4:0]   rsp_reserve,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  output logic         rsp_pop,
  input  logic         mem_idle,

  // mode cache
  output logic         mode_clear,
  input  logic         mode_clearing,
  input  logic         mode_busy,
  output logic         mode_lookup,
  input  logic         mode_lookup_hit,
  input  logic [1:0]   mode_lookup_mode,
  output logic         mode_fill,
  output logic [31:0]  mode_fill_modes,

  // write-back engine
  output logic         writeback_flush,
  output logic         writeback_evict,
  input  logic         writeback_busy,
  input  logic         writeback_store_done,

  // counter events
  output logic         count_hit,
  output logic         count_miss,
  output logic         count_write,
  output logic         count_mode_miss,
  output logic         count_decode_error
);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    HIT,
    WRITE,
    MISS,
    MODE_WAIT,
    FETCH,
    FETCH_WAIT,
    TILE,
    FILL,
    EVICT,
    FLUSH,
    DRAIN,
    BIST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        setup;
  logic        notify;
  logic        flush_pending;
  logic        invalidate_pending;
  logic        flush_pending_next;
  logic        invalidate_pending_next;
  logic        start_valid;
  logic        transfer_port;
  logic [16:0] transfer_tile;
  logic [4:0]  transfer_way;
  logic        transfer_hit;
  logic [4:0]  hit_way;
  logic [2:0]  row_count;
  logic [1:0]  mode;
  logic [3:0]  tile_len;
  logic [31:8] slot_addr;
  logic [31:4] entry_addr;
  logic [31:0] fetched_modes;
  logic        hit_read;
  logic        write_row;
  logic        fill_row;
  logic        fetch_enq;
  logic        tile_enq;
  logic        go_bist;
  logic        go_flush;
  logic        go_clear;
  logic        go_evict;
  logic        waiting_hit;

  // Work between transfers, in order of priority. Only the eviction depends
  // on the tag lookup, which is on the critical path.
  assign go_bist  = (state == IDLE) & ~start_valid & bist_running & ~writeback_busy;
  assign go_flush = (state == IDLE) & ~start_valid & ~bist_running & flush_pending;
  assign go_clear = (state == IDLE) & ~start_valid & ~bist_running & ~flush_pending
                  & invalidate_pending & ~writeback_busy;
  assign go_evict = (state == IDLE) & ~start_valid & ~bist_running & ~flush_pending
                  & ~invalidate_pending & all_dirty & waiting & ~waiting_hit;

  // The pin registers hold the waiting beat, so the lookup already tells
  // whether it is a read hit.
  assign waiting_hit = waiting & ~beat_write & lookup_hit;

  // commands wait for the transfer in progress
  assign flush_pending_next      = (flush_pending | flush) & ~go_flush;
  assign invalidate_pending_next = (invalidate_pending | invalidate) & ~go_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending      <= 1'b0;
      invalidate_pending <= 1'b0;
    end else begin
      flush_pending      <= flush_pending_next;
      invalidate_pending <= invalidate_pending_next;
    end
  end

  // transfer steps
  assign start_valid = (beat_valid | beat_early) & beat_first;
  assign hit_read    = (state == HIT) & queue_room;
  assign write_row   = (state == IDLE) ? start_valid & beat_write : (state == WRITE) & beat_valid;
  assign fill_row  = (state == FILL) & decoder_row_valid & queue_room;
  assign fetch_enq = (state == FETCH) & (enq_count != 3'd4) & (rsp_reserve != 5'd16);
  assign tile_enq  = (state == TILE) & (enq_count != 3'd4)
                   & ({1'b0, rsp_reserve} + {2'b0, tile_len} < 6'd16);

  always_comb begin
    case (mode)
      2'b01:   tile_len = 4'd1;
      2'b10:   tile_len = 4'd2;
      default: tile_len = 4'd15;
    endcase
  end

  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (!mode_clearing) begin
          state_next = notify ? DRAIN : IDLE;
        end
      end
      IDLE: begin
        if (start_valid) begin
          state_next = beat_write ? WRITE : (lookup_hit ? HIT : MISS);
        end else if (go_bist) begin
          state_next = BIST;
        end else if (go_flush) begin
          state_next = FLUSH;
        end else if (go_clear) begin
          state_next = CLEAR;
        end else if (go_evict) begin
          state_next = EVICT;
        end
      end
      HIT: begin
        if (hit_read && row_count == 3'd7) begin
          state_next = IDLE;
        end
      end
      WRITE: begin
        if (write_row && row_count == 3'd7) begin
          state_next = IDLE;
        end
      end
      MISS: begin
        if (!writeback_busy && !mode_busy) begin
          state_next = MODE_WAIT;
        end
      end
      MODE_WAIT: begin
        state_next = mode_lookup_hit ? TILE : FETCH;
      end
      FETCH: begin
        if (fetch_enq) begin
          state_next = FETCH_WAIT;
        end
      end
      FETCH_WAIT: begin
        if (rsp_valid) begin
          state_next = TILE;
        end
      end
      TILE: begin
        if (tile_enq) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (fill_row && decoder_row_index == 3'd7) begin
          state_next = IDLE;
        end
      end
      EVICT: begin
        if (writeback_store_done) begin
          state_next = IDLE;
        end
      end
      FLUSH: begin
        if (!writeback_busy) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (mem_idle && queue_empty) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (!bist_running) begin
          state_next = CLEAR;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= CLEAR;
      setup  <= 1'b0;
      notify <= 1'b0;
    end else begin
      state <= state_next;
      setup <= (state == IDLE) & start_valid;
      if (go_clear) begin
        notify <= 1'b1;
      end else if (state == BIST) begin
        notify <= 1'b0;
      end else if (state == DRAIN) begin
        notify <= 1'b0;
      end
    end
  end

  assign start_ok = ((state == IDLE) ? ~start_valid & ~go_bist & ~go_flush & ~go_clear & ~go_evict
                                     : (state_next == IDLE))
                  & ~flush_pending_next & ~invalidate_pending_next
                  & (~all_dirty | waiting_hit) & enable & ~bist_enable & ~bist_running;
  assign start_waiting = start_ok & all_dirty;

  // Transfer registers. A write always goes to the victim, which is never
  // dirty here, so its first row can be stored before the lookup is known.
  // With every way dirty only a read hit starts.
  always_ff @(posedge clk) begin
    if (state == IDLE && start_valid) begin
      transfer_port <= beat_port;
      transfer_tile <= beat_tile;
      transfer_way  <= (beat_write || !lookup_hit) ? victim_way : lookup_way;
      transfer_hit  <= lookup_hit;
      hit_way       <= lookup_way;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      row_count <= {2'd0, write_row};
    end else if (hit_read || write_row) begin
      row_count <= row_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    slot_addr  <= depth_base + {4'd0, transfer_tile, slice_id};
    entry_addr <= mode_base + {12'd0, transfer_tile[16:4], slice_id};
  end

  // tags
  assign tag_set_valid = setup & (state != HIT);
  assign tag_set_dirty = state == WRITE;
  assign tag_touch     = setup & (state == HIT);
  assign tag_drop      = setup & (state == WRITE) & transfer_hit & (hit_way != transfer_way);
  assign tag_drop_way  = hit_way;
  assign tag_way       = transfer_way;
  assign tag_tile      = transfer_tile;
  assign tag_clear_all = go_clear | ((state == BIST) & ~bist_running);

  // tile store
  assign store_enable  = hit_read | write_row | fill_row;
  assign store_write   = write_row | fill_row;
  assign store_address = {(state == IDLE) ? victim_way : transfer_way,
                          (state == FILL) ? decoder_row_index : (state == HIT) ? row_count : beat_row};
  assign store_wdata   = (state == FILL) ? decoder_row_data : beat_data;

  // row queue
  assign queue_read = hit_read;
  assign queue_row  = (state == FILL) ? decoder_row_index : row_count;
  assign queue_port = transfer_port;
  assign fill_push  = fill_row;

  // mode lookup and fetch
  // A write-back still under way must put its mode write into the request
  // buffer and its update into the mode cache before the lookup.
  assign mode_lookup = (state == MISS) & ~writeback_busy & ~mode_busy;
  assign mode_clear  = tag_clear_all;

  for (genvar j = 0; j < 16; j++) begin : g_pack
    assign fetched_modes[2*j +: 2] = rsp_data[8*j +: 2];
  end

  assign mode_fill       = (state == FETCH_WAIT) & rsp_valid;
  assign mode_fill_modes = fetched_modes;

  always_ff @(posedge clk) begin
    if (state == MODE_WAIT && mode_lookup_hit) begin
      mode <= mode_lookup_mode;
    end else if (mode_fill) begin
      mode <= fetched_modes[2*transfer_tile[3:0] +: 2];
    end
  end

  // memory reads
  assign enq_valid = fetch_enq | tile_enq;
  assign enq_addr  = (state == FETCH) ? entry_addr : {slot_addr, 4'd0};
  assign enq_len   = (state == FETCH) ? 4'd0 : tile_len;

  // decoder
  assign decoder_start      = tile_enq;
  assign decoder_mode       = mode;
  assign decoder_beat_valid = (state == FILL) & rsp_valid;
  assign decoder_row_ready  = (state == FILL) & queue_room;
  assign rsp_pop            = (decoder_beat_valid & decoder_beat_ready) | mode_fill;

  // write-back
  assign writeback_flush = go_flush;
  assign writeback_evict = go_evict;

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      idle <= 1'b0;
    end else begin
      done <= (state == DRAIN) & (state_next == IDLE);
      idle <= (state == IDLE) & ~start_valid & ~flush_pending & ~invalidate_pending
            & ~bist_running & ~writeback_busy & queue_empty & mem_idle;
    end
  end

  // counter events
  assign count_hit          = setup & (state == HIT);
  assign count_miss         = setup & (state == MISS);
  assign count_write        = setup & (state == WRITE);
  assign count_mode_miss    = (state == MODE_WAIT) & ~mode_lookup_hit;
  assign count_decode_error = tile_enq & (mode == 2'b11);

endmodule
