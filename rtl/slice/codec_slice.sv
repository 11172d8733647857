// Codec slice: one eighth of the depth codec, hardened once and placed
// eight times. It caches 32 uncompressed tiles, compresses victims on their
// way to memory and decompresses fills on their way back.

`ifndef DEPTH_CODEC_ENCODER_LANES
`define DEPTH_CODEC_ENCODER_LANES 4
`endif

module codec_slice #(
  parameter int LANES = `DEPTH_CODEC_ENCODER_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // crossbar side (north)
  input  logic         xb_req_valid,
  output logic         xb_req_ready,
  input  logic         xb_req_port,
  input  logic         xb_req_op,
  input  logic [16:0]  xb_req_tile,
  input  logic [2:0]   xb_req_row,
  input  logic [255:0] xb_req_data,
  output logic         xb_rsp_valid,
  input  logic         xb_rsp_ready,
  output logic         xb_rsp_port,
  output logic [16:0]  xb_rsp_tile,
  output logic [2:0]   xb_rsp_row,
  output logic [255:0] xb_rsp_data,

  // memory fabric (south)
  output logic         mf_link_up,
  output logic         mf_req_valid,
  output logic         mf_req_write,
  output logic [31:4]  mf_req_addr,
  output logic [3:0]   mf_req_len,
  output logic [127:0] mf_req_data,
  output logic [15:0]  mf_req_strb,
  input  logic         mf_credit,
  input  logic         mf_rsp_valid,
  input  logic [127:0] mf_rsp_data,

  // configuration and status (west)
  input  logic [2:0]   cfg_slice_id,
  input  logic         cfg_enable,
  input  logic [31:8]  cfg_depth_base,
  input  logic [31:4]  cfg_mode_base,
  input  logic         cfg_flush,
  input  logic         cfg_invalidate,
  output logic         stat_idle,
  output logic         stat_done,
  input  logic [2:0]   stat_select,
  output logic [31:0]  stat_count,

  // memory BIST (west)
  input  logic         bist_enable,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [2:0]   bist_fail,

  // test (west)
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // pin registers
  logic        rst_n;
  logic [2:0]  slice_id;
  logic        enable;
  logic [31:8] depth_base;
  logic [31:4] mode_base;
  logic        flush;
  logic        invalidate;
  logic        bist_enable_q;
  logic        bist_start_q;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      flush         <= 1'b0;
      invalidate    <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_start_q  <= 1'b0;
    end else begin
      enable        <= cfg_enable;
      flush         <= cfg_flush;
      invalidate    <= cfg_invalidate;
      bist_enable_q <= bist_enable;
      bist_start_q  <= bist_start;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_id   <= cfg_slice_id;
    depth_base <= cfg_depth_base;
    mode_base  <= cfg_mode_base;
  end

  assign scan_out = '0;

  // request side
  logic         start_ok;
  logic         start_waiting;
  logic         waiting;
  logic         beat_valid;
  logic         beat_early;
  logic         beat_first;
  logic         beat_port;
  logic         beat_write;
  logic [16:0]  beat_tile;
  logic [2:0]   beat_row;
  logic [255:0] beat_data;

  slice_req_if u_req_if (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .xb_req_valid  (xb_req_valid),
    .xb_req_ready  (xb_req_ready),
    .xb_req_port   (xb_req_port),
    .xb_req_op     (xb_req_op),
    .xb_req_tile   (xb_req_tile),
    .xb_req_row    (xb_req_row),
    .xb_req_data   (xb_req_data),
    .start_ok      (start_ok),
    .start_waiting (start_waiting),
    .waiting       (waiting),
    .beat_valid    (beat_valid),
    .beat_early    (beat_early),
    .beat_first    (beat_first),
    .beat_port     (beat_port),
    .beat_write    (beat_write),
    .beat_tile     (beat_tile),
    .beat_row      (beat_row),
    .beat_data     (beat_data)
  );

  // tag array
  logic         lookup_hit;
  logic [4:0]   lookup_way;
  logic [4:0]   victim_way;
  logic [4:0]   dirty_way;
  logic         any_dirty;
  logic         all_dirty;
  logic [4:0]   wb_tag_way;
  logic [4:0]   wb_tag_read_way;
  logic [16:0]  wb_tag_tile;
  logic         wb_clean;
  logic         tag_set_valid;
  logic         tag_set_dirty;
  logic         tag_touch;
  logic         tag_drop;
  logic [4:0]   tag_drop_way;
  logic [4:0]   tag_way;
  logic [16:0]  tag_tile;
  logic         tag_clear_all;

  slice_tag_array u_tags (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lookup_tile (beat_tile),
    .lookup_hit  (lookup_hit),
    .lookup_way  (lookup_way),
    .victim_way  (victim_way),
    .dirty_way   (dirty_way),
    .any_dirty   (any_dirty),
    .all_dirty   (all_dirty),
    .read_way    (wb_tag_read_way),
    .read_tile   (wb_tag_tile),
    .set_valid   (tag_set_valid),
    .set_dirty   (tag_set_dirty),
    .touch       (tag_touch),
    .drop        (tag_drop),
    .drop_way    (tag_drop_way),
    .update_way  (tag_way),
    .update_tile (tag_tile),
    .clean       (wb_clean),
    .clean_way   (wb_tag_way),
    .clear_all   (tag_clear_all)
  );

  // tile store
  logic         store_enable;
  logic         store_write;
  logic [7:0]   store_address;
  logic [255:0] store_wdata;
  logic         wb_store_west;
  logic         wb_store_east;
  logic [7:0]   wb_store_address;
  logic [255:0] store_rdata;
  logic         bist_running;
  logic         bist_mem_enable;
  logic         bist_mem_write;
  logic [7:0]   bist_mem_address;
  logic         bist_mem_pattern;
  logic [63:0]  mode_rdata;

  slice_tile_store u_store (
    .clk               (core_clk),
    .transfer_enable   (store_enable),
    .transfer_write    (store_write),
    .transfer_address  (store_address),
    .transfer_wdata    (store_wdata),
    .writeback_west    (wb_store_west),
    .writeback_east    (wb_store_east),
    .writeback_address (wb_store_address),
    .bist_running      (bist_running),
    .bist_enable       (bist_mem_enable),
    .bist_write        (bist_mem_write),
    .bist_address      (bist_mem_address),
    .bist_pattern      (bist_mem_pattern),
    .rdata             (store_rdata)
  );

  // row queue, crossbar return and encoder feed
  logic         queue_room;
  logic         queue_empty;
  logic         ctrl_queue_read;
  logic [2:0]   queue_row;
  logic         queue_port;
  logic         fill_push;
  logic         wb_queue_read;
  logic         encoder_row_valid;
  logic         encoder_row_ready;
  logic         decoder_row_valid;
  logic [2:0]   decoder_row_index;
  logic [255:0] decoder_row_data;

  slice_rsp_queue u_queue (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_issue      (ctrl_queue_read | wb_queue_read),
    .read_to_encoder (wb_queue_read),
    .read_row        (queue_row),
    .read_tile       (tag_tile),
    .read_port       (queue_port),
    .store_rdata     (store_rdata),
    .fill_push       (fill_push),
    .fill_row        (decoder_row_index),
    .fill_tile       (tag_tile),
    .fill_port       (queue_port),
    .fill_data       (decoder_row_data),
    .room            (queue_room),
    .empty           (queue_empty),
    .xb_rsp_valid    (xb_rsp_valid),
    .xb_rsp_ready    (xb_rsp_ready),
    .xb_rsp_port     (xb_rsp_port),
    .xb_rsp_tile     (xb_rsp_tile),
    .xb_rsp_row      (xb_rsp_row),
    .xb_rsp_data     (xb_rsp_data),
    .encoder_valid   (encoder_row_valid),
    .encoder_ready   (encoder_row_ready)
  );

  // memory port
  logic         ctrl_enq_valid;
  logic [31:4]  ctrl_enq_addr;
  logic [3:0]   ctrl_enq_len;
  logic         wb_enq_valid;
  logic [31:4]  wb_enq_addr;
  logic [127:0] wb_enq_data;
  logic [15:0]  wb_enq_strb;
  logic [2:0]   enq_count;
  logic [4:0]   rsp_reserve;
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic         rsp_pop;
  logic         mem_idle;

  // The controller enqueues only reads and the write-back engine only
  // writes, and never in the same cycle.
  slice_mem_port u_mem_port (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mf_link_up   (mf_link_up),
    .mf_req_valid (mf_req_valid),
    .mf_req_write (mf_req_write),
    .mf_req_addr  (mf_req_addr),
    .mf_req_len   (mf_req_len),
    .mf_req_data  (mf_req_data),
    .mf_req_strb  (mf_req_strb),
    .mf_credit    (mf_credit),
    .mf_rsp_valid (mf_rsp_valid),
    .mf_rsp_data  (mf_rsp_data),
    .enq_valid    (ctrl_enq_valid | wb_enq_valid),
    .enq_write    (wb_enq_valid),
    .enq_addr     (wb_enq_valid ? wb_enq_addr : ctrl_enq_addr),
    .enq_len      (wb_enq_valid ? 4'd0 : ctrl_enq_len),
    .enq_data     (wb_enq_data),
    .enq_strb     (wb_enq_strb),
    .enq_count    (enq_count),
    .rsp_reserve  (rsp_reserve),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_pop      (rsp_pop),
    .idle         (mem_idle)
  );

  // mode cache
  logic         mode_clear;
  logic         mode_clearing;
  logic         mode_lookup;
  logic         mode_lookup_hit;
  logic [1:0]   mode_lookup_mode;
  logic         mode_fill;
  logic [31:0]  mode_fill_modes;
  logic         mode_update;
  logic [16:0]  mode_update_tile;
  logic [1:0]   mode_update_value;
  logic         mode_busy;

  slice_mode_cache u_mode_cache (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .clear_start  (mode_clear),
    .clearing     (mode_clearing),
    .lookup       (mode_lookup),
    .lookup_tile  (tag_tile),
    .lookup_hit   (mode_lookup_hit),
    .lookup_mode  (mode_lookup_mode),
    .fill         (mode_fill),
    .fill_tile    (tag_tile[16:4]),
    .fill_modes   (mode_fill_modes),
    .update       (mode_update),
    .update_tile  (mode_update_tile),
    .update_mode  (mode_update_value),
    .busy         (mode_busy),
    .bist_running (bist_running),
    .bist_enable  (bist_mem_enable),
    .bist_write   (bist_mem_write),
    .bist_address (bist_mem_address),
    .bist_pattern (bist_mem_pattern),
    .rdata        (mode_rdata)
  );

  // encoder and packer
  logic         encoder_result_valid;
  logic         encoder_result_ready;
  logic [1:0]   encoder_result_mode;
  logic [383:0] encoder_result_data;

  tile_encoder #(
    .LANES (LANES)
  ) u_encoder (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .row_valid    (encoder_row_valid),
    .row_data     (xb_rsp_data),
    .row_ready    (encoder_row_ready),
    .result_valid (encoder_result_valid),
    .result_ready (encoder_result_ready),
    .result_mode  (encoder_result_mode),
    .result_data  (encoder_result_data)
  );

  // write-back engine
  logic         wb_flush;
  logic         wb_evict;
  logic         wb_busy;
  logic         wb_store_done;
  logic         count_one;
  logic         count_two;
  logic         count_raw;

  slice_writeback u_writeback (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .flush_start   (wb_flush),
    .evict_start   (wb_evict),
    .busy          (wb_busy),
    .store_done    (wb_store_done),
    .dirty_way     (dirty_way),
    .victim_way    (victim_way),
    .any_dirty     (any_dirty),
    .tag_way       (wb_tag_way),
    .tag_read_way  (wb_tag_read_way),
    .tag_tile      (wb_tag_tile),
    .clean         (wb_clean),
    .store_west    (wb_store_west),
    .store_east    (wb_store_east),
    .store_address (wb_store_address),
    .store_rdata   (store_rdata),
    .queue_room    (queue_room),
    .queue_read    (wb_queue_read),
    .result_valid  (encoder_result_valid),
    .result_ready  (encoder_result_ready),
    .result_mode   (encoder_result_mode),
    .result_data   (encoder_result_data),
    .enq_valid     (wb_enq_valid),
    .enq_addr      (wb_enq_addr),
    .enq_data      (wb_enq_data),
    .enq_strb      (wb_enq_strb),
    .enq_count     (enq_count),
    .mode_update   (mode_update),
    .mode_tile     (mode_update_tile),
    .mode_value    (mode_update_value),
    .mode_busy     (mode_busy),
    .slice_id      (slice_id),
    .depth_base    (depth_base),
    .mode_base     (mode_base),
    .count_one     (count_one),
    .count_two     (count_two),
    .count_raw     (count_raw)
  );

  // decoder
  logic         decoder_start;
  logic [1:0]   decoder_mode;
  logic         decoder_beat_valid;
  logic         decoder_beat_ready;
  logic         decoder_row_ready;

  tile_decoder u_decoder (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .start      (decoder_start),
    .mode       (decoder_mode),
    .beat_valid (decoder_beat_valid),
    .beat_data  (rsp_data),
    .beat_ready (decoder_beat_ready),
    .row_valid  (decoder_row_valid),
    .row_index  (decoder_row_index),
    .row_data   (decoder_row_data),
    .row_ready  (decoder_row_ready)
  );

  // controller
  logic         count_hit;
  logic         count_miss;
  logic         count_write;
  logic         count_mode_miss;
  logic         count_decode_error;

  slice_ctrl u_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .enable             (enable),
    .flush              (flush),
    .invalidate         (invalidate),
    .bist_enable        (bist_enable_q),
    .bist_running       (bist_running),
    .slice_id           (slice_id),
    .depth_base         (depth_base),
    .mode_base          (mode_base),
    .done               (stat_done),
    .idle               (stat_idle),
    .start_ok           (start_ok),
    .start_waiting      (start_waiting),
    .waiting            (waiting),
    .beat_valid         (beat_valid),
    .beat_early         (beat_early),
    .beat_first         (beat_first),
    .beat_port          (beat_port),
    .beat_write         (beat_write),
    .beat_tile          (beat_tile),
    .beat_row           (beat_row),
    .beat_data          (beat_data),
    .lookup_hit         (lookup_hit),
    .lookup_way         (lookup_way),
    .victim_way         (victim_way),
    .all_dirty          (all_dirty),
    .tag_set_valid      (tag_set_valid),
    .tag_set_dirty      (tag_set_dirty),
    .tag_touch          (tag_touch),
    .tag_drop           (tag_drop),
    .tag_drop_way       (tag_drop_way),
    .tag_way            (tag_way),
    .tag_tile           (tag_tile),
    .tag_clear_all      (tag_clear_all),
    .store_enable       (store_enable),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_wdata        (store_wdata),
    .queue_room         (queue_room),
    .queue_empty        (queue_empty),
    .queue_read         (ctrl_queue_read),
    .queue_row          (queue_row),
    .queue_port         (queue_port),
    .fill_push          (fill_push),
    .decoder_start      (decoder_start),
    .decoder_mode       (decoder_mode),
    .decoder_beat_valid (decoder_beat_valid),
    .decoder_beat_ready (decoder_beat_ready),
    .decoder_row_valid  (decoder_row_valid),
    .decoder_row_index  (decoder_row_index),
    .decoder_row_data   (decoder_row_data),
    .decoder_row_ready  (decoder_row_ready),
    .enq_valid          (ctrl_enq_valid),
    .enq_addr           (ctrl_enq_addr),
    .enq_len            (ctrl_enq_len),
    .enq_count          (enq_count),
    .rsp_reserve        (rsp_reserve),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_pop            (rsp_pop),
    .mem_idle           (mem_idle),
    .mode_clear         (mode_clear),
    .mode_clearing      (mode_clearing),
    .mode_busy          (mode_busy),
    .mode_lookup        (mode_lookup),
    .mode_lookup_hit    (mode_lookup_hit),
    .mode_lookup_mode   (mode_lookup_mode),
    .mode_fill          (mode_fill),
    .mode_fill_modes    (mode_fill_modes),
    .writeback_flush    (wb_flush),
    .writeback_evict    (wb_evict),
    .writeback_busy     (wb_busy),
    .writeback_store_done (wb_store_done),
    .count_hit          (count_hit),
    .count_miss         (count_miss),
    .count_write        (count_write),
    .count_mode_miss    (count_mode_miss),
    .count_decode_error (count_decode_error)
  );

  // memory BIST
  slice_bist u_bist (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .bist_enable  (bist_enable_q),
    .bist_start   (bist_start_q),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .running      (bist_running),
    .mem_ce       (bist_mem_enable),
    .mem_we       (bist_mem_write),
    .mem_addr     (bist_mem_address),
    .mem_pattern  (bist_mem_pattern),
    .rdata_west   (store_rdata[127:0]),
    .rdata_east   (store_rdata[255:128]),
    .rdata_mode   (mode_rdata)
  );

  // counters
  slice_counters u_counters (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .events      ({count_decode_error, count_mode_miss, count_raw, count_two, count_one,
                   count_write, count_miss, count_hit}),
    .stat_select (stat_select),
    .stat_count  (stat_count)
  );

endmodule
