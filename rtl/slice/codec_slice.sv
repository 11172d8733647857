// Codec slice: one eighth of the depth codec, hardened once and placed
// eight times. It caches 32 uncompressed tiles, compresses victims on their
// way to memory and decompresses fills on their way back.
module codec_slice (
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

endmodule
