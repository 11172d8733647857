// Depth codec: eight codec slices behind a crossbar, with AXI4-Lite
// registers, an IEEE 1149.1 TAP and the clock and reset logic.

// Encoder lanes of every slice, 8 or 4. The hardened slice is instantiated
// without parameters, so both levels take this one build setting.
`ifndef DEPTH_CODEC_ENCODER_LANES
`define DEPTH_CODEC_ENCODER_LANES 4
`endif

module depth_codec #(
  parameter int ENCODER_LANES = `DEPTH_CODEC_ENCODER_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         clk_div_phase,
  input  logic         axil_rst_n,

  // depth-test port 0 (east)
  input  logic         dt0_req_valid,
  output logic         dt0_req_ready,
  input  logic         dt0_req_op,
  input  logic [19:0]  dt0_req_tile,
  input  logic [2:0]   dt0_req_row,
  input  logic [255:0] dt0_req_data,
  output logic         dt0_rsp_valid,
  input  logic         dt0_rsp_ready,
  output logic [19:0]  dt0_rsp_tile,
  output logic [2:0]   dt0_rsp_row,
  output logic [255:0] dt0_rsp_data,

  // depth-test port 1 (east)
  input  logic         dt1_req_valid,
  output logic         dt1_req_ready,
  input  logic         dt1_req_op,
  input  logic [19:0]  dt1_req_tile,
  input  logic [2:0]   dt1_req_row,
  input  logic [255:0] dt1_req_data,
  output logic         dt1_rsp_valid,
  input  logic         dt1_rsp_ready,
  output logic [19:0]  dt1_rsp_tile,
  output logic [2:0]   dt1_rsp_row,
  output logic [255:0] dt1_rsp_data,

  // memory fabric 0 (north)
  output logic         mf0_link_up,
  output logic         mf0_req_valid,
  output logic         mf0_req_write,
  output logic [31:4]  mf0_req_addr,
  output logic [3:0]   mf0_req_len,
  output logic [127:0] mf0_req_data,
  output logic [15:0]  mf0_req_strb,
  input  logic         mf0_credit,
  input  logic         mf0_rsp_valid,
  input  logic [127:0] mf0_rsp_data,

  // memory fabric 1 (north)
  output logic         mf1_link_up,
  output logic         mf1_req_valid,
  output logic         mf1_req_write,
  output logic [31:4]  mf1_req_addr,
  output logic [3:0]   mf1_req_len,
  output logic [127:0] mf1_req_data,
  output logic [15:0]  mf1_req_strb,
  input  logic         mf1_credit,
  input  logic         mf1_rsp_valid,
  input  logic [127:0] mf1_rsp_data,

  // memory fabric 2 (north)
  output logic         mf2_link_up,
  output logic         mf2_req_valid,
  output logic         mf2_req_write,
  output logic [31:4]  mf2_req_addr,
  output logic [3:0]   mf2_req_len,
  output logic [127:0] mf2_req_data,
  output logic [15:0]  mf2_req_strb,
  input  logic         mf2_credit,
  input  logic         mf2_rsp_valid,
  input  logic [127:0] mf2_rsp_data,

  // memory fabric 3 (north)
  output logic         mf3_link_up,
  output logic         mf3_req_valid,
  output logic         mf3_req_write,
  output logic [31:4]  mf3_req_addr,
  output logic [3:0]   mf3_req_len,
  output logic [127:0] mf3_req_data,
  output logic [15:0]  mf3_req_strb,
  input  logic         mf3_credit,
  input  logic         mf3_rsp_valid,
  input  logic [127:0] mf3_rsp_data,

  // memory fabric 4 (south)
  output logic         mf4_link_up,
  output logic         mf4_req_valid,
  output logic         mf4_req_write,
  output logic [31:4]  mf4_req_addr,
  output logic [3:0]   mf4_req_len,
  output logic [127:0] mf4_req_data,
  output logic [15:0]  mf4_req_strb,
  input  logic         mf4_credit,
  input  logic         mf4_rsp_valid,
  input  logic [127:0] mf4_rsp_data,

  // memory fabric 5 (south)
  output logic         mf5_link_up,
  output logic         mf5_req_valid,
  output logic         mf5_req_write,
  output logic [31:4]  mf5_req_addr,
  output logic [3:0]   mf5_req_len,
  output logic [127:0] mf5_req_data,
  output logic [15:0]  mf5_req_strb,
  input  logic         mf5_credit,
  input  logic         mf5_rsp_valid,
  input  logic [127:0] mf5_rsp_data,

  // memory fabric 6 (south)
  output logic         mf6_link_up,
  output logic         mf6_req_valid,
  output logic         mf6_req_write,
  output logic [31:4]  mf6_req_addr,
  output logic [3:0]   mf6_req_len,
  output logic [127:0] mf6_req_data,
  output logic [15:0]  mf6_req_strb,
  input  logic         mf6_credit,
  input  logic         mf6_rsp_valid,
  input  logic [127:0] mf6_rsp_data,

  // memory fabric 7 (south)
  output logic         mf7_link_up,
  output logic         mf7_req_valid,
  output logic         mf7_req_write,
  output logic [31:4]  mf7_req_addr,
  output logic [3:0]   mf7_req_len,
  output logic [127:0] mf7_req_data,
  output logic [15:0]  mf7_req_strb,
  input  logic         mf7_credit,
  input  logic         mf7_rsp_valid,
  input  logic [127:0] mf7_rsp_data,

  // AXI4-Lite registers (west)
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [7:0]    axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [7:0]    axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  // TAP (west)
  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  // scan (west and at each slice channel)
  input  logic         scan_en,
  input  logic [135:0] scan_in,
  output logic [135:0] scan_out
);

  logic                 axil_clk;
  logic                 core_reset_n;
  logic                 axil_reset_n;
  logic                 rst_west_n;
  logic                 rst_mid_n;
  logic                 rst_east_n;
  logic [7:0]           rst_slice_n;

  logic                 test_mode;
  logic                 bist_enable;
  logic                 bist_start_toggle;
  logic                 bist_start;
  logic [24:0]          bist_status;

  logic                 cfg_enable;
  logic [31:8]          cfg_depth_base;
  logic [31:4]          cfg_mode_base;
  logic [2:0]           counter_slice;
  logic [2:0]           counter_index;
  logic                 command_request;
  logic [1:0]           command_bits;
  logic                 command_busy;
  logic                 command_flush;
  logic                 command_invalidate;
  logic                 xbar_stop;
  logic                 xbar_drained;
  logic [7:0]           slice_idle;
  logic [7:0]           slice_done;
  logic [31:0]          counter_value;

  logic                 slice_enable;
  logic [31:8]          slice_depth_base;
  logic [31:4]          slice_mode_base;
  logic                 slice_flush;
  logic                 slice_invalidate;
  logic                 slice_bist_start;
  logic [2:0]           slice_stat_select;

  logic [7:0]           xb_req_valid;
  logic [7:0]           xb_req_ready;
  logic [7:0]           xb_req_port;
  logic [7:0]           xb_req_op;
  logic [7:0][16:0]     xb_req_tile;
  logic [7:0][2:0]      xb_req_row;
  logic [7:0][255:0]    xb_req_data;
  logic [7:0]           xb_rsp_valid;
  logic [7:0]           xb_rsp_ready;
  logic [7:0]           xb_rsp_port;
  logic [7:0][16:0]     xb_rsp_tile;
  logic [7:0][2:0]      xb_rsp_row;
  logic [7:0][255:0]    xb_rsp_data;

  logic [7:0]           mf_link_up;
  logic [7:0]           mf_req_valid;
  logic [7:0]           mf_req_write;
  logic [7:0][31:4]     mf_req_addr;
  logic [7:0][3:0]      mf_req_len;
  logic [7:0][127:0]    mf_req_data;
  logic [7:0][15:0]     mf_req_strb;
  logic [7:0]           mf_credit;
  logic [7:0]           mf_rsp_valid;
  logic [7:0][127:0]    mf_rsp_data;

  logic [7:0]           stat_idle;
  logic [7:0]           stat_done;
  logic [7:0][31:0]     stat_count;
  logic [7:0]           bist_done;
  logic [7:0][2:0]      bist_fail;

  // clocks and resets
  clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .clk_div_phase (clk_div_phase),
    .core_rst_n    (core_rst_n),
    .axil_rst_n    (axil_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .axil_clk      (axil_clk),
    .core_reset_n  (core_reset_n),
    .axil_reset_n  (axil_reset_n)
  );

  // TAP and BIST crossings
  jtag_tap u_jtag_tap (
    .tck               (jtag_tck),
    .trst_n            (jtag_trst_n),
    .tms               (jtag_tms),
    .tdi               (jtag_tdi),
    .tdo               (jtag_tdo),
    .test_mode         (test_mode),
    .bist_enable       (bist_enable),
    .bist_start_toggle (bist_start_toggle),
    .bist_status       (bist_status)
  );

  bist_sync u_bist_sync (
    .core_clk     (core_clk),
    .rst_n        (rst_west_n),
    .tck          (jtag_tck),
    .bist_enable  (bist_enable),
    .start_toggle (bist_start_toggle),
    .start_pulse  (bist_start),
    .slice_done   (bist_done),
    .slice_fail   (bist_fail),
    .tck_status   (bist_status)
  );

  // registers and commands
  axil_regs #(
    .ENCODER_LANES   (ENCODER_LANES)
  ) u_axil_regs (
    .clk             (axil_clk),
    .rst_n           (axil_reset_n),
    .core_rst_n      (rst_west_n),
    .awvalid         (axil_awvalid),
    .awready         (axil_awready),
    .awaddr          (axil_awaddr),
    .wvalid          (axil_wvalid),
    .wready          (axil_wready),
    .wdata           (axil_wdata),
    .wstrb           (axil_wstrb),
    .bvalid          (axil_bvalid),
    .bready          (axil_bready),
    .bresp           (axil_bresp),
    .arvalid         (axil_arvalid),
    .arready         (axil_arready),
    .araddr          (axil_araddr),
    .rvalid          (axil_rvalid),
    .rready          (axil_rready),
    .rdata           (axil_rdata),
    .rresp           (axil_rresp),
    .enable          (cfg_enable),
    .depth_base      (cfg_depth_base),
    .mode_base       (cfg_mode_base),
    .counter_slice   (counter_slice),
    .counter_index   (counter_index),
    .command_request (command_request),
    .command_bits    (command_bits),
    .slice_idle      (slice_idle),
    .command_busy    (command_busy),
    .counter_value   (counter_value)
  );

  command_seq u_command_seq (
    .clk             (core_clk),
    .rst_n           (rst_west_n),
    .enable          (cfg_enable),
    .command_request (command_request),
    .command_bits    (command_bits),
    .stop            (xbar_stop),
    .drained         (xbar_drained),
    .flush           (command_flush),
    .invalidate      (command_invalidate),
    .slice_done      (slice_done),
    .busy            (command_busy)
  );

  // strip registers for reset, configuration and status
  strip_pipe u_strip_pipe (
    .clk               (core_clk),
    .core_reset_n      (core_reset_n),
    .rst_west_n        (rst_west_n),
    .rst_mid_n         (rst_mid_n),
    .rst_east_n        (rst_east_n),
    .rst_slice_n       (rst_slice_n),
    .enable            (cfg_enable),
    .depth_base        (cfg_depth_base),
    .mode_base         (cfg_mode_base),
    .flush             (command_flush),
    .invalidate        (command_invalidate),
    .bist_start        (bist_start),
    .counter_slice     (counter_slice),
    .counter_index     (counter_index),
    .slice_enable      (slice_enable),
    .slice_depth_base  (slice_depth_base),
    .slice_mode_base   (slice_mode_base),
    .slice_flush       (slice_flush),
    .slice_invalidate  (slice_invalidate),
    .slice_bist_start  (slice_bist_start),
    .slice_stat_select (slice_stat_select),
    .stat_idle         (stat_idle),
    .stat_done         (stat_done),
    .stat_count        (stat_count),
    .slice_idle        (slice_idle),
    .slice_done        (slice_done),
    .counter_value     (counter_value)
  );

  // crossbar
  xbar u_xbar (
    .clk           (core_clk),
    .rst_east_n    (rst_east_n),
    .rst_mid_n     (rst_mid_n),
    .rst_slice_n   (rst_slice_n),
    .bist_enable   (bist_enable),
    .stop          (xbar_stop),
    .drained       (xbar_drained),
    .dt0_req_valid (dt0_req_valid),
    .dt0_req_ready (dt0_req_ready),
    .dt0_req_op    (dt0_req_op),
    .dt0_req_tile  (dt0_req_tile),
    .dt0_req_row   (dt0_req_row),
    .dt0_req_data  (dt0_req_data),
    .dt0_rsp_valid (dt0_rsp_valid),
    .dt0_rsp_ready (dt0_rsp_ready),
    .dt0_rsp_tile  (dt0_rsp_tile),
    .dt0_rsp_row   (dt0_rsp_row),
    .dt0_rsp_data  (dt0_rsp_data),
    .dt1_req_valid (dt1_req_valid),
    .dt1_req_ready (dt1_req_ready),
    .dt1_req_op    (dt1_req_op),
    .dt1_req_tile  (dt1_req_tile),
    .dt1_req_row   (dt1_req_row),
    .dt1_req_data  (dt1_req_data),
    .dt1_rsp_valid (dt1_rsp_valid),
    .dt1_rsp_ready (dt1_rsp_ready),
    .dt1_rsp_tile  (dt1_rsp_tile),
    .dt1_rsp_row   (dt1_rsp_row),
    .dt1_rsp_data  (dt1_rsp_data),
    .xb_req_valid  (xb_req_valid),
    .xb_req_ready  (xb_req_ready),
    .xb_req_port   (xb_req_port),
    .xb_req_op     (xb_req_op),
    .xb_req_tile   (xb_req_tile),
    .xb_req_row    (xb_req_row),
    .xb_req_data   (xb_req_data),
    .xb_rsp_valid  (xb_rsp_valid),
    .xb_rsp_ready  (xb_rsp_ready),
    .xb_rsp_port   (xb_rsp_port),
    .xb_rsp_tile   (xb_rsp_tile),
    .xb_rsp_row    (xb_rsp_row),
    .xb_rsp_data   (xb_rsp_data)
  );

  if (ENCODER_LANES != `DEPTH_CODEC_ENCODER_LANES) begin : g_lanes
    $error("ENCODER_LANES follows DEPTH_CODEC_ENCODER_LANES, which the slices take");
  end

  // slices: north row 0-3 and south row 4-7, column s mod 4 from the west
  for (genvar s = 0; s < 8; s++) begin : g_slice
    codec_slice u_slice (
      .core_clk       (core_clk),
      .core_rst_n     (rst_slice_n[s]),
      .xb_req_valid   (xb_req_valid[s]),
      .xb_req_ready   (xb_req_ready[s]),
      .xb_req_port    (xb_req_port[s]),
      .xb_req_op      (xb_req_op[s]),
      .xb_req_tile    (xb_req_tile[s]),
      .xb_req_row     (xb_req_row[s]),
      .xb_req_data    (xb_req_data[s]),
      .xb_rsp_valid   (xb_rsp_valid[s]),
      .xb_rsp_ready   (xb_rsp_ready[s]),
      .xb_rsp_port    (xb_rsp_port[s]),
      .xb_rsp_tile    (xb_rsp_tile[s]),
      .xb_rsp_row     (xb_rsp_row[s]),
      .xb_rsp_data    (xb_rsp_data[s]),
      .mf_link_up     (mf_link_up[s]),
      .mf_req_valid   (mf_req_valid[s]),
      .mf_req_write   (mf_req_write[s]),
      .mf_req_addr    (mf_req_addr[s]),
      .mf_req_len     (mf_req_len[s]),
      .mf_req_data    (mf_req_data[s]),
      .mf_req_strb    (mf_req_strb[s]),
      .mf_credit      (mf_credit[s]),
      .mf_rsp_valid   (mf_rsp_valid[s]),
      .mf_rsp_data    (mf_rsp_data[s]),
      .cfg_slice_id   (3'(s)),
      .cfg_enable     (slice_enable),
      .cfg_depth_base (slice_depth_base),
      .cfg_mode_base  (slice_mode_base),
      .cfg_flush      (slice_flush),
      .cfg_invalidate (slice_invalidate),
      .stat_idle      (stat_idle[s]),
      .stat_done      (stat_done[s]),
      .stat_select    (slice_stat_select),
      .stat_count     (stat_count[s]),
      .bist_enable    (bist_enable),
      .bist_start     (slice_bist_start),
      .bist_done      (bist_done[s]),
      .bist_fail      (bist_fail[s]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[16*s +: 16]),
      .scan_out       (scan_out[16*s +: 16])
    );
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[135:128] = 8'd0;

  // memory-fabric ports go straight to the slices
  assign mf0_link_up   = mf_link_up[0];
  assign mf0_req_valid = mf_req_valid[0];
  assign mf0_req_write = mf_req_write[0];
  assign mf0_req_addr  = mf_req_addr[0];
  assign mf0_req_len   = mf_req_len[0];
  assign mf0_req_data  = mf_req_data[0];
  assign mf0_req_strb  = mf_req_strb[0];
  assign mf_credit[0]    = mf0_credit;
  assign mf_rsp_valid[0] = mf0_rsp_valid;
  assign mf_rsp_data[0]  = mf0_rsp_data;

  assign mf1_link_up   = mf_link_up[1];
  assign mf1_req_valid = mf_req_valid[1];
  assign mf1_req_write = mf_req_write[1];
  assign mf1_req_addr  = mf_req_addr[1];
  assign mf1_req_len   = mf_req_len[1];
  assign mf1_req_data  = mf_req_data[1];
  assign mf1_req_strb  = mf_req_strb[1];
  assign mf_credit[1]    = mf1_credit;
  assign mf_rsp_valid[1] = mf1_rsp_valid;
  assign mf_rsp_data[1]  = mf1_rsp_data;

  assign mf2_link_up   = mf_link_up[2];
  assign mf2_req_valid = mf_req_valid[2];
  assign mf2_req_write = mf_req_write[2];
  assign mf2_req_addr  = mf_req_addr[2];
  assign mf2_req_len   = mf_req_len[2];
  assign mf2_req_data  = mf_req_data[2];
  assign mf2_req_strb  = mf_req_strb[2];
  assign mf_credit[2]    = mf2_credit;
  assign mf_rsp_valid[2] = mf2_rsp_valid;
  assign mf_rsp_data[2]  = mf2_rsp_data;

  assign mf3_link_up   = mf_link_up[3];
  assign mf3_req_valid = mf_req_valid[3];
  assign mf3_req_write = mf_req_write[3];
  assign mf3_req_addr  = mf_req_addr[3];
  assign mf3_req_len   = mf_req_len[3];
  assign mf3_req_data  = mf_req_data[3];
  assign mf3_req_strb  = mf_req_strb[3];
  assign mf_credit[3]    = mf3_credit;
  assign mf_rsp_valid[3] = mf3_rsp_valid;
  assign mf_rsp_data[3]  = mf3_rsp_data;

  assign mf4_link_up   = mf_link_up[4];
  assign mf4_req_valid = mf_req_valid[4];
  assign mf4_req_write = mf_req_write[4];
  assign mf4_req_addr  = mf_req_addr[4];
  assign mf4_req_len   = mf_req_len[4];
  assign mf4_req_data  = mf_req_data[4];
  assign mf4_req_strb  = mf_req_strb[4];
  assign mf_credit[4]    = mf4_credit;
  assign mf_rsp_valid[4] = mf4_rsp_valid;
  assign mf_rsp_data[4]  = mf4_rsp_data;

  assign mf5_link_up   = mf_link_up[5];
  assign mf5_req_valid = mf_req_valid[5];
  assign mf5_req_write = mf_req_write[5];
  assign mf5_req_addr  = mf_req_addr[5];
  assign mf5_req_len   = mf_req_len[5];
  assign mf5_req_data  = mf_req_data[5];
  assign mf5_req_strb  = mf_req_strb[5];
  assign mf_credit[5]    = mf5_credit;
  assign mf_rsp_valid[5] = mf5_rsp_valid;
  assign mf_rsp_data[5]  = mf5_rsp_data;

  assign mf6_link_up   = mf_link_up[6];
  assign mf6_req_valid = mf_req_valid[6];
  assign mf6_req_write = mf_req_write[6];
  assign mf6_req_addr  = mf_req_addr[6];
  assign mf6_req_len   = mf_req_len[6];
  assign mf6_req_data  = mf_req_data[6];
  assign mf6_req_strb  = mf_req_strb[6];
  assign mf_credit[6]    = mf6_credit;
  assign mf_rsp_valid[6] = mf6_rsp_valid;
  assign mf_rsp_data[6]  = mf6_rsp_data;

  assign mf7_link_up   = mf_link_up[7];
  assign mf7_req_valid = mf_req_valid[7];
  assign mf7_req_write = mf_req_write[7];
  assign mf7_req_addr  = mf_req_addr[7];
  assign mf7_req_len   = mf_req_len[7];
  assign mf7_req_data  = mf_req_data[7];
  assign mf7_req_strb  = mf_req_strb[7];
  assign mf_credit[7]    = mf7_credit;
  assign mf_rsp_valid[7] = mf7_rsp_valid;
  assign mf_rsp_data[7]  = mf7_rsp_data;

endmodule
