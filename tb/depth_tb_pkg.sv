// Tile formats, memory image and scoreboard of the depth codec testbench
`timescale 1ns/1ps

package depth_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [31:0] pixel_t;
  typedef logic [7:0][7:0][31:0] tile_t;
  typedef logic [2047:0] slot_t;

  localparam logic [1:0] MODE_RAW = 2'b00;
  localparam logic [1:0] MODE_ONE = 2'b01;
  localparam logic [1:0] MODE_TWO = 2'b10;
  localparam logic [1:0] MODE_RESERVED = 2'b11;

  // Bench outputs change this long after the clock edge, as a flop's output
  // would. Inputs of flops on the gated axil_clk are then stable at its edge
  // in every simulator, including those that settle gated clocks after the
  // non-blocking updates of the same edge.
  localparam realtime HOLD = 0.1;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef struct {
    logic [1:0] mode;
    slot_t      bits;
  } coded_t;

  typedef struct {
    bit    write;
    int    tile;
    tile_t data;
  } transfer_t;

  // ---------------------------------------------------------------------
  // Run state and reporting

  int     error_count = 0;
  longint cycle = 0;
  real    period_ns = 0.9434;
  bit     checks_on = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    end
  endfunction

  function automatic int urange(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // Tile formats

  function automatic int beats_of(logic [1:0] mode);
    case (mode)
      MODE_ONE: return 2;
      MODE_TWO: return 3;
      default:  return 16;
    endcase
  endfunction

  function automatic pixel_t residual(logic [1:0] code);
    return {{30{code[1]}}, code};
  endfunction

  function automatic bit fits(pixel_t error);
    return error == 32'd0 || error == 32'd1 || error == 32'hFFFF_FFFF;
  endfunction

  function automatic bit stored_one(int r, int c);
    return (r == 0 && c >= 2) || (r == 1 && c >= 1) || r >= 2;
  endfunction

  function automatic bit stored_two(int r, int c);
    return (r == 0 && c >= 2 && c <= 5) || (r == 1 && c >= 1 && c <= 6) || r >= 2;
  endfunction

  function automatic tile_t mirror(tile_t t);
    /* verilator no_inline_task */
    tile_t m;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        m[r][c] = t[r][7-c];
      end
    end
    return m;
  endfunction

  // Prediction of plane A at (r, c) from the plane values in v. Plane B uses
  // the same function on mirrored columns.
  function automatic pixel_t predict(tile_t v, int r, int c, pixel_t anchor, pixel_t dx, pixel_t dy);
    /* verilator no_inline_task */
    if (r == 0 && c == 0) return anchor;
    if (r == 0 && c == 1) return anchor + dx;
    if (r == 1 && c == 0) return anchor + dy;
    if (r == 0) return (v[0][c-1] << 1) - v[0][c-2];
    if (r == 1) return v[1][c-1] + v[0][c] - v[0][c-1];
    return (v[r-1][c] << 1) - v[r-2][c];
  endfunction

  // Plane values from its parameters and the residuals of the pixels it owns
  function automatic tile_t run_plane(pixel_t anchor, pixel_t dx, pixel_t dy, tile_t errors);
    /* verilator no_inline_task */
    tile_t v;
    v = '0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        v[r][c] = predict(v, r, c, anchor, dx, dy) + errors[r][c];
      end
    end
    return v;
  endfunction

  function automatic tile_t decode(logic [1:0] mode, slot_t bits);
    /* verilator no_inline_task */
    tile_t z;
    tile_t errors;
    tile_t errors_a;
    tile_t errors_b;
    tile_t plane_a;
    tile_t plane_b;
    int    index;
    int    brk [8];

    errors = '0;
    index = 0;
    case (mode)
      MODE_ONE: begin
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            if (stored_one(r, c)) begin
              errors[r][c] = residual(bits[96 + 2*index +: 2]);
              index++;
            end
          end
        end
        z = run_plane(bits[31:0], bits[63:32], bits[95:64], errors);
      end

      MODE_TWO: begin
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            if (stored_two(r, c)) begin
              errors[r][c] = residual(bits[224 + 2*index +: 2]);
              index++;
            end
          end
        end

        // breaks out of range are used as written, clamped to 8
        errors_a = '0;
        errors_b = '0;
        for (int r = 0; r < 8; r++) begin
          brk[r] = int'(bits[192 + 4*r +: 4]);
          if (brk[r] > 8) brk[r] = 8;
          for (int c = 0; c < 8; c++) begin
            if (c < brk[r]) errors_a[r][c] = errors[r][c];
            else errors_b[r][7-c] = errors[r][c];
          end
        end
        plane_a = run_plane(bits[31:0], bits[63:32], bits[95:64], errors_a);
        plane_b = mirror(run_plane(bits[127:96], bits[159:128], bits[191:160], errors_b));
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            z[r][c] = (c < brk[r]) ? plane_a[r][c] : plane_b[r][c];
          end
        end
      end

      default: z = tile_t'(bits);
    endcase
    return z;
  endfunction

  function automatic bit encode_one(tile_t z, output slot_t bits);
    /* verilator no_inline_task */
    int     index;
    pixel_t error;

    bits = '0;
    bits[31:0] = z[0][0];
    bits[63:32] = z[0][1] - z[0][0];
    bits[95:64] = z[1][0] - z[0][0];
    index = 0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (stored_one(r, c)) begin
          error = z[r][c] - predict(z, r, c, bits[31:0], bits[63:32], bits[95:64]);
          if (!fits(error)) return 0;
          bits[96 + 2*index +: 2] = error[1:0];
          index++;
        end
      end
    end
    return 1;
  endfunction

  // Greedy two-plane search: the largest valid break of each row, never
  // revisited. Plane B values are kept in mirrored columns.
  function automatic bit encode_two(tile_t z, output slot_t bits);
    /* verilator no_inline_task */
    tile_t  plane_a;
    tile_t  plane_b;
    tile_t  trial_a;
    tile_t  trial_b;
    pixel_t error_a [8];
    pixel_t error_b [8];
    pixel_t anchor_a, dx_a, dy_a;
    pixel_t anchor_b, dx_b, dy_b;
    int     low, high, chosen, index;
    bit     valid;

    anchor_a = z[0][0];
    dx_a = z[0][1] - z[0][0];
    dy_a = z[1][0] - z[0][0];
    anchor_b = z[0][7];
    dx_b = z[0][6] - z[0][7];
    dy_b = z[1][7] - z[0][7];

    bits = '0;
    bits[31:0] = anchor_a;
    bits[63:32] = dx_a;
    bits[95:64] = dy_a;
    bits[127:96] = anchor_b;
    bits[159:128] = dx_b;
    bits[191:160] = dy_b;

    plane_a = '0;
    plane_b = '0;
    index = 0;
    for (int r = 0; r < 8; r++) begin
      // residual of each pixel in either plane, owning a prefix or a suffix
      trial_a = plane_a;
      trial_b = plane_b;
      for (int c = 0; c < 8; c++) begin
        error_a[c] = z[r][c] - predict(trial_a, r, c, anchor_a, dx_a, dy_a);
        trial_a[r][c] = z[r][c];
      end
      for (int m = 0; m < 8; m++) begin
        error_b[7-m] = z[r][7-m] - predict(trial_b, r, m, anchor_b, dx_b, dy_b);
        trial_b[r][m] = z[r][7-m];
      end

      // largest valid break
      low = (r == 0) ? 2 : (r == 1) ? 1 : 0;
      high = (r == 0) ? 6 : (r == 1) ? 7 : 8;
      chosen = -1;
      for (int b = high; b >= low && chosen < 0; b--) begin
        valid = 1;
        for (int c = 0; c < 8; c++) begin
          if (c < b && !fits(error_a[c])) valid = 0;
          if (c >= b && !fits(error_b[c])) valid = 0;
        end
        if (valid) chosen = b;
      end
      if (chosen < 0) return 0;
      bits[192 + 4*r +: 4] = 4'(chosen);

      // plane values: the depth where owned, the prediction elsewhere
      for (int c = 0; c < 8; c++) begin
        plane_a[r][c] = (c < chosen) ? z[r][c] : predict(plane_a, r, c, anchor_a, dx_a, dy_a);
      end
      for (int m = 0; m < 8; m++) begin
        plane_b[r][m] = (7 - m >= chosen) ? z[r][7-m] : predict(plane_b, r, m, anchor_b, dx_b, dy_b);
      end

      for (int c = 0; c < 8; c++) begin
        if (stored_two(r, c)) begin
          bits[224 + 2*index +: 2] = (c < chosen) ? error_a[c][1:0] : error_b[c][1:0];
          index++;
        end
      end
    end
    return 1;
  endfunction

  function automatic coded_t encode(tile_t z);
    /* verilator no_inline_task */
    coded_t coded;
    slot_t  bits;
    if (encode_one(z, bits)) begin
      coded.mode = MODE_ONE;
      coded.bits = bits;
    end else if (encode_two(z, bits)) begin
      coded.mode = MODE_TWO;
      coded.bits = bits;
    end else begin
      coded.mode = MODE_RAW;
      coded.bits = slot_t'(z);
    end
    return coded;
  endfunction

  function automatic slot_t used_mask(logic [1:0] mode);
    /* verilator no_inline_task */
    slot_t mask;
    mask = '0;
    for (int i = 0; i < 128 * beats_of(mode); i++) mask[i] = 1'b1;
    return mask;
  endfunction

  // ---------------------------------------------------------------------
  // Tile generators

  function automatic pixel_t random_residual(int percent);
    if (!chance(percent)) return 32'd0;
    return chance(50) ? 32'd1 : 32'hFFFF_FFFF;
  endfunction

  function automatic tile_t plane_tile(pixel_t anchor, pixel_t dx, pixel_t dy, int percent);
    /* verilator no_inline_task */
    tile_t errors;
    errors = '0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (stored_one(r, c)) errors[r][c] = random_residual(percent);
      end
    end
    return run_plane(anchor, dx, dy, errors);
  endfunction

  function automatic tile_t random_plane_tile();
    /* verilator no_inline_task */
    return plane_tile($urandom, $urandom_range(65535) - 32768, $urandom_range(65535) - 32768, 40);
  endfunction

  // Two planes with far-apart anchors, so that every break is unique
  function automatic slot_t two_plane_bits(int breaks [8], int percent);
    /* verilator no_inline_task */
    slot_t bits;
    int    index;
    bits = '0;
    bits[31:0] = $urandom_range(32'h3FFF_FFFF);
    bits[63:32] = $urandom_range(4095) - 2048;
    bits[95:64] = $urandom_range(4095) - 2048;
    bits[127:96] = bits[31:0] + 32'h8000_0000 + $urandom_range(32'h00FF_FFFF);
    bits[159:128] = $urandom_range(4095) - 2048;
    bits[191:160] = $urandom_range(4095) - 2048;
    for (int r = 0; r < 8; r++) bits[192 + 4*r +: 4] = 4'(breaks[r]);
    index = 0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (stored_two(r, c)) begin
          bits[224 + 2*index +: 2] = 2'(random_residual(percent));
          index++;
        end
      end
    end
    return bits;
  endfunction

  function automatic tile_t random_two_plane_tile();
    /* verilator no_inline_task */
    int breaks [8];
    breaks[0] = urange(2, 6);
    breaks[1] = urange(1, 7);
    for (int r = 2; r < 8; r++) breaks[r] = urange(0, 8);
    return decode(MODE_TWO, two_plane_bits(breaks, 40));
  endfunction

  function automatic tile_t random_raw_tile();
    /* verilator no_inline_task */
    tile_t t;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        t[r][c] = $urandom;
      end
    end
    return t;
  endfunction

  function automatic tile_t random_tile();
    /* verilator no_inline_task */
    int pick;
    pick = urange(0, 9);
    if (pick < 4) return random_plane_tile();
    if (pick < 8) return random_two_plane_tile();
    return random_raw_tile();
  endfunction

  function automatic string tile_name(int tile);
    return $sformatf("tile 0x%05h (slice %0d, local 0x%05h)", tile, tile & 7, tile >> 3);
  endfunction

  // ---------------------------------------------------------------------
  // Memory image, shared by the eight fabric ports. The stateful parts of
  // the bench are classes with static members, because their methods stay
  // out of line in the simulator, where tasks are copied into every caller.

  class memory_image;

    static logic [31:0]  depth_base = 32'h8123_4500;
    static logic [31:0]  mode_base = 32'h0456_7890;
    static logic [127:0] words [bit [27:0]];

    static function logic [127:0] read(bit [27:0] address);
      if (words.exists(address)) return words[address];
      return '0;
    endfunction

    static function void write(bit [27:0] address, logic [127:0] data, logic [15:0] strobe);
      logic [127:0] word;
      word = read(address);
      for (int b = 0; b < 16; b++) begin
        if (strobe[b]) word[8*b +: 8] = data[8*b +: 8];
      end
      words[address] = word;
    endfunction

    static function bit [27:0] slot_address(int tile, int beat);
      return depth_base[31:4] + 28'(tile) * 16 + 28'(beat);
    endfunction

    static function bit [27:0] mode_address(int tile);
      return mode_base[31:4] + 28'((tile >> 7) * 8 + (tile & 7));
    endfunction

    static function logic [1:0] mode_of(int tile);
      logic [127:0] entry;
      entry = read(mode_address(tile));
      return entry[8 * ((tile >> 3) & 15) +: 2];
    endfunction

    static function slot_t slot_of(int tile);
      slot_t bits;
      for (int beat = 0; beat < 16; beat++) bits[128*beat +: 128] = read(slot_address(tile, beat));
      return bits;
    endfunction

    static function tile_t value_of(int tile);
      return decode(mode_of(tile), slot_of(tile));
    endfunction

    // Places a tile image straight into memory; the upper six bits of the
    // mode byte are free for testing that reads ignore them.
    static function void preload(int tile, logic [7:0] mode_byte, slot_t bits);
      logic [127:0] entry;
      for (int beat = 0; beat < 16; beat++) write(slot_address(tile, beat), bits[128*beat +: 128], 16'hFFFF);
      entry = '0;
      entry[8 * ((tile >> 3) & 15) +: 8] = mode_byte;
      write(mode_address(tile), entry, 16'(1) << ((tile >> 3) & 15));
    endfunction

  endclass

  // ---------------------------------------------------------------------
  // Scoreboard
  //
  // Every tile keeps its value at the last settle point (base) and the list
  // of writes since. A read may return the value of any write that can be
  // the last one before it in a serialization that keeps each port's order
  // per slice. Port q's writes are known to precede a transfer of port p
  // when a later read of port q to that slice had started returning before
  // the transfer was accepted (fence).

  typedef struct {
    bit     port;
    int     seq;
    tile_t  value;
    longint cycle;
    int     fence;
  } write_record_t;

  class scoreboard;

    static tile_t         base [int];
    static write_record_t writes [int][$];
    static longint        write_cycle [int];
    static int            fence [2][8];

    static function void touch(int tile);
      if (!base.exists(tile)) base[tile] = memory_image::value_of(tile);
    endfunction

    static function void record_write(bit port, int seq, int tile, tile_t value);
      write_record_t record;
      touch(tile);
      record.port = port;
      record.seq = seq;
      record.value = value;
      record.cycle = cycle;
      record.fence = fence[!port][tile & 7];
      writes[tile].push_back(record);
      write_cycle[tile] = cycle;
    endfunction

    static function void return_started(bit port, int seq, int tile);
      fence[port][tile & 7] = seq;
    endfunction

    static function void reset_fences();
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 8; s++) fence[p][s] = 0;
      end
    endfunction

    static function bit dirty(int tile);
      return writes.exists(tile) && writes[tile].size() != 0;
    endfunction

    // Values that a read of port p (sequence seq, other port's fence at its
    // acceptance) may return, given its first return beat at return_cycle
    static function void candidates(bit port, int seq, int tile, int fence_other, longint return_cycle,
                                    ref tile_t values [$]);
      int own = -1;
      int definite = -1;
      bit keep_own;
      write_record_t list [$];

      values.delete();
      touch(tile);
      if (writes.exists(tile)) list = writes[tile];

      for (int i = 0; i < list.size(); i++) begin
        if (list[i].port == port && list[i].seq < seq) own = i;
        if (list[i].port != port && list[i].seq < fence_other) definite = i;
      end

      keep_own = own >= 0;
      if (own >= 0 && definite >= 0 && list[own].seq < list[definite].fence) keep_own = 0;
      if (keep_own) values.push_back(list[own].value);

      for (int i = 0; i < list.size(); i++) begin
        if (list[i].port == port) continue;
        if (definite >= 0 && i < definite) continue;
        if (i != definite && list[i].cycle >= return_cycle) continue;
        if (own >= 0 && list[i].seq < list[own].fence) continue;
        values.push_back(list[i].value);
      end

      if (own < 0 && definite < 0) values.push_back(base[tile]);
    endfunction

    static function void check_read(bit port, int seq, int tile, int fence_other, longint return_cycle,
                                    tile_t data);
      tile_t values [$];
      int    row;
      candidates(port, seq, tile, fence_other, return_cycle, values);
      foreach (values[i]) begin
        if (values[i] == data) return;
      end
      row = 0;
      while (row < 7 && data[row] == values[0][row]) row++;
      fail($sformatf("port %0d read of %s matches none of %0d allowed values; row %0d is %h, expected %h",
                     port, tile_name(tile), values.size(), row, data[row], values[0][row]));
    endfunction

    // Last values of a tile once no transfer is in flight
    static function void final_values(int tile, ref tile_t values [$]);
      candidates(0, 32'h7FFF_FFFF, tile, 32'h7FFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, values);
    endfunction

    static function bit ever_had(int tile, tile_t value);
      write_record_t list [$];
      if (base.exists(tile) && base[tile] == value) return 1;
      if (writes.exists(tile)) list = writes[tile];
      foreach (list[i]) begin
        if (list[i].value == value) return 1;
      end
      return 0;
    endfunction

    // A mode update has just reached memory: the slot must hold the
    // canonical encoding of a value that the tile has had
    static function void check_write_back(int tile, logic [1:0] mode, string where);
      tile_t  stored;
      coded_t coded;
      stored = memory_image::value_of(tile);
      coded = encode(stored);
      if (coded.mode != mode) begin
        fail($sformatf("%s: %s written back as mode %b, its value encodes as %b", where, tile_name(tile), mode,
                       coded.mode));
      end else if ((memory_image::slot_of(tile) & used_mask(mode)) != coded.bits) begin
        fail($sformatf("%s: %s written back with bits other than its canonical mode %b encoding", where,
                       tile_name(tile), mode));
      end
      if (!ever_had(tile, stored)) fail($sformatf("%s: %s written back with a value it never had", where, tile_name(tile)));
    endfunction

    // After a flush with nothing in flight: every written tile is in memory
    // in its canonical format, every other tile is unchanged. Tiles whose
    // last write came at or after not_after are left out.
    static function void settle_flushed(longint not_after);
      tile_t  values [$];
      tile_t  stored;
      coded_t coded;
      bit     found;
      foreach (base[tile]) begin
        stored = memory_image::value_of(tile);
        if (!dirty(tile)) begin
          if (stored != base[tile]) fail($sformatf("%s changed in memory without a write", tile_name(tile)));
          continue;
        end
        if (write_cycle[tile] >= not_after) continue;
        final_values(tile, values);
        found = 0;
        foreach (values[i]) begin
          if (values[i] == stored) found = 1;
        end
        if (!found) begin
          fail($sformatf("%s in memory after flush is not its last value (mode %b)", tile_name(tile),
                         memory_image::mode_of(tile)));
          stored = values[0];
        end else begin
          coded = encode(stored);
          if (memory_image::mode_of(tile) != coded.mode) begin
            fail($sformatf("%s flushed as mode %b, expected %b", tile_name(tile), memory_image::mode_of(tile),
                           coded.mode));
          end else if ((memory_image::slot_of(tile) & used_mask(coded.mode)) != coded.bits) begin
            fail($sformatf("%s slot bits differ from the canonical mode %b encoding", tile_name(tile), coded.mode));
          end
        end
        base[tile] = stored;
        writes.delete(tile);
      end
    endfunction

    // After a core reset, a BIST run or an invalidate: dirty tiles are lost
    // and memory becomes the truth. A core reset may cut an eviction short,
    // so only the other two check that memory holds one of the tile's values.
    static function void settle_dropped(bit cut_short);
      tile_t stored;
      foreach (base[tile]) begin
        stored = memory_image::value_of(tile);
        if (!dirty(tile)) begin
          if (stored != base[tile]) fail($sformatf("%s changed in memory without a write", tile_name(tile)));
          continue;
        end
        if (!cut_short && !ever_had(tile, stored)) fail($sformatf("%s in memory is none of its values", tile_name(tile)));
        base[tile] = stored;
        writes.delete(tile);
      end
    endfunction

  endclass

  // ---------------------------------------------------------------------
  // Counter model
  //
  // Reads and writes are counted at the depth-test ports, fills, mode
  // fetches and write-backs at the fabric ports, so every counter can be
  // predicted at a quiet point. A small cache model also predicts the misses
  // while no slice has held more than 32 tiles. The mode cache is modelled
  // exactly, so every mode fetch is checked as it is sent.

  localparam int COUNT_HITS = 0;
  localparam int COUNT_MISSES = 1;
  localparam int COUNT_WRITES = 2;
  localparam int COUNT_ONE = 3;
  localparam int COUNT_TWO = 4;
  localparam int COUNT_RAW = 5;
  localparam int COUNT_MODE_MISSES = 6;
  localparam int COUNT_DECODE_ERRORS = 7;

  class counter_model;

    static int reads [8];
    static int seen [8][8];
    static int model_misses [8];
    static bit resident [int];
    static int resident_count [8];
    static bit exact = 1;
    static int mode_tags [int];

    static function void clear_counters();
      for (int s = 0; s < 8; s++) begin
        reads[s] = 0;
        model_misses[s] = 0;
        for (int k = 0; k < 8; k++) seen[s][k] = 0;
      end
    endfunction

    // at a quiet point with an empty cache; the predicted misses restart
    // from the fills seen, because they may have drifted while not exact
    static function void clear_cache();
      resident.delete();
      mode_tags.delete();
      for (int s = 0; s < 8; s++) begin
        resident_count[s] = 0;
        model_misses[s] = seen[s][COUNT_MISSES];
      end
      exact = 1;
    endfunction

    static function void allocate(int tile);
      if (resident.exists(tile)) return;
      resident[tile] = 1;
      resident_count[tile & 7]++;
      if (resident_count[tile & 7] > 32) exact = 0;
    endfunction

    static function void read(int tile);
      reads[tile & 7]++;
      if (!resident.exists(tile)) model_misses[tile & 7]++;
      allocate(tile);
    endfunction

    static function void write(int tile);
      seen[tile & 7][COUNT_WRITES]++;
      allocate(tile);
    endfunction

    static function void count(int slice, int index);
      seen[slice][index]++;
    endfunction

    // A fetch installs its word, indexed by group[7:0] and tagged with
    // group[12:8]; mode updates only change words in place.
    static function bit mode_cached(int slice, int group);
      int index = slice * 256 + (group & 255);
      return mode_tags.exists(index) && mode_tags[index] == (group >> 8);
    endfunction

    static function void mode_fetched(int slice, int group);
      mode_tags[slice * 256 + (group & 255)] = group >> 8;
    endfunction

    static function int expected(int slice, int index);
      if (index == COUNT_HITS) return reads[slice] - seen[slice][COUNT_MISSES];
      return seen[slice][index];
    endfunction

  endclass

  // ---------------------------------------------------------------------
  // Fabric settings and statistics

  int      credit_count [8] = '{8, 4, 8, 4, 8, 4, 8, 4};
  int      latency_min = 4;
  int      latency_max = 24;
  int      credit_delay_min = 1;
  int      credit_delay_max = 6;

  int      fabric_writes = 0;
  int      mode_updates = 0;
  realtime fabric_write_time = 0.0;
  realtime fabric_first_write_time = 0.0;
  realtime first_update_time [8];
  realtime last_update_time [8];
  longint  fabric_write_cycle = 0;
  longint  update_cycle [int];
  int      evictions_started [8];
  int      evicting_tile [8];
  int      credits_held [8];
  bit      raw_eviction_busy [8];
  bit      fill_busy [8];
  int      open_slots [8];

  // late responses dropped after a fall of link_up
  int      cancelled_beats = 0;

endpackage
