// Memory-fabric port. Requests wait in a four-beat buffer and leave through
// the pin registers, one beat per credit held. Read data goes into a 16-beat
// response buffer, as large as the longest read, and the reserve counts every
// beat asked for and not yet taken, so that a read is enqueued only when all
// its beats will fit.
module slice_mem_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fabric pins
  output logic         mf_link_up,
  output logic         mf_req_valid,
  output logic         mf_req_write,
  output logic [31:4]  mf_req_addr,
  output logic [3:0]   mf_req_len,
  output logic [127:0] mf_req_data,
  output logic [15:0]  mf_req_strb,
  input  logic         mf_credit,
  input  logic         mf_rsp_valid,
  input  logic [127:0] mf_rsp_data,

  // request buffer
  input  logic         enq_valid,
  input  logic         enq_write,
  input  logic [31:4]  enq_addr,
  input  logic [3:0]   enq_len,
  input  logic [127:0] enq_data,
  input  logic [15:0]  enq_strb,
  output logic [2:0]   enq_count,

  // response buffer
  output logic [4:0]   rsp_reserve,
  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  input  logic         rsp_pop,

  output logic         idle
);

  localparam int REQ_DEPTH = 4;
  localparam int RSP_DEPTH = 16;

  // request buffer
  logic         req_write [REQ_DEPTH];
  logic [31:4]  req_addr  [REQ_DEPTH];
  logic [3:0]   req_len   [REQ_DEPTH];
  logic [127:0] req_data  [REQ_DEPTH];
  logic [15:0]  req_strb  [REQ_DEPTH];
  logic [1:0]   req_head;
  logic [1:0]   req_tail;
  logic [3:0]   credits;
  logic         credit_in;
  logic         send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_link_up <= 1'b0;
      credit_in  <= 1'b0;
    end else begin
      mf_link_up <= 1'b1;
      credit_in  <= mf_credit;
    end
  end

  assign send = (enq_count != 3'd0) && (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_head     <= 2'd0;
      req_tail     <= 2'd0;
      enq_count    <= 3'd0;
      credits      <= 4'd0;
      mf_req_valid <= 1'b0;
    end else begin
      if (enq_valid) begin
        req_tail <= req_tail + 2'd1;
      end
      if (send) begin
        req_head <= req_head + 2'd1;
      end
      enq_count    <= enq_count + {2'd0, enq_valid} - {2'd0, send};
      credits      <= credits + {3'd0, credit_in} - {3'd0, send};
      mf_req_valid <= send;
    end
  end

  // Buffer entries and the pin registers load through clock gates.
  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_request
    logic         entry_clk;
    logic         entry_write;
    logic [31:4]  entry_addr;
    logic [3:0]   entry_len;
    logic [127:0] entry_data;
    logic [15:0]  entry_strb;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enq_valid && req_tail == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_write <= enq_write;
      entry_addr  <= enq_addr;
      entry_len   <= enq_len;
      entry_data  <= enq_data;
      entry_strb  <= enq_strb;
    end

    assign req_write[i] = entry_write;
    assign req_addr[i]  = entry_addr;
    assign req_len[i]   = entry_len;
    assign req_data[i]  = entry_data;
    assign req_strb[i]  = entry_strb;
  end

  logic send_clk;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    mf_req_write <= req_write[req_head];
    mf_req_addr  <= req_addr[req_head];
    mf_req_len   <= req_len[req_head];
    mf_req_data  <= req_data[req_head];
    mf_req_strb  <= req_strb[req_head];
  end

  // response pins, the data loaded in every cycle to keep its paths short
  logic         rsp_in_valid;
  logic [127:0] rsp_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_in_valid <= 1'b0;
    end else begin
      rsp_in_valid <= mf_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_in_data <= mf_rsp_data;
  end

  // Response buffer. Each entry is written through its own clock gate,
  // because an entry holds for many cycles between writes.
  logic [127:0] rsp_entry [RSP_DEPTH];
  logic [3:0]   rsp_head;
  logic [3:0]   rsp_tail;
  logic [4:0]   rsp_count;

  for (genvar i = 0; i < RSP_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rsp_in_valid && rsp_tail == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= rsp_in_data;
    end

    assign rsp_entry[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_head    <= 4'd0;
      rsp_tail    <= 4'd0;
      rsp_count   <= 5'd0;
      rsp_reserve <= 5'd0;
    end else begin
      if (rsp_in_valid) begin
        rsp_tail <= rsp_tail + 4'd1;
      end
      if (rsp_pop) begin
        rsp_head <= rsp_head + 4'd1;
      end
      rsp_count   <= rsp_count + {4'd0, rsp_in_valid} - {4'd0, rsp_pop};
      rsp_reserve <= rsp_reserve - {4'd0, rsp_pop}
                   + ((enq_valid && !enq_write) ? {1'b0, enq_len} + 5'd1 : 5'd0);
    end
  end

  assign rsp_valid = rsp_count != 5'd0;
  assign rsp_data  = rsp_entry[rsp_head];

  assign idle = (enq_count == 3'd0) && (rsp_reserve == 5'd0) && !mf_req_valid;

endmodule
