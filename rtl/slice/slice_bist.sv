// March C- engine for the slice's three macros, run in lockstep. It issues
// one operation a cycle from registered outputs: up(w0), up(r0,w1), up(r1,w0),
// down(r0,w1), down(r1,w0), up(r0). Read data is checked in two stages, a
// registered mismatch per macro and then the sticky flag. Done rises 2,563
// cycles after the edge that samples the start pulse: one for the output
// register, 2,560 operations and two for the check.
module slice_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_enable,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [2:0]   bist_fail,
  output logic         running,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic         mem_pattern,
  input  logic [127:0] rdata_west,
  input  logic [127:0] rdata_east,
  input  logic [63:0]  rdata_mode
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       issuing;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       element_down;
  logic       element_single;
  logic       element_end;
  logic       run_end;

  logic       read_check;
  logic       read_expect;
  logic       check_valid;
  logic       check_expect;
  logic [2:0] mismatch;
  logic       mismatch_valid;
  logic [2:0] drain;

  // March sequence position
  assign element_down   = (element == 3'd3) || (element == 3'd4);
  assign element_single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign element_end    = (element_single || second_op)
                       && (address == (element_down ? 8'd0 : 8'd255));
  assign run_end        = element_end && (element == LAST_ELEMENT);

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_enable) begin
      issuing   <= 1'b0;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 8'd0;
    end else if (bist_start) begin
      issuing   <= 1'b1;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 8'd0;
    end else if (issuing) begin
      if (run_end) begin
        issuing <= 1'b0;
      end else if (element_end) begin
        element   <= element + 3'd1;
        second_op <= 1'b0;
        address   <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else if (element_single || second_op) begin
        second_op <= 1'b0;
        address   <= element_down ? address - 8'd1 : address + 8'd1;
      end else begin
        second_op <= 1'b1;
      end
    end
  end

  // Registered macro controls. Element 0 writes zeros, and in the other
  // elements but the last the first operation reads and the second writes
  // the inverse.
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_enable) begin
      mem_ce      <= 1'b0;
      mem_we      <= 1'b0;
      read_check  <= 1'b0;
    end else begin
      mem_ce      <= issuing;
      mem_we      <= issuing && ((element == 3'd0) || second_op);
      read_check  <= issuing && (element != 3'd0) && !second_op;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr    <= address;
    mem_pattern <= (element == 3'd1) || (element == 3'd3);
    read_expect <= (element == 3'd2) || (element == 3'd4);
  end

  // compare stage: read data arrives one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_enable) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_check;
    end
  end

  always_ff @(posedge clk) begin
    check_expect <= read_expect;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_enable) begin
      mismatch_valid <= 1'b0;
    end else begin
      mismatch_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    mismatch[0] <= check_expect ? ~&rdata_west : |rdata_west;
    mismatch[1] <= check_expect ? ~&rdata_east : |rdata_east;
    mismatch[2] <= check_expect ? ~&rdata_mode : |rdata_mode;
  end

  // sticky flags and completion
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      bist_fail <= 3'b000;
    end else if (mismatch_valid) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_enable || bist_start) begin
      drain   <= 3'd0;
      running <= 1'b0;
    end else begin
      drain   <= {drain[1:0], issuing && run_end};
      running <= issuing || (drain[1:0] != 2'd0);
    end
  end

  // An aborted run leaves done low. A finished one keeps it until the next
  // start, also after bist_enable falls.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      bist_done <= 1'b0;
    end else if (drain[2]) begin
      bist_done <= 1'b1;
    end
  end

endmodule
