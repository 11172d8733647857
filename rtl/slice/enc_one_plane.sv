// One-plane residuals of the row in the input register. Every pixel belongs to
// the plane, so each residual is a second difference of the tile's own pixels,
// along rows 0 and 1 and down the columns below. All forms are written as four
// operands plus two, so that one checker per column serves every row. With four
// lanes a checker takes column l in a row's first cycle and l + 4 in its
// second, and the west half's results wait in registers for the east half.
module enc_one_plane #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         half,         // east half, four lanes only
  input  logic [2:0]   row_index,
  input  logic [255:0] depth,        // row r
  input  logic [255:0] depth_above,  // row r-1
  input  logic [255:0] depth_above2, // row r-2
  output logic [7:1]   lane_fit,     // residual of column c fits
  output logic [15:2]  lane_codes,
  output logic [15:0]  codes,        // column c in [2c+1:2c], registered
  output logic         fit
);

  logic [7:0][31:0] z;
  logic [7:0][31:0] z1;
  logic [7:0][31:0] z2;

  assign z  = depth;
  assign z1 = depth_above;
  assign z2 = depth_above2;

  logic row0;
  logic row1;

  assign row0 = row_index == 3'd0;
  assign row1 = row_index == 3'd1;

  logic [7:0]      column_fit;
  logic [7:0]      raw_fit;
  logic [7:0][1:0] column_code;

  assign lane_fit   = raw_fit[7:1];
  assign lane_codes = column_code[7:1];

  if (LANES == 8) begin : g_row
    for (genvar c = 0; c < 8; c++) begin : g_column
      logic [3:0][31:0] operands;
      logic [31:0]      above2;
      logic [31:0]      above_twice;

      // rows 2 to 7: z[c] - 2 z1[c] + z2[c]
      assign above2      = z2[c];
      assign above_twice = {~z1[c][30:0], 1'b1};

      // row 0: z[c] - 2 z[c-1] + z[c-2]; row 1: z[c] - z[c-1] - z1[c] + z1[c-1]
      if (c >= 2) begin : g_all_rows
        assign operands[0] = z[c];
        assign operands[1] = row0 ? z[c-2]                : row1 ? ~z[c-1] : above2;
        assign operands[2] = row0 ? {~z[c-1][30:0], 1'b1} : row1 ? z1[c-1] : above_twice;
        assign operands[3] = row1 ? ~z1[c] : '1;
      end else if (c == 1) begin : g_from_row1
        assign operands[0] = z[c];
        assign operands[1] = row1 ? ~z[c-1] : above2;
        assign operands[2] = row1 ? z1[c-1] : above_twice;
        assign operands[3] = row1 ? ~z1[c]  : '1;
      end else begin : g_from_row2
        assign operands[0] = z[c];
        assign operands[1] = above2;
        assign operands[2] = above_twice;
        assign operands[3] = '1;
      end

      enc_fit #(.OPERANDS(4), .BIAS(2'd2)) u_fit (
        .operands (operands),
        .carry_in (1'b0),
        .fit      (raw_fit[c]),
        .code     (column_code[c])
      );

      // exact pixels carry no residual
      if (c == 0) begin : g_exact0
        assign column_fit[c] = raw_fit[c] | row0 | row1;
      end else if (c == 1) begin : g_exact1
        assign column_fit[c] = raw_fit[c] | row0;
      end else begin : g_stored
        assign column_fit[c] = raw_fit[c];
      end
    end
  end else begin : g_half
    logic [3:0]      lane_raw_fit;
    logic [3:0]      lane_column_fit;
    logic [3:0][1:0] lane_code;
    logic [3:1]      west_raw_fit;
    logic [3:0][1:0] west_code;
    logic            west_fit;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic [3:0][31:0] west_operands;
      logic [3:0][31:0] east_operands;
      logic             west_exact;

      // column l, with the forms of the eight-lane checkers
      if (l >= 2) begin : g_west_all_rows
        assign west_operands[0] = z[l];
        assign west_operands[1] = row0 ? z[l-2] : row1 ? ~z[l-1] : z2[l];
        assign west_operands[2] = row0 ? {~z[l-1][30:0], 1'b1} : row1 ? z1[l-1] : {~z1[l][30:0], 1'b1};
        assign west_operands[3] = row1 ? ~z1[l] : '1;
        assign west_exact       = 1'b0;
      end else if (l == 1) begin : g_west_from_row1
        assign west_operands[0] = z[1];
        assign west_operands[1] = row1 ? ~z[0] : z2[1];
        assign west_operands[2] = row1 ? z1[0] : {~z1[1][30:0], 1'b1};
        assign west_operands[3] = row1 ? ~z1[1] : '1;
        assign west_exact       = row0;
      end else begin : g_west_from_row2
        assign west_operands[0] = z[0];
        assign west_operands[1] = z2[0];
        assign west_operands[2] = {~z1[0][30:0], 1'b1};
        assign west_operands[3] = '1;
        assign west_exact       = row0 | row1;
      end

      // column l + 4
      assign east_operands[0] = z[l+4];
      assign east_operands[1] = row0 ? z[l+2] : row1 ? ~z[l+3] : z2[l+4];
      assign east_operands[2] = row0 ? {~z[l+3][30:0], 1'b1} : row1 ? z1[l+3] : {~z1[l+4][30:0], 1'b1};
      assign east_operands[3] = row1 ? ~z1[l+4] : '1;

      enc_fit #(.OPERANDS(4), .BIAS(2'd2)) u_fit (
        .operands (half ? east_operands : west_operands),
        .carry_in (1'b0),
        .fit      (lane_raw_fit[l]),
        .code     (lane_code[l])
      );

      assign lane_column_fit[l] = lane_raw_fit[l] | (!half & west_exact);
    end

    always_ff @(posedge clk) begin
      if (!half) begin
        west_raw_fit <= lane_raw_fit[3:1];
        west_code    <= lane_code;
        west_fit     <= &lane_column_fit;
      end
    end

    assign raw_fit     = {lane_raw_fit, west_raw_fit, 1'b1};
    assign column_code = {lane_code, west_code};
    assign column_fit  = {lane_column_fit, {4{west_fit}}};
  end

  always_ff @(posedge clk) begin
    if (LANES == 8 || half) begin
      codes <= column_code;
      fit   <= &column_fit;
    end
  end

endmodule
