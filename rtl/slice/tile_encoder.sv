// Encoder of a victim tile. A row is registered on input, checked for the
// one-plane form and for the breaks of rows 0 and 1 in its first stage, and
// runs the two-plane row recurrence in its second, which holds the plane values
// of the last two rows. The packer writes each row's fields as they come out
// and queues the finished tile. Row 7 is held back only while two finished
// tiles wait to be taken.
//
// With eight lanes each stage takes a row a cycle. With four, each stage takes
// two cycles a row, the west half (columns 0 to 3) and then the east half, and
// a new row is taken only in a row's second cycle, so a tile takes 16 cycles.
module tile_encoder #(
  parameter int LANES = 8            // pixels a cycle: 8 or 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_valid,
  input  logic [255:0] row_data,
  output logic         row_ready,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [1:0]   result_mode,
  output logic [383:0] result_data
);

  if (LANES != 8 && LANES != 4) begin : g_lanes
    $error("tile_encoder is built for LANES = 8 or 4");
  end

  // input handshake
  logic [2:0] row_count;
  logic [1:0] pending;       // row 7 accepted, result not yet taken
  logic       accept;
  logic       taken;
  logic       in_free;

  assign row_ready = in_free && !(row_count == 3'd7 && pending == 2'd2);
  assign accept    = row_valid && row_ready;
  assign taken     = result_valid && result_ready;

  // row pipeline: input, delay, pack
  logic         in_valid;
  logic [2:0]   in_row;
  logic [255:0] in_depth;
  logic         delay_valid;
  logic [2:0]   delay_row;
  logic [255:0] delay_depth;
  logic [255:0] delay_depth2;
  logic         pack_valid;
  logic [2:0]   pack_row;
  logic         in_half;       // second cycle of the row in a stage
  logic         delay_half;
  logic         row_done;

  // With eight lanes every cycle is a row's last.
  if (LANES == 4) begin : g_halves
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_half    <= 1'b0;
        delay_half <= 1'b0;
      end else begin
        in_half    <= in_valid && !in_half;
        delay_half <= delay_valid && !delay_half;
      end
    end
  end else begin : g_rows
    assign in_half    = 1'b1;
    assign delay_half = 1'b1;
  end

  assign in_free  = !in_valid || in_half;
  assign row_done = in_valid && in_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count   <= '0;
      pending     <= '0;
      in_valid    <= 1'b0;
      delay_valid <= 1'b0;
      pack_valid  <= 1'b0;
    end else begin
      if (accept) begin
        row_count <= row_count + 3'd1;
      end
      if (accept && row_count == 3'd7 && !taken) begin
        pending <= pending + 2'd1;
      end else if (taken && !(accept && row_count == 3'd7)) begin
        pending <= pending - 2'd1;
      end
      in_valid    <= accept || (in_valid && !in_half);
      delay_valid <= row_done || (delay_valid && !delay_half);
      pack_valid  <= delay_valid && delay_half;
    end
  end

  always_ff @(posedge clk) begin
    if (LANES == 8 || in_free) begin
      in_depth <= row_data;
      in_row   <= row_count;
    end
    if (row_done) begin
      delay_depth  <= in_depth;
      delay_depth2 <= delay_depth;
      delay_row    <= in_row;
    end
    pack_row <= delay_row;
  end

  // first stage
  logic [7:1]  lane_fit;
  logic [15:2] lane_codes;
  logic [15:0] one_codes;
  logic        one_fit;
  logic [7:0]  head_mask;
  logic [15:0] head_codes;
  logic        head_fit;
  logic [31:0] slope_a;
  logic [31:0] slope_b;
  logic [31:0] step_y_a;
  logic [31:0] step_y_b;
  logic [3:0]  residual_sum_a;
  logic [3:0]  residual_sum_b;

  enc_one_plane #(
    .LANES          (LANES)
  ) u_one_plane (
    .clk            (clk),
    .half           (in_half),
    .row_index      (in_row),
    .depth          (in_depth),
    .depth_above    (delay_depth),
    .depth_above2   (delay_depth2),
    .lane_fit       (lane_fit),
    .lane_codes     (lane_codes),
    .codes          (one_codes),
    .fit            (one_fit)
  );

  enc_head #(
    .LANES          (LANES)
  ) u_head (
    .clk            (clk),
    .advance        (in_half),
    .load           (row_done && in_row[2:1] == 2'b00),
    .row_index      (in_row),
    .depth          (in_depth),
    .above_first    (delay_depth[31:0]),
    .above_last     (delay_depth[255:224]),
    .lane_fit       (lane_fit),
    .lane_codes     (lane_codes),
    .mask           (head_mask),
    .codes          (head_codes),
    .fit            (head_fit),
    .slope_a        (slope_a),
    .slope_b        (slope_b),
    .step_y_a       (step_y_a),
    .step_y_b       (step_y_b),
    .residual_sum_a (residual_sum_a),
    .residual_sum_b (residual_sum_b)
  );

  // second stage
  logic [15:0] two_codes;
  logic [3:0]  two_break;
  logic        two_fit;

  enc_planes #(
    .LANES          (LANES)
  ) u_planes (
    .clk            (clk),
    .half           (delay_half),
    .load           (delay_valid),
    .row_index      (delay_row),
    .depth          (delay_depth),
    .head_mask      (head_mask),
    .head_codes     (head_codes),
    .head_fit       (head_fit),
    .slope_a        (slope_a),
    .slope_b        (slope_b),
    .step_y_a       (step_y_a),
    .step_y_b       (step_y_b),
    .residual_sum_a (residual_sum_a),
    .residual_sum_b (residual_sum_b),
    .codes          (two_codes),
    .break_column   (two_break),
    .fit            (two_fit)
  );

  // The packer takes dy from the head stage's registers. The next tile's row 1
  // rewrites them at the earliest at the edge that pushes this tile's result.
  tile_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .row_load       (delay_valid && delay_half),
    .row_index      (delay_row),
    .depth_left     (delay_depth[63:0]),
    .depth_right    (delay_depth[255:192]),
    .step_y_a       (step_y_a),
    .step_y_b       (step_y_b),
    .one_codes      (one_codes),
    .one_fit        (one_fit),
    .pack_load      (pack_valid),
    .pack_row       (pack_row),
    .two_codes      (two_codes),
    .two_break      (two_break),
    .two_fit        (two_fit),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_mode    (result_mode),
    .result_data    (result_data)
  );

endmodule
