// Registers in the crossbar strip that carry the reset, configuration and
// status between the west edge and the slices. Each crossing of the strip
// gets one register in its middle, so every slice and every crossbar unit
// leaves reset on the same edge.
module strip_pipe (
  input  logic             clk,
  input  logic             core_reset_n,

  // resets
  output logic             rst_west_n,
  output logic             rst_mid_n,
  output logic             rst_east_n,
  output logic [7:0]       rst_slice_n,

  // configuration from the west
  input  logic             enable,
  input  logic [31:8]      depth_base,
  input  logic [31:4]      mode_base,
  input  logic             flush,
  input  logic             invalidate,
  input  logic             bist_start,
  input  logic [2:0]       counter_slice,
  input  logic [2:0]       counter_index,

  // configuration to the slices
  output logic             slice_enable,
  output logic [31:8]      slice_depth_base,
  output logic [31:4]      slice_mode_base,
  output logic             slice_flush,
  output logic             slice_invalidate,
  output logic             slice_bist_start,
  output logic [2:0]       slice_stat_select,

  // status from the slices
  input  logic [7:0]       stat_idle,
  input  logic [7:0]       stat_done,
  input  logic [7:0][31:0] stat_count,

  // status at the west
  output logic [7:0]       slice_idle,
  output logic [7:0]       slice_done,
  output logic [31:0]      counter_value
);

  logic       reset_mid_n;
  logic [7:0] idle_mid;
  logic [7:0] done_mid;
  logic [31:0] count_mid;

  // reset tree
  always_ff @(posedge clk) begin
    reset_mid_n <= core_reset_n;
    rst_west_n  <= reset_mid_n;
    rst_mid_n   <= reset_mid_n;
    rst_east_n  <= reset_mid_n;
    rst_slice_n <= {8{reset_mid_n}};
  end

  // configuration broadcast
  always_ff @(posedge clk) begin
    slice_depth_base  <= depth_base;
    slice_mode_base   <= mode_base;
    slice_stat_select <= counter_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_mid_n) begin
      slice_enable     <= 1'b0;
      slice_flush      <= 1'b0;
      slice_invalidate <= 1'b0;
      slice_bist_start <= 1'b0;
    end else begin
      slice_enable     <= enable;
      slice_flush      <= flush;
      slice_invalidate <= invalidate;
      slice_bist_start <= bist_start;
    end
  end

  // status gather
  always_ff @(posedge clk) begin
    if (!reset_mid_n) begin
      idle_mid   <= 8'd0;
      done_mid   <= 8'd0;
      slice_idle <= 8'd0;
      slice_done <= 8'd0;
    end else begin
      idle_mid   <= stat_idle;
      done_mid   <= stat_done;
      slice_idle <= idle_mid;
      slice_done <= done_mid;
    end
  end

  always_ff @(posedge clk) begin
    count_mid     <= stat_count[counter_slice];
    counter_value <= count_mid;
  end

endmodule
