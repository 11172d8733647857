// Self-checking top-level testbench of the depth codec
`timescale 1ns/1ps

`define FABRIC_PORT(S) \
  logic         mf``S``_link_up; \
  logic         mf``S``_req_valid; \
  logic         mf``S``_req_write; \
  logic [31:4]  mf``S``_req_addr; \
  logic [3:0]   mf``S``_req_len; \
  logic [127:0] mf``S``_req_data; \
  logic [15:0]  mf``S``_req_strb; \
  logic         mf``S``_credit; \
  logic         mf``S``_rsp_valid; \
  logic [127:0] mf``S``_rsp_data; \
  mem_fabric_port #(.SLICE(S)) u_fabric``S`` ( \
    .clk       (core_clk), \
    .link_up   (mf``S``_link_up), \
    .req_valid (mf``S``_req_valid), \
    .req_write (mf``S``_req_write), \
    .req_addr  (mf``S``_req_addr), \
    .req_len   (mf``S``_req_len), \
    .req_data  (mf``S``_req_data), \
    .req_strb  (mf``S``_req_strb), \
    .credit    (mf``S``_credit), \
    .rsp_valid (mf``S``_rsp_valid), \
    .rsp_data  (mf``S``_rsp_data) \
  );

`define DT_PORT(N) \
  logic         dt``N``_req_valid; \
  logic         dt``N``_req_ready; \
  logic         dt``N``_req_op; \
  logic [19:0]  dt``N``_req_tile; \
  logic [2:0]   dt``N``_req_row; \
  logic [255:0] dt``N``_req_data; \
  logic         dt``N``_rsp_valid; \
  logic         dt``N``_rsp_ready; \
  logic [19:0]  dt``N``_rsp_tile; \
  logic [2:0]   dt``N``_rsp_row; \
  logic [255:0] dt``N``_rsp_data; \
  dt_requester #(.PORT(N)) u_port``N`` ( \
    .clk       (core_clk), \
    .req_valid (dt``N``_req_valid), \
    .req_ready (dt``N``_req_ready), \
    .req_op    (dt``N``_req_op), \
    .req_tile  (dt``N``_req_tile), \
    .req_row   (dt``N``_req_row), \
    .req_data  (dt``N``_req_data), \
    .rsp_valid (dt``N``_rsp_valid), \
    .rsp_ready (dt``N``_rsp_ready), \
    .rsp_tile  (dt``N``_rsp_tile), \
    .rsp_row   (dt``N``_rsp_row), \
    .rsp_data  (dt``N``_rsp_data) \
  );

module depth_codec_tb;

  import depth_tb_pkg::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_DEPTH_BASE = 8'h08;
  localparam logic [7:0] REG_MODE_BASE = 8'h0C;
  localparam logic [7:0] REG_COMMAND = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h14;
  localparam logic [7:0] REG_COUNTER_SELECT = 8'h18;
  localparam logic [7:0] REG_COUNTER_VALUE = 8'h1C;
  localparam logic [7:0] REG_CONFIG = 8'h20;

  localparam logic [31:0] COMMAND_FLUSH = 32'h1;
  localparam logic [31:0] COMMAND_INVALIDATE = 32'h2;

  localparam logic [31:0] ID_VALUE = 32'h0DC0_0200;

  // ---------------------------------------------------------------------
  // Clocks and resets

  logic core_clk = 0;
  logic clk_div_phase = 0;
  logic axil_edge = 0;
  logic core_rst_n = 0;
  logic axil_rst_n = 0;

  initial begin
    int total_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      #(real'(total_ps - high_ps) / 1000.0) core_clk = 1;
      #(real'(high_ps) / 1000.0) core_clk = 0;
    end
  end

  // The unit's phase register passes the core edge after a high sample, so
  // axil_edge marks the core edges that are axil_clk edges.
  always @(posedge core_clk) begin
    clk_div_phase <= #HOLD !clk_div_phase;
    axil_edge <= clk_div_phase;
  end

  always @(negedge core_clk) cycle++;

  // ---------------------------------------------------------------------
  // Design under test and its surroundings

  `DT_PORT(0)
  `DT_PORT(1)

  `FABRIC_PORT(0)
  `FABRIC_PORT(1)
  `FABRIC_PORT(2)
  `FABRIC_PORT(3)
  `FABRIC_PORT(4)
  `FABRIC_PORT(5)
  `FABRIC_PORT(6)
  `FABRIC_PORT(7)

  logic         axil_awvalid;
  logic         axil_awready;
  logic [7:0]   axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [7:0]   axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         jtag_tck;
  logic         jtag_trst_n;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;

  logic         scan_en = 0;
  logic [135:0] scan_in = '0;
  logic [135:0] scan_out;

  depth_codec dut (.*);

  axil_master u_axil (
    .clk     (core_clk),
    .axil_edge (axil_edge),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .awaddr  (axil_awaddr),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .bresp   (axil_bresp),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .araddr  (axil_araddr),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp)
  );

  jtag_driver u_jtag (
    .tck    (jtag_tck),
    .trst_n (jtag_trst_n),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .tdo    (jtag_tdo)
  );

  wire [7:0] link_up = {mf7_link_up, mf6_link_up, mf5_link_up, mf4_link_up,
                        mf3_link_up, mf2_link_up, mf1_link_up, mf0_link_up};
  wire [7:0] fabric_request = {mf7_req_valid, mf6_req_valid, mf5_req_valid, mf4_req_valid,
                               mf3_req_valid, mf2_req_valid, mf1_req_valid, mf0_req_valid};
  wire [7:0] fabric_write = {mf7_req_write, mf6_req_write, mf5_req_write, mf4_req_write,
                             mf3_req_write, mf2_req_write, mf1_req_write, mf0_req_write};

  // fabric writes of one watched slice
  int watched_slice = -1;
  int watched_writes = 0;

  always @(posedge core_clk) begin
    if (watched_slice >= 0 && fabric_request[watched_slice] && fabric_write[watched_slice]) watched_writes++;
  end

  // ---------------------------------------------------------------------
  // Reset domains and their rules
  //
  // Both resets pass two flops on their own clock inside the unit. The
  // copies here tell when each domain is in reset.

  logic core_seen_n = 0;
  logic core_domain_n = 0;
  logic axil_seen_n = 0;
  logic axil_domain_n = 0;
  int   core_reset_cycles = 0;
  int   core_run_cycles = 0;
  bit   bist_window = 0;

  always @(posedge core_clk) begin
    core_seen_n <= core_rst_n;
    core_domain_n <= core_seen_n;
    if (axil_edge) begin
      axil_seen_n <= axil_rst_n;
      axil_domain_n <= axil_seen_n;
    end
  end

  // The synchronized reset reaches the slices through pipeline registers, so
  // the unit may take a few cycles after the synchronizer to enter reset.
  localparam int RESET_ENTRY_CYCLES = 8;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (!core_domain_n) begin
        core_reset_cycles++;
        if (core_reset_cycles > RESET_ENTRY_CYCLES) begin
          no_transfer_in_core_reset: assert (!(dt0_req_valid && dt0_req_ready) && !(dt1_req_valid && dt1_req_ready))
            else fail("depth-test beat accepted while the core is in reset");
          link_down_in_reset: assert (link_up == 0 && fabric_request == 0)
            else fail($sformatf("fabric link_up %b, requests %b while the core is in reset", link_up, fabric_request));
        end
      end else begin
        core_reset_cycles = 0;
        if (core_run_cycles < 256) begin
          mode_cache_clear: assert (!(dt0_req_valid && dt0_req_ready) && !(dt1_req_valid && dt1_req_ready))
            else fail($sformatf("depth-test beat accepted %0d cycles after the core reset, before the mode-cache clear",
                                core_run_cycles));
        end
      end
      core_run_cycles = core_domain_n ? core_run_cycles + 1 : 0;
      if (axil_edge && !axil_domain_n) begin
        no_transfer_in_axil_reset: assert (!(axil_awvalid && axil_awready) && !(axil_wvalid && axil_wready) &&
                                           !(axil_arvalid && axil_arready))
          else fail("AXI4-Lite handshake while its interface is in reset");
      end
      if (bist_window) begin
        idle_in_bist: assert (!dt0_req_ready && !dt1_req_ready && fabric_request == 0)
          else fail("depth-test or fabric port active while BIST is enabled");
      end
    end
  end

  // The interface takes its reset at the first axil_clk edge that samples
  // the pin low, so no handshake may complete at such an edge
  always @(posedge core_clk) begin
    if (checks_on && axil_edge && !axil_rst_n) begin
      if (axil_awvalid && axil_awready) fail("axil: write address taken at an axil_clk edge that samples axil_rst_n low");
      if (axil_wvalid && axil_wready) fail("axil: write data taken at an axil_clk edge that samples axil_rst_n low");
      if (axil_arvalid && axil_arready) fail("axil: read address taken at an axil_clk edge that samples axil_rst_n low");
    end
  end

  // TDO changes only on a falling TCK edge
  always @(jtag_tdo) begin
    if (checks_on && jtag_trst_n && jtag_tck) fail("tap: TDO changed while TCK is high");
  end

  // ---------------------------------------------------------------------
  // Watchdog and end of run

  task automatic finish_run();
    $display("NOTE %0d reads checked, %0d transfers sent, %0d tiles written back, %0d fabric writes",
             u_port0.reads_done + u_port1.reads_done, u_port0.seq + u_port1.seq, mode_updates, fabric_writes);
    $display("NOTE %0d late response beats cancelled", cancelled_beats);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    longint limit_ns;
    limit_ns = 120000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog expired after %0d ns", limit_ns));
    finish_run();
  end

  // ---------------------------------------------------------------------
  // Common steps

  function automatic int tile_of(int slice, int local_tile);
    return (local_tile << 3) | slice;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit traffic_busy();
    return u_port0.busy() || u_port1.busy();
  endfunction

  task automatic wait_quiet(input int limit = 20000);
    int waited = 0;
    while (traffic_busy()) begin
      @(posedge core_clk);
      if (++waited == limit) begin
        fail($sformatf("depth traffic stalled: port 0 %0d queued, %0d reads open; port 1 %0d queued, %0d reads open",
                       u_port0.queue.size(), u_port0.reserved, u_port1.queue.size(), u_port1.reserved));
        finish_run();
      end
    end
    core_cycles(4);
  endtask

  function automatic void push(int port, bit write, int tile, tile_t data = '0);
    if (port == 0) begin
      if (write) u_port0.push_write(tile, data);
      else u_port0.push_read(tile);
    end else begin
      if (write) u_port1.push_write(tile, data);
      else u_port1.push_read(tile);
    end
  endfunction

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    u_axil.read(address, value);
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(REG_STATUS, status);
      if (++polls == 200) begin
        fail("STATUS[9] stays high after the core reset was released");
        finish_run();
      end
    end while (status[9]);
  endtask

  task automatic configure();
    wait_core_running();
    u_axil.write(REG_DEPTH_BASE, memory_image::depth_base);
    u_axil.write(REG_MODE_BASE, memory_image::mode_base);
    u_axil.write(REG_CONTROL, 32'h1);
    u_axil.expect_read(REG_DEPTH_BASE, memory_image::depth_base, 32'hFFFF_FF00);
    u_axil.expect_read(REG_MODE_BASE, memory_image::mode_base, 32'hFFFF_FFF0);
    u_axil.expect_read(REG_CONTROL, 32'h1, 32'h1);
  endtask

  task automatic power_on();
    core_rst_n = 0;
    axil_rst_n = 0;
    core_cycles(16);
    checks_on = 1;
    u_axil.checking = 1;
    counter_model::clear_counters();
    counter_model::clear_cache();
    scoreboard::reset_fences();
    @(negedge core_clk);
    core_rst_n = 1;
    axil_rst_n = 1;
    #7.31;
    u_jtag.trst_n = 1;
    configure();
  endtask

  // Core reset from the pin. The unit enters reset a few cycles after the
  // pin falls, so the pin is held until every link is down; only then are
  // the requesters' transfers in flight dropped and memory taken as the
  // truth, because until then the slices may still write.
  task automatic core_reset_begin();
    @(negedge core_clk);
    core_rst_n = 0;
  endtask

  task automatic core_reset_end();
    int waited = 0;
    while (link_up != 0) begin
      @(posedge core_clk);
      if (++waited == 40) begin
        fail("links still up 40 cycles into a core reset");
        break;
      end
    end
    u_port0.abort();
    u_port1.abort();
    @(negedge core_clk);
    core_rst_n = 1;
    scoreboard::settle_dropped(1);
    scoreboard::reset_fences();
    counter_model::clear_counters();
    counter_model::clear_cache();
  endtask

  // Core reset pin asserted with no traffic; counts the cycles until every
  // link is down
  task automatic reset_to_link_down(output int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (link_up != 0 && cycles < 40);
  endtask

  // STATUS[8] is high from the COMMAND write until every slice is done; a
  // command that is known to take long must show it at the first poll
  task automatic wait_command_done(input string name, input bit long_command = 0);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(REG_STATUS, status);
      if (polls == 0 && long_command && !status[8]) fail($sformatf("STATUS[8] low right after the %s command", name));
      if (++polls == 2000) begin
        fail($sformatf("%s never finished", name));
        finish_run();
      end
    end while (status[8]);
  endtask

  task automatic check_quiet_fabric();
    for (int s = 0; s < 8; s++) begin
      if (open_slots[s] != 0) fail($sformatf("fabric %0d: slot written without its mode update", s));
    end
  endtask

  task automatic flush_and_check();
    u_axil.write(REG_COMMAND, COMMAND_FLUSH);
    wait_command_done("flush");
    check_quiet_fabric();
    scoreboard::settle_flushed(64'h7FFF_FFFF_FFFF_FFFF);
  endtask

  task automatic invalidate_and_check();
    u_axil.write(REG_COMMAND, COMMAND_INVALIDATE);
    wait_command_done("invalidate");
    check_quiet_fabric();
    scoreboard::settle_dropped(0);
    counter_model::clear_cache();
  endtask

  task automatic check_status_idle();
    u_axil.expect_read(REG_STATUS, 32'h0000_00FF, 32'h0000_03FF);
  endtask

  task automatic check_counters(input bit misses_from_model = 1);
    logic [31:0] value;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 8; k++) begin
        u_axil.write(REG_COUNTER_SELECT, (k << 4) | s);
        read_register(REG_COUNTER_VALUE, value);
        if (value != 32'(counter_model::expected(s, k))) begin
          fail($sformatf("slice %0d counter %0d reads %0d, expected %0d", s, k, value, counter_model::expected(s, k)));
        end
      end
      if (misses_from_model && counter_model::exact && counter_model::seen[s][COUNT_MISSES] != counter_model::model_misses[s]) begin
        fail($sformatf("slice %0d filled %0d tiles, expected %0d read misses", s, counter_model::seen[s][COUNT_MISSES],
                       counter_model::model_misses[s]));
      end
    end
  endtask

  // Fabric and requester settings: the run's defaults, then plusargs
  task automatic apply_plusargs();
    int value;
    if ($value$plusargs("credits=%d", value)) begin
      for (int s = 0; s < 8; s++) credit_count[s] = value;
    end
    if ($value$plusargs("latency=%d", value)) begin
      latency_max = value;
      latency_min = value / 2;
    end
    if ($value$plusargs("credit_delay=%d", value)) credit_delay_max = value;
    if ($value$plusargs("idle=%d", value)) begin
      u_port0.idle_percent = value;
      u_port1.idle_percent = value;
    end
    if ($value$plusargs("throttle=%d", value)) begin
      u_port0.ready_percent = 100 - value;
      u_port1.ready_percent = 100 - value;
    end
  endtask

  function automatic tile_t two_plane_tile_with_row7_break();
    int breaks [8] = '{6, 7, 8, 8, 8, 8, 8, 3};
    return decode(MODE_TWO, two_plane_bits(breaks, 40));
  endfunction

  function automatic tile_t strict_two_plane_tile();
    tile_t value;
    do value = random_two_plane_tile(); while (encode(value).mode != MODE_TWO);
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // Formats: decoding of every format placed in memory, encoding of every
  // format written through the ports, and their round trip

  task automatic test_formats();
    int          tiles [$];
    int          breaks [8];
    slot_t       bits;
    tile_t       value;

    power_on();

    // one plane, with and without the residual code 2'b10, junk past bit 218
    bits = encode(random_plane_tile()).bits;
    memory_image::preload(tile_of(0, 0), 8'h01, bits);
    bits = slot_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    memory_image::preload(tile_of(1, 1), 8'h01, bits);
    bits[255:218] = '0;
    bits[97:96] = 2'b10;
    memory_image::preload(tile_of(1, 2), 8'h55, bits);

    // two planes: a break in row 7, random breaks, breaks out of range
    breaks = '{6, 7, 8, 8, 8, 8, 8, 3};
    memory_image::preload(tile_of(2, 0), 8'h02, two_plane_bits(breaks, 40));
    breaks = '{2, 1, 0, 8, 4, 0, 5, 7};
    memory_image::preload(tile_of(2, 1), 8'hFE, two_plane_bits(breaks, 60));
    breaks = '{0, 8, 9, 15, 3, 12, 0, 8};
    bits = two_plane_bits(breaks, 0);
    for (int i = 0; i < 58; i++) bits[224 + 2*i +: 2] = 2'($urandom);
    memory_image::preload(tile_of(3, 0), 8'h02, bits);
    breaks = '{7, 0, 8, 2, 2, 2, 2, 2};
    bits = two_plane_bits(breaks, 50);
    bits[225:224] = 2'b10;
    memory_image::preload(tile_of(3, 1), 8'h02, bits);

    // raw with junk above the mode, and the reserved mode read as raw
    memory_image::preload(tile_of(4, 0), 8'hFC, slot_t'(random_raw_tile()));
    memory_image::preload(tile_of(5, 0), 8'h03, slot_t'(random_raw_tile()));
    memory_image::preload(tile_of(5, 1), 8'hAB, slot_t'(random_raw_tile()));
    memory_image::preload(tile_of(6, 16), 8'h01, encode(plane_tile(32'hFFFF_FFF0, 32'd7, 32'hFFFF_FFFD, 50)).bits);
    memory_image::preload(tile_of(7, 33), 8'h02, encode(strict_two_plane_tile()).bits);

    tiles = '{tile_of(0, 0), tile_of(1, 1), tile_of(1, 2), tile_of(2, 0), tile_of(2, 1), tile_of(3, 0),
              tile_of(3, 1), tile_of(4, 0), tile_of(5, 0), tile_of(5, 1), tile_of(6, 16), tile_of(7, 33),
              tile_of(7, 34)};
    foreach (tiles[i]) push(i % 2, 0, tiles[i]);
    foreach (tiles[i]) push((i + 1) % 2, 0, tiles[i]);
    wait_quiet();

    // encoder: every format from both ports, each read back on its port
    tiles.delete();
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) value[r][c] = 1000 + 3 * c + 5 * r;
    end
    push(0, 1, tile_of(0, 8), value);
    push(1, 1, tile_of(1, 8), plane_tile(32'h7FFF_FFF8, 32'd3, 32'hFFFF_FF00, 0));
    push(0, 1, tile_of(2, 8), two_plane_tile_with_row7_break());
    push(1, 1, tile_of(3, 8), '0);
    push(0, 1, tile_of(4, 8), '1);
    push(1, 1, tile_of(5, 8), random_raw_tile());
    value = random_plane_tile();
    value[4][4] += 2;
    push(0, 1, tile_of(6, 8), value);
    value = plane_tile(32'h1234_5678, 32'd9, 32'd4, 30);
    value[7][7] += 32'h100;
    push(1, 1, tile_of(7, 8), value);
    for (int k = 0; k < 8; k++) begin
      push(k % 2, 1, tile_of(k, 9), random_plane_tile());
      push(k % 2, 1, tile_of(k, 10), strict_two_plane_tile());
      push((k + 1) % 2, 1, tile_of(k, 11), random_tile());
    end
    for (int k = 0; k < 8; k++) begin
      for (int l = 8; l < 12; l++) push((k + l) % 2, 0, tile_of(k, l));
    end

    // a tile rewritten with a smaller value
    push(0, 1, tile_of(3, 12), '1);
    push(0, 0, tile_of(3, 12));
    push(0, 1, tile_of(3, 12), plane_tile(32'd5, 32'd0, 32'd0, 0));
    push(0, 0, tile_of(3, 12));
    wait_quiet();

    flush_and_check();
    check_counters();
    check_status_idle();

    // round trip through the encoder's own output
    invalidate_and_check();
    for (int k = 0; k < 8; k++) begin
      for (int l = 8; l < 13; l++) push((k + l + 1) % 2, 0, tile_of(k, l));
    end
    wait_quiet();
    check_counters();

    // A flush whose only mode update lands in a cached mode word, then a miss
    // in another group. The miss must look its own mode up, not reuse the
    // word that the update left behind.
    for (int k = 0; k < 8; k++) begin
      memory_image::preload(tile_of(k, 768), 8'h01, encode(random_plane_tile()).bits);
      memory_image::preload(tile_of(k, 1024), 8'h01, encode(random_plane_tile()).bits);
      push(k % 2, 0, tile_of(k, 768));
    end
    wait_quiet();
    for (int k = 0; k < 8; k++) push(k % 2, 1, tile_of(k, 769), strict_two_plane_tile());
    wait_quiet();
    flush_and_check();
    for (int k = 0; k < 8; k++) push((k + 1) % 2, 0, tile_of(k, 1024));
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------------
  // Ports: both ports on one slice and on one tile, reads after writes and
  // returns out of order

  task automatic test_ports();
    tile_t first;
    tile_t second;

    power_on();

    // both ports on one slice, then each reads the other's tiles
    for (int i = 0; i < 8; i++) begin
      push(0, 1, tile_of(2, 100 + i), random_tile());
      push(1, 1, tile_of(2, 200 + i), random_tile());
      push(0, 0, tile_of(2, 100 + i));
    end
    for (int i = 0; i < 8; i++) begin
      push(0, 0, tile_of(2, 200 + i));
      push(1, 0, tile_of(2, 100 + i));
    end
    wait_quiet();

    // crossed writes to two slices on both ports
    for (int round = 0; round < 6; round++) begin
      push(0, 1, tile_of(1, 300 + round), random_tile());
      push(0, 1, tile_of(4, 300 + round), random_tile());
      push(0, 0, tile_of(1, 300 + round));
      push(0, 0, tile_of(4, 300 + round));
      core_cycles(round * 3);
      push(1, 1, tile_of(4, 300 + round), random_tile());
      push(1, 1, tile_of(1, 300 + round), random_tile());
      push(1, 0, tile_of(4, 300 + round));
      push(1, 0, tile_of(1, 300 + round));
      wait_quiet();
      push(0, 0, tile_of(1, 300 + round));
      push(1, 0, tile_of(4, 300 + round));
      wait_quiet();
    end

    // a write on one port against a read of the same tile on the other
    for (int round = 0; round < 8; round++) begin
      push(round % 2, 1, tile_of(3, 400 + round), random_tile());
      wait_quiet();
      push(round % 2, 1, tile_of(3, 400 + round), random_tile());
      core_cycles(round);
      push((round + 1) % 2, 0, tile_of(3, 400 + round));
      push((round + 1) % 2, 0, tile_of(3, 400 + round));
      wait_quiet();
    end

    // returns held by a requester while both ports write to the slice
    push(0, 1, tile_of(3, 450), random_tile());
    wait_quiet();
    u_port0.ready_percent = 0;
    push(0, 0, tile_of(3, 450));
    push(0, 1, tile_of(3, 451), random_tile());
    push(1, 1, tile_of(3, 452), random_tile());
    core_cycles(100);
    u_port0.ready_percent = 100;
    wait_quiet();
    push(1, 0, tile_of(3, 451));
    push(0, 0, tile_of(3, 452));
    wait_quiet();

    // misses and hits on one port to different slices
    for (int i = 0; i < 8; i++) begin
      memory_image::preload(tile_of(5, 500 + i), 8'h00, slot_t'(random_raw_tile()));
      push(1, 1, tile_of(6, 600 + i), random_tile());
    end
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      push(0, 0, tile_of(5, 500 + i));
      push(0, 0, tile_of(6, 600 + i));
    end
    wait_quiet();
    $display("NOTE out-of-order returns: port 0 %0d, port 1 %0d", u_port0.out_of_order, u_port1.out_of_order);

    // Reads of both ports that reach an idle slice in the same cycle go first
    // for the port that the slice did not serve last (round-robin by transfer)
    for (int s = 0; s < 8; s++) begin
      push(0, 1, tile_of(s, 700), random_tile());
      push(1, 1, tile_of(s, 701), random_tile());
    end
    wait_quiet();
    for (int s = 0; s < 8; s++) begin
      for (int last = 0; last < 2; last++) begin
        push(last, 0, tile_of(s, 700 + last));
        wait_quiet();
        @(negedge core_clk);
        push(0, 0, tile_of(s, 700));
        push(1, 0, tile_of(s, 701));
        wait_quiet();
        if (u_port0.starts[$] != u_port1.starts[$]) begin
          fail($sformatf("slice %0d: reads presented together taken at cycles %0d and %0d", s, u_port0.starts[$],
                         u_port1.starts[$]));
        end else if ((last == 0) != (u_port1.return_start < u_port0.return_start)) begin
          fail($sformatf("slice %0d: after a transfer of port %0d, port %0d returned first from a tie", s, last,
                         (u_port1.return_start < u_port0.return_start) ? 1 : 0));
        end
      end
    end

    flush_and_check();
    check_counters(0);
    check_status_idle();
  endtask

  // ---------------------------------------------------------------------
  // Evictions: fills of tiles whose eviction is in flight and mode entries
  // replaced while their update is outstanding, on slow credits

  task automatic test_evict();
    int pool [2][$];
    int tile;
    int fresh;
    int refills_in_flight = 0;

    for (int s = 0; s < 8; s++) credit_count[s] = 4;
    credit_delay_max = 24;
    latency_min = 16;
    latency_max = 48;
    apply_plusargs();
    power_on();

    // 64 tiles a slice in four groups that share one mode-cache word
    for (int tag = 0; tag < 4; tag++) begin
      for (int j = 0; j < 16; j++) begin
        pool[0].push_back(tile_of(0, tag * 4096 + 7 * 16 + j));
        pool[1].push_back(tile_of(5, tag * 4096 + 7 * 16 + j));
      end
    end

    for (int i = 0; i < 40; i++) begin
      push(0, 1, pool[0][i], random_tile());
      push(1, 1, pool[1][i], random_tile());
    end
    for (int i = 0; i < 40; i++) begin
      push(i % 2, 0, pool[0][urange(0, 39)]);
      push((i + 1) % 2, 0, pool[1][urange(0, 39)]);
    end
    wait_quiet();

    for (int i = 0; i < 60; i++) begin
      tile = pool[i % 2][urange(0, 63)];
      if (chance(40)) push(urange(0, 1), 1, tile, random_tile());
      else push(urange(0, 1), 0, tile);
    end
    wait_quiet();

    for (int i = 0; i < 64; i++) begin
      push(0, 0, pool[0][i]);
      push(1, 0, pool[1][i]);
    end
    wait_quiet();

    // New dirty tiles go into a full slice until one evicts a dirty victim.
    // As its write-back starts, read the victim back after a miss that takes
    // over its mode-cache word. Slow credits keep the write-back queued in
    // the slice, so both reads are usually taken before it has left.
    credit_delay_max = 80;
    fresh = 8192;
    for (int round = 0; round < 12; round++) begin
      int     slice = (round % 2 == 1) ? 5 : 0;
      int     port = (round + 1) % 2;
      int     started = evictions_started[slice];
      int     taken;
      int     waited = 0;
      while (evictions_started[slice] == started) begin
        if (waited % 200 == 0) push(round % 2, 1, tile_of(slice, fresh++), chance(50) ? random_raw_tile() : random_tile());
        @(posedge core_clk);
        if (++waited == 8000) begin
          fail($sformatf("new tiles in slice %0d evict no dirty tile", slice));
          break;
        end
      end
      tile = evicting_tile[slice];
      taken = (port == 0) ? u_port0.seq : u_port1.seq;
      push(port, 0, tile ^ (1 << 18));
      push(port, 0, tile);
      update_cycle.delete(tile);
      while (!update_cycle.exists(tile) && waited < 16000) begin
        @(posedge core_clk);
        waited++;
      end
      if (((port == 0) ? u_port0.seq : u_port1.seq) >= taken + 2) refills_in_flight++;
      wait_quiet();
    end
    credit_delay_max = 24;
    $display("NOTE %0d of 12 victims read back, after a miss on their mode-cache word, before their write-back left the slice",
             refills_in_flight);

    // Mode update behind a mode fetch: 15 compressible tiles of one group
    // and 17 of others fill slice 2 with dirty ways while the mode table
    // still says raw; the group's 16th tile then misses, in three orders.
    for (int order = 0; order < 3; order++) begin
      int group_tiles [$];
      invalidate_and_check();
      for (int j = 0; j < 15; j++) group_tiles.push_back(tile_of(2, (64 + order) * 16 + j));
      for (int k = 0; k < 17; k++) group_tiles.push_back(tile_of(2, (128 + 16 * order + k) * 16 + k % 16));
      if (order == 1) group_tiles.reverse();
      if (order == 2) group_tiles.shuffle();
      foreach (group_tiles[i]) push(i % 2, 1, group_tiles[i], random_plane_tile());
      wait_quiet();
      push(0, 0, tile_of(2, (64 + order) * 16 + 15));
      foreach (group_tiles[i]) push(1, 0, group_tiles[i]);
      wait_quiet();
      flush_and_check();
    end

    // Raw victims reused too early: every tile fits no compressed form
    invalidate_and_check();
    for (int i = 0; i < 40; i++) push(i % 2, 1, tile_of(6, 300 + i), random_raw_tile());
    wait_quiet();
    flush_and_check();
    invalidate_and_check();
    for (int i = 0; i < 40; i++) push((i + 1) % 2, 0, tile_of(6, 300 + i));
    wait_quiet();

    // Victims queued back to back behind credits held for 200 cycles
    for (int i = 0; i < 32; i++) push(0, 1, tile_of(7, 400 + i), random_tile());
    wait_quiet();
    credit_delay_min = 200;
    credit_delay_max = 210;
    for (int i = 0; i < 12; i++) push(0, 1, tile_of(7, 500 + i), (i % 2 == 1) ? random_raw_tile() : random_plane_tile());
    push(0, 0, tile_of(7, 600));
    wait_quiet();
    credit_delay_min = 1;
    credit_delay_max = 24;

    flush_and_check();
    check_counters(0);
  endtask

  function automatic int reads_done_of(int port);
    return (port == 0) ? u_port0.reads_done : u_port1.reads_done;
  endfunction

  function automatic longint latency_of(int port);
    return (port == 0) ? u_port0.last_latency : u_port1.last_latency;
  endfunction

  // One read hit with no other traffic, once STATUS shows its slice idle.
  // It must make no fabric write and return its first row within 10 cycles.
  task automatic read_hit(input int slice, input int port, input int tile, input string cache, output int latency);
    int          reads_before;
    int          waited = 0;
    int          polls = 0;
    logic [31:0] status;

    do begin
      read_register(REG_STATUS, status);
      if (++polls == 50) begin
        fail($sformatf("slice %0d: STATUS never shows it idle %s", slice, cache));
        break;
      end
    end while (!status[slice]);
    core_cycles(20);

    watched_writes = 0;
    watched_slice = slice;
    reads_before = reads_done_of(port);
    push(port, 0, tile);
    while (reads_done_of(port) == reads_before && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (reads_done_of(port) == reads_before) begin
      watched_slice = -1;
      fail($sformatf("slice %0d port %0d: read hit %s not returned within 4000 cycles", slice, port, cache));
      latency = 4000;
      return;
    end
    wait_quiet();
    watched_slice = -1;

    latency = int'(latency_of(port));
    $display("NOTE slice %0d port %0d: read hit %s returned its first row after %0d cycles", slice, port, cache, latency);
    if (watched_writes != 0) begin
      fail($sformatf("slice %0d port %0d: read hit %s made %0d fabric writes", slice, port, cache, watched_writes));
    end
    if (latency > 10) begin
      fail($sformatf("slice %0d port %0d: read hit %s returned its first row %0d cycles after the request beat, above 10",
                     slice, port, cache, latency));
    end
  endtask

  // A read hit on a slice whose 32 ways all hold dirty tiles needs no way, so
  // it must neither start a write-back nor wait for one. The tiles are all of
  // one format, which the victim then has. Each port reads one of them.
  task automatic dirty_hit(input int slice, input bit raw);
    string kind = raw ? "raw" : "two-plane";
    int    first = raw ? 1200 : 1100;
    int    latency;

    invalidate_and_check();
    for (int i = 0; i < 32; i++) begin
      push(i % 2, 1, tile_of(slice, first + i), raw ? random_raw_tile() : strict_two_plane_tile());
    end
    wait_quiet();

    for (int port = 0; port < 2; port++) begin
      read_hit(slice, port, tile_of(slice, first + 13 + 6 * port), $sformatf("with 32 dirty %s tiles", kind), latency);
    end
  endtask

  // Every slice, as the crossbar strip's register lies on the path of some.
  // The invalidate at the start of each case drops the last one's tiles.
  task automatic test_dirty_hit();
    power_on();
    for (int slice = 0; slice < 8; slice++) begin
      dirty_hit(slice, 1);
      dirty_hit(slice, 0);
    end
    flush_and_check();
    check_counters();
  endtask

  // Writes of new two-plane tiles from port 0 into a slice whose 32 ways hold
  // dirty two-plane tiles, each write's first beat waiting behind the last
  // beat of the one before, so that every write first evicts a dirty
  // two-plane victim. Credits come back after one cycle.
  task automatic evicting_writes(input int slice, input logic [31:0] lanes);
    real    limit = (lanes == 8) ? 25.1 + 4.0 : 34.1 + 4.0;
    real    per_write;
    int     writes_before;
    int     first;
    int     twos_before;
    int     others_before;
    int     polls = 0;
    logic [31:0] status;

    writes_before = fabric_writes;
    for (int i = 0; i < 32; i++) push(0, 1, tile_of(slice, 1300 + i), strict_two_plane_tile());
    wait_quiet();
    check_status_idle();
    if (fabric_writes != writes_before) begin
      fail($sformatf("slice %0d: 32 new tiles made %0d fabric writes, so not every way holds a dirty tile", slice,
                     fabric_writes - writes_before));
    end

    first = u_port0.starts.size();
    twos_before = counter_model::seen[slice][COUNT_TWO];
    others_before = counter_model::seen[slice][COUNT_ONE] + counter_model::seen[slice][COUNT_RAW];
    for (int i = 0; i < 16; i++) push(0, 1, tile_of(slice, 1400 + i), strict_two_plane_tile());
    wait_quiet();
    do begin
      read_register(REG_STATUS, status);
      if (++polls == 50) fail($sformatf("slice %0d: STATUS never shows it idle after 16 evicting writes", slice));
    end while (!status[slice] && polls < 50);

    if (u_port0.starts.size() != first + 16) begin
      fail($sformatf("slice %0d: port 0 took %0d transfers for 16 evicting writes", slice, u_port0.starts.size() - first));
      return;
    end
    if (counter_model::seen[slice][COUNT_TWO] - twos_before != 16 ||
        counter_model::seen[slice][COUNT_ONE] + counter_model::seen[slice][COUNT_RAW] != others_before) begin
      fail($sformatf("slice %0d: 16 writes evicted %0d two-plane tiles and %0d of other formats, not 16 two-plane tiles",
                     slice, counter_model::seen[slice][COUNT_TWO] - twos_before,
                     counter_model::seen[slice][COUNT_ONE] + counter_model::seen[slice][COUNT_RAW] - others_before));
    end

    // The figure is the mean spacing of the port's accepts of the 16 first
    // beats, (write 16 - write 1) / 15, each interval one write and the next
    // write's eviction.
    per_write = real'(u_port0.starts[first + 15] - u_port0.starts[first]) / 15.0;
    $display("NOTE slice %0d: writes evicting dirty two-plane tiles accepted every %0.1f cycles at port 0", slice,
             per_write);
    if (per_write > limit) begin
      fail($sformatf("slice %0d: writes evicting dirty two-plane tiles accepted every %0.1f cycles at port 0, above %0.1f with %0d lanes",
                     slice, per_write, limit, lanes));
    end
  endtask

  // The Rate section of the specification gives the slice's cycles a write
  // that evicts a dirty two-plane victim, and about four more at a port. One
  // slice has the crossbar strip's register on its path, the other not.
  task automatic test_evict_rate();
    logic [31:0] lanes;

    for (int s = 0; s < 8; s++) credit_count[s] = 15;
    credit_delay_min = 1;
    credit_delay_max = 1;
    u_port0.idle_percent = 0;
    power_on();
    read_register(REG_CONFIG, lanes);
    if (lanes != 32'd8 && lanes != 32'd4) begin
      fail($sformatf("CONFIG reads %h, not 4 or 8 encoder lanes", lanes));
      finish_run();
    end

    evicting_writes(0, lanes);
    evicting_writes(2, lanes);
    flush_and_check();
    check_counters();
  endtask

  // ---------------------------------------------------------------------
  // Core reset: with a fill and a raw eviction in flight, shorter than the
  // memory latency, and during AXI4-Lite accesses

  task automatic test_core_reset();
    int          waited;
    logic [31:0] value;

    credit_delay_max = 12;
    latency_min = 40;
    latency_max = 60;
    apply_plusargs();
    power_on();

    // slice 1 full of dirty raw tiles, then misses that evict them
    for (int i = 0; i < 16; i++) memory_image::preload(tile_of(1, 100 + i), 8'h01, encode(random_plane_tile()).bits);
    for (int i = 0; i < 32; i++) push(0, 1, tile_of(1, i), random_raw_tile());
    wait_quiet();
    for (int i = 32; i < 40; i++) push(0, 1, tile_of(1, i), random_raw_tile());
    for (int i = 0; i < 16; i++) push(1, 0, tile_of(1, 100 + i));

    // a fill is in flight from its acceptance until its last row returns
    waited = 0;
    while (!(raw_eviction_busy[1] && (fill_busy[1] || u_port1.reserved != 0))) begin
      @(posedge core_clk);
      if (++waited == 20000) begin
        fail($sformatf("no raw eviction and fill in flight together on slice 1 (%0d and %0d transfers taken, %0d fabric writes)",
                       u_port0.seq, u_port1.seq, fabric_writes));
        break;
      end
    end
    $display("NOTE core reset at %0.3f ns with a raw eviction and a fill in flight", $realtime);
    core_reset_begin();
    core_cycles(10);
    core_reset_end();

    // a read presented in the first cycle after the release
    push(0, 0, tile_of(1, 3));
    check_counters(0);
    configure();
    for (int i = 0; i < 40; i++) push(i % 2, 0, tile_of(1, i));
    for (int i = 0; i < 16; i++) push(i % 2, 0, tile_of(1, 100 + i));
    wait_quiet();

    // a reset of two cycles while fills wait for memory
    for (int i = 0; i < 8; i++) push(i % 2, 0, tile_of(i, 700));
    waited = 0;
    while (!fill_busy[0] && !fill_busy[1]) begin
      @(posedge core_clk);
      if (++waited == 5000) break;
    end
    core_reset_begin();
    core_cycles(2);
    core_reset_end();
    push(1, 0, tile_of(2, 700));
    configure();
    for (int i = 0; i < 8; i++) push(i % 2, 0, tile_of(i, 700));
    wait_quiet();

    // a reset right after slice 4 has spent its credits on a raw write-back
    credit_delay_min = 30;
    credit_delay_max = 40;
    for (int i = 0; i < 40; i++) push(i % 2, 1, tile_of(4, 900 + i), random_raw_tile());
    waited = 0;
    while (!(credits_held[4] == 0 && open_slots[4] != 0)) begin
      @(posedge core_clk);
      if (++waited == 20000) begin
        fail("slice 4 never ran out of credits during a write-back");
        break;
      end
    end
    core_reset_begin();
    u_port0.queue.delete();
    u_port1.queue.delete();
    core_cycles(3);
    core_reset_end();
    credit_delay_min = 1;
    credit_delay_max = 12;
    configure();
    for (int i = 0; i < 40; i++) push(i % 2, 0, tile_of(4, 900 + i));
    wait_quiet();

    // reset during a read: the read completes with the old value or zero
    fork
      read_register(REG_DEPTH_BASE, value);
      begin
        repeat (5) @(posedge core_clk);
        core_reset_begin();
      end
    join
    if (value != memory_image::depth_base && value != 0) fail($sformatf("DEPTH_BASE read across a core reset gives %h", value));
    core_cycles(20);
    u_axil.expect_read(REG_STATUS, 32'h200, 32'h200);

    // a write that lands in reset has no effect
    u_axil.write(REG_DEPTH_BASE, 32'hA5A5_A500);
    u_axil.write(REG_CONTROL, 32'h1);
    core_reset_end();
    wait_core_running();
    u_axil.expect_read(REG_DEPTH_BASE, 32'h0);
    u_axil.expect_read(REG_CONTROL, 32'h0);

    // a write that meets the reset completes, and the reset clears it
    configure();
    fork
      u_axil.write(REG_MODE_BASE, 32'h5A5A_5A50);
      begin
        repeat (3) @(posedge core_clk);
        core_reset_begin();
      end
    join
    core_cycles(10);
    core_reset_end();
    wait_core_running();
    u_axil.expect_read(REG_MODE_BASE, 32'h0);

    configure();
    for (int i = 0; i < 8; i++) push(i % 2, 1, tile_of(i, 800), random_tile());
    for (int i = 0; i < 8; i++) push((i + 1) % 2, 0, tile_of(i, 800));
    wait_quiet();
    flush_and_check();
    check_counters();
  endtask

  // ---------------------------------------------------------------------
  // AXI4-Lite: registers, and its reset alone in mid-traffic

  // Transfers of both ports may meet on one tile, and the slice's order
  // then decides which of them misses, so the cache model stops predicting.
  task automatic random_traffic(input int count, input int pool_size);
    counter_model::exact = 0;
    for (int i = 0; i < count; i++) begin
      int tile = tile_of(urange(0, 7), urange(0, pool_size - 1));
      if (chance(45)) push(urange(0, 1), 1, tile, random_tile());
      else push(urange(0, 1), 0, tile);
    end
  endtask

  task automatic test_axil_reset();
    logic [31:0] value;
    logic [31:0] lanes;
    logic [7:0]  unlisted [5] = '{8'h24, 8'h28, 8'h40, 8'h80, 8'hFC};

    power_on();

    // registers
    u_axil.expect_read(REG_ID, ID_VALUE);
    u_axil.write(REG_ID, 32'h1234_5678);
    u_axil.expect_read(REG_ID, ID_VALUE);
    u_axil.expect_read(REG_COMMAND, 32'h0);
    read_register(REG_CONFIG, lanes);
    if (lanes != 32'd8 && lanes != 32'd4) fail($sformatf("axil: CONFIG reads %h, not 4 or 8 encoder lanes", lanes));
    u_axil.write(REG_CONFIG, ~lanes);
    u_axil.expect_read(REG_CONFIG, lanes);
    u_axil.write(REG_COUNTER_SELECT, 32'hFFFF_FFFF);
    u_axil.expect_read(REG_COUNTER_SELECT, 32'h77, 32'h77);
    u_axil.write(REG_COUNTER_SELECT, 32'h0000_0035);
    u_axil.expect_read(REG_COUNTER_SELECT, 32'h35, 32'h77);
    foreach (unlisted[i]) begin
      u_axil.write(unlisted[i], 32'hFFFF_FFFF);
      u_axil.expect_read(unlisted[i], 32'h0);
    end
    u_axil.write(REG_DEPTH_BASE, 32'hFFFF_FFFF);
    u_axil.expect_read(REG_DEPTH_BASE, 32'hFFFF_FF00, 32'hFFFF_FF00);
    u_axil.write(REG_MODE_BASE, 32'hFFFF_FFFF);
    u_axil.expect_read(REG_MODE_BASE, 32'hFFFF_FFF0, 32'hFFFF_FFF0);
    u_axil.write(REG_CONTROL, 32'h0);
    u_axil.expect_read(REG_CONTROL, 32'h0, 32'h1);
    configure();
    check_status_idle();

    // a second read address waits while the first read's data is held
    for (int hold = 1; hold < 8; hold += 3) begin
      logic [31:0] second;
      u_axil.read_pair(REG_DEPTH_BASE, REG_ID, hold, value, second);
      if (value != memory_image::depth_base || second != ID_VALUE) begin
        fail($sformatf("axil: reads of DEPTH_BASE and ID with the first held %0d cycles give %h and %h", hold, value,
                       second));
      end
    end

    // a second write waits while the first write's response is held
    u_axil.write_pair(REG_DEPTH_BASE, 32'h1357_9B00, REG_MODE_BASE, 32'h2468_ACE0, 4);
    u_axil.expect_read(REG_DEPTH_BASE, 32'h1357_9B00);
    u_axil.expect_read(REG_MODE_BASE, 32'h2468_ACE0);
    configure();

    // the AXI4-Lite reset alone while depth traffic runs
    random_traffic(200, 40);
    core_cycles(300);
    @(negedge core_clk);
    axil_rst_n = 0;
    core_cycles(12);
    @(negedge core_clk);
    axil_rst_n = 1;
    read_register(REG_DEPTH_BASE, value);
    if (value != memory_image::depth_base) fail($sformatf("DEPTH_BASE reads %h after the AXI4-Lite reset", value));
    u_axil.expect_read(REG_MODE_BASE, memory_image::mode_base);
    u_axil.expect_read(REG_CONTROL, 32'h1, 32'h1);
    wait_quiet();

    // and once more with a write in the first cycle after it
    @(negedge core_clk);
    axil_rst_n = 0;
    core_cycles(5);
    @(negedge core_clk);
    axil_rst_n = 1;
    u_axil.write(REG_COUNTER_SELECT, 32'h0000_0012);
    u_axil.expect_read(REG_COUNTER_SELECT, 32'h12, 32'h77);

    random_traffic(60, 40);
    wait_quiet();
    flush_and_check();
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------
  // Byte strobes: the writable registers lane by lane, and COMMAND, which
  // acts only on a write that sets wstrb[0]

  localparam logic [3:0] STROBES [6] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000, 4'b1111};

  function automatic logic [31:0] lane_mask(input logic [3:0] strobe);
    logic [31:0] mask;
    for (int k = 0; k < 4; k++) mask[8 * k +: 8] = {8{strobe[k]}};
    return mask;
  endfunction

  // Each write lands over the complement of its own pattern, so every lane
  // that it should not reach still shows the old byte
  task automatic check_strobes(input string name, input logic [7:0] address, input logic [31:0] readable);
    logic [31:0] patterns [2] = '{32'h8E6B_3D19, 32'h7194_C2E6};
    logic [31:0] written;
    logic [31:0] expected;
    logic [31:0] value;

    foreach (patterns[p]) begin
      written = patterns[1 - p];
      foreach (STROBES[i]) begin
        u_axil.write(address, patterns[p]);
        u_axil.write(address, written, STROBES[i]);
        expected = (written & lane_mask(STROBES[i])) | (patterns[p] & ~lane_mask(STROBES[i]));
        read_register(address, value);
        if ((value & readable) !== (expected & readable)) begin
          fail($sformatf("axil: %s reads %h after %h over %h with wstrb %b, expected %h", name, value & readable,
                         written, patterns[p], STROBES[i], expected & readable));
        end
      end
    end
  endtask

  // A COMMAND write over 32 dirty tiles. Whatever command starts is settled
  // as the one in byte 0, so a command that should not have started costs
  // one error here and leaves the later checks in step.
  task automatic command_strobe(input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] status;
    int          writes_before;
    bit          expected;

    for (int i = 0; i < 32; i++) push(i % 2, 1, tile_of(i % 8, 70 + i / 8), random_tile());
    wait_quiet();
    writes_before = fabric_writes;
    expected = strobe[0] && data[1:0] != 2'b00;
    u_axil.write(REG_COMMAND, data, strobe);
    read_register(REG_STATUS, status);
    if (status[8] != expected) begin
      if (status[8]) fail($sformatf("axil: COMMAND write of %h with wstrb %b started a command", data, strobe));
      else fail($sformatf("axil: COMMAND write of %h with wstrb %b started nothing", data, strobe));
    end

    if (status[8]) begin
      wait_command_done("strobed command");
      check_quiet_fabric();
      if (data[0]) scoreboard::settle_flushed(64'h7FFF_FFFF_FFFF_FFFF);
      if (data[1]) begin
        scoreboard::settle_dropped(0);
        counter_model::clear_cache();
      end
    end else begin
      core_cycles(200);
      if (fabric_writes != writes_before) begin
        fail($sformatf("axil: COMMAND write of %h with wstrb %b wrote %0d beats", data, strobe,
                       fabric_writes - writes_before));
      end
    end

    // the tiles still hit unless an invalidate ran
    for (int i = 0; i < 32; i++) push((i + 1) % 2, 0, tile_of(i % 8, 70 + i / 8));
    wait_quiet();
    check_counters();
  endtask

  task automatic test_strobes();
    power_on();
    u_axil.expect_read(REG_ID, ID_VALUE);

    // a flush in byte 0 and invalidates in the others, then the reverse
    foreach (STROBES[i]) command_strobe(32'h0202_0201, STROBES[i]);
    command_strobe(32'h0101_0102, 4'b1110);
    command_strobe(32'h0101_0102, 4'b0001);

    // byte lanes of the configuration registers
    check_strobes("CONTROL", REG_CONTROL, 32'h0000_0001);
    check_strobes("DEPTH_BASE", REG_DEPTH_BASE, 32'hFFFF_FF00);
    check_strobes("MODE_BASE", REG_MODE_BASE, 32'hFFFF_FFF0);
    check_strobes("COUNTER_SELECT", REG_COUNTER_SELECT, 32'h0000_0077);

    // ID stays as it is under byte writes
    foreach (STROBES[i]) u_axil.write(REG_ID, 32'hFFFF_FFFF, STROBES[i]);
    u_axil.expect_read(REG_ID, ID_VALUE);

    configure();
    flush_and_check();
    check_counters();
    check_status_idle();
  endtask

  // ---------------------------------------------------------------------
  // AXI4-Lite reset of one to three cycles: a response held across it, and
  // accesses presented as soon as it ends

  function automatic string edge_list(int edges [$]);
    string text;
    if (edges.size() == 1) return $sformatf("edge %0d", edges[0]);
    text = $sformatf("edges %0d", edges[0]);
    for (int i = 1; i < edges.size() - 1; i++) text = {text, $sformatf(", %0d", edges[i])};
    return {text, $sformatf(" and %0d", edges[edges.size() - 1])};
  endfunction

  function automatic string taken_or_not(bit taken);
    string text;
    text = "not taken";
    if (taken) text = "taken";
    return text;
  endfunction

  // Called just after an axil_clk edge, so the next edge samples the pin low
  task automatic axil_reset_fall();
    @(negedge core_clk);
    axil_rst_n = 0;
  endtask

  task automatic axil_reset_rise();
    @(negedge core_clk);
    axil_rst_n = 1;
  endtask

  // The response is valid and held with its ready low when the reset comes.
  // The master, reset with the unit, raises the ready after the first edge
  // that samples the pin high, and must never see that response again.
  task automatic held_response_reset(input bit write, input int length);
    string what = write ? "write response" : "read data";
    int    waited = 0;
    int    high_edges [$];
    int    taken = 0;
    bit    valid;

    u_axil.begin_direct();
    u_axil.next_edge();
    if (write) u_axil.present_write(REG_COUNTER_SELECT, 32'h0000_0025);
    else u_axil.present_read(REG_DEPTH_BASE);
    do begin
      u_axil.next_edge();
      valid = write ? u_axil.edge_bvalid : u_axil.edge_rvalid;
      waited++;
    end while (!valid && waited < 16);
    if (!valid) begin
      fail($sformatf("axil: %s to hold across a reset never came", what));
      u_axil.end_direct();
      return;
    end

    axil_reset_fall();
    repeat (length) u_axil.next_edge();
    axil_reset_rise();
    for (int k = 1; k <= 6; k++) begin
      u_axil.next_edge();
      if (write ? u_axil.edge_bvalid : u_axil.edge_rvalid) begin
        high_edges.push_back(k);
        if ((write ? u_axil.write_answered : u_axil.read_answered) && taken == 0) taken = k;
      end
      if (k == 1) u_axil.response_ready(write, !write);
    end
    if (high_edges.size() != 0) begin
      string by_master;
      if (taken != 0) by_master = $sformatf(", and the master took it at edge %0d", taken);
      fail($sformatf("axil: %s from before a %0d-cycle AXI4-Lite reset still valid at axil_clk %s after the reset%s",
                     what, length, edge_list(high_edges), by_master));
    end
    u_axil.end_direct();
  endtask

  // The master presents a DEPTH_BASE write or read just after edge `present`
  // of the reset, counted from its first low edge, and the unit must answer
  // it within 16 axil_clk cycles. Edge 2 is the earliest that AXI4 allows
  // after a one-cycle reset; after a three-cycle one the valid is already up
  // in the reset's last cycle, where it must wait.
  task automatic access_after_axil_reset(input bit write, input int length, input int present,
                                         input logic [31:0] expected);
    string       what = write ? "DEPTH_BASE write" : "DEPTH_BASE read";
    string       taken;
    bit          answered = 0;
    logic [31:0] value = 'x;

    u_axil.begin_direct();
    u_axil.next_edge();
    axil_reset_fall();
    for (int k = 1; k <= present + 16 && !answered; k++) begin
      u_axil.next_edge();
      if (k > present) begin
        if (write && u_axil.write_answered) answered = 1;
        if (!write && u_axil.read_answered) begin
          answered = 1;
          value = u_axil.edge_rdata;
        end
      end
      if (k == present) begin
        if (write) u_axil.present_write(REG_DEPTH_BASE, expected);
        else u_axil.present_read(REG_DEPTH_BASE);
        u_axil.response_ready(write, !write);
      end
      if (k == length) axil_reset_rise();
    end

    if (write) taken = {"address ", taken_or_not(u_axil.address_taken), ", data ", taken_or_not(u_axil.data_taken)};
    else taken = {"address ", taken_or_not(u_axil.read_taken)};
    if (!answered) begin
      fail($sformatf("axil: %s presented after edge %0d of a %0d-cycle AXI4-Lite reset not answered within 16 axil_clk cycles (%s)",
                     what, present, length, taken));

      // a longer reset with nothing presented clears what the unit still holds
      u_axil.release_channels();
      u_axil.next_edge();
      axil_reset_fall();
      repeat (3) u_axil.next_edge();
      axil_reset_rise();
      repeat (4) u_axil.next_edge();
    end else if (write ? !(u_axil.address_taken && u_axil.data_taken) : !u_axil.read_taken) begin
      fail($sformatf("axil: %s presented after edge %0d of a %0d-cycle AXI4-Lite reset answered before its handshakes (%s)",
                     what, present, length, taken));
    end
    u_axil.end_direct();

    if (answered && write) begin
      read_register(REG_DEPTH_BASE, value);
      if (value != expected) begin
        fail($sformatf("axil: DEPTH_BASE reads %h after its write right after a %0d-cycle AXI4-Lite reset, expected %h",
                       value, length, expected));
      end
    end else if (answered && value != expected) begin
      fail($sformatf("axil: DEPTH_BASE read right after a %0d-cycle AXI4-Lite reset gives %h, expected %h", length,
                     value, expected));
    end
  endtask

  task automatic test_axil_reset_timing();
    logic [31:0] value;

    power_on();

    for (int length = 1; length <= 2; length++) begin
      held_response_reset(1, length);
      held_response_reset(0, length);
    end

    for (int length = 1; length <= 3; length++) begin
      for (int present = 2; present <= length + 1; present += 2) begin
        access_after_axil_reset(1, length, present, 32'hC0DE_0000 | (length << 12) | (present << 8));
        read_register(REG_DEPTH_BASE, value);
        access_after_axil_reset(0, length, present, value);
      end
    end

    u_axil.write(REG_DEPTH_BASE, memory_image::depth_base);
    u_axil.expect_read(REG_DEPTH_BASE, memory_image::depth_base);
  endtask

  // ---------------------------------------------------------------------
  // COUNTER_VALUE read as soon as the COUNTER_SELECT write is answered

  logic [31:0] counter_known [8][8];

  // Names the counter that a wrong value belongs to, the mixes of the old
  // and new selection first
  function automatic string counter_holding(logic [31:0] value, int slice, int index, int last_slice, int last_index);
    if (value == counter_known[slice][last_index]) return $sformatf("slice %0d counter %0d", slice, last_index);
    if (value == counter_known[last_slice][index]) return $sformatf("slice %0d counter %0d", last_slice, index);
    if (value == counter_known[last_slice][last_index]) return $sformatf("slice %0d counter %0d", last_slice, last_index);
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 8; k++) begin
        if (value == counter_known[s][k]) return $sformatf("slice %0d counter %0d", s, k);
      end
    end
    return "no counter";
  endfunction

  // The write's response is held for `hold` edges, and arvalid rises just
  // after the edge that takes it
  task automatic select_then_read(input int slice, input int index, input int hold, output logic [31:0] value);
    int held = 0;
    int waited = 0;

    value = 'x;
    u_axil.begin_direct();
    u_axil.next_edge();
    u_axil.present_write(REG_COUNTER_SELECT, (index << 4) | slice);
    u_axil.response_ready(hold == 0, 0);
    forever begin
      u_axil.next_edge();
      if (u_axil.write_answered) break;
      if (u_axil.edge_bvalid) begin
        held++;
        if (held == hold) u_axil.response_ready(1, 0);
      end
      waited++;
      if (waited == 16) begin
        fail($sformatf("axil: COUNTER_SELECT write of slice %0d, counter %0d not answered within 16 axil_clk cycles",
                       slice, index));
        u_axil.end_direct();
        return;
      end
    end

    u_axil.present_read(REG_COUNTER_VALUE);
    u_axil.response_ready(0, 1);
    waited = 0;
    forever begin
      u_axil.next_edge();
      if (u_axil.read_answered) break;
      waited++;
      if (waited == 16) begin
        fail("axil: COUNTER_VALUE read not answered within 16 axil_clk cycles");
        u_axil.end_direct();
        return;
      end
    end
    value = u_axil.edge_rdata;
    u_axil.end_direct();
  endtask

  task automatic test_counter_select();
    int          pairs [12][2] = '{'{2, 6}, '{5, 1}, '{0, 2}, '{6, 0}, '{3, 4}, '{7, 1},
                                   '{1, 5}, '{4, 2}, '{2, 0}, '{6, 3}, '{0, 6}, '{5, 2}};
    int          last_slice = 7;
    int          last_index = 7;
    int          checked = 0;
    logic [31:0] value;

    power_on();

    // Counts that differ between slices and counters: s + 2 misses, two to a
    // mode group, 2s + 1 writes of mixed formats, 3s + 1 hits, then a flush.
    // The tiles lie above those of the other cases in the run.
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < s + 2; i++) begin
        int tile = tile_of(s, 2048 + 16 * (i / 2) + i % 2);
        memory_image::preload(tile, 8'h01, encode(random_plane_tile()).bits);
        scoreboard::base.delete(tile);
        push(s % 2, 0, tile);
      end
      for (int i = 0; i <= 2 * s; i++) begin
        case (i % 3)
          0:       push((s + 1) % 2, 1, tile_of(s, 2048 + 16 * i + 8), random_plane_tile());
          1:       push((s + 1) % 2, 1, tile_of(s, 2048 + 16 * i + 8), strict_two_plane_tile());
          default: push((s + 1) % 2, 1, tile_of(s, 2048 + 16 * i + 8), random_raw_tile());
        endcase
      end
    end
    wait_quiet();
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i <= 3 * s; i++) push(i % 2, 0, tile_of(s, 2048 + 16 * (i % (2 * s + 1)) + 8));
    end
    wait_quiet();
    flush_and_check();

    // every counter through settled selections, against the model
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 8; k++) begin
        u_axil.write(REG_COUNTER_SELECT, (k << 4) | s);
        core_cycles(8);
        read_register(REG_COUNTER_VALUE, counter_known[s][k]);
        if (counter_known[s][k] != 32'(counter_model::expected(s, k))) begin
          fail($sformatf("slice %0d counter %0d reads %0d, expected %0d", s, k, counter_known[s][k],
                         counter_model::expected(s, k)));
        end
      end
    end

    // each selection holds another value than the last one and than both
    // mixes of the two
    foreach (pairs[i]) begin
      int slice = pairs[i][0];
      int index = pairs[i][1];
      if (counter_known[slice][index] == counter_known[last_slice][last_index] ||
          counter_known[slice][index] == counter_known[slice][last_index] ||
          counter_known[slice][index] == counter_known[last_slice][index]) continue;
      select_then_read(slice, index, (checked % 3 == 2) ? 2 : 0, value);
      if (value !== counter_known[slice][index]) begin
        fail($sformatf("axil: COUNTER_VALUE read as soon as the COUNTER_SELECT write of slice %0d, counter %0d is answered gives %0d (%s), expected %0d",
                       slice, index, value, counter_holding(value, slice, index, last_slice, last_index),
                       counter_known[slice][index]));
      end
      last_slice = slice;
      last_index = index;
      checked++;
    end
    $display("NOTE %0d counters read as soon as their selection was answered", checked);
    if (checked < 6) fail($sformatf("axil: only %0d selections differ in value from the one before", checked));
  endtask

  // ---------------------------------------------------------------------
  // TAP: instructions, its reset in mid-traffic, BIST between functional
  // traffic, and a BIST run aborted by the TAP reset

  task automatic run_bist(output logic [31:0] status);
    logic [31:0] value;
    realtime     started;
    realtime     finished;
    int          polls = 0;

    u_jtag.instruction(IR_TEST_CTRL);
    u_jtag.shift_dr(2, 32'b10, value);
    core_cycles(40);
    bist_window = 1;
    u_jtag.instruction(IR_BIST_START);
    u_jtag.shift_dr(1, 32'b1, value);
    started = $realtime - 20.0;
    u_jtag.instruction(IR_BIST_STATUS);
    do begin
      u_jtag.shift_dr(1, 32'b0, value);
      if (++polls == 400) begin
        fail("BIST never reports done");
        break;
      end
    end while (!value[0]);
    finished = $realtime - 120.0;
    u_jtag.shift_dr(25, 32'b0, status);
    $display("FIGURE bist_run_ns %0.1f", finished - started);
    if (finished - started < 2560.0 * period_ns) begin
      fail($sformatf("BIST done after %0.1f ns, shorter than 2,560 core cycles", finished - started));
    end
  endtask

  task automatic leave_bist();
    logic [31:0] value;
    bist_window = 0;
    u_jtag.instruction(IR_TEST_CTRL);
    u_jtag.shift_dr(2, 32'b00, value);
  endtask

  task automatic test_bist();
    logic [31:0] value;
    logic [3:0]  captured;
    int          tiles [$];
    int          test_latency;
    int          func_latency;

    power_on();

    // instructions
    u_jtag.reset_by_tms();
    u_jtag.expect_idcode();
    u_jtag.instruction(IR_BYPASS);
    u_jtag.shift_dr(8, 32'hA5, value);
    if (value[7:0] != 8'h4A) fail($sformatf("tap: BYPASS shifts %h for a5", value[7:0]));
    u_jtag.instruction(4'b0111);
    u_jtag.shift_dr(8, 32'h3C, value);
    if (value[7:0] != 8'h78) fail($sformatf("tap: unused code shifts %h for 3c", value[7:0]));
    u_jtag.instruction(IR_IDCODE);
    u_jtag.expect_idcode();

    // shifts that wait in Pause-IR and Pause-DR on their way
    u_jtag.shift_ir(IR_IDCODE, captured, 2);
    if (captured != 4'b0001) fail($sformatf("tap: instruction register captured %b around a pause", captured));
    u_jtag.shift_dr(32, 32'h0, value, 13);
    if (value != 32'h10DC_0001) fail($sformatf("tap: IDCODE reads %h around a pause", value));

    // scans that shift nothing; the instruction register takes its captured
    // IDCODE code, and the data register scan changes nothing
    u_jtag.instruction(IR_BYPASS);
    u_jtag.empty_scan(1);
    u_jtag.empty_scan(0);
    u_jtag.expect_idcode();

    // capture mode: the reset pins reach the logic without synchronizers, so
    // the links fall two core cycles sooner than in func mode
    u_jtag.instruction(IR_TEST_CTRL);
    u_jtag.shift_dr(2, 32'b01, value);
    reset_to_link_down(test_latency);
    core_cycles(10);
    core_reset_end();
    @(negedge core_clk);
    axil_rst_n = 0;
    core_cycles(6);
    @(negedge core_clk);
    axil_rst_n = 1;
    core_cycles(8);
    u_axil.expect_read(REG_ID, ID_VALUE);
    u_jtag.instruction(IR_TEST_CTRL);
    u_jtag.shift_dr(2, 32'b00, value);
    reset_to_link_down(func_latency);
    core_cycles(10);
    core_reset_end();
    configure();
    if (func_latency - test_latency != 2) begin
      fail($sformatf("links fall %0d cycles after the core reset pin in capture mode, %0d in func mode",
                     test_latency, func_latency));
    end

    // TAP reset in mid-traffic, IDCODE from the first edge after it
    random_traffic(120, 24);
    core_cycles(200);
    u_jtag.instruction(IR_BYPASS);
    u_jtag.reset_by_trst(37.3);
    u_jtag.expect_idcode();
    wait_quiet();

    // func, then BIST with dirty tiles that it drops, then func
    flush_and_check();
    for (int k = 0; k < 8; k++) begin
      tiles.push_back(tile_of(k, 900));
      push(k % 2, 1, tile_of(k, 900), random_tile());
    end
    wait_quiet();
    run_bist(value);
    if (value[24:0] != 25'h1) fail($sformatf("BIST status %h on good macros", value[24:0]));
    scoreboard::settle_dropped(0);
    counter_model::clear_cache();
    push(0, 0, tile_of(0, 900));
    leave_bist();
    for (int k = 0; k < 8; k++) push((k + 1) % 2, 0, tile_of(k, 900));
    for (int k = 0; k < 8; k++) push(k % 2, 0, tile_of(k, 3));
    wait_quiet();
    check_counters();

    // BIST aborted by the TAP reset, then an invalidate
    u_jtag.instruction(IR_TEST_CTRL);
    u_jtag.shift_dr(2, 32'b10, value);
    core_cycles(40);
    bist_window = 1;
    u_jtag.instruction(IR_BIST_START);
    u_jtag.shift_dr(1, 32'b1, value);
    u_jtag.instruction(IR_BIST_STATUS);
    u_jtag.shift_dr(25, 32'b0, value);
    if (value[24:0] != 0) fail($sformatf("BIST status %h right after a new start", value[24:0]));
    #400;
    u_jtag.reset_by_trst(55.0);
    bist_window = 0;
    u_jtag.expect_idcode();
    core_cycles(40);
    invalidate_and_check();
    random_traffic(60, 24);
    wait_quiet();
    flush_and_check();
    check_counters();
  endtask

  // ---------------------------------------------------------------------
  // BIST runs cut by the shortest core reset around their last operations.
  // The reset clears the done flag, and the cut run must not raise it later.

  // Core edges from the BIST_START Update-DR edge to the one at which the
  // reset pin falls, so that the slices see the reset next to the run's last
  // operation. It covers the start's crossing and the 2,560 operations, less
  // the reset's own path.
  localparam int BIST_CUT_EDGES = 2560;

  // Update-DR acts on a falling TCK edge, so each one notes the core edge count.
  int core_edges = 0;
  int tck_fall_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(negedge jtag_tck) tck_fall_edges = core_edges;

  task automatic test_bist_reset();
    logic [31:0] value;
    int          start_edge;

    power_on();
    u_jtag.reset_by_tms();
    u_jtag.instruction(IR_TEST_CTRL);
    u_jtag.shift_dr(2, 32'b10, value);
    core_cycles(40);
    bist_window = 1;

    for (int offset = -1; offset <= 1; offset++) begin
      u_jtag.instruction(IR_BIST_START);
      u_jtag.shift_dr(1, 32'b1, value);
      start_edge = tck_fall_edges;
      wait (core_edges >= start_edge + BIST_CUT_EDGES + offset);
      @(negedge core_clk);
      core_rst_n = 0;
      core_cycles(2);
      @(negedge core_clk);
      core_rst_n = 1;
      $display("NOTE core reset pin low for 2 cycles from core edge %0d after the BIST start",
               BIST_CUT_EDGES + offset);
      u_jtag.instruction(IR_BIST_STATUS);
      u_jtag.shift_dr(25, 32'b0, value);
      if (value[24:0] != 0) fail($sformatf("BIST status %h after a core reset cut the run", value[24:0]));
    end

    // back to func through a full core reset
    leave_bist();
    core_reset_begin();
    core_reset_end();
    configure();
    random_traffic(40, 16);
    wait_quiet();
    flush_and_check();
    check_counters();
  endtask

  // ---------------------------------------------------------------------
  // Flush and invalidate: coverage of accepted writes, stopped ports,
  // a flush with nothing dirty and a command while one is busy

  task automatic test_flush();
    longint      issued;
    int          writes_before;
    logic [31:0] status;

    power_on();

    // writes still arriving when the flush is written
    for (int i = 0; i < 48; i++) push(i % 2, 1, tile_of(i % 8, i / 8), random_tile());
    for (int i = 0; i < 16; i++) push(i % 2, 1, tile_of(i % 8, 20 + i / 8), random_tile());
    while (u_port0.seq + u_port1.seq < 24) @(posedge core_clk);
    u_axil.write(REG_COMMAND, COMMAND_FLUSH);
    issued = u_axil.landed_cycle;
    wait_command_done("flush");
    $display("NOTE flush written at cycle %0d with %0d and %0d transfers taken, last write-back at cycle %0d",
             issued, u_port0.seq, u_port1.seq, fabric_write_cycle);
    foreach (u_port0.starts[i]) begin
      if (u_port0.starts[i] > issued + 4 && u_port0.starts[i] <= fabric_write_cycle) fail("port 0 took a transfer during a flush");
    end
    foreach (u_port1.starts[i]) begin
      if (u_port1.starts[i] > issued + 4 && u_port1.starts[i] <= fabric_write_cycle) fail("port 1 took a transfer during a flush");
    end
    check_quiet_fabric();
    scoreboard::settle_flushed(issued);
    wait_quiet();
    flush_and_check();

    // nothing dirty: no write at all
    writes_before = fabric_writes;
    flush_and_check();
    if (fabric_writes != writes_before) fail($sformatf("flush of clean tiles wrote %0d beats", fabric_writes - writes_before));

    // an invalidate while the flush is busy is ignored
    for (int i = 0; i < 64; i++) push(i % 2, 1, tile_of(i % 8, 40 + i / 8), random_tile());
    wait_quiet();

    // a COMMAND write of zero starts nothing, so no tile is written back and
    // the dirty tiles still hit
    writes_before = fabric_writes;
    u_axil.write(REG_COMMAND, 32'h0);
    for (int i = 0; i < 64; i += 5) push(i % 2, 0, tile_of(i % 8, 40 + i / 8));
    wait_quiet();
    if (fabric_writes != writes_before) begin
      fail($sformatf("COMMAND write of zero wrote %0d beats", fabric_writes - writes_before));
    end

    credit_delay_max = 40;
    u_axil.write(REG_COMMAND, COMMAND_FLUSH);
    u_axil.write(REG_COMMAND, COMMAND_INVALIDATE);
    read_register(REG_STATUS, status);
    if (!status[8]) fail("flush of 64 tiles on slow credits finished within three register accesses");
    wait_command_done("flush");
    credit_delay_max = 6;
    check_quiet_fabric();
    scoreboard::settle_flushed(64'h7FFF_FFFF_FFFF_FFFF);
    for (int i = 0; i < 64; i++) push((i + 1) % 2, 0, tile_of(i % 8, 40 + i / 8));
    wait_quiet();
    check_counters();

    // a real invalidate
    invalidate_and_check();
    for (int i = 0; i < 64; i++) push(i % 2, 0, tile_of(i % 8, 40 + i / 8));
    wait_quiet();
    check_counters();

    // both bits flush and then invalidate, so every read afterwards misses
    for (int i = 0; i < 16; i++) push(i % 2, 1, tile_of(i % 8, 60 + i / 8), random_tile());
    wait_quiet();
    u_axil.write(REG_COMMAND, COMMAND_FLUSH | COMMAND_INVALIDATE);
    wait_command_done("flush and invalidate", 1);
    check_quiet_fabric();
    scoreboard::settle_flushed(64'h7FFF_FFFF_FFFF_FFFF);
    counter_model::clear_cache();
    for (int i = 0; i < 16; i++) push((i + 1) % 2, 0, tile_of(i % 8, 60 + i / 8));
    wait_quiet();
    check_counters();
    check_status_idle();
  endtask

  // ---------------------------------------------------------------------
  // Workload: 32 two-plane tiles in every slice, then one flush

  task automatic test_workload();
    realtime     started;
    realtime     finished;
    real         per_tile;
    int          updates_before;
    logic [31:0] lanes;
    int          slowest;
    int          slowest_cycles;
    int          writes_before;
    int          latency;
    int          slowest_hit = 0;

    for (int s = 0; s < 8; s++) credit_count[s] = 8;
    credit_delay_max = 3;
    latency_min = 4;
    latency_max = 12;
    apply_plusargs();
    power_on();
    read_register(REG_CONFIG, lanes);

    // The build setting is visible here when the RTL read before the bench
    // defined it, and must then match the register.
`ifdef DEPTH_CODEC_ENCODER_LANES
    if (lanes != `DEPTH_CODEC_ENCODER_LANES) begin
      fail($sformatf("CONFIG gives %0d encoder lanes, the build sets %0d", lanes, `DEPTH_CODEC_ENCODER_LANES));
    end
`endif
    if (lanes != 32'd8 && lanes != 32'd4) begin
      fail($sformatf("CONFIG reads %h, not 4 or 8 encoder lanes", lanes));
      finish_run();
    end

    writes_before = fabric_writes;
    for (int l = 0; l < 32; l++) begin
      for (int s = 0; s < 8; s++) push((l + s) % 2, 1, tile_of(s, l), strict_two_plane_tile());
    end
    wait_quiet();
    check_status_idle();

    // read hits with every way dirty, one at a time
    for (int s = 0; s < 8; s++) begin
      for (int port = 0; port < 2; port++) begin
        read_hit(s, port, tile_of(s, 13 + 16 * port), "with 32 dirty two-plane tiles", latency);
        if (latency > slowest_hit) slowest_hit = latency;
      end
    end
    if (fabric_writes != writes_before) begin
      fail($sformatf("%0d fabric writes before the flush, so not every way held a dirty tile", fabric_writes - writes_before));
    end

    updates_before = mode_updates;
    fabric_first_write_time = 0.0;
    for (int s = 0; s < 8; s++) begin
      first_update_time[s] = 0.0;
      last_update_time[s] = 0.0;
    end
    update_cycle.delete();
    u_axil.write(REG_COMMAND, COMMAND_FLUSH);
    started = u_axil.landed_time;
    wait_command_done("flush", 1);
    finished = fabric_write_time;
    // The rate is the spacing of tile completions in the sustained flush: each
    // slice's mode updates, first to last, over its 31 intervals. The slowest
    // slice counts. The power window also holds the command and drain latency.
    // The budget is checked on the core cycles of the mode updates, because
    // the bench's clock period is rounded to 1 ps.
    per_tile = 0.0;
    slowest = 0;
    slowest_cycles = 0;
    for (int s = 0; s < 8; s++) begin
      real    slice_per_tile;
      longint first;
      longint last;
      slice_per_tile = (last_update_time[s] - first_update_time[s]) / period_ns / 31.0;
      if (slice_per_tile > per_tile) per_tile = slice_per_tile;
      first = -1;
      last = -1;
      for (int l = 0; l < 32; l++) begin
        if (!update_cycle.exists(tile_of(s, l))) continue;
        if (first < 0 || update_cycle[tile_of(s, l)] < first) first = update_cycle[tile_of(s, l)];
        if (update_cycle[tile_of(s, l)] > last) last = update_cycle[tile_of(s, l)];
      end
      if (last - first > slowest_cycles) begin
        slowest = s;
        slowest_cycles = int'(last - first);
      end
    end
    $display("FIGURE encode_start_ns %0.3f", started);
    $display("FIGURE encode_end_ns %0.3f", finished);
    $display("FIGURE encode_cycles_per_tile %0.2f", per_tile);
    $display("FIGURE encoder_lanes %0d", lanes);
    $display("NOTE first write-back beat %0.1f cycles after the command; window %0.2f cycles a tile",
             (fabric_first_write_time - started) / period_ns, (finished - started) / period_ns / 32.0);
    if (slowest_cycles > 31 * (64 / int'(lanes))) begin
      fail($sformatf("rate: slice %0d took %0d cycles for 31 tiles, above 31 x 64 / %0d lanes = %0d",
                     slowest, slowest_cycles, lanes, 31 * (64 / int'(lanes))));
    end
    if (mode_updates - updates_before != 256) fail($sformatf("flush wrote back %0d tiles, expected 256", mode_updates - updates_before));
    check_quiet_fabric();
    scoreboard::settle_flushed(64'h7FFF_FFFF_FFFF_FFFF);

    // the same read hits on clean tiles; the figure is the slowest of all
    for (int s = 0; s < 8; s++) begin
      for (int port = 0; port < 2; port++) begin
        read_hit(s, port, tile_of(s, 5 + 16 * port), "with 32 clean two-plane tiles", latency);
        if (latency > slowest_hit) slowest_hit = latency;
      end
    end
    $display("FIGURE hit_latency_cycles %0d", slowest_hit);
    check_counters();
  endtask

  // ---------------------------------------------------------------------
  // Random traffic with flushes and invalidates between bursts

  task automatic test_random();
    int pool [8][$];
    int slice;
    int tile;

    apply_plusargs();
    power_on();

    // per slice: tiles spread over groups and tiles sharing a mode-cache word
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 24; i++) pool[s].push_back(tile_of(s, urange(0, 32'h1FFFF)));
      for (int i = 0; i < 24; i++) pool[s].push_back(tile_of(s, urange(0, 31) * 4096 + 3 * 16 + urange(0, 15)));
      for (int i = 0; i < 4; i++) memory_image::preload(pool[s][i], 8'h01, encode(random_plane_tile()).bits);
    end

    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < 120; i++) begin
        slice = urange(0, 7);
        tile = pool[slice][urange(0, pool[slice].size() - 1)];
        if (chance(45)) push(urange(0, 1), 1, tile, random_tile());
        else push(urange(0, 1), 0, tile);
      end
      wait_quiet();
      case (urange(0, 2))
        0: flush_and_check();
        1: invalidate_and_check();
        default: ;
      endcase
    end
    flush_and_check();
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------
  // Cases of the reference model: the bench's formats against the model's,
  // then the model's memory images, encodings and flush through the unit

  localparam int CASE_WORDS = 8192;

  logic [127:0] case_words [CASE_WORDS];

  function automatic int load_cases(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[0] == 0) fail($sformatf("no records read from %s", path));
    return int'(case_words[0]);
  endfunction

  function automatic logic [127:0] case_header(int record);
    return case_words[1 + 33 * record];
  endfunction

  function automatic tile_t case_tile(int record);
    slot_t bits;
    for (int k = 0; k < 16; k++) bits[128*k +: 128] = case_words[2 + 33 * record + k];
    return tile_t'(bits);
  endfunction

  function automatic slot_t case_slot(int record);
    slot_t bits;
    for (int k = 0; k < 16; k++) bits[128*k +: 128] = case_words[18 + 33 * record + k];
    return bits;
  endfunction

  function automatic int case_address(int record);
    logic [127:0] header;
    header = case_header(record);
    return int'(header[35:16]);
  endfunction

  // A written tile's slot and mode byte must be the model's, beat for beat
  function automatic void check_case_slot(string name, int record);
    logic [127:0] header;
    int           tile;
    logic [1:0]   mode;
    header = case_header(record);
    tile = case_address(record);
    mode = header[1:0];
    if (memory_image::mode_of(tile) != mode) begin
      fail($sformatf("%s record %0d: %s stored as mode %b, the model gives %b", name, record, tile_name(tile),
                     memory_image::mode_of(tile), mode));
    end else if ((memory_image::slot_of(tile) & used_mask(mode)) != (case_slot(record) & used_mask(mode))) begin
      fail($sformatf("%s record %0d: slot of %s differs from the model's", name, record, tile_name(tile)));
    end
  endfunction

  task automatic test_cases();
    string  encode_files [5] = '{"encode_one_plane", "encode_two_planes", "encode_no_fit", "encode_wrap",
                                 "encode_left_breaks"};
    int     records;
    int     per_mode [8][4];
    coded_t coded;
    logic [127:0] header;

    // the model's flush case uses its own base addresses
    memory_image::depth_base = 32'h4000_0000;
    memory_image::mode_base = 32'h7FF0_0000;
    power_on();

    // tiles written once in order, 40 of them in slice 5, then one flush
    records = load_cases("flush_slots");
    for (int s = 0; s < 8; s++) begin
      for (int m = 0; m < 4; m++) per_mode[s][m] = 0;
    end
    for (int k = 0; k < records; k++) begin
      header = case_header(k);
      push(0, 1, case_address(k), case_tile(k));
      per_mode[case_address(k) & 7][header[1:0]]++;
    end
    wait_quiet();
    flush_and_check();
    for (int k = 0; k < records; k++) check_case_slot("flush_slots", k);
    for (int s = 0; s < 8; s++) begin
      if (counter_model::seen[s][COUNT_ONE] != per_mode[s][MODE_ONE] ||
          counter_model::seen[s][COUNT_TWO] != per_mode[s][MODE_TWO] ||
          counter_model::seen[s][COUNT_RAW] != per_mode[s][MODE_RAW]) begin
        fail($sformatf("slice %0d wrote back %0d/%0d/%0d one-plane/two-plane/raw tiles, the model %0d/%0d/%0d", s,
                       counter_model::seen[s][COUNT_ONE], counter_model::seen[s][COUNT_TWO],
                       counter_model::seen[s][COUNT_RAW], per_mode[s][MODE_ONE], per_mode[s][MODE_TWO],
                       per_mode[s][MODE_RAW]));
      end
    end
    check_counters(0);

    // memory images: the bench's decoder agrees with the model, then every
    // tile is read once through the unit
    records = load_cases("decode_images");
    invalidate_and_check();
    for (int k = 0; k < records; k++) begin
      header = case_header(k);
      if (decode(header[1:0], case_slot(k)) != case_tile(k)) begin
        fail($sformatf("decode_images record %0d: the bench decodes another tile than the model", k));
      end
      memory_image::preload(case_address(k), header[7:0], case_slot(k));
      scoreboard::base.delete(case_address(k));
    end
    for (int k = 0; k < records; k++) push(k % 2, 0, case_address(k));
    wait_quiet();
    check_counters(0);

    // encodings: the bench's encoder agrees with the model, then every tile
    // is written through the unit and flushed
    foreach (encode_files[f]) begin
      records = load_cases(encode_files[f]);
      for (int k = 0; k < records; k++) begin
        header = case_header(k);
        coded = encode(case_tile(k));
        if (coded.mode != header[1:0] || beats_of(coded.mode) != int'(header[15:8]) ||
            coded.bits != (case_slot(k) & used_mask(coded.mode))) begin
          fail($sformatf("%s record %0d: the bench encodes mode %b, the model mode %b", encode_files[f], k,
                         coded.mode, header[1:0]));
        end
      end
      invalidate_and_check();
      for (int k = 0; k < records; k++) push(k % 2, 1, case_address(k), case_tile(k));
      wait_quiet();
      flush_and_check();
      for (int k = 0; k < records; k++) check_case_slot(encode_files[f], k);
    end
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------
  // Run selection

  initial begin
    string test;
    int    seed;

    test = "formats";

    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("NOTE run %s, core period %0.4f ns", test, period_ns);

    case (test)
      "formats":     test_formats();
      "ports":       test_ports();
      "evict": begin
        test_evict();
        test_dirty_hit();
        test_evict_rate();
      end
      "dirty_hit":   test_dirty_hit();
      "core_reset":  test_core_reset();
      "axil_reset": begin
        test_axil_reset();
        test_strobes();
        test_axil_reset_timing();
        test_counter_select();
      end
      "strobes":     test_strobes();
      "axil_reset_timing": test_axil_reset_timing();
      "counter_select": test_counter_select();
      "bist": begin
        test_bist();
        test_bist_reset();
      end
      "flush":       test_flush();
      "workload":    test_workload();
      "random":      test_random();
      "cases":       test_cases();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
