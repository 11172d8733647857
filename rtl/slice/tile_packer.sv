// Builds both compressed forms while the rows pass and queues the finished
// tile. Each row's fields are written at the bit positions of its row index,
// the two-plane fields one cycle after the one-plane ones, and row 7's go
// straight into the result. A second entry behind the result register lets the
// next tile finish before the first is taken.
module tile_packer (
  input  logic         clk,
  input  logic         rst_n,

  // one-plane fields, with the row in the delay register
  input  logic         row_load,
  input  logic [2:0]   row_index,
  input  logic [63:0]  depth_left,    // columns 1 and 0
  input  logic [63:0]  depth_right,   // columns 7 and 6
  input  logic [31:0]  step_y_a,      // held from row 1 to the result
  input  logic [31:0]  step_y_b,
  input  logic [15:0]  one_codes,     // column c in [2c+1:2c]
  input  logic         one_fit,

  // two-plane fields, one cycle later
  input  logic         pack_load,
  input  logic [2:0]   pack_row,
  input  logic [15:0]  two_codes,
  input  logic [3:0]   two_break,
  input  logic         two_fit,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [1:0]   result_mode,
  output logic [383:0] result_data
);

  logic [31:0] z0;
  logic [31:0] z1;
  logic [31:0] z6;
  logic [31:0] z7;

  assign {z1, z0} = depth_left;
  assign {z7, z6} = depth_right;

  logic row0;

  assign row0 = row_index == 3'd0;

  // plane parameters
  logic [31:0] anchor_a;
  logic [31:0] step_x_a;
  logic [31:0] anchor_b;
  logic [31:0] step_x_b;
  logic [31:0] difference_a;
  logic [31:0] difference_b;

  assign difference_a = z1 - z0;
  assign difference_b = z6 - z7;

  // residual codes and breaks by row
  logic [7:0][15:0] one_rows;
  logic [6:0][15:0] two_rows;
  logic [6:0][3:0]  breaks;
  logic             one_all;
  logic             two_all;

  always_ff @(posedge clk) begin
    if (row_load) begin
      one_rows[row_index] <= one_codes;
      one_all             <= one_fit & (row0 | one_all);
      if (row0) begin
        anchor_a <= z0;
        step_x_a <= difference_a;
        anchor_b <= z7;
        step_x_b <= difference_b;
      end
    end
    if (pack_load) begin
      two_all <= two_fit & (pack_row == 3'd0 | two_all);
      if (pack_row != 3'd7) begin
        two_rows[pack_row] <= two_codes;
        breaks[pack_row]   <= two_break;
      end
    end
  end

  // forms of the finished tile
  logic [255:0] one_form;
  logic [339:0] two_form;
  logic [1:0]   mode;

  assign one_form = {38'd0, one_rows[7:2], one_rows[1][15:2], one_rows[0][15:4],
                     step_y_a, step_x_a, anchor_a};
  assign two_form = {two_codes, two_rows[6:2], two_rows[1][13:2], two_rows[0][11:4],
                     two_break, breaks,
                     step_y_b, step_x_b, anchor_b, step_y_a, step_x_a, anchor_a};
  assign mode     = one_all ? 2'b01 : (two_all & two_fit) ? 2'b10 : 2'b00;

  logic [341:0] finished;

  assign finished = {mode, one_all ? {84'd0, one_form} : two_form};

  // result register and the entry behind it
  logic         push;
  logic         pop;
  logic         head_valid;
  logic         spare_valid;
  logic [341:0] head_entry;
  logic [341:0] spare_entry;

  assign push = pack_load && pack_row == 3'd7;
  assign pop  = head_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      head_valid  <= spare_valid | push;
      spare_valid <= spare_valid & push;
    end else begin
      head_valid  <= head_valid | push;
      spare_valid <= spare_valid | (push & head_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      head_entry <= spare_entry;
    end else if (push && (pop || !head_valid)) begin
      head_entry <= finished;
    end
    if (push && (pop ? spare_valid : head_valid)) begin
      spare_entry <= finished;
    end
  end

  assign result_valid = head_valid;
  assign result_mode  = head_entry[341:340];
  assign result_data  = {44'd0, head_entry[339:0]};

  // The row before each push is held back while both entries are full. The
  // check waits for a reset to have acted, since gate simulation starts at
  // random.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && !pop && spare_valid));
`endif

endmodule
