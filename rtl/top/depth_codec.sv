// Depth codec: eight codec slices behind a crossbar, with AXI4-Lite
// registers, an IEEE 1149.1 TAP and the clock and reset logic.
module depth_codec (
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

endmodule
