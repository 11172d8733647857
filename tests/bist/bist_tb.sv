// Memory BIST of every macro: on the slice through its BIST pins, or with BIST_TOP on the top through the TAP
`timescale 1ns/1ps
module bist_tb;

  localparam realtime HALF = 0.4717;
  localparam int LIMIT = 20000;

  logic core_clk = 0;
  logic core_rst_n = 0;
  longint cycle = 0;
  int failures = 0;

  always #HALF core_clk = !core_clk;
  always @(posedge core_clk) cycle++;

  task automatic fail(string message);
    failures++;
    $display("BIST FAIL %s", message);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // RTL assertions wait until the reset has passed its synchronizers, whose X would not disable them.
  initial begin
    $assertoff;
    core_cycles(9);
    $asserton;
  end

`ifndef BIST_TOP

  // slice: its own BIST pins, everything else idle
  logic          xb_req_valid = 0;
  logic          xb_req_ready;
  logic          xb_req_port = 0;
  logic          xb_req_op = 0;
  logic [16:0]   xb_req_tile = '0;
  logic [2:0]    xb_req_row = '0;
  logic [255:0]  xb_req_data = '0;
  logic          xb_rsp_valid;
  logic          xb_rsp_ready = 1;
  logic          xb_rsp_port;
  logic [16:0]   xb_rsp_tile;
  logic [2:0]    xb_rsp_row;
  logic [255:0]  xb_rsp_data;
  logic          mf_link_up;
  logic          mf_req_valid;
  logic          mf_req_write;
  logic [31:4]   mf_req_addr;
  logic [3:0]    mf_req_len;
  logic [127:0]  mf_req_data;
  logic [15:0]   mf_req_strb;
  logic          mf_credit = 0;
  logic          mf_rsp_valid = 0;
  logic [127:0]  mf_rsp_data = '0;
  logic [2:0]    cfg_slice_id = 3'd0;
  logic          cfg_enable = 0;
  logic [31:8]   cfg_depth_base = '0;
  logic [31:4]   cfg_mode_base = '0;
  logic          cfg_flush = 0;
  logic          cfg_invalidate = 0;
  logic          stat_idle;
  logic          stat_done;
  logic [2:0]    stat_select = '0;
  logic [31:0]   stat_count;
  logic          bist_enable = 0;
  logic          bist_start = 0;
  logic          bist_done;
  logic [2:0]    bist_fail;
  logic          test_mode = 0;
  logic          scan_en = 0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  codec_slice dut (.*);

  initial begin
    longint started;
    logic [2:0] flags;

    core_cycles(10);
    @(negedge core_clk);
    core_rst_n = 1;
    // the mode-cache clear after reset
    core_cycles(300);

    @(negedge core_clk);
    bist_enable = 1;
    core_cycles(4);
    @(negedge core_clk);
    bist_start = 1;
    started = cycle;
    @(negedge core_clk);
    bist_start = 0;
    while (bist_done !== 1'b1 && cycle - started < LIMIT) @(posedge core_clk);
    #0.1;

    if (bist_done !== 1'b1) fail($sformatf("no done within %0d cycles", LIMIT));
    else $display("FIGURE bist_cycles %0d", cycle - started);
    flags = bist_fail;
    if (flags !== 3'b000) fail($sformatf("fail flags %b", flags));
    core_cycles(8);
    if (bist_done !== 1'b1 || bist_fail !== flags) fail("done or fail flags changed after the run");

    // leaving BIST clears the mode cache again, and the port opens
    @(negedge core_clk);
    bist_enable = 0;
    cfg_enable = 1;
    while (xb_req_ready !== 1'b1 && cycle - started < 2 * LIMIT) @(posedge core_clk);
    if (xb_req_ready !== 1'b1) fail("the request port never opens after BIST");

    if (failures == 0) $display("BIST PASS");
    else $error("BIST FAIL: %0d failures", failures);
    $finish;
  end

`else

  // top: BIST of all 24 macros through the TAP
  localparam logic [3:0] IR_TEST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;

  logic clk_div_phase = 0;
  logic axil_rst_n = 0;
  logic jtag_tck;
  logic jtag_trst_n;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;

  always @(posedge core_clk) clk_div_phase <= #0.1 !clk_div_phase;

  jtag_driver u_jtag (
    .tck    (jtag_tck),
    .trst_n (jtag_trst_n),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .tdo    (jtag_tdo)
  );

  depth_codec dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .clk_div_phase (clk_div_phase), .axil_rst_n (axil_rst_n),
    .dt0_req_valid (1'b0), .dt0_req_ready (), .dt0_req_op (1'b0), .dt0_req_tile (20'd0), .dt0_req_row (3'd0),
    .dt0_req_data (256'd0), .dt0_rsp_valid (), .dt0_rsp_ready (1'b1), .dt0_rsp_tile (), .dt0_rsp_row (),
    .dt0_rsp_data (),
    .dt1_req_valid (1'b0), .dt1_req_ready (), .dt1_req_op (1'b0), .dt1_req_tile (20'd0), .dt1_req_row (3'd0),
    .dt1_req_data (256'd0), .dt1_rsp_valid (), .dt1_rsp_ready (1'b1), .dt1_rsp_tile (), .dt1_rsp_row (),
    .dt1_rsp_data (),
    .mf0_link_up (), .mf0_req_valid (), .mf0_req_write (), .mf0_req_addr (), .mf0_req_len (), .mf0_req_data (),
    .mf0_req_strb (), .mf0_credit (1'b0), .mf0_rsp_valid (1'b0), .mf0_rsp_data (128'd0),
    .mf1_link_up (), .mf1_req_valid (), .mf1_req_write (), .mf1_req_addr (), .mf1_req_len (), .mf1_req_data (),
    .mf1_req_strb (), .mf1_credit (1'b0), .mf1_rsp_valid (1'b0), .mf1_rsp_data (128'd0),
    .mf2_link_up (), .mf2_req_valid (), .mf2_req_write (), .mf2_req_addr (), .mf2_req_len (), .mf2_req_data (),
    .mf2_req_strb (), .mf2_credit (1'b0), .mf2_rsp_valid (1'b0), .mf2_rsp_data (128'd0),
    .mf3_link_up (), .mf3_req_valid (), .mf3_req_write (), .mf3_req_addr (), .mf3_req_len (), .mf3_req_data (),
    .mf3_req_strb (), .mf3_credit (1'b0), .mf3_rsp_valid (1'b0), .mf3_rsp_data (128'd0),
    .mf4_link_up (), .mf4_req_valid (), .mf4_req_write (), .mf4_req_addr (), .mf4_req_len (), .mf4_req_data (),
    .mf4_req_strb (), .mf4_credit (1'b0), .mf4_rsp_valid (1'b0), .mf4_rsp_data (128'd0),
    .mf5_link_up (), .mf5_req_valid (), .mf5_req_write (), .mf5_req_addr (), .mf5_req_len (), .mf5_req_data (),
    .mf5_req_strb (), .mf5_credit (1'b0), .mf5_rsp_valid (1'b0), .mf5_rsp_data (128'd0),
    .mf6_link_up (), .mf6_req_valid (), .mf6_req_write (), .mf6_req_addr (), .mf6_req_len (), .mf6_req_data (),
    .mf6_req_strb (), .mf6_credit (1'b0), .mf6_rsp_valid (1'b0), .mf6_rsp_data (128'd0),
    .mf7_link_up (), .mf7_req_valid (), .mf7_req_write (), .mf7_req_addr (), .mf7_req_len (), .mf7_req_data (),
    .mf7_req_strb (), .mf7_credit (1'b0), .mf7_rsp_valid (1'b0), .mf7_rsp_data (128'd0),
    .axil_awvalid (1'b0), .axil_awready (), .axil_awaddr (8'd0), .axil_wvalid (1'b0), .axil_wready (),
    .axil_wdata (32'd0), .axil_wstrb (4'd0), .axil_bvalid (), .axil_bready (1'b1), .axil_bresp (),
    .axil_arvalid (1'b0), .axil_arready (), .axil_araddr (8'd0), .axil_rvalid (), .axil_rready (1'b1),
    .axil_rdata (), .axil_rresp (),
    .jtag_tck (jtag_tck), .jtag_trst_n (jtag_trst_n), .jtag_tms (jtag_tms), .jtag_tdi (jtag_tdi),
    .jtag_tdo (jtag_tdo),
    .scan_en (1'b0), .scan_in (136'd0), .scan_out ()
  );

  initial begin
    logic [31:0] value;
    longint started;
    int polls;

    core_cycles(10);
    @(negedge core_clk);
    core_rst_n = 1;
    axil_rst_n = 1;
    u_jtag.reset_by_trst(50.0);
    u_jtag.reset_by_tms();
    core_cycles(300);

    u_jtag.instruction(IR_TEST_CTRL);
    u_jtag.shift_dr(2, 32'b10, value);
    core_cycles(40);
    u_jtag.instruction(IR_BIST_START);
    u_jtag.shift_dr(1, 32'b1, value);
    started = cycle;
    polls = 0;
    u_jtag.instruction(IR_BIST_STATUS);
    do begin
      u_jtag.shift_dr(1, 32'b0, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < LIMIT / 40);
    u_jtag.shift_dr(25, 32'b0, value);

    // The TAP's polls add up to a TCK period to the figure.
    if (value[0] !== 1'b1) fail("no done through the TAP");
    else $display("FIGURE bist_cycles_through_tap %0d", cycle - started);
    if (value[24:1] !== 24'd0) fail($sformatf("fail flags %b", value[24:1]));

    u_jtag.instruction(IR_TEST_CTRL);
    u_jtag.shift_dr(2, 32'b00, value);
    if (depth_tb_pkg::error_count != 0) fail("the TAP driver reported errors");
    if (failures == 0) $display("BIST PASS");
    else $error("BIST FAIL: %0d failures", failures);
    $finish;
  end

`endif

  initial begin
    #(2.0 * HALF * 4 * LIMIT + 50000.0);
    $error("BIST FAIL: watchdog");
    $finish;
  end

endmodule
