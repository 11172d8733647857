// Return controller of one port, in the middle of the strip. It grants the
// port's AND-OR bus to one slice at a time for a whole tile. The grant is
// parked on a slice with a read pending for the port before its rows are
// ready, so an uncontended hit returns without waiting for a grant. When
// another slice is already showing rows and the parked one is not, the grant
// is taken back. Two cycles later the local ownership tells whether the
// parked slice started in between, and only otherwise does the grant move.
module xbar_return_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // slice return state
  input  logic [7:0] wanting,
  input  logic [7:0] presenting,
  input  logic [7:0] own,
  input  logic [7:0] started,
  input  logic [7:0] tile_end,

  output logic [7:0] grant
);

  typedef enum logic [1:0] {
    IDLE,
    OWNED,
    TAKE_BACK,
    CHECK
  } state_t;

  state_t     state;
  logic [2:0] owner;
  logic [2:0] last_owner;
  logic [7:0] showing;
  logic [7:0] after_last;
  logic       choose;
  logic       choice_found;
  logic [2:0] choice;
  logic       owner_idle;

  // lowest set bit
  function automatic logic [2:0] first_of(input logic [7:0] bits);
    first_of = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) first_of = 3'(i);
    end
  endfunction

  // Round robin from the slice after the last owner, slices already showing
  // rows first. Both picks are made side by side to keep the path short.
  assign showing    = wanting & presenting;
  assign after_last = ~((8'd2 << last_owner) - 8'd1);

  always_comb begin
    logic [2:0] show_pick;
    logic [2:0] want_pick;
    show_pick = ((showing & after_last) != 8'd0) ? first_of(showing & after_last) : first_of(showing);
    want_pick = ((wanting & after_last) != 8'd0) ? first_of(wanting & after_last) : first_of(wanting);
    choice_found = (wanting != 8'd0);
    choice       = (showing != 8'd0) ? show_pick : want_pick;
  end

  assign owner_idle = ~started[owner] & ~presenting[owner]
                    & ((showing & ~(8'd1 << owner)) != 8'd0);

  always_comb begin
    case (state)
      IDLE:    choose = 1'b1;
      OWNED:   choose = tile_end[owner];
      CHECK:   choose = ~own[owner];
      default: choose = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      owner      <= 3'd0;
      last_owner <= 3'd7;
    end else begin
      if (choose) begin
        state <= choice_found ? OWNED : IDLE;
        if (choice_found) begin
          owner      <= choice;
          last_owner <= choice;
        end
      end else begin
        case (state)
          OWNED:     state <= owner_idle ? TAKE_BACK : OWNED;
          TAKE_BACK: state <= CHECK;
          CHECK:     state <= OWNED;
          default:   state <= IDLE;
        endcase
      end
    end
  end

  always_comb begin
    grant = 8'd0;
    grant[owner] = (state == OWNED);
  end

endmodule
