// Event counters of the slice, 32 bits each and wrapping, with the counter
// chosen by stat_select registered at the pins. Events are registered before
// they count. No two fall in one cycle, because transfers and write-backs
// never raise them at the same time, so the eight counters share one
// incrementer.
module slice_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  events,
  input  logic [2:0]  stat_select,
  output logic [31:0] stat_count
);

  logic [31:0] counter [8];
  logic [7:0]  counted;
  logic [2:0]  event_index;
  logic [31:0] incremented;
  logic [2:0]  selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 8'd0;
    end else begin
      counted <= events;
    end
  end

  always_comb begin
    event_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (counted[i]) begin
        event_index = 3'(i);
      end
    end
  end

  assign incremented = counter[event_index] + 32'd1;

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counted[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      value <= rst_n ? incremented : 32'd0;
    end

    assign counter[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected   <= 3'd0;
      stat_count <= 32'd0;
    end else begin
      selected   <= stat_select;
      stat_count <= counter[selected];
    end
  end

endmodule
