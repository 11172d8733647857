// Plane values of the two-plane form, one row a cycle. Rows 2 to 7 run the row
// recurrence in one cycle: both planes' residuals, the largest valid break, and
// each plane's value (the depth where it owns the pixel, its prediction
// elsewhere). Rows 0 and 1 take their break from the head stage and use the
// same adders: row 0 extends each plane's line by its slope, and row 1 adds dy
// and the plane's residual sum to row 0.
module enc_planes (
  input  logic         clk,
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

  // row recurrence: residual checks
  logic [7:0]      fit_a;
  logic [7:0]      fit_b;
  logic [7:0][1:0] code_a;
  logic [7:0][1:0] code_b;

  for (genvar c = 0; c < 8; c++) begin : g_check
    enc_fit #(.OPERANDS(3), .BIAS(2'd1)) u_fit_a (
      .operands ({{~value_a1[c][30:0], 1'b1}, value_a2[c], z[c]}),
      .carry_in (1'b0),
      .fit      (fit_a[c]),
      .code     (code_a[c])
    );

    enc_fit #(.OPERANDS(3), .BIAS(2'd1)) u_fit_b (
      .operands ({{~value_b1[c][30:0], 1'b1}, value_b2[c], z[c]}),
      .carry_in (1'b0),
      .fit      (fit_b[c]),
      .code     (code_b[c])
    );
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

  logic [7:0][31:0] sum_a;
  logic [7:0][31:0] sum_b;

  for (genvar c = 0; c < 8; c++) begin : g_value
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

    // plane A: k = c - b + 1
    assign k_a_ge2 = !mask_pad[c - 1 + PAD];
    assign k_a_ge4 = !mask_pad[c - 3 + PAD];
    assign k_a_odd = break_pad[c - 2 + PAD] | break_pad[c - 4 + PAD];
    assign k_a_6   = break_pad[c - 5 + PAD];

    // plane B: k = b - c
    assign k_b_ge2 = mask_pad[c + 1 + PAD];
    assign k_b_ge4 = mask_pad[c + 3 + PAD];
    assign k_b_odd = break_pad[c + 3 + PAD] | break_pad[c + 5 + PAD];
    assign k_b_6   = break_pad[c + 6 + PAD];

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

    assign operand_a1 = row0 ? multiple_a1  : row1 ? value_a1[c] : {value_a1[c][30:0], 1'b0};
    assign operand_a2 = row0 ? multiple_a2  : row1 ? step_y_a    : ~value_a2[c];
    assign operand_b1 = row0 ? ~multiple_b1 : row1 ? value_b1[c] : {value_b1[c][30:0], 1'b0};
    assign operand_b2 = row0 ? ~multiple_b2 : row1 ? step_y_b    : ~value_b2[c];

    assign sum_a[c] = operand_a1 + operand_a2 + common_a + {31'd0, below};
    assign sum_b[c] = operand_b1 + operand_b2 + common_b + {30'd0, row0, below};
  end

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

  // fields for the packer
  logic [15:0] loop_codes;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      loop_codes[2*c +: 2] = loop_mask[c] ? code_a[c] : code_b[c];
    end
  end

  always_ff @(posedge clk) begin
    codes        <= below ? loop_codes : head_codes;
    fit          <= below ? |valid : head_fit;
    break_column <= {owner_a[7],
                     owner_a[3] & !owner_a[7],
                     (owner_a[1] & !owner_a[3]) | (owner_a[5] & !owner_a[7]),
                     (owner_a[0] & !owner_a[1]) | (owner_a[2] & !owner_a[3])
                       | (owner_a[4] & !owner_a[5]) | (owner_a[6] & !owner_a[7])};
  end

endmodule
