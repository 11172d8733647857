// Directed bring-up testbench of the codec slice, with a memory-fabric model

`ifndef DEPTH_CODEC_ENCODER_LANES
`define DEPTH_CODEC_ENCODER_LANES 4
`endif

module tb_codec_slice;
  import slice_tb_pkg::*;

  localparam int LANES = `DEPTH_CODEC_ENCODER_LANES;

  localparam logic [2:0]  SLICE_ID   = 3'd5;
  localparam logic [31:8] DEPTH_BASE = 24'h010000;
  localparam logic [31:4] MODE_BASE  = 28'h0080000;
  localparam int          CREDITS    = 15;

  // cycles a write evicting a dirty two-plane victim
  localparam real EVICT_CYCLES = (LANES == 8) ? 25.1 : 34.1;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // DUT pins
  logic         core_rst_n;
  logic         xb_req_valid;
  logic         xb_req_ready;
  logic         xb_req_port;
  logic         xb_req_op;
  logic [16:0]  xb_req_tile;
  logic [2:0]   xb_req_row;
  logic [255:0] xb_req_data;
  logic         xb_rsp_valid;
  logic         xb_rsp_ready;
  logic         xb_rsp_port;
  logic [16:0]  xb_rsp_tile;
  logic [2:0]   xb_rsp_row;
  logic [255:0] xb_rsp_data;
  logic         mf_link_up;
  logic         mf_req_valid;
  logic         mf_req_write;
  logic [31:4]  mf_req_addr;
  logic [3:0]   mf_req_len;
  logic [127:0] mf_req_data;
  logic [15:0]  mf_req_strb;
  logic         mf_credit;
  logic         mf_rsp_valid;
  logic [127:0] mf_rsp_data;
  logic         cfg_enable;
  logic         cfg_flush;
  logic         cfg_invalidate;
  logic         stat_idle;
  logic         stat_done;
  logic [2:0]   stat_select;
  logic [31:0]  stat_count;
  logic         bist_enable;
  logic         bist_start;
  logic         bist_done;
  logic [2:0]   bist_fail;
  logic [15:0]  scan_out;

  codec_slice dut (
    .core_clk       (clk),
    .core_rst_n     (core_rst_n),
    .xb_req_valid   (xb_req_valid),
    .xb_req_ready   (xb_req_ready),
    .xb_req_port    (xb_req_port),
    .xb_req_op      (xb_req_op),
    .xb_req_tile    (xb_req_tile),
    .xb_req_row     (xb_req_row),
    .xb_req_data    (xb_req_data),
    .xb_rsp_valid   (xb_rsp_valid),
    .xb_rsp_ready   (xb_rsp_ready),
    .xb_rsp_port    (xb_rsp_port),
    .xb_rsp_tile    (xb_rsp_tile),
    .xb_rsp_row     (xb_rsp_row),
    .xb_rsp_data    (xb_rsp_data),
    .mf_link_up     (mf_link_up),
    .mf_req_valid   (mf_req_valid),
    .mf_req_write   (mf_req_write),
    .mf_req_addr    (mf_req_addr),
    .mf_req_len     (mf_req_len),
    .mf_req_data    (mf_req_data),
    .mf_req_strb    (mf_req_strb),
    .mf_credit      (mf_credit),
    .mf_rsp_valid   (mf_rsp_valid),
    .mf_rsp_data    (mf_rsp_data),
    .cfg_slice_id   (SLICE_ID),
    .cfg_enable     (cfg_enable),
    .cfg_depth_base (DEPTH_BASE),
    .cfg_mode_base  (MODE_BASE),
    .cfg_flush      (cfg_flush),
    .cfg_invalidate (cfg_invalidate),
    .stat_idle      (stat_idle),
    .stat_done      (stat_done),
    .stat_select    (stat_select),
    .stat_count     (stat_count),
    .bist_enable    (bist_enable),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  int cycle = 0;
  int errors = 0;

  function automatic void fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // Memory-fabric model. Everything is sampled and driven at the falling
  // edge, so the slice sees stable inputs at its rising edge.
  typedef struct {
    logic [31:4] addr;
    int          beats;
    int          due;
  } read_t;

  logic [127:0] memory [logic [31:4]];
  read_t        reads [$];
  int           credit_due [$];
  int           held_credits;
  int           read_index;
  int           latency = 12;
  bit           link_seen;
  int           data_writes;
  int           mode_writes;
  int           read_requests;
  int           outstanding_beats;

  function automatic logic [127:0] mem_word(input logic [31:4] addr);
    return memory.exists(addr) ? memory[addr] : 128'd0;
  endfunction

  always @(negedge clk) begin
    cycle++;
    mf_credit    <= 1'b0;
    mf_rsp_valid <= 1'b0;
    mf_rsp_data  <= 'x;
    if (!mf_link_up || !core_rst_n) begin
      reads.delete();
      credit_due.delete();
      held_credits      = 0;
      read_index        = 0;
      outstanding_beats = 0;
      link_seen         = 1'b0;
    end else begin
      if (!link_seen) begin
        for (int i = 0; i < CREDITS; i++) credit_due.push_back(cycle);
        link_seen = 1'b1;
      end
      if (mf_req_valid) begin
        if (held_credits == 0) fail("request beat without a credit");
        held_credits--;
        credit_due.push_back(cycle + 3 + $urandom_range(0, 4));
        if (mf_req_write) begin
          logic [127:0] word;
          word = mem_word(mf_req_addr);
          for (int b = 0; b < 16; b++) begin
            if (mf_req_strb[b]) word[8 * b +: 8] = mf_req_data[8 * b +: 8];
          end
          memory[mf_req_addr] = word;
          if (mf_req_strb == 16'hffff) data_writes++;
          else                         mode_writes++;
        end else begin
          reads.push_back('{mf_req_addr, int'(mf_req_len) + 1, cycle + latency});
          read_requests++;
          outstanding_beats += int'(mf_req_len) + 1;
          if (outstanding_beats > 16) fail("more than 16 read beats outstanding");
        end
      end
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        mf_credit <= 1'b1;
        held_credits++;
      end
      if (reads.size() != 0 && reads[0].due <= cycle) begin
        mf_rsp_valid <= 1'b1;
        mf_rsp_data  <= mem_word(reads[0].addr + 28'(read_index));
        outstanding_beats--;
        read_index++;
        if (read_index == reads[0].beats) begin
          void'(reads.pop_front());
          read_index = 0;
        end
      end
    end
  end

  // addresses of a local tile
  function automatic logic [31:4] slot_word(input logic [16:0] local_tile, input int beat);
    return {DEPTH_BASE + {4'd0, local_tile, SLICE_ID}, 4'(beat)};
  endfunction

  function automatic logic [31:4] entry_word(input logic [16:0] local_tile);
    return MODE_BASE + {12'd0, local_tile[16:4], SLICE_ID};
  endfunction

  function automatic logic [1:0] mem_mode(input logic [16:0] local_tile);
    logic [127:0] word;
    word = mem_word(entry_word(local_tile));
    return word[8 * local_tile[3:0] +: 2];
  endfunction

  function automatic void set_mem_mode(input logic [16:0] local_tile, input logic [1:0] mode);
    logic [127:0] word;
    word = mem_word(entry_word(local_tile));
    word[8 * local_tile[3:0] +: 8] = {6'd0, mode};
    memory[entry_word(local_tile)] = word;
  endfunction

  // Places a tile in memory in its encoded form, or raw with the given mode.
  function automatic void place_tile(input logic [16:0] local_tile, input tile_t z,
                                     input bit raw, input logic [1:0] raw_mode);
    logic [1:0]   mode;
    logic [383:0] bits;
    logic [255:0] row;
    encode(z, mode, bits);
    if (raw) mode = raw_mode;
    if (mode == 2'b01 || mode == 2'b10) begin
      for (int b = 0; b < (mode == 2'b01 ? 2 : 3); b++) memory[slot_word(local_tile, b)] = bits[128 * b +: 128];
    end else begin
      for (int r = 0; r < 8; r++) begin
        row = row_of(z, r);
        memory[slot_word(local_tile, 2 * r)]     = row[127:0];
        memory[slot_word(local_tile, 2 * r + 1)] = row[255:128];
      end
    end
    set_mem_mode(local_tile, mode);
  endfunction

  // Checks that memory holds a tile as the encoder must have written it.
  function automatic void check_memory_tile(input logic [16:0] local_tile, input tile_t z);
    logic [1:0]   mode;
    logic [383:0] bits;
    logic [255:0] row;
    encode(z, mode, bits);
    if (mem_mode(local_tile) != mode) begin
      fail($sformatf("tile %0h: mode %b in memory, %b expected", local_tile, mem_mode(local_tile), mode));
      return;
    end
    if (mode == 2'b01 || mode == 2'b10) begin
      for (int b = 0; b < (mode == 2'b01 ? 2 : 3); b++) begin
        if (mem_word(slot_word(local_tile, b)) != bits[128 * b +: 128]) fail($sformatf("tile %0h beat %0d differs", local_tile, b));
      end
    end else begin
      for (int r = 0; r < 8; r++) begin
        row = row_of(z, r);
        if (mem_word(slot_word(local_tile, 2 * r)) != row[127:0] || mem_word(slot_word(local_tile, 2 * r + 1)) != row[255:128])
          fail($sformatf("raw tile %0h row %0d differs", local_tile, r));
      end
    end
  endfunction

  // tiles of each kind
  function automatic tile_t planar_tile(input int seed);
    tile_t z;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        z[r][c] = 32'(seed * 977 + 13 * c + 7 * r + ((r == 7 && c == 7 && seed % 2 == 1) ? 1 : 0));
    return z;
  endfunction

  function automatic tile_t edge_tile(input int seed);
    tile_t z;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        z[r][c] = (c < 3 + (r % 3)) ? 32'(seed * 1000 + 3 * c + 5 * r) : 32'(seed * 40000 + 900000 - 11 * c + 2 * r);
    return z;
  endfunction

  function automatic tile_t random_tile();
    tile_t z;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        z[r][c] = $urandom();
    return z;
  endfunction

  function automatic tile_t kind_tile(input int kind, input int seed);
    case (kind % 3)
      0:       return planar_tile(seed);
      1:       return edge_tile(seed);
      default: return random_tile();
    endcase
  endfunction

  // crossbar driver
  tile_t reference [int];

  typedef struct {
    bit          port;
    logic [16:0] tile;
    tile_t       z;
  } expect_t;

  expect_t expected [$];
  int      next_row;
  int      ready_percent = 100;

  task automatic send_beat(input bit port, input bit op, input logic [16:0] tile,
                           input int row, input logic [255:0] data);
    xb_req_valid = 1'b1;
    xb_req_port  = port;
    xb_req_op    = op;
    xb_req_tile  = tile;
    xb_req_row   = 3'(row);
    xb_req_data  = data;
    while (!xb_req_ready) @(negedge clk);
    @(negedge clk);
    xb_req_valid = 1'b0;
    xb_req_data  = 'x;
  endtask

  task automatic write_tile(input bit port, input logic [16:0] tile, input tile_t z);
    for (int r = 0; r < 8; r++) send_beat(port, 1'b1, tile, r, row_of(z, r));
    reference[int'(tile)] = z;
  endtask

  task automatic read_tile(input bit port, input logic [16:0] tile);
    expect_t entry;
    entry.port = port;
    entry.tile = tile;
    entry.z    = reference[int'(tile)];
    send_beat(port, 1'b0, tile, 0, 'x);
    expected.push_back(entry);
  endtask

  // return monitor; a beat moves at the rising edge after a falling edge
  // that sees valid and ready
  always @(negedge clk) begin
    xb_rsp_ready = ($urandom_range(1, 100) <= ready_percent);
    if (core_rst_n && xb_rsp_valid && xb_rsp_ready) begin
      if (expected.size() == 0) begin
        fail("unexpected return beat");
      end else begin
        if (xb_rsp_port != expected[0].port || xb_rsp_tile != expected[0].tile || xb_rsp_row != 3'(next_row))
          fail($sformatf("return beat tile %0h row %0d port %0d, expected tile %0h row %0d port %0d",
                         xb_rsp_tile, xb_rsp_row, xb_rsp_port, expected[0].tile, next_row, expected[0].port));
        else if (xb_rsp_data != row_of(expected[0].z, next_row))
          fail($sformatf("tile %0h row %0d data differs", xb_rsp_tile, next_row));
        next_row++;
        if (next_row == 8) begin
          next_row = 0;
          void'(expected.pop_front());
        end
      end
    end
  end

  task automatic wait_returns();
    int limit = 5000;
    while (expected.size() != 0 && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (limit == 0) fail("returns did not arrive");
  endtask

  task automatic wait_idle();
    int limit = 5000;
    do begin
      @(negedge clk);
      limit--;
    end while (!(stat_idle && expected.size() == 0) && limit > 0);
    if (limit == 0) fail("slice did not become idle");
  endtask

  task automatic command(input bit flush, output int cycles);
    int start = cycle;
    int limit = 5000;
    cfg_flush      = flush;
    cfg_invalidate = !flush;
    @(negedge clk);
    cfg_flush      = 1'b0;
    cfg_invalidate = 1'b0;
    while (!stat_done && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (limit == 0) fail("command did not finish");
    cycles = cycle - start;
  endtask

  function automatic logic [31:0] counter(input int index);
    return dut.u_counters.counter[index];
  endfunction

  task automatic check_counter(input int index, input logic [31:0] value);
    stat_select = 3'(index);
    repeat (3) @(negedge clk);
    if (stat_count != value) fail($sformatf("counter %0d is %0d, expected %0d", index, stat_count, value));
  endtask

  task automatic reset_slice(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    if (mf_link_up) fail("link up during reset");
    expected.delete();
    next_row = 0;
    core_rst_n = 1'b1;
    cfg_enable = 1'b1;
  endtask

  task automatic wait_ready();
    int limit = 400;
    while (!xb_req_ready && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (limit == 0) fail("slice not ready after reset");
  endtask

  // The counters share one incrementer, so no two events may fall in one cycle.
  always @(negedge clk) begin
    if (core_rst_n && dut.rst_n && !$onehot0(dut.u_counters.events)) fail("two counter events in one cycle");
  end

  // Tile-store reads of the write-back engine. The reader sends every
  // victim's rows through the row queue once, 8 reads of each macro, and the
  // sender reads a raw victim again, half a row a read, for its 16 beats. A
  // read is tied to a victim by the way in its address: a queue read to the
  // latest victim of that way, a sender read to the oldest, because a raw
  // victim keeps its way until its second read is done. Each victim is
  // checked at its mode write, which comes after all of its reads.
  typedef struct {
    int way;
    int queue_west;
    int queue_east;
    int sender_west;
    int sender_east;
  } victim_t;

  victim_t victims [$];
  int      victims_checked;
  int      raw_victims_checked;

  always @(posedge clk) begin
    logic west;
    logic east;
    int   way;
    int   index;
    west = dut.u_store.u_west.chip_enable && !dut.u_store.u_west.write_enable;
    east = dut.u_store.u_east.chip_enable && !dut.u_store.u_east.write_enable;
    if (!dut.rst_n || dut.bist_running) begin
      victims.delete();
    end else begin
      if (dut.wb_clean) victims.push_back('{int'(dut.wb_tag_way), 0, 0, 0, 0});
      if ((west || east) && (dut.wb_store_west || dut.wb_store_east)) begin
        way = int'(dut.u_store.u_west.address[7:3]);
        index = -1;
        foreach (victims[i]) begin
          if (victims[i].way == way && (index < 0 || dut.wb_queue_read)) index = i;
        end
        if (index < 0) begin
          fail($sformatf("write-back read of way %0d, which is no victim", way));
        end else if (dut.wb_queue_read) begin
          victims[index].queue_west += int'(west);
          victims[index].queue_east += int'(east);
        end else begin
          victims[index].sender_west += int'(west);
          victims[index].sender_east += int'(east);
        end
      end
    end
  end

  always @(negedge clk) begin
    victim_t    victim;
    logic [1:0] mode;
    bit         raw;
    if (core_rst_n && mf_link_up && mf_req_valid && mf_req_write && mf_req_strb != 16'hffff) begin
      mode = mf_req_data[8 * $clog2(mf_req_strb) +: 2];
      raw = mode != 2'b01 && mode != 2'b10;
      if (victims.size() == 0) begin
        fail("mode write with no victim read from the tile store");
      end else begin
        victim = victims.pop_front();
        if (victim.queue_west != 8 || victim.queue_east != 8) begin
          fail($sformatf("victim in way %0d read %0d times from the west and %0d from the east macro, not 8",
                         victim.way, victim.queue_west, victim.queue_east));
        end
        if (victim.sender_west != (raw ? 8 : 0) || victim.sender_east != (raw ? 8 : 0)) begin
          fail($sformatf("mode %b victim in way %0d read again %0d times from the west and %0d from the east macro",
                         mode, victim.way, victim.sender_west, victim.sender_east));
        end
        victims_checked++;
        raw_victims_checked += int'(raw);
      end
    end
  end

  // Hit latency: rising edges from the one that accepts a read to the one
  // that takes its first row.
  int edges;
  int accept_edge;
  int hit_latency;

  always @(posedge clk) begin
    edges++;
    if (xb_req_valid && xb_req_ready && !xb_req_op) accept_edge = edges;
    if (xb_rsp_valid && xb_rsp_ready && xb_rsp_row == 3'd0) hit_latency = edges - accept_edge;
  end

  initial begin
    int    cycles;
    int    beats_before;
    int    modes_before;
    tile_t z;
    logic [1:0]   mode;
    logic [383:0] bits;

    core_rst_n     = 1'b0;
    xb_req_valid   = 1'b0;
    cfg_enable     = 1'b0;
    cfg_flush      = 1'b0;
    cfg_invalidate = 1'b0;
    stat_select    = 3'd0;
    bist_enable    = 1'b0;
    bist_start     = 1'b0;
    @(negedge clk);
    $display("%0d encoder lanes", dut.LANES);
    if (dut.LANES != LANES) fail("slice built with another lane count than the testbench");
    if (LANES != 4 && LANES != 8) fail($sformatf("the specification gives no rates for %0d lanes", LANES));
    reset_slice(8);
    if (xb_req_ready) fail("ready during the mode-cache sweep");
    wait_ready();
    $display("ready %0d cycles after reset", cycle - 9);

    // write, then a read hit on the other port
    z = planar_tile(1);
    write_tile(1'b0, 17'h00010, z);
    wait_idle();
    read_tile(1'b1, 17'h00010);
    wait_returns();
    $display("read hit: first row taken %0d cycles after the request", hit_latency);
    if (hit_latency > 5) fail("hit latency above 5 cycles");

    // with the slice disabled a request waits at the pins
    cfg_enable = 1'b0;
    repeat (3) @(negedge clk);
    xb_req_valid = 1'b1;
    xb_req_op    = 1'b0;
    xb_req_tile  = 17'h00010;
    repeat (20) @(negedge clk);
    if (xb_req_ready) fail("ready while disabled");
    xb_req_valid = 1'b0;
    cfg_enable   = 1'b1;
    if (scan_out != 16'd0) fail("scan outputs not tied low");

    // read misses of a raw, a one-plane and a two-plane tile, and of a tile
    // whose mode is the reserved one
    ready_percent = 70;
    reference[17'h00100] = random_tile();
    place_tile(17'h00100, reference[17'h00100], 1'b1, 2'b00);
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        z[r][c] = 32'(1000 + 3 * c + 5 * r);
    encode(z, mode, bits);
    if (mode != 2'b01 || bits[255:0] != {160'd0, 32'd5, 32'd3, 32'd1000})
      fail("one-plane example of the specification encodes wrongly");
    reference[17'h00101] = z;
    place_tile(17'h00101, z, 1'b0, 2'b00);
    reference[17'h00102] = edge_tile(2);
    encode(reference[17'h00102], mode, bits);
    if (mode != 2'b10) fail("edge tile is not a two-plane tile");
    place_tile(17'h00102, reference[17'h00102], 1'b0, 2'b00);
    reference[17'h12345] = random_tile();
    place_tile(17'h12345, reference[17'h12345], 1'b1, 2'b11);
    read_tile(1'b0, 17'h00100);
    read_tile(1'b1, 17'h00101);
    read_tile(1'b0, 17'h00102);
    read_tile(1'b1, 17'h12345);
    read_tile(1'b1, 17'h00101);
    wait_returns();
    wait_idle();
    check_counter(0, 2);
    check_counter(1, 4);
    check_counter(2, 1);
    check_counter(6, 2);
    check_counter(7, 1);

    // 48 writes of all kinds overflow the 32 ways and evict dirty tiles
    for (int i = 0; i < 48; i++) begin
      write_tile(1'(i), 17'(16'h0200 + i * 3), kind_tile(i, i + 10));
      if (i % 5 == 0) read_tile(1'(i + 1), 17'(16'h0200 + i * 3));
    end
    for (int i = 0; i < 48; i++) read_tile(1'(i), 17'(16'h0200 + i * 3));
    wait_returns();
    wait_idle();
    $display("after evictions: %0d one-plane, %0d two-plane, %0d raw write-backs",
             counter(3), counter(4), counter(5));
    if (counter(3) + counter(4) + counter(5) == 0) fail("no write-backs");

    // flush of 32 dirty two-plane tiles into an empty cache
    command(1'b1, cycles);
    command(1'b0, cycles);
    ready_percent = 100;
    for (int i = 0; i < 32; i++) write_tile(1'(i), 17'(16'h0400 + i), edge_tile(i + 3));
    wait_idle();
    beats_before = data_writes;
    modes_before = mode_writes;
    latency = 12;
    command(1'b1, cycles);
    $display("flush of 32 two-plane tiles: %0d cycles, %0d data beats, %0d mode writes",
             cycles, data_writes - beats_before, mode_writes - modes_before);
    if (data_writes - beats_before != 96 || mode_writes - modes_before != 32) fail("flush beats wrong");
    // 64 / LANES cycles a tile, and 44 for the command and the last write-back
    if (cycles > 32 * 64 / LANES + 44) fail($sformatf("flush slower than %0d cycles", 32 * 64 / LANES + 44));
    for (int i = 0; i < 32; i++) check_memory_tile(17'(16'h0400 + i), reference[16'h0400 + i]);

    // a second flush finds nothing dirty
    beats_before = data_writes;
    command(1'b1, cycles);
    if (data_writes != beats_before) fail("second flush wrote again");

    // steady rates: read hits, write hits, and writes that each evict a
    // dirty tile
    begin
      int start;
      start = cycle;
      for (int i = 0; i < 32; i++) read_tile(1'(i), 17'(16'h0400 + i));
      wait_returns();
      $display("32 read hits: %0d cycles", cycle - start);
      start = cycle;
      for (int i = 0; i < 32; i++) write_tile(1'(i), 17'(16'h0400 + i), reference[16'h0400 + i]);
      wait_idle();
      $display("32 write hits: %0d cycles", cycle - start);
      start = cycle;
      for (int i = 0; i < 16; i++) write_tile(1'(i), 17'(16'h0900 + i), edge_tile(i + 50));
      wait_idle();
      $display("16 writes evicting dirty two-plane tiles: %0d cycles", cycle - start);

      // The specification's Rate table gives this run's mean to a tenth of a
      // cycle, so a mean that rounds to the table's figure passes.
      if (real'(cycle - start) / 16.0 >= EVICT_CYCLES + 0.05)
        fail($sformatf("writes evicting dirty two-plane tiles take %0.2f cycles each, above the %0.1f of %0d lanes",
                       real'(cycle - start) / 16.0, EVICT_CYCLES, LANES));
    end

    // invalidate, then read everything back from memory
    ready_percent = 60;
    command(1'b0, cycles);
    for (int i = 0; i < 32; i += 3) read_tile(1'(i), 17'(16'h0400 + i));
    for (int i = 0; i < 48; i += 5) read_tile(1'(i), 17'(16'h0200 + i * 3));
    wait_returns();
    wait_idle();

    // A write-back updates a mode-cache word in place: tile 701 is flushed
    // as two planes while its group is cached, then dropped from the tags
    // as a clean victim and read again without a mode fetch.
    reference[17'h00700] = planar_tile(70);
    place_tile(17'h00700, reference[17'h00700], 1'b0, 2'b00);
    read_tile(1'b0, 17'h00700);
    write_tile(1'b1, 17'h00701, edge_tile(71));
    command(1'b1, cycles);
    for (int i = 0; i < 32; i++) write_tile(1'(i), 17'(16'h0800 + i), planar_tile(i + 80));
    wait_idle();
    cycles = counter(6);
    read_tile(1'b0, 17'h00701);
    wait_returns();
    if (counter(6) != cycles) fail("mode entry fetched again after an in-place update");
    check_memory_tile(17'h00701, reference[17'h00701]);

    // BIST, which leaves the tags invalid and the mode cache cleared
    bist_enable = 1'b1;
    repeat (4) @(negedge clk);
    if (xb_req_ready) fail("ready while BIST is enabled");
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    while (!bist_done) @(negedge clk);
    if (bist_fail != 3'b000) fail("BIST failed");
    bist_enable = 1'b0;
    wait_ready();
    cycles = counter(1);
    read_tile(1'b0, 17'h00101);
    wait_returns();
    if (counter(1) != cycles + 1) fail("tile still cached after BIST");

    // reset in the middle of a raw fill and of a write
    read_tile(1'b0, 17'h00100);
    repeat (15) @(negedge clk);
    reset_slice(4);
    wait_ready();
    z = random_tile();
    for (int r = 0; r < 3; r++) send_beat(1'b1, 1'b1, 17'h00500, r, row_of(z, r));
    reset_slice(3);
    reference.delete(17'h00500);
    wait_ready();
    if (counter(0) != 0 || counter(1) != 0) fail("counters not cleared by reset");
    read_tile(1'b1, 17'h00100);
    read_tile(1'b0, 17'h00102);
    read_tile(1'b1, 17'h00400);
    wait_returns();
    z = random_tile();
    write_tile(1'b0, 17'h00600, z);
    read_tile(1'b0, 17'h00600);
    wait_returns();
    wait_idle();

    $display("%0d read requests, %0d data writes, %0d mode writes to the fabric",
             read_requests, data_writes, mode_writes);
    $display("tile-store reads checked for %0d victims, %0d of them raw", victims_checked, raw_victims_checked);
    if (raw_victims_checked == 0 || victims_checked == raw_victims_checked) fail("victims of one kind only");
    if (victims.size() != 0) fail($sformatf("%0d victims read without a mode write", victims.size()));
    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
