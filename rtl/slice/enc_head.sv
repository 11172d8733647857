// Break search of rows 0 and 1 for the two-plane form, a stage ahead of the
// plane values. Most residuals are the one-plane residuals of the same row (in
// row 0 plane B's residual at column c is the second difference at c+2), and
// one more checker per column covers a plane that continues row 0 with its
// slope. The slopes, dy and row 1's residual sums are held for later stages.
// With four lanes the search runs in the row's second cycle, once the east
// half's residuals are in, with the west half's held by the one-plane lanes.
module enc_head #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         advance,       // the row's last cycle
  input  logic         load,          // row 0 or 1 in the input register
  input  logic [2:0]   row_index,
  input  logic [255:0] depth,
  input  logic [31:0]  above_first,   // z[0][0] while row 1 is loaded
  input  logic [31:0]  above_last,    // z[0][7]
  input  logic [7:1]   lane_fit,      // one-plane residuals of the same row
  input  logic [15:2]  lane_codes,
  output logic [7:0]   mask,          // column c belongs to plane A
  output logic [15:0]  codes,         // column c in [2c+1:2c]
  output logic         fit,
  output logic [31:0]  slope_a,       // z[0][b-1] - z[0][b-2]
  output logic [31:0]  slope_b,       // z[0][b+1] - z[0][b]
  output logic [31:0]  step_y_a,      // z[1][0] - z[0][0]
  output logic [31:0]  step_y_b,      // z[1][7] - z[0][7]
  output logic [3:0]   residual_sum_a,  // residuals of plane A in row 1
  output logic [3:0]   residual_sum_b
);

  logic [7:0][31:0] z;
  logic [7:1][1:0]  one_code;

  assign z        = depth;
  assign one_code = lane_codes;

  logic row0;

  assign row0 = row_index == 3'd0;

  // residuals of columns 1 to 6 in either plane
  logic [7:0]      fit_a;
  logic [7:0]      fit_b;
  logic [7:0][1:0] code_a;
  logic [7:0][1:0] code_b;

  assign fit_a[0]  = 1'b1;
  assign fit_a[7]  = 1'b1;
  assign fit_b[0]  = 1'b1;
  assign fit_b[7]  = 1'b1;
  assign code_a[0] = 2'b00;
  assign code_a[7] = 2'b00;
  assign code_b[0] = 2'b00;
  assign code_b[7] = 2'b00;

  for (genvar c = 1; c < 7; c++) begin : g_column
    logic       slope_fit;
    logic [1:0] slope_code;
    logic [1:0] minus_code;

    // row 1 where row 0 is in the other plane: plane A z[c] - z[c-1] - slope_a,
    // plane B z[c] - z[c+1] + slope_b
    enc_fit #(.OPERANDS(3), .BIAS(2'd1)) u_fit (
      .operands ({mask[c] ? slope_b : ~slope_a, mask[c] ? ~z[c+1] : ~z[c-1], z[c]}),
      .carry_in (!mask[c]),
      .fit      (slope_fit),
      .code     (slope_code)
    );

    // plane B's residual in row 1 is the negated one-plane residual of column c+1
    assign minus_code = {one_code[c+1][1] ^ one_code[c+1][0], one_code[c+1][0]};

    if (c >= 2 && c <= 5) begin : g_both_rows
      assign fit_a[c]  = (row0 | mask[c]) ? lane_fit[c] : slope_fit;
      assign fit_b[c]  = row0 ? lane_fit[c+2] : mask[c] ? slope_fit : lane_fit[c+1];
      assign code_a[c] = (row0 | mask[c]) ? one_code[c] : slope_code;
      assign code_b[c] = row0 ? one_code[c+2] : mask[c] ? slope_code : minus_code;
    end else begin : g_row1_only
      assign fit_a[c]  = row0 | (mask[c] ? lane_fit[c] : slope_fit);
      assign fit_b[c]  = row0 | (mask[c] ? slope_fit : lane_fit[c+1]);
      assign code_a[c] = mask[c] ? one_code[c] : slope_code;
      assign code_b[c] = mask[c] ? slope_code : minus_code;
    end
  end

  // largest valid break; row 0 takes 2 to 6, row 1 takes 1 to 7
  logic [8:0] valid;
  logic [7:0] next_mask;

  always_comb begin
    for (int b = 0; b <= 8; b++) begin
      valid[b] = (row0 ? (b >= 2 && b <= 6) : (b >= 1 && b <= 7))
               & ((fit_a | ~(8'hFF >> (8 - b))) == 8'hFF)
               & ((fit_b | (8'hFF >> (8 - b))) == 8'hFF);
    end
    for (int c = 0; c < 8; c++) begin
      next_mask[c] = |(valid >> (c + 1));
    end
  end

  // slopes that continue row 0 beyond its break
  logic [7:0][31:0] step;
  logic [31:0]      next_slope_a;
  logic [31:0]      next_slope_b;

  always_comb begin
    step[0]      = '0;
    next_slope_a = '0;
    next_slope_b = '0;
    for (int c = 1; c < 8; c++) begin
      step[c] = z[c] - z[c-1];
    end
    for (int b = 2; b <= 6; b++) begin
      if (next_mask[b-1] && !next_mask[b]) begin
        next_slope_a = next_slope_a | step[b-1];
        next_slope_b = next_slope_b | step[b+1];
      end
    end
  end

  // residual sums of row 1 below and from each break
  logic [6:0][3:0] prefix_a;
  logic [7:1][3:0] suffix_b;
  logic [3:0]      next_sum_a;
  logic [3:0]      next_sum_b;

  assign prefix_a[0] = '0;
  assign suffix_b[7] = '0;

  for (genvar c = 1; c < 7; c++) begin : g_sum
    assign prefix_a[c] = prefix_a[c-1] + {{2{code_a[c][1]}}, code_a[c]};
    assign suffix_b[c] = suffix_b[c+1] + {{2{code_b[c][1]}}, code_b[c]};
  end

  always_comb begin
    next_sum_a = '0;
    next_sum_b = '0;
    for (int b = 1; b <= 7; b++) begin
      if (next_mask[b-1] && !next_mask[b]) begin
        next_sum_a = next_sum_a | prefix_a[b-1];
        next_sum_b = next_sum_b | suffix_b[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mask <= next_mask;
    end
    if (load && row0) begin
      slope_a <= next_slope_a;
      slope_b <= next_slope_b;
    end
    if (load && !row0) begin
      step_y_a <= z[0] - above_first;
      step_y_b <= z[7] - above_last;
    end
    if (LANES == 8 || advance) begin
      residual_sum_a <= next_sum_a;
      residual_sum_b <= next_sum_b;
      for (int c = 0; c < 8; c++) begin
        codes[2*c +: 2] <= next_mask[c] ? code_a[c] : code_b[c];
      end
      fit <= |valid;
    end
  end

endmodule
