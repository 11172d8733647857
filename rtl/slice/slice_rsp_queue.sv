// Row queue behind the tile store. It holds up to three rows, read from the
// store or produced by the decoder: two in a small FIFO and one in the head
// register, which drives both the crossbar return pins and the encoder's row
// input. A row is reserved when its store read is issued, so a read is issued
// only while a slot is free for it, and the store never has to be stalled.
module slice_rsp_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // store read issued this cycle, data in the next one
  input  logic         read_issue,
  input  logic         read_to_encoder,
  input  logic [2:0]   read_row,
  input  logic [16:0]  read_tile,
  input  logic         read_port,
  input  logic [255:0] store_rdata,

  // decoded row, pushed in the same cycle
  input  logic         fill_push,
  input  logic [2:0]   fill_row,
  input  logic [16:0]  fill_tile,
  input  logic         fill_port,
  input  logic [255:0] fill_data,

  output logic         room,
  output logic         empty,

  // crossbar return pins
  output logic         xb_rsp_valid,
  input  logic         xb_rsp_ready,
  output logic         xb_rsp_port,
  output logic [16:0]  xb_rsp_tile,
  output logic [2:0]   xb_rsp_row,
  output logic [255:0] xb_rsp_data,

  // encoder feed; its row data is xb_rsp_data
  output logic         encoder_valid,
  input  logic         encoder_ready
);

  localparam int WIDTH = 1 + 3 + 17 + 1 + 256;

  logic             pending;
  logic             pending_to_encoder;
  logic [2:0]       pending_row;
  logic [16:0]      pending_tile;
  logic             pending_port;

  logic             push;
  logic [WIDTH-1:0] push_entry;
  logic [WIDTH-1:0] fifo [2];
  logic             fifo_write;
  logic             fifo_read;
  logic             fifo_tail;
  logic             fifo_head;
  logic [1:0]       fifo_count;
  logic [WIDTH-1:0] next_head;
  logic             head_valid;
  logic             head_fill;
  logic             load_without_ready;
  logic             load_with_ready;
  logic             head_load;
  logic             head_clk;
  logic             read_without_ready;
  logic             read_with_ready;
  logic [1:0]       count_written;
  logic [1:0]       count_read;

  // store read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_to_encoder <= read_to_encoder;
      pending_row        <= read_row;
      pending_tile       <= read_tile;
      pending_port       <= read_port;
    end
  end

  assign push       = pending | fill_push;
  assign push_entry = pending ? {pending_to_encoder, pending_row, pending_tile, pending_port, store_rdata}
                              : {1'b0, fill_row, fill_tile, fill_port, fill_data};

  // Every row is written into the FIFO. When the FIFO is empty and the head
  // register takes the row at once, the FIFO drops it again in the same cycle,
  // so that no FIFO write depends on the return port's ready. That ready
  // arrives late, so it only selects between results formed without it.
  assign head_valid         = xb_rsp_valid | encoder_valid;
  assign head_fill          = (fifo_count != 2'd0) | push;
  assign load_without_ready = ~head_valid | (encoder_valid & encoder_ready);
  assign load_with_ready    = load_without_ready | xb_rsp_valid;
  assign head_load          = xb_rsp_ready ? load_with_ready : load_without_ready;
  assign fifo_write         = push;
  assign fifo_read          = xb_rsp_ready ? read_with_ready : read_without_ready;
  assign next_head          = (fifo_count == 2'd0) ? push_entry : fifo[fifo_head];

  assign count_written      = fifo_count + {1'b0, fifo_write};
  assign count_read         = count_written - 2'd1;
  assign read_without_ready = load_without_ready & head_fill;
  assign read_with_ready    = load_with_ready & head_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_tail  <= 1'b0;
      fifo_head  <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (fifo_write) begin
        fifo_tail <= ~fifo_tail;
      end
      if (xb_rsp_ready) begin
        fifo_head  <= fifo_head ^ read_with_ready;
        fifo_count <= read_with_ready ? count_read : count_written;
      end else begin
        fifo_head  <= fifo_head ^ read_without_ready;
        fifo_count <= read_without_ready ? count_read : count_written;
      end
    end
  end

  // The wide registers load through clock gates, which also keeps the
  // return port's ready off the enables of 278 flops.
  for (genvar i = 0; i < 2; i++) begin : g_fifo
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && fifo_tail == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign fifo[i] = entry;
  end

  // head register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_rsp_valid  <= 1'b0;
      encoder_valid <= 1'b0;
    end else if (head_load) begin
      xb_rsp_valid  <= head_fill & ~next_head[WIDTH-1];
      encoder_valid <= head_fill &  next_head[WIDTH-1];
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (fifo_read),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {xb_rsp_row, xb_rsp_tile, xb_rsp_port, xb_rsp_data} <= next_head[WIDTH-2:0];
  end

  assign room  = ({1'b0, fifo_count} + {2'b0, head_valid} + {2'b0, pending}) < 3'd3;
  assign empty = ~head_valid & ~pending;

endmodule
