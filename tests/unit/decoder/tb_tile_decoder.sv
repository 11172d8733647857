// Tile decoder unit testbench, with random beat gaps and row stalls
module tb_tile_decoder;

  localparam int WORDS     = 33;
  localparam int MAX_FILLS = 4096;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [1:0]   mode;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready;
  logic         row_valid;
  logic [2:0]   row_index;
  logic [255:0] row_data;
  logic         row_ready;

  tile_decoder dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  logic [127:0] vectors [WORDS * MAX_FILLS + 1];

  int errors;
  int cycle;

  function automatic int beats_of(input logic [1:0] fill_mode);
    case (fill_mode)
      2'b01:   return 2;
      2'b10:   return 3;
      default: return 16;
    endcase
  endfunction

  function automatic logic [255:0] expected_row(input int fill, input int row);
    int base;
    base = 1 + fill * WORDS + 17 + 2 * row;
    return {vectors[base + 1], vectors[base]};
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  initial begin
    string path;
    int fills;
    int stall_pct;
    int gap_pct;
    int seed;

    // sender
    int send_fill;
    int send_beat;
    int send_total;
    int start_wait;
    logic sending;

    // receiver
    int recv_fill;
    int recv_row;
    int head_cycle;
    int last_beat_cycle;
    int fire_cycle [16];
    int row_fire_cycle;
    int rows_seen;
    logic hold_pending;
    logic beat_taken;
    logic [2:0]   hold_index;
    logic [255:0] hold_data;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(path, vectors);
    fills = int'(vectors[0]);
    if (fills <= 0 || fills > MAX_FILLS) begin
      $fatal(1, "bad vector file %s (%0d fills)", path, fills);
    end

    rst_n      = 1'b0;
    start      = 1'b0;
    mode       = 2'b00;
    beat_valid = 1'b0;
    beat_data  = '0;
    row_ready  = 1'b0;
    errors     = 0;
    cycle      = 0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    send_fill       = 0;
    send_beat       = 0;
    send_total      = 0;
    sending         = 1'b0;
    start_wait      = 0;
    recv_fill       = -1;
    recv_row        = 0;
    head_cycle      = 0;
    last_beat_cycle = 0;
    row_fire_cycle  = 0;
    rows_seen       = 0;
    hold_pending    = 1'b0;
    beat_taken      = 1'b0;

    while (recv_fill < fills - 1 || recv_row < 8) begin
      logic tile_done;
      logic row_fire;
      logic beat_fire;
      int   phase;

      @(posedge clk);
      #1;
      cycle++;
      if (cycle > 200 * fills + 1000) begin
        $fatal(1, "time-out: fill %0d row %0d", recv_fill, recv_row);
      end

      // fills 0 to 39 run without stalls or gaps
      phase     = (send_fill < 40) ? 0 : (send_fill < fills / 2) ? 1 : 2;
      stall_pct = (phase == 0) ? 0 : (phase == 1) ? 30 : 70;
      gap_pct   = (phase == 0) ? 0 : (phase == 1) ? 30 : 50;

      row_ready = ($urandom % 100) >= stall_pct;
      start     = 1'b0;
      if (beat_taken) begin
        beat_valid = 1'b0;
      end

      // a held row keeps its index and data
      if (hold_pending) begin
        if (!row_valid || row_index !== hold_index || row_data !== hold_data) begin
          fail("row changed while stalled");
        end
      end

      // the next fill may start as the last row of the previous one leaves
      tile_done = recv_fill < 0 || (recv_row == 8)
               || (recv_row == 7 && row_valid && row_ready);
      if (!sending && send_fill < fills && tile_done) begin
        if (start_wait > 0) begin
          start_wait--;
        end else begin
          start      = 1'b1;
          mode       = vectors[1 + send_fill * WORDS][1:0];
          send_total = beats_of(mode);
          send_beat  = 0;
          sending    = 1'b1;
        end
      end

      if (sending && !start && !beat_valid && ($urandom % 100) >= gap_pct) begin
        beat_valid = 1'b1;
        beat_data  = vectors[1 + send_fill * WORDS + 1 + send_beat];
      end

      #1;
      beat_fire  = beat_valid && beat_ready;
      row_fire   = row_valid && row_ready;
      beat_taken = beat_fire;

      if ($isunknown({beat_ready, row_valid})) begin
        fail("unknown handshake output");
      end
      if (!sending && beat_ready) begin
        fail("beat_ready without a fill in progress");
      end
      if (start && beat_ready) begin
        fail("beat_ready in the start cycle");
      end

      // row checks
      if (row_valid && (recv_fill < 0 || recv_row == 8)) begin
        fail("row_valid without a tile");
      end
      if (row_valid && recv_fill >= 0 && recv_row < 8) begin
        logic [1:0] recv_mode;
        recv_mode = vectors[1 + recv_fill * WORDS][1:0];

        if (recv_row == 0 && !hold_pending) begin
          if (recv_mode == 2'b01 || recv_mode == 2'b10) begin
            if (cycle > head_cycle + 3) begin
              fail($sformatf("row 0 of fill %0d came %0d cycles after its head beat", recv_fill,
                             cycle - head_cycle));
            end
          end
        end
        if (!hold_pending) begin
          if (recv_mode == 2'b00 || recv_mode == 2'b11) begin
            if (cycle != fire_cycle[2 * recv_row + 1] + 1) begin
              fail($sformatf("raw row %0d late", recv_row));
            end
          end
        end

        if (row_index !== 3'(recv_row)) begin
          fail($sformatf("fill %0d: row_index %0d, expected %0d", recv_fill, row_index, recv_row));
        end else if (row_data !== expected_row(recv_fill, recv_row)) begin
          fail($sformatf("fill %0d mode %0d row %0d: got %h expected %h", recv_fill, recv_mode,
                         recv_row, row_data, expected_row(recv_fill, recv_row)));
        end
      end

      // a compressed tile comes out one row a cycle once the fill is in
      if (!row_valid && recv_fill >= 0 && recv_row > 0 && recv_row < 8) begin
        logic [1:0] recv_mode;
        recv_mode = vectors[1 + recv_fill * WORDS][1:0];
        if ((recv_mode == 2'b01 || recv_mode == 2'b10) && row_fire_cycle == cycle - 1
            && last_beat_cycle < cycle - 1) begin
          fail($sformatf("fill %0d: gap before row %0d", recv_fill, recv_row));
        end
      end

      hold_pending = row_valid && !row_ready;
      hold_index   = row_index;
      hold_data    = row_data;

      if (row_fire && recv_fill >= 0 && recv_row < 8) begin
        recv_row++;
        rows_seen++;
        row_fire_cycle = cycle;
      end

      if (start) begin
        recv_fill++;
        recv_row        = 0;
        last_beat_cycle = cycle + 100000;
      end

      if (beat_fire) begin
        fire_cycle[send_beat] = cycle;
        if ((mode == 2'b01 && send_beat == 0) || (mode == 2'b10 && send_beat == 1)) begin
          head_cycle = cycle;
        end
        send_beat++;
        if (send_beat == send_total) begin
          last_beat_cycle = cycle;
          sending         = 1'b0;
          send_fill++;
          start_wait      = ($urandom % 4 == 0) ? $urandom % 5 : 0;
        end
      end
    end

    @(posedge clk);
    #2;
    if (row_valid) begin
      fail("row_valid after the last tile");
    end

    if (errors != 0) begin
      $fatal(1, "tile_decoder unit bench: %0d errors", errors);
    end
    $display("tile_decoder unit bench: %0d fills, %0d rows, 0 errors: PASS", fills, rows_seen);
    $finish;
  end

endmodule
