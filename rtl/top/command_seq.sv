// Flush and invalidate sequencer. A command stops new transfers at both
// ports, waits for the crossbar to drain, sends the command to every slice
// and holds busy until each slice has reported done. A write of both bits
// flushes first and then invalidates.
module command_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,

  // from the register file, one axil cycle long
  input  logic       command_request,
  input  logic [1:0] command_bits,

  // crossbar
  output logic       stop,
  input  logic       drained,

  // slices
  output logic       flush,
  output logic       invalidate,
  input  logic [7:0] slice_done,
  output logic       busy
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DRAIN,
    ISSUE,
    WAIT_DONE
  } seq_state_t;

  // Stop takes two cycles to reach the east edge and drained two to come
  // back, so drained is trusted only after SETTLE_CYCLES.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  seq_state_t state;
  logic       request_seen;
  logic       start;
  logic [2:0] settle;
  logic       flush_pending;
  logic       invalidate_pending;
  logic [7:0] done_seen;

  // The request lasts two core cycles, and its first one starts the command.
  always_ff @(posedge clk) begin
    request_seen <= command_request;
  end

  assign start = command_request & ~request_seen & (state == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= IDLE;
      settle             <= 3'd0;
      flush_pending      <= 1'b0;
      invalidate_pending <= 1'b0;
      done_seen          <= 8'd0;
      flush              <= 1'b0;
      invalidate         <= 1'b0;
    end else begin
      flush      <= 1'b0;
      invalidate <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state              <= SETTLE;
            settle             <= SETTLE_CYCLES;
            flush_pending      <= command_bits[0];
            invalidate_pending <= command_bits[1];
          end
        end
        SETTLE: begin
          settle <= settle - 3'd1;
          if (settle == 3'd1) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          state     <= WAIT_DONE;
          done_seen <= 8'd0;
          if (flush_pending) begin
            flush         <= 1'b1;
            flush_pending <= 1'b0;
          end else begin
            invalidate         <= 1'b1;
            invalidate_pending <= 1'b0;
          end
        end
        default: begin
          done_seen <= done_seen | slice_done;
          if ((done_seen | slice_done) == 8'hff) begin
            state <= invalidate_pending ? ISSUE : IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign stop = busy | ~enable;

endmodule
