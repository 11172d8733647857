// East-edge output of one depth-test port: a three-entry queue in front of
// the return pins. The go flag is taken from the next occupancy and reaches
// the slices through one register in the middle of the strip, so a beat
// from the west half can still arrive two cycles after go falls.
module xbar_return_port (
  input  logic         clk,
  input  logic         rst_n,

  // bus from the west half (registered) and the east half
  input  logic         west_valid,
  input  logic [19:0]  west_tile,
  input  logic [2:0]   west_row,
  input  logic [255:0] west_data,
  input  logic         east_valid,
  input  logic [19:0]  east_tile,
  input  logic [2:0]   east_row,
  input  logic [255:0] east_data,
  output logic         go,

  // depth-test return pins
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [19:0]  rsp_tile,
  output logic [2:0]   rsp_row,
  output logic [255:0] rsp_data
);

  localparam int DEPTH = 3;

  logic [19:0]  entry_tile [DEPTH];
  logic [2:0]   entry_row [DEPTH];
  logic [255:0] entry_data [DEPTH];
  logic [1:0]   write_index;
  logic [2:0]   read_select;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;

  assign push = west_valid | east_valid;
  assign pop  = rsp_valid & rsp_ready;

  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign go         = (count_next <= 2'(DEPTH - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 2'd0;
      write_index <= 2'd0;
      read_select <= 3'b001;
    end else begin
      count <= count_next;
      if (push) begin
        write_index <= (write_index == 2'(DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_select <= {read_select[1:0], read_select[2]};
      end
    end
  end

  // The two halves never deliver in the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == 2'(i)) begin
        entry_tile[i] <= west_valid ? west_tile : east_tile;
        entry_row[i]  <= west_valid ? west_row : east_row;
        entry_data[i] <= west_valid ? west_data : east_data;
      end
    end
  end

  assign rsp_valid = (count != 2'd0);
  // one-hot read pointer, so the output is a plain AND-OR
  always_comb begin
    rsp_tile = 20'd0;
    rsp_row  = 3'd0;
    rsp_data = 256'd0;
    for (int i = 0; i < DEPTH; i++) begin
      rsp_tile = rsp_tile | (entry_tile[i] & {20{read_select[i]}});
      rsp_row  = rsp_row | (entry_row[i] & {3{read_select[i]}});
      rsp_data = rsp_data | (entry_data[i] & {256{read_select[i]}});
    end
  end

  // The bus halves are never valid together and the queue never overflows.
  // The checks wait for a reset to have acted, since the strip's reset
  // registers start at random in gate simulation.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      one_half: assert (!(west_valid && east_valid));
      no_overflow: assert (!(push && count == 2'(DEPTH) && !pop));
    end
  end
`endif

endmodule
