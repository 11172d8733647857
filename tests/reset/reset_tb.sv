// Four-state reset check of the depth codec: no control output unknown once its reset has acted
`timescale 1ns/1ps
module reset_tb;

  localparam realtime CORE_HALF = 0.4717;
  localparam realtime TCK_HALF = 20.0;
  // Cycles from a reset's fall to known outputs: its synchronizer, the reset
  // pipeline to the slices and the output registers, with some room.
  localparam int CORE_LATENCY = 8;
  localparam int AXIL_LATENCY = 6;

  logic core_clk = 0;
  logic clk_div_phase = 0;
  logic core_rst_n;
  logic axil_rst_n;
  logic jtag_tck = 0;
  logic jtag_trst_n;
  logic jtag_tms = 1;
  logic jtag_tdi = 0;
  logic axil_edge = 0;

  logic         dt_req_valid [2];
  logic         dt_req_ready [2];
  logic         dt_rsp_valid [2];
  logic [19:0]  dt_rsp_tile [2];
  logic [2:0]   dt_rsp_row [2];
  logic [255:0] dt_rsp_data [2];
  logic         mf_link_up [8];
  logic         mf_req_valid [8];
  logic         mf_req_write [8];
  logic [31:4]  mf_req_addr [8];
  logic [3:0]   mf_req_len [8];
  logic [127:0] mf_req_data [8];
  logic [15:0]  mf_req_strb [8];

  logic        axil_awvalid = 0;
  logic        axil_awready;
  logic        axil_wvalid = 0;
  logic        axil_wready;
  logic        axil_bvalid;
  logic        axil_bready = 0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 0;
  logic        axil_arready;
  logic [7:0]  axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        jtag_tdo;
  logic [135:0] scan_out;

  int failures = 0;
  longint cycle = 0;

  // clocks
  always #CORE_HALF core_clk = !core_clk;
  always #TCK_HALF jtag_tck = !jtag_tck;

  always @(posedge core_clk) begin
    clk_div_phase <= #0.05 !clk_div_phase;
    axil_edge <= clk_div_phase;
  end

  always @(negedge core_clk) cycle++;

  depth_codec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .clk_div_phase (clk_div_phase),
    .axil_rst_n    (axil_rst_n),
    .dt0_req_valid (1'b0),
    .dt0_req_ready (dt_req_ready[0]),
    .dt0_req_op    (1'b0),
    .dt0_req_tile  (20'd0),
    .dt0_req_row   (3'd0),
    .dt0_req_data  (256'd0),
    .dt0_rsp_valid (dt_rsp_valid[0]),
    .dt0_rsp_ready (1'b1),
    .dt0_rsp_tile  (dt_rsp_tile[0]),
    .dt0_rsp_row   (dt_rsp_row[0]),
    .dt0_rsp_data  (dt_rsp_data[0]),
    .dt1_req_valid (1'b0),
    .dt1_req_ready (dt_req_ready[1]),
    .dt1_req_op    (1'b0),
    .dt1_req_tile  (20'd0),
    .dt1_req_row   (3'd0),
    .dt1_req_data  (256'd0),
    .dt1_rsp_valid (dt_rsp_valid[1]),
    .dt1_rsp_ready (1'b1),
    .dt1_rsp_tile  (dt_rsp_tile[1]),
    .dt1_rsp_row   (dt_rsp_row[1]),
    .dt1_rsp_data  (dt_rsp_data[1]),
    .mf0_link_up (mf_link_up[0]), .mf0_req_valid (mf_req_valid[0]), .mf0_req_write (mf_req_write[0]),
    .mf0_req_addr (mf_req_addr[0]), .mf0_req_len (mf_req_len[0]), .mf0_req_data (mf_req_data[0]),
    .mf0_req_strb (mf_req_strb[0]), .mf0_credit (1'b0), .mf0_rsp_valid (1'b0), .mf0_rsp_data (128'd0),
    .mf1_link_up (mf_link_up[1]), .mf1_req_valid (mf_req_valid[1]), .mf1_req_write (mf_req_write[1]),
    .mf1_req_addr (mf_req_addr[1]), .mf1_req_len (mf_req_len[1]), .mf1_req_data (mf_req_data[1]),
    .mf1_req_strb (mf_req_strb[1]), .mf1_credit (1'b0), .mf1_rsp_valid (1'b0), .mf1_rsp_data (128'd0),
    .mf2_link_up (mf_link_up[2]), .mf2_req_valid (mf_req_valid[2]), .mf2_req_write (mf_req_write[2]),
    .mf2_req_addr (mf_req_addr[2]), .mf2_req_len (mf_req_len[2]), .mf2_req_data (mf_req_data[2]),
    .mf2_req_strb (mf_req_strb[2]), .mf2_credit (1'b0), .mf2_rsp_valid (1'b0), .mf2_rsp_data (128'd0),
    .mf3_link_up (mf_link_up[3]), .mf3_req_valid (mf_req_valid[3]), .mf3_req_write (mf_req_write[3]),
    .mf3_req_addr (mf_req_addr[3]), .mf3_req_len (mf_req_len[3]), .mf3_req_data (mf_req_data[3]),
    .mf3_req_strb (mf_req_strb[3]), .mf3_credit (1'b0), .mf3_rsp_valid (1'b0), .mf3_rsp_data (128'd0),
    .mf4_link_up (mf_link_up[4]), .mf4_req_valid (mf_req_valid[4]), .mf4_req_write (mf_req_write[4]),
    .mf4_req_addr (mf_req_addr[4]), .mf4_req_len (mf_req_len[4]), .mf4_req_data (mf_req_data[4]),
    .mf4_req_strb (mf_req_strb[4]), .mf4_credit (1'b0), .mf4_rsp_valid (1'b0), .mf4_rsp_data (128'd0),
    .mf5_link_up (mf_link_up[5]), .mf5_req_valid (mf_req_valid[5]), .mf5_req_write (mf_req_write[5]),
    .mf5_req_addr (mf_req_addr[5]), .mf5_req_len (mf_req_len[5]), .mf5_req_data (mf_req_data[5]),
    .mf5_req_strb (mf_req_strb[5]), .mf5_credit (1'b0), .mf5_rsp_valid (1'b0), .mf5_rsp_data (128'd0),
    .mf6_link_up (mf_link_up[6]), .mf6_req_valid (mf_req_valid[6]), .mf6_req_write (mf_req_write[6]),
    .mf6_req_addr (mf_req_addr[6]), .mf6_req_len (mf_req_len[6]), .mf6_req_data (mf_req_data[6]),
    .mf6_req_strb (mf_req_strb[6]), .mf6_credit (1'b0), .mf6_rsp_valid (1'b0), .mf6_rsp_data (128'd0),
    .mf7_link_up (mf_link_up[7]), .mf7_req_valid (mf_req_valid[7]), .mf7_req_write (mf_req_write[7]),
    .mf7_req_addr (mf_req_addr[7]), .mf7_req_len (mf_req_len[7]), .mf7_req_data (mf_req_data[7]),
    .mf7_req_strb (mf_req_strb[7]), .mf7_credit (1'b0), .mf7_rsp_valid (1'b0), .mf7_rsp_data (128'd0),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (8'd0),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (32'd0),
    .axil_wstrb    (4'hf),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (1'b0),
    .scan_in       (136'd0),
    .scan_out      (scan_out)
  );

  // output groups by the reset that clears them
  function automatic string core_unknown();
    for (int port = 0; port < 2; port++) begin
      if ($isunknown(dt_req_ready[port])) return $sformatf("dt%0d_req_ready", port);
      if ($isunknown(dt_rsp_valid[port])) return $sformatf("dt%0d_rsp_valid", port);
      if (dt_rsp_valid[port] && $isunknown({dt_rsp_tile[port], dt_rsp_row[port], dt_rsp_data[port]}))
        return $sformatf("dt%0d_rsp data while valid", port);
    end
    for (int slice = 0; slice < 8; slice++) begin
      if ($isunknown(mf_link_up[slice])) return $sformatf("mf%0d_link_up", slice);
      if ($isunknown(mf_req_valid[slice])) return $sformatf("mf%0d_req_valid", slice);
      if (mf_req_valid[slice] && $isunknown({mf_req_write[slice], mf_req_addr[slice], mf_req_len[slice],
                                              mf_req_data[slice], mf_req_strb[slice]}))
        return $sformatf("mf%0d_req data while valid", slice);
    end
    if ($isunknown(scan_out)) return "scan_out";
    return "";
  endfunction

  function automatic string axil_unknown();
    if ($isunknown(axil_awready)) return "axil_awready";
    if ($isunknown(axil_wready)) return "axil_wready";
    if ($isunknown(axil_bvalid)) return "axil_bvalid";
    if ($isunknown(axil_bresp)) return "axil_bresp";
    if ($isunknown(axil_arready)) return "axil_arready";
    if ($isunknown(axil_rvalid)) return "axil_rvalid";
    if ($isunknown(axil_rresp)) return "axil_rresp";
    if (axil_rvalid && $isunknown(axil_rdata)) return "axil_rdata while valid";
    return "";
  endfunction

  function automatic string tap_unknown();
    if ($isunknown(jtag_tdo)) return "jtag_tdo";
    return "";
  endfunction

  // A group is checked from the cycle its reset has acted, and from then on in every cycle.
  bit core_armed = 0;
  bit axil_armed = 0;
  bit tap_armed = 0;
  int core_low = 0;
  int axil_low = 0;
  int core_known_after = -1;
  int axil_known_after = -1;

  task automatic report(string group, string name);
    failures++;
    if (failures <= 10) $display("RESET FAIL cycle %0d: %s output %s is unknown", cycle, group, name);
  endtask

  always @(negedge core_clk) begin
    string name;
    core_low = core_rst_n ? 0 : core_low + 1;
    if (axil_edge) axil_low = axil_rst_n ? 0 : axil_low + 1;

    name = core_unknown();
    if (core_known_after < 0 && core_low > 0 && name == "") core_known_after = core_low;
    if (core_low >= CORE_LATENCY) core_armed = 1;
    if (core_armed && name != "") report("core", name);

    name = axil_unknown();
    if (axil_known_after < 0 && axil_low > 0 && name == "") axil_known_after = axil_low;
    if (axil_low >= AXIL_LATENCY) axil_armed = 1;
    if (axil_armed && name != "") report("axil", name);

    name = tap_unknown();
    if (tap_armed && name != "") report("tap", name);
  end

  always @(jtag_tck) begin
    #1;
    if (tap_armed && tap_unknown() != "") report("tap", tap_unknown());
  end

  // stimulus
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic tck_step(bit tms_value);
    @(negedge jtag_tck);
    jtag_tms <= tms_value;
  endtask

  task automatic axil_read(logic [7:0] address);
    @(posedge core_clk iff axil_edge);
    axil_araddr <= address;
    axil_arvalid <= 1;
    axil_rready <= 1;
    @(posedge core_clk iff axil_edge && axil_arready);
    axil_arvalid <= 0;
    @(posedge core_clk iff axil_edge && axil_rvalid);
    $display("read %h: %h", address, axil_rdata);
    axil_rready <= 0;
  endtask

  initial begin
    int timeout;

    // Power-on: every reset falls from X. Assertions wait until the core
    // reset has reached the units, since their disable conditions are X before.
    $assertoff;
    #0.2;
    core_rst_n = 0;
    axil_rst_n = 0;
    jtag_trst_n = 0;
    #1;
    tap_armed = 1;
    wait (core_armed);
    $asserton;
    core_cycles(30);
    if (!core_armed || !axil_armed) report("bench", "reset never armed");
    if (core_known_after < 0) $display("after power-on reset: core outputs never known during the reset");
    else $display("after power-on reset: core outputs known %0d core cycles after core_rst_n fell", core_known_after);
    if (axil_known_after < 0) $display("after power-on reset: AXI4-Lite outputs never known during the reset");
    else $display("after power-on reset: AXI4-Lite outputs known %0d axil_clk cycles after axil_rst_n fell",
                  axil_known_after);

    // release, then the mode-cache clear and a quiet spell
    jtag_trst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    axil_rst_n = 1;
    core_cycles(400);

    // some traffic on the registers and the TAP
    axil_read(8'h00);
    axil_read(8'h14);
    tck_step(0);
    tck_step(1);
    tck_step(0);
    tck_step(0);
    repeat (32) tck_step(0);
    tck_step(1);
    tck_step(1);
    tck_step(0);

    // each reset alone, in operation
    @(negedge core_clk);
    core_rst_n = 0;
    core_cycles(4);
    core_rst_n = 1;
    core_cycles(300);
    @(negedge core_clk);
    axil_rst_n = 0;
    core_cycles(8);
    axil_rst_n = 1;
    core_cycles(20);
    axil_read(8'h14);
    @(negedge jtag_tck);
    jtag_trst_n = 0;
    #30;
    jtag_trst_n = 1;
    repeat (4) tck_step(1);

    if (failures == 0) $display("RESET PASS: no control output unknown after its reset (%0d core cycles)", cycle);
    else $error("RESET FAIL: %0d unknown outputs", failures);
    $finish;
  end

  initial begin
    #20000;
    $error("RESET FAIL: watchdog");
    $finish;
  end

endmodule
