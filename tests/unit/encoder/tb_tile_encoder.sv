// Unit testbench of the tile encoder: results bit for bit, handshakes and rate
module tb_tile_encoder #(
  parameter int LANES = 8
);

  localparam int WORDS       = 10;
  localparam int MAX_TILES   = 8192;
  localparam int ROW_CYCLES  = 8 / LANES;
  localparam int TILE_CYCLES = 8 * ROW_CYCLES;

  logic         clk;
  logic         rst_n;
  logic         row_valid;
  logic [255:0] row_data;
  logic         row_ready;
  logic         result_valid;
  logic         result_ready;
  logic [1:0]   result_mode;
  logic [383:0] result_data;

  tile_encoder #(.LANES(LANES)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  logic [383:0] vectors [WORDS * MAX_TILES + 1];

  int tiles;
  int errors;
  int checked;

  function automatic logic [1:0] expected_mode(input int tile);
    return vectors[1 + tile * WORDS][1:0];
  endfunction

  function automatic logic [255:0] tile_row(input int tile, input int row);
    return vectors[1 + tile * WORDS + 1 + row][255:0];
  endfunction

  function automatic logic [383:0] expected_data(input int tile);
    return vectors[1 + tile * WORDS + 9];
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // One pass over all tiles. producer: 0 back to back, 1 random gaps.
  // consumer: 0 always ready, 1 random stalls, 2 one cycle in a tile's
  // cycles, 3 at most one result in a tile's cycles.
  //
  // With fewer than eight lanes a row takes ROW_CYCLES cycles, so row_ready
  // is low for the ROW_CYCLES - 1 cycles after each accept. Those cycles are
  // counted apart from the stalls that backed-up results cause.
  task automatic run_phase(input string name, input int producer, input int consumer,
                           input int gap_pct, input int stall_pct);
    int  send_tile;
    int  send_row;
    int  check_tile;
    int  pending;
    int  cycle;
    int  stalls;
    int  paced;
    int  since_accept;
    int  first_accept;
    int  last_accept;
    int  phase;
    int  since_take;
    bit  holding;
    bit  waiting;
    logic [1:0]   held_mode;
    logic [383:0] held_data;
    bit  accept;
    bit  take;

    send_tile    = 0;
    send_row     = 0;
    check_tile   = 0;
    pending      = 0;
    cycle        = 0;
    stalls       = 0;
    paced        = 0;
    since_accept = ROW_CYCLES;
    first_accept = -1;
    last_accept  = -1;
    phase        = $urandom_range(TILE_CYCLES - 1);
    since_take   = TILE_CYCLES;
    holding      = 1'b0;
    waiting      = 1'b0;
    held_mode    = '0;
    held_data    = '0;

    // reset
    @(negedge clk);
    rst_n        = 1'b0;
    row_valid    = 1'b0;
    result_ready = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (check_tile < tiles && cycle < 5 * TILE_CYCLES * tiles + 100) begin
      @(negedge clk);
      cycle++;

      // drive the next row, holding it until it is taken
      if (send_tile < tiles && (holding || producer == 0 || $urandom_range(99) >= gap_pct)) begin
        row_valid = 1'b1;
        row_data  = tile_row(send_tile, send_row);
      end else begin
        row_valid = 1'b0;
        row_data  = {8{32'hDEAD_BEEF}};
      end
      case (consumer)
        0:       result_ready = 1'b1;
        1:       result_ready = $urandom_range(99) >= stall_pct;
        2:       result_ready = cycle % TILE_CYCLES == phase;
        default: result_ready = since_take >= TILE_CYCLES;
      endcase
      #1;

      // handshake rules
      if (row_ready !== !(since_accept < ROW_CYCLES || (send_row == 7 && pending == 2))) begin
        fail($sformatf("%s: row_ready %b with row %0d, %0d results pending, %0d cycles after an accept",
                       name, row_ready, send_row, pending, since_accept));
      end
      if (waiting && (result_valid !== 1'b1 || result_mode !== held_mode
                      || result_data !== held_data)) begin
        fail($sformatf("%s: result changed before it was taken", name));
      end

      accept = row_valid && row_ready;
      take   = result_valid === 1'b1 && result_ready;

      // result check
      since_take++;
      if (take) begin
        since_take = 1;
        if (check_tile >= send_tile) begin
          fail($sformatf("%s: result %0d before its rows", name, check_tile));
        end else if (result_mode !== expected_mode(check_tile)) begin
          fail($sformatf("%s: tile %0d mode %b, expected %b", name, check_tile,
                         result_mode, expected_mode(check_tile)));
        end else if (result_mode != 2'b00 && result_data !== expected_data(check_tile)) begin
          fail($sformatf("%s: tile %0d data\n  got      %h\n  expected %h", name, check_tile,
                         result_data, expected_data(check_tile)));
        end
        check_tile++;
        checked++;
        pending--;
      end
      waiting   = result_valid === 1'b1 && !result_ready;
      held_mode = result_mode;
      held_data = result_data;

      // row bookkeeping
      if (row_valid && !row_ready) begin
        if (since_accept < ROW_CYCLES) begin
          paced++;
        end else begin
          stalls++;
        end
      end
      holding = row_valid && !row_ready;
      since_accept++;
      if (accept) begin
        since_accept = 1;
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        if (send_row == 7) begin
          pending++;
          send_row = 0;
          send_tile++;
        end else begin
          send_row++;
        end
      end
    end

    if (check_tile != tiles) begin
      fail($sformatf("%s: %0d of %0d results after %0d cycles", name, check_tile, tiles, cycle));
    end

    // rate: back to back input must never stall unless results back up
    if (producer == 0 && consumer != 1) begin
      if (stalls != 0) begin
        fail($sformatf("%s: %0d stalled rows", name, stalls));
      end
      if (last_accept - first_accept != ROW_CYCLES * (8 * tiles - 1)) begin
        fail($sformatf("%s: %0d rows accepted over %0d cycles, expected %0d", name, 8 * tiles,
                       last_accept - first_accept + 1, ROW_CYCLES * (8 * tiles - 1) + 1));
      end
    end
    $display("%s: %0d tiles, %0d rows stalled, %0d paced, %0d cycles", name, check_tile, stalls, paced, cycle);
  endtask

  initial begin
    string path;
    int seed;

    rst_n        = 1'b0;
    row_valid    = 1'b0;
    row_data     = '0;
    result_ready = 1'b0;
    errors       = 0;
    checked      = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    vectors[0] = '0;
    $readmemh(path, vectors);
    tiles = int'(vectors[0]);
    if (tiles <= 0 || tiles > MAX_TILES) begin
      $fatal(1, "bad tile count %0d in %s", tiles, path);
    end

    $display("%0d lanes, %0d cycles a tile", LANES, TILE_CYCLES);
    run_phase("back to back", 0, 0, 0, 0);
    run_phase($sformatf("one result in %0d cycles", TILE_CYCLES), 0, 2, 0, 0);
    run_phase("slow consumer", 0, 3, 0, 0);
    run_phase("backpressure", 0, 1, 0, 85);
    run_phase("gaps and stalls", 1, 1, 40, 50);

    $display("%0d results checked, %0d errors: %s", checked, errors, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
