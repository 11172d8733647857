// Plane values of the two-plane form, one row a cycle. Rows 2 to 7 run the row
// recurrence in one cycle: both planes' residuals, the largest valid break, and
// each plane's value (the depth where it owns the pixel, its prediction
// elsewhere). Rows 0 and 1 take their break from the head stage and use the
// same adders: row 0 extends each plane's line by its slope, and row 1 adds dy
// and the plane's residual sum to row 0.
//
// With four lanes the west half is checked and predicted in the row's first
// cycle. Its fits and codes are held, and its predictions go straight into the
// last row's value registers, whose old values move on to the row before. The
// break is chosen in the second cycle, with the east half, and the west values
// then take the pixels that their plane owns.
module enc_planes #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         half,          // east half, four lanes only
  input  logic         load,          // row in the delay register
  input  logic [2:0]   row_index,
  input  logic [255:0] depth,
  input  logic [7:0]   head_mask,     // break of row 0 or 1
  input  logic [15:0]  head_codes,
  input  logic         head_fit,
  input  logic [31:0]  slope_a,
  input  logic [31:0]  slope_b,
  input  logic [31:0]  step_y_a,
  input  logic [31:0]  step_y_b,
  input  logic [3:0]   residual_sum_a,  // residuals of row 1 in each plane
  input  logic [3:0]   residual_sum_b,
  output logic [15:0]  codes,         // column c in [2c+1:2c]
  output logic [3:0]   break_column,
  output logic         fit
);

  logic [7:0][31:0] z;

  assign z = depth;

  logic row0;
  logic row1;
  logic below;

  assign row0  = row_index == 3'd0;
  assign row1  = row_index == 3'd1;
  assign below = !row0 && !row1;

  // plane values of the last two rows
  logic [7:0][31:0] value_a1;
  logic [7:0][31:0] value_a2;
  logic [7:0][31:0] value_b1;
  logic [7:0][31:0] value_b2;

  // the columns that the lanes take this cycle
  localparam int SUMS = (LANES == 8) ? 8 : 4;

  logic [SUMS-1:0][31:0] lane_depth;
  logic [SUMS-1:0][31:0] lane_a1;
  logic [SUMS-1:0][31:0] lane_a2;
  logic [SUMS-1:0][31:0] lane_b1;
  logic [SUMS-1:0][31:0] lane_b2;

  if (LANES == 8) begin : g_columns
    assign lane_depth = z;
    assign lane_a1    = value_a1;
    assign lane_a2    = value_a2;
    assign lane_b1    = value_b1;
    assign lane_b2    = value_b2;
  end else begin : g_halves
    assign lane_depth = half ? z[7:4]        : z[3:0];
    assign lane_a1    = half ? value_a1[7:4] : value_a1[3:0];
    assign lane_a2    = half ? value_a2[7:4] : value_a2[3:0];
    assign lane_b1    = half ? value_b1[7:4] : value_b1[3:0];
    assign lane_b2    = half ? value_b2[7:4] : value_b2[3:0];
  end

  // row recurrence: residual checks
  logic [7:0]            fit_a;
  logic [7:0]            fit_b;
  logic [7:0][1:0]       code_a;
  logic [7:0][1:0]       code_b;
  logic [SUMS-1:0]       lane_fit_a;
  logic [SUMS-1:0]       lane_fit_b;
  logic [SUMS-1:0][1:0]  lane_code_a;
  logic [SUMS-1:0][1:0]  lane_code_b;

  for (genvar c = 0; c < SUMS; c++) begin : g_check
    enc_fit #(.OPERANDS(3), .BIAS(2'd1)) u_fit_a (
      .operands ({{~lane_a1[c][30:0], 1'b1}, lane_a2[c], lane_depth[c]}),
      .carry_in (1'b0),
      .fit      (lane_fit_a[c]),
      .code     (lane_code_a[c])
    );

    enc_fit #(.OPERANDS(3), .BIAS(2'd1)) u_fit_b (
      .operands ({{~lane_b1[c][30:0], 1'b1}, lane_b2[c], lane_depth[c]}),
      .carry_in (1'b0),
      .fit      (lane_fit_b[c]),
      .code     (lane_code_b[c])
    );
  end

  if (LANES == 8) begin : g_row_checks
    assign fit_a  = lane_fit_a;
    assign fit_b  = lane_fit_b;
    assign code_a = lane_code_a;
    assign code_b = lane_code_b;
  end else begin : g_half_checks
    logic [3:0]      west_fit_a;
    logic [3:0]      west_fit_b;
    logic [3:0][1:0] west_code_a;
    logic [3:0][1:0] west_code_b;

    always_ff @(posedge clk) begin
      if (!half) begin
        west_fit_a  <= lane_fit_a;
        west_fit_b  <= lane_fit_b;
        west_code_a <= lane_code_a;
        west_code_b <= lane_code_b;
      end
    end

    assign fit_a  = {lane_fit_a, west_fit_a};
    assign fit_b  = {lane_fit_b, west_fit_b};
    assign code_a = {lane_code_a, west_code_a};
    assign code_b = {lane_code_b, west_code_b};
  end

  // largest valid break, 0 to 8
  logic [8:0] valid;
  logic [7:0] loop_mask;

  always_comb begin
    for (int b = 0; b <= 8; b++) begin
      valid[b] = ((fit_a | ~(8'hFF >> (8 - b))) == 8'hFF)
               & ((fit_b | (8'hFF >> (8 - b))) == 8'hFF);
    end
    for (int c = 0; c < 8; c++) begin
      loop_mask[c] = |(valid >> (c + 1));
    end
  end

  logic [7:0] owner_a;

  assign owner_a = below ? loop_mask : head_mask;

  // break columns of rows 0 and 1
  logic [7:0] head_break;

  always_comb begin
    head_break = '0;
    for (int b = 1; b < 8; b++) begin
      head_break[b] = head_mask[b-1] & !head_mask[b];
    end
  end

  // the mask extended as a thermometer on both sides, for the slope multiples
  localparam int PAD = 6;

  logic [8+2*PAD-1:0] mask_pad;
  logic [8+2*PAD-1:0] break_pad;

  assign mask_pad  = {{PAD{1'b0}}, head_mask, {PAD{1'b1}}};
  assign break_pad = {{PAD{1'b0}}, head_break, {PAD{1'b0}}};

  // row 0: last pixel of each plane
  logic [31:0] pick_a;      // z[b-1]
  logic [31:0] pick_b;      // z[b]

  always_comb begin
    pick_a = '0;
    pick_b = '0;
    for (int b = 2; b <= 6; b++) begin
      if (head_break[b]) begin
        pick_a = pick_a | z[b-1];
        pick_b = pick_b | z[b];
      end
    end
  end

  // adder operand shared by all columns of a plane
  logic [31:0] common_a;
  logic [31:0] common_b;

  assign common_a = row0 ? pick_a : row1 ? {{28{residual_sum_a[3]}}, residual_sum_a} : '0;
  assign common_b = row0 ? pick_b : row1 ? {{28{residual_sum_b[3]}}, residual_sum_b} : '0;

  logic [SUMS-1:0][31:0] sum_a;
  logic [SUMS-1:0][31:0] sum_b;

  // A lane's flags follow its column, l or l + 4.
  for (genvar l = 0; l < SUMS; l++) begin : g_value
    localparam int WEST = l;
    localparam int EAST = (LANES == 8) ? l : l + 4;

    // row 0 beyond the break: the last pixel plus k slopes, k up to 6
    logic [31:0] multiple_a1;
    logic [31:0] multiple_a2;
    logic [31:0] multiple_b1;
    logic [31:0] multiple_b2;
    logic        k_a_ge2;
    logic        k_a_ge4;
    logic        k_a_odd;
    logic        k_a_6;
    logic        k_b_ge2;
    logic        k_b_ge4;
    logic        k_b_odd;
    logic        k_b_6;

    logic east;

    assign east = (LANES == 4) && half;

    // plane A: k = c - b + 1
    assign k_a_ge2 = east ? !mask_pad[EAST - 1 + PAD] : !mask_pad[WEST - 1 + PAD];
    assign k_a_ge4 = east ? !mask_pad[EAST - 3 + PAD] : !mask_pad[WEST - 3 + PAD];
    assign k_a_odd = east ? break_pad[EAST - 2 + PAD] | break_pad[EAST - 4 + PAD]
                          : break_pad[WEST - 2 + PAD] | break_pad[WEST - 4 + PAD];
    assign k_a_6   = east ? break_pad[EAST - 5 + PAD] : break_pad[WEST - 5 + PAD];

    // plane B: k = b - c
    assign k_b_ge2 = east ? mask_pad[EAST + 1 + PAD] : mask_pad[WEST + 1 + PAD];
    assign k_b_ge4 = east ? mask_pad[EAST + 3 + PAD] : mask_pad[WEST + 3 + PAD];
    assign k_b_odd = east ? break_pad[EAST + 3 + PAD] | break_pad[EAST + 5 + PAD]
                          : break_pad[WEST + 3 + PAD] | break_pad[WEST + 5 + PAD];
    assign k_b_6   = east ? break_pad[EAST + 6 + PAD] : break_pad[WEST + 6 + PAD];

    assign multiple_a1 = k_a_ge4 ? {slope_a[29:0], 2'b00}
                       : k_a_ge2 ? {slope_a[30:0], 1'b0}
                       :           slope_a;
    assign multiple_a2 = k_a_odd ? slope_a
                       : k_a_6   ? {slope_a[30:0], 1'b0}
                       :           '0;
    assign multiple_b1 = k_b_ge4 ? {slope_b[29:0], 2'b00}
                       : k_b_ge2 ? {slope_b[30:0], 1'b0}
                       :           slope_b;
    assign multiple_b2 = k_b_odd ? slope_b
                       : k_b_6   ? {slope_b[30:0], 1'b0}
                       :           '0;

    // rows 2 to 7: 2 v[r-1] - v[r-2]; row 0: z[b-1] + k slope_a and
    // z[b] - k slope_b; row 1: v[0] + dy + residual sum
    logic [31:0] operand_a1;
    logic [31:0] operand_a2;
    logic [31:0] operand_b1;
    logic [31:0] operand_b2;

    assign operand_a1 = row0 ? multiple_a1  : row1 ? lane_a1[l] : {lane_a1[l][30:0], 1'b0};
    assign operand_a2 = row0 ? multiple_a2  : row1 ? step_y_a   : ~lane_a2[l];
    assign operand_b1 = row0 ? ~multiple_b1 : row1 ? lane_b1[l] : {lane_b1[l][30:0], 1'b0};
    assign operand_b2 = row0 ? ~multiple_b2 : row1 ? step_y_b   : ~lane_b2[l];

    assign sum_a[l] = operand_a1 + operand_a2 + common_a + {31'd0, below};
    assign sum_b[l] = operand_b1 + operand_b2 + common_b + {30'd0, row0, below};
  end

  if (LANES == 8) begin : g_row_values
    always_ff @(posedge clk) begin
      if (load) begin
        for (int c = 0; c < 8; c++) begin
          value_a1[c] <= owner_a[c] ? z[c] : sum_a[c];
          value_b1[c] <= owner_a[c] ? sum_b[c] : z[c];
        end
        value_a2 <= value_a1;
        value_b2 <= value_b1;
      end
    end
  end else begin : g_half_values
    // The west predictions wait in the last row's registers for the break.
    always_ff @(posedge clk) begin
      if (load && !half) begin
        value_a1[3:0] <= sum_a;
        value_b1[3:0] <= sum_b;
        value_a2[3:0] <= value_a1[3:0];
        value_b2[3:0] <= value_b1[3:0];
      end
      if (load && half) begin
        for (int c = 0; c < 4; c++) begin
          value_a1[c]   <= owner_a[c] ? z[c] : value_a1[c];
          value_b1[c]   <= owner_a[c] ? value_b1[c] : z[c];
          value_a1[c+4] <= owner_a[c+4] ? z[c+4] : sum_a[c];
          value_b1[c+4] <= owner_a[c+4] ? sum_b[c] : z[c+4];
        end
        value_a2[7:4] <= value_a1[7:4];
        value_b2[7:4] <= value_b1[7:4];
      end
    end
  end

  // fields for the packer
  logic [15:0] loop_codes;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      loop_codes[2*c +: 2] = loop_mask[c] ? code_a[c] : code_b[c];
    end
  end

  always_ff @(posedge clk) begin
    if (LANES == 8 || half) begin
      codes        <= below ? loop_codes : head_codes;
      fit          <= below ? |valid : head_fit;
      break_column <= {owner_a[7],
                       owner_a[3] & !owner_a[7],
                       (owner_a[1] & !owner_a[3]) | (owner_a[5] & !owner_a[7]),
                       (owner_a[0] & !owner_a[1]) | (owner_a[2] & !owner_a[3])
                         | (owner_a[4] & !owner_a[5]) | (owner_a[6] & !owner_a[7])};
    end
  end

endmodule
