// Write-back engine for evictions and flushes. The reader picks a dirty
// way, marks it clean and reads its rows once through the row queue into the
// encoder. The sender enqueues the two or three compressed beats of each
// result, or reads a raw tile again half a row a cycle for its 16 beats, and
// ends with the one-byte mode write and the mode-cache update.
module slice_writeback (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         flush_start,
  input  logic         evict_start,
  output logic         busy,
  output logic         store_done,

  // tag array
  input  logic [4:0]   dirty_way,
  input  logic [4:0]   victim_way,
  input  logic         any_dirty,
  output logic [4:0]   tag_way,
  output logic [4:0]   tag_read_way,
  input  logic [16:0]  tag_tile,
  output logic         clean,

  // tile store
  output logic         store_west,
  output logic         store_east,
  output logic [7:0]   store_address,
  input  logic [255:0] store_rdata,

  // row queue towards the encoder
  input  logic         queue_room,
  output logic         queue_read,

  // encoder result
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [1:0]   result_mode,
  input  logic [383:0] result_data,

  // memory request buffer
  output logic         enq_valid,
  output logic [31:4]  enq_addr,
  output logic [127:0] enq_data,
  output logic [15:0]  enq_strb,
  input  logic [2:0]   enq_count,

  // mode cache
  output logic         mode_update,
  output logic [16:0]  mode_tile,
  output logic [1:0]   mode_value,
  input  logic         mode_busy,

  // configuration
  input  logic [2:0]   slice_id,
  input  logic [31:8]  depth_base,
  input  logic [31:4]  mode_base,

  // counter events
  output logic         count_one,
  output logic         count_two,
  output logic         count_raw
);

  localparam int LIST_DEPTH = 4;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_BEATS,
    SEND_RAW,
    SEND_MODE
  } send_state_t;

  // tile list
  logic [16:0] list_tile [LIST_DEPTH];
  logic [4:0]  list_way  [LIST_DEPTH];
  logic [1:0]  list_head;
  logic [1:0]  list_tail;
  logic [2:0]  list_count;
  logic        list_push;
  logic        list_pop;
  logic [16:0] head_tile;
  logic [4:0]  head_way;

  // reader
  logic        flushing;
  logic        reader_active;
  logic [4:0]  reader_way;
  logic [2:0]  reader_row;
  logic        reader_issue;
  logic        reader_free;
  logic        select;

  // sender
  send_state_t send_state;
  logic [1:0]  send_mode;
  logic [4:0]  send_beat;
  logic        raw_issue;
  logic        raw_pending;
  logic [3:0]  raw_beat;
  logic        settled;
  logic [31:8] slot_addr;
  logic [31:4] entry_addr;
  logic        take;
  logic        beat_enq;
  logic        mode_enq;
  logic        last_beat;
  logic [15:0] byte_select;

  // reader
  assign reader_issue = reader_active & queue_room & ~raw_issue;
  assign reader_free  = ~reader_active | (reader_issue & reader_row == 3'd7);
  assign select       = reader_free & ~list_push & (list_count != 3'(LIST_DEPTH))
                      & (evict_start | ((flush_start | flushing) & any_dirty));
  assign tag_way      = (flush_start | flushing) ? dirty_way : victim_way;
  assign clean        = select;
  assign queue_read   = reader_issue;

  // The tile of a selected way joins the list one cycle later, read from
  // the tag array by the registered way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing      <= 1'b0;
      reader_active <= 1'b0;
      reader_row    <= 3'd0;
      list_push     <= 1'b0;
    end else begin
      list_push <= select;
      if (flush_start) begin
        flushing <= any_dirty;
      end else if (flushing && reader_free && !any_dirty) begin
        flushing <= 1'b0;
      end
      if (select) begin
        reader_active <= 1'b1;
        reader_row    <= 3'd0;
      end else if (reader_issue) begin
        reader_active <= reader_row != 3'd7;
        reader_row    <= reader_row + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      reader_way <= tag_way;
    end
  end

  // tile list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_head  <= 2'd0;
      list_tail  <= 2'd0;
      list_count <= 3'd0;
    end else begin
      if (list_push) begin
        list_tail <= list_tail + 2'd1;
      end
      if (list_pop) begin
        list_head <= list_head + 2'd1;
      end
      list_count <= list_count + {2'd0, list_push} - {2'd0, list_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (list_push) begin
      list_tile[list_tail] <= tag_tile;
      list_way[list_tail]  <= reader_way;
    end
  end

  assign tag_read_way = reader_way;
  assign head_tile    = list_tile[list_head];
  assign head_way     = list_way[list_head];

  // The addresses of the list head are formed a cycle ahead, so a result is
  // taken only once the head has stood for a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= (list_count != 3'd0) & ~list_pop;
    end
  end

  always_ff @(posedge clk) begin
    slot_addr  <= depth_base + {4'd0, head_tile, slice_id};
    entry_addr <= mode_base + {12'd0, head_tile[16:4], slice_id};
  end

  // sender
  assign take      = (send_state == SEND_IDLE) & result_valid & settled;
  assign last_beat = (send_mode == 2'b01) ? (send_beat == 5'd1) : (send_beat == 5'd2);
  assign beat_enq  = (send_state == SEND_BEATS) & (enq_count != 3'd4);
  assign raw_issue = (send_state == SEND_RAW) & ~send_beat[4]
                   & ({1'b0, enq_count} + {3'd0, raw_pending} < 4'd4);
  assign mode_enq  = (send_state == SEND_MODE) & (enq_count != 3'd4) & ~mode_busy;
  assign list_pop  = mode_enq;

  assign result_ready = (take & result_mode != 2'b01 & result_mode != 2'b10)
                      | (beat_enq & last_beat);

  assign count_one = take & (result_mode == 2'b01);
  assign count_two = take & (result_mode == 2'b10);
  assign count_raw = take & (result_mode != 2'b01) & (result_mode != 2'b10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state  <= SEND_IDLE;
      send_beat   <= 5'd0;
      raw_pending <= 1'b0;
    end else begin
      raw_pending <= raw_issue;
      case (send_state)
        SEND_IDLE: begin
          send_beat <= 5'd0;
          if (take) begin
            send_state <= (result_mode == 2'b01 || result_mode == 2'b10) ? SEND_BEATS : SEND_RAW;
          end
        end
        SEND_BEATS: begin
          if (beat_enq) begin
            send_beat <= send_beat + 5'd1;
            if (last_beat) begin
              send_state <= SEND_MODE;
            end
          end
        end
        SEND_RAW: begin
          if (raw_issue) begin
            send_beat <= send_beat + 5'd1;
          end
          if (raw_pending && raw_beat == 4'd15) begin
            send_state <= SEND_MODE;
          end
        end
        default: begin
          if (mode_enq) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      send_mode <= (result_mode == 2'b01 || result_mode == 2'b10) ? result_mode : 2'b00;
    end
    if (raw_issue) begin
      raw_beat <= send_beat[3:0];
    end
  end

  // store reads of the reader and of a raw tile
  assign store_west    = raw_issue ? ~send_beat[0] : reader_issue;
  assign store_east    = raw_issue ?  send_beat[0] : reader_issue;
  assign store_address = raw_issue ? {head_way, send_beat[3:1]} : {reader_way, reader_row};

  // memory requests
  assign byte_select = 16'(1) << head_tile[3:0];

  always_comb begin
    enq_valid = beat_enq | raw_pending | mode_enq;
    enq_addr  = {slot_addr, send_beat[3:0]};
    case (send_beat[1:0])
      2'd0:    enq_data = result_data[127:0];
      2'd1:    enq_data = result_data[255:128];
      default: enq_data = result_data[383:256];
    endcase
    enq_strb  = '1;
    if (raw_pending) begin
      enq_addr = {slot_addr, raw_beat};
      enq_data = raw_beat[0] ? store_rdata[255:128] : store_rdata[127:0];
    end else if (send_state == SEND_MODE) begin
      enq_addr = entry_addr;
      enq_strb = byte_select;
      for (int i = 0; i < 16; i++) begin
        enq_data[8*i +: 8] = byte_select[i] ? {6'd0, send_mode} : 8'd0;
      end
    end
  end

  assign mode_update = mode_enq;
  assign mode_tile   = head_tile;
  assign mode_value  = send_mode;

  assign busy = reader_active | flushing | (list_count != 3'd0) | (send_state != SEND_IDLE);

  // Only the last tile's beats and mode write are left, and they no longer
  // need the tile store.
  assign store_done = ~reader_active & ~flushing
                    & ((list_count == 3'd0)
                     | ((list_count == 3'd1) & ((send_state == SEND_BEATS) | (send_state == SEND_MODE))));

endmodule
