// Tile decoder: turns a fill from memory into the eight rows of the tile.
// A raw fill is passed through, one row as soon as its second beat arrives.
// A compressed fill is held whole in fill_bits, and each plane and lane has
// one adder, last_row + addend + term, whose three operands are registers
// loaded one pass ahead. Two passes (a + c*dx, then the row 0 correction)
// give row 0, and every later row takes one pass.
module tile_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   mode,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_ready,
  output logic         row_valid,
  output logic [2:0]   row_index,
  output logic [255:0] row_data,
  input  logic         row_ready
);

  localparam int PLANE_A = 0;
  localparam int PLANE_B = 1;

  // Plane B runs from column 7 leftwards: lane c is its column 7 - c.
  function automatic int mirror(input int plane, input int lane);
    return (plane == PLANE_A) ? lane : 7 - lane;
  endfunction

  // We build a + c*dx in two passes, step*dx and then spare*dx, with
  // 7*dx = 8*dx + ~dx + 1.
  function automatic logic [31:0] step_dx(input int column, input logic [31:0] dx);
    case (column)
      1:       return dx;
      2, 3:    return dx << 1;
      4, 5, 6: return dx << 2;
      7:       return dx << 3;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] spare_dx(input int column, input logic [31:0] dx);
    case (column)
      3, 5:    return dx;
      6:       return dx << 1;
      7:       return ~dx;
      default: return 32'd0;
    endcase
  endfunction

  // fill control
  logic         filling;
  logic         fill_raw;
  logic         fill_two;
  logic [4:0]   beat_count;
  logic         set_up;
  logic [3:0]   next_row;
  logic         recur;

  // plane state, indexed [plane][lane]
  logic [31:0]  last_row [2][8];
  logic [31:0]  addend   [2][8];
  logic signed [6:0] term [2][8];
  logic [7:0]   use_a;

  logic         beat_fire;
  logic         first_beat;
  logic         head_beat;
  logic         raw_row;
  logic         have_head;
  logic         setup_go;
  logic         advance_ok;
  logic         advance;
  logic         plane_on [2];

  assign beat_ready = filling && (!fill_raw || !beat_count[0] || !row_valid);
  assign beat_fire  = beat_valid && beat_ready;
  assign first_beat = beat_fire && !fill_raw && beat_count == 5'd0;
  assign head_beat  = beat_fire && !fill_raw && beat_count == (fill_two ? 5'd1 : 5'd0);
  assign raw_row    = beat_fire && fill_raw && beat_count[0];

  assign have_head = !filling || (fill_two ? beat_count >= 5'd2 : beat_count >= 5'd1);
  assign setup_go  = !fill_raw && !set_up && have_head;

  // Rows 1 and up load the term of the following row, so they wait for the
  // whole fill. row_ready enters last because it gates every plane register.
  assign advance_ok = !fill_raw && set_up && !next_row[3] && (next_row == 4'd0 || !filling);
  assign advance    = advance_ok && (!row_valid || row_ready);

  assign plane_on[PLANE_A] = 1'b1;
  assign plane_on[PLANE_B] = fill_two;

  // The fill buffer keeps the beats but for the row 0 and 1 codes of a
  // two-plane fill (bits 243:224), which are taken as they arrive.
  logic [127:0] fill_beat0;
  logic [95:0]  fill_beat1_low;
  logic [11:0]  fill_beat1_high;
  logic [83:0]  fill_beat2;
  logic [339:0] fill_bits;

  assign fill_bits = {fill_beat2, fill_beat1_high, 20'd0, fill_beat1_low, fill_beat0};

  // fields of the compressed forms
  logic [31:0]  slope_x [2];
  logic [31:0]  slope_y [2];
  logic [3:0]   break_col [8];
  logic [1:0]   code [8][8];

  assign slope_x[PLANE_A] = fill_bits[63:32];
  assign slope_y[PLANE_A] = fill_bits[95:64];
  assign slope_x[PLANE_B] = fill_bits[159:128];
  assign slope_y[PLANE_B] = fill_bits[191:160];

  // residual codes of rows 2 to 7
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      break_col[r] = fill_two ? fill_bits[192 + 4 * r +: 4] : 4'd8;
    end
    for (int c = 0; c < 8; c++) begin
      code[0][c] = 2'b00;
      code[1][c] = 2'b00;
    end
    for (int r = 2; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        code[r][c] = fill_two ? fill_bits[244 + 16 * (r - 2) + 2 * c +: 2]
                              : fill_bits[122 + 16 * (r - 2) + 2 * c +: 2];
      end
    end
  end

  // residuals of the following row, split by plane
  logic [2:0]        following;
  logic signed [6:0] part_next [2][8];

  assign following = next_row[2:0] + 3'd1;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic own;
      own = c < break_col[following];
      part_next[PLANE_A][c] = own ? 7'(signed'(code[following][c])) : 7'sd0;
      part_next[PLANE_B][c] = own ? 7'sd0 : 7'(signed'(code[following][c]));
    end
  end

  // We take the codes and breaks of rows 0 and 1 as their beat arrives (beat
  // 0 of one plane, beat 1 of two) and compare the breaks there, which keeps
  // the compare out of the weighted sums below. Exact pixels have no code.
  logic [1:0] head_code0 [2:7];
  logic [1:0] head_code1 [1:7];
  logic       head_own0  [2:7];
  logic       head_own1  [1:7];

  always_ff @(posedge clk) begin
    if (head_beat) begin
      for (int c = 2; c < 8; c++) begin
        if (fill_two) begin
          head_code0[c] <= (c <= 5) ? beat_data[96 + 2 * (c - 2) +: 2] : 2'b00;
          head_own0[c]  <= c < beat_data[67:64];
        end else begin
          head_code0[c] <= beat_data[96 + 2 * (c - 2) +: 2];
          head_own0[c]  <= 1'b1;
        end
      end
      for (int c = 1; c < 8; c++) begin
        if (fill_two) begin
          head_code1[c] <= (c <= 6) ? beat_data[104 + 2 * (c - 1) +: 2] : 2'b00;
          head_own1[c]  <= c < beat_data[71:68];
        end else begin
          head_code1[c] <= beat_data[108 + 2 * (c - 1) +: 2];
          head_own1[c]  <= 1'b1;
        end
      end
    end
  end

  // residuals of rows 0 and 1, split by plane
  logic signed [6:0] head_part [2][2][8];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 8; c++) begin
        head_part[p][0][c] = 7'sd0;
        head_part[p][1][c] = 7'sd0;
      end
    end
    for (int c = 2; c < 8; c++) begin
      head_part[PLANE_A][0][c] = head_own0[c] ? 7'(signed'(head_code0[c])) : 7'sd0;
      head_part[PLANE_B][0][c] = head_own0[c] ? 7'sd0 : 7'(signed'(head_code0[c]));
    end
    for (int c = 1; c < 8; c++) begin
      head_part[PLANE_A][1][c] = head_own1[c] ? 7'(signed'(head_code1[c])) : 7'sd0;
      head_part[PLANE_B][1][c] = head_own1[c] ? 7'sd0 : 7'(signed'(head_code1[c]));
    end
  end

  // correction terms of rows 0 and 1, taken over the plane's own columns
  logic signed [6:0] sum_row0 [2][8];
  logic signed [6:0] sum_row1 [2][8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      sum_row0[PLANE_A][c] = 7'sd0;
      sum_row0[PLANE_B][c] = 7'sd0;
      sum_row1[PLANE_A][c] = 7'sd0;
      sum_row1[PLANE_B][c] = 7'sd0;
      for (int j = 0; j < 8; j++) begin
        if (j <= c) begin
          sum_row0[PLANE_A][c] += 7'(c - j + 1) * head_part[PLANE_A][0][j];
          sum_row1[PLANE_A][c] += head_part[PLANE_A][1][j];
        end
        if (j >= c) begin
          sum_row0[PLANE_B][c] += 7'(j - c + 1) * head_part[PLANE_B][0][j];
          sum_row1[PLANE_B][c] += head_part[PLANE_B][1][j];
        end
      end
    end
  end

  // row adders
  logic [31:0] row_sum [2][8];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 8; c++) begin
        row_sum[p][c] = (recur ? {last_row[p][c][30:0], 1'b0} : last_row[p][c])
                      + addend[p][c] + 32'(term[p][c]);
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling    <= 1'b0;
      fill_raw   <= 1'b1;
      fill_two   <= 1'b0;
      beat_count <= 5'd0;
      set_up     <= 1'b1;
      next_row   <= 4'd8;
      recur      <= 1'b0;
      row_valid  <= 1'b0;
    end else if (start) begin
      filling    <= 1'b1;
      fill_raw   <= mode == 2'b00 || mode == 2'b11;
      fill_two   <= mode == 2'b10;
      beat_count <= 5'd0;
      set_up     <= 1'b0;
      next_row   <= 4'd0;
      recur      <= 1'b0;
      row_valid  <= 1'b0;
    end else begin
      if (beat_fire) begin
        beat_count <= beat_count + 5'd1;
        if (beat_count == (fill_raw ? 5'd15 : fill_two ? 5'd2 : 5'd1)) begin
          filling <= 1'b0;
        end
      end

      if (setup_go) begin
        set_up <= 1'b1;
      end

      if (advance) begin
        next_row <= next_row + 4'd1;
        if (next_row == 4'd1) begin
          recur <= 1'b1;
        end
      end

      if (advance || raw_row) begin
        row_valid <= 1'b1;
      end else if (row_ready) begin
        row_valid <= 1'b0;
      end
    end
  end

  // fill buffer, whose first beat also holds the low half of a raw row
  always_ff @(posedge clk) begin
    if (beat_fire) begin
      if (fill_raw ? !beat_count[0] : beat_count == 5'd0) begin
        fill_beat0 <= beat_data;
      end
      if (!fill_raw && beat_count == 5'd1) begin
        fill_beat1_low  <= beat_data[95:0];
        fill_beat1_high <= beat_data[127:116];
      end
      if (!fill_raw && beat_count == 5'd2) begin
        fill_beat2 <= beat_data[83:0];
      end
    end
  end

  // Operands of the next pass, per plane and lane:
  //   pass     last_row     addend           term
  //   setup    a            step*dx          1 in column 7, else 0
  //   row 0    a + step*dx  spare*dx         row 0 weighted sum
  //   row 1    v[0]         dy               row 1 sum
  //   row r    2*v[r-1]     ~v[r-2]          e[r] + 1
  // Plane B stays idle in a one-plane tile.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 8; c++) begin
        if (plane_on[p]) begin
          if (setup_go || advance) begin
            last_row[p][c] <= row_sum[p][c];
          end else if (first_beat) begin
            last_row[p][c] <= (p == PLANE_A) ? beat_data[31:0] : beat_data[127:96];
          end

          if (setup_go) begin
            addend[p][c] <= spare_dx(mirror(p, c), slope_x[p]);
          end else if (advance) begin
            addend[p][c] <= (next_row == 4'd0) ? slope_y[p] : ~last_row[p][c];
          end else if (first_beat && p == PLANE_A) begin
            addend[p][c] <= step_dx(c, beat_data[63:32]);
          end else if (head_beat && p == PLANE_B) begin
            addend[p][c] <= step_dx(7 - c, beat_data[31:0]);
          end

        end
      end
    end

    if (raw_row) begin
      for (int c = 0; c < 8; c++) begin
        last_row[PLANE_A][c] <= (c < 4) ? fill_beat0[32 * c +: 32] : beat_data[32 * (c - 4) +: 32];
      end
    end
  end

  // Each term register is as wide as its column needs: e + 1 takes 3 bits,
  // and the row 0 sum of column 7 (-42 to 21) takes 7.
  function automatic int term_width(input int column);
    case (column)
      0, 1, 2: return 3;
      3:       return 4;
      4:       return 5;
      5, 6:    return 6;
      default: return 7;
    endcase
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_plane
    for (genvar c = 0; c < 8; c++) begin : g_lane
      localparam int WIDTH = term_width(mirror(p, c));

      logic signed [WIDTH-1:0] stored;

      // set at start, before the mode is known, so in both planes
      always_ff @(posedge clk) begin
        if (start) begin
          stored <= (mirror(p, c) == 7) ? WIDTH'(1) : WIDTH'(0);
        end else if (plane_on[p]) begin
          if (setup_go) begin
            stored <= WIDTH'(sum_row0[p][c]);
          end else if (advance) begin
            stored <= WIDTH'((next_row == 4'd0) ? sum_row1[p][c] : part_next[p][c] + 7'sd1);
          end
        end
      end

      assign term[p][c] = 7'(stored);
    end
  end

  // output row
  always_ff @(posedge clk) begin
    if (start) begin
      use_a <= 8'hff;
    end else if (advance) begin
      for (int c = 0; c < 8; c++) begin
        use_a[c] <= c < break_col[next_row[2:0]];
      end
    end
    if (advance) begin
      row_index <= next_row[2:0];
    end else if (raw_row) begin
      row_index <= beat_count[3:1];
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      row_data[32 * c +: 32] = use_a[c] ? last_row[PLANE_A][c] : last_row[PLANE_B][c];
    end
  end

  // A new fill reuses the row registers, so it may only start once the last
  // row of the previous tile is gone or leaves at this edge. The checks wait
  // for a reset to have acted, since gate simulation starts at random.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && start) begin
      start_when_idle: assert (!filling && (fill_raw || next_row[3]) && (!row_valid || row_ready));
    end
  end
`endif

endmodule
