// AXI4-Lite master on the axil_clk edges, which are the core edges that
// follow a high clk_div_phase sample
`timescale 1ns/1ps
module axil_master (
  input  logic        clk,
  input  logic        axil_edge,
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import depth_tb_pkg::*;

  localparam int TIMEOUT = 2000;

  typedef enum {IDLE, WRITE, RESPONSE, READ, DATA, PAIR_WRITE, PAIR_WRITE_HELD, PAIR_ADDRESS, PAIR_HELD} state_t;

  // A pair is two accesses of one kind, the second presented while the
  // first one's response is held back
  typedef struct {
    bit          write;
    bit          pair;
    int          hold;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [7:0]  second_address;
    logic [31:0] second_data;
  } access_t;

  access_t     requests [$];
  access_t     current;
  state_t      state = IDLE;
  bit          address_done = 0;
  bit          data_done = 0;
  int          waited = 0;
  int          issued = 0;
  int          completed = 0;
  logic [31:0] results [int];
  bit          checking = 0;
  realtime     landed_time = 0.0;
  longint      landed_cycle = 0;

  // pair progress
  int          held = 0;
  bit          second_taken = 0;
  int          answers = 0;
  logic [31:0] first_data = '0;

  // response channel monitor
  bit          rdata_waiting = 0;
  logic [31:0] rdata_seen = '0;
  bit          bresp_waiting = 0;
  logic [1:0]  bresp_seen = '0;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    current = '{0, 0, 0, '0, '0, '0, '0, '0};
  end

  // Accesses run one at a time in the order they are asked for. For a write,
  // the edge that completes both handshakes is when it lands.
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int ticket;
    requests.push_back('{1, 0, 0, address, data, strobe, '0, '0});
    ticket = ++issued;
    wait (completed >= ticket);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    int ticket;
    requests.push_back('{0, 0, 0, address, '0, '0, '0, '0});
    ticket = ++issued;
    wait (completed >= ticket);
    data = results[ticket];
    results.delete(ticket);
  endtask

  // Two reads: the second address is presented as soon as the first one is
  // taken, while rready stays low for hold cycles of valid read data.
  task automatic read_pair(input logic [7:0] first, input logic [7:0] second, input int hold,
                           output logic [31:0] first_value, output logic [31:0] second_value);
    int ticket;
    requests.push_back('{0, 1, hold, first, '0, '0, second, '0});
    ticket = ++issued;
    wait (completed >= ticket);
    first_value = results[-ticket];
    second_value = results[ticket];
    results.delete(-ticket);
    results.delete(ticket);
  endtask

  // Two writes: the second address and data are presented as soon as the
  // first write has both handshakes, while bready stays low for hold cycles
  // of a valid response.
  task automatic write_pair(input logic [7:0] first, input logic [31:0] first_value, input logic [7:0] second,
                            input logic [31:0] second_value, input int hold);
    int ticket;
    requests.push_back('{1, 1, hold, first, first_value, 4'hF, second, second_value});
    ticket = ++issued;
    wait (completed >= ticket);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("axil: register %h reads %h, expected %h", address, data, expected & mask));
    end
  endtask

  task automatic give_up(string message);
    fail(message);
    awvalid <= #HOLD 1'b0;
    wvalid <= #HOLD 1'b0;
    bready <= #HOLD 1'b0;
    arvalid <= #HOLD 1'b0;
    rready <= #HOLD 1'b0;
    state = IDLE;
    completed++;
    results[completed] = 'x;
    results[-completed] = 'x;
  endtask

  // Edge-exact accesses. While direct is set the queue stands still and the
  // response monitors are off, and the caller drives the channels with the
  // tasks below, each called just after next_edge. A valid drops after its
  // handshake. Verilator runs an intra-assignment delay in a task as a
  // blocking delay, so next_edge samples everything first, waits out HOLD
  // and then assigns.
  bit          direct = 0;
  bit          address_taken = 0;
  bit          data_taken = 0;
  bit          read_taken = 0;

  // the response channels as sampled at the last edge
  bit          edge_bvalid = 0;
  bit          edge_rvalid = 0;
  bit          write_answered = 0;
  bit          read_answered = 0;
  logic [31:0] edge_rdata = '0;

  task automatic begin_direct();
    wait (state == IDLE && requests.size() == 0);
    direct = 1;
  endtask

  task automatic end_direct();
    release_channels();
    next_edge();
    direct = 0;
  endtask

  task automatic next_edge();
    bit address_now;
    bit data_now;
    bit read_now;

    do @(posedge clk); while (!axil_edge);
    address_now = awvalid && awready;
    data_now = wvalid && wready;
    read_now = arvalid && arready;
    edge_bvalid = bvalid;
    edge_rvalid = rvalid;
    write_answered = bvalid && bready;
    read_answered = rvalid && rready;
    edge_rdata = rdata;
    if (address_now) address_taken = 1;
    if (data_now) data_taken = 1;
    if (read_now) read_taken = 1;

    #HOLD;
    if (address_now) awvalid = 1'b0;
    if (data_now) wvalid = 1'b0;
    if (read_now) arvalid = 1'b0;
  endtask

  task automatic present_write(input logic [7:0] address, input logic [31:0] data);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    address_taken = 0;
    data_taken = 0;
  endtask

  task automatic present_read(input logic [7:0] address);
    arvalid = 1'b1;
    araddr = address;
    read_taken = 0;
  endtask

  task automatic response_ready(input bit write_ready, input bit read_ready);
    bready = write_ready;
    rready = read_ready;
  endtask

  task automatic release_channels();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  always @(posedge clk) begin
    if (axil_edge && !direct) begin
      if (checking && state != RESPONSE && state != WRITE && state != PAIR_WRITE_HELD && bvalid) begin
        fail("axil: write response without a write");
      end
      if (checking && state != DATA && state != READ && state != PAIR_HELD && rvalid) begin
        fail("axil: read data without a read");
      end

      case (state)
        IDLE: begin
          if (requests.size() != 0) begin
            current = requests.pop_front();
            waited = 0;
            if (current.write) begin
              awvalid <= #HOLD 1'b1;
              awaddr <= #HOLD current.address;
              wvalid <= #HOLD 1'b1;
              wdata <= #HOLD current.data;
              wstrb <= #HOLD current.strobe;
              bready <= #HOLD !current.pair;
              address_done = 0;
              data_done = 0;
              state = current.pair ? PAIR_WRITE : WRITE;
            end else if (current.pair) begin
              arvalid <= #HOLD 1'b1;
              araddr <= #HOLD current.address;
              rready <= #HOLD 1'b0;
              held = 0;
              second_taken = 0;
              answers = 0;
              state = PAIR_ADDRESS;
            end else begin
              arvalid <= #HOLD 1'b1;
              araddr <= #HOLD current.address;
              rready <= #HOLD 1'b1;
              state = READ;
            end
          end
        end

        WRITE: begin
          if (bvalid) fail($sformatf("axil: write response to %h before its handshakes", current.address));
          if (awvalid && awready) begin
            address_done = 1;
            awvalid <= #HOLD 1'b0;
          end
          if (wvalid && wready) begin
            data_done = 1;
            wvalid <= #HOLD 1'b0;
          end
          if (address_done && data_done) begin
            landed_time = $realtime;
            landed_cycle = cycle;
            state = RESPONSE;
          end else if (++waited == TIMEOUT) begin
            give_up($sformatf("axil: write to %h never accepted", current.address));
          end
        end

        RESPONSE: begin
          if (bvalid) begin
            if (bresp != 2'b00) fail($sformatf("axil: write to %h answered %b", current.address, bresp));
            bready <= #HOLD 1'b0;
            state = IDLE;
            completed++;
          end else if (++waited == TIMEOUT) begin
            give_up($sformatf("axil: write to %h never answered", current.address));
          end
        end

        READ: begin
          if (rvalid) fail($sformatf("axil: read data of %h before its handshake", current.address));
          if (arready) begin
            arvalid <= #HOLD 1'b0;
            state = DATA;
          end else if (++waited == TIMEOUT) begin
            give_up($sformatf("axil: read of %h never accepted", current.address));
          end
        end

        PAIR_WRITE: begin
          if (bvalid) fail($sformatf("axil: write response to %h before its handshakes", current.address));
          if (awvalid && awready) address_done = 1;
          if (wvalid && wready) data_done = 1;
          if (address_done && data_done) begin
            awvalid <= #HOLD 1'b1;
            awaddr <= #HOLD current.second_address;
            wvalid <= #HOLD 1'b1;
            wdata <= #HOLD current.second_data;
            address_done = 0;
            data_done = 0;
            held = 0;
            answers = 0;
            state = PAIR_WRITE_HELD;
          end else begin
            if (address_done) awvalid <= #HOLD 1'b0;
            if (data_done) wvalid <= #HOLD 1'b0;
            if (++waited == TIMEOUT) give_up($sformatf("axil: write to %h never accepted", current.address));
          end
        end

        PAIR_WRITE_HELD: begin
          if (awvalid && awready) begin
            address_done = 1;
            awvalid <= #HOLD 1'b0;
          end
          if (wvalid && wready) begin
            data_done = 1;
            wvalid <= #HOLD 1'b0;
          end
          if (bvalid && bready) begin
            if (bresp != 2'b00) fail($sformatf("axil: write to %h answered %b", current.address, bresp));
            answers++;
          end
          if (bvalid && !bready) begin
            held++;
            if (held >= current.hold) bready <= #HOLD 1'b1;
          end
          if (answers == 2 && address_done && data_done) begin
            bready <= #HOLD 1'b0;
            state = IDLE;
            completed++;
          end else if (++waited == TIMEOUT) begin
            give_up($sformatf("axil: writes to %h and %h not both answered", current.address, current.second_address));
          end
        end

        PAIR_ADDRESS: begin
          if (rvalid) fail($sformatf("axil: read data of %h before its handshake", current.address));
          if (arready) begin
            araddr <= #HOLD current.second_address;
            state = PAIR_HELD;
          end else if (++waited == TIMEOUT) begin
            give_up($sformatf("axil: read of %h never accepted", current.address));
          end
        end

        // AXI lets the slave take the second address early, as long as it
        // answers both reads in order
        PAIR_HELD: begin
          if (arvalid && arready) begin
            second_taken = 1;
            arvalid <= #HOLD 1'b0;
          end
          if (rvalid && rready) begin
            if (rresp != 2'b00) fail($sformatf("axil: read of %h answered %b", current.address, rresp));
            if (answers == 0) first_data = rdata;
            answers++;
          end
          if (rvalid && !rready) begin
            held++;
            if (held >= current.hold) rready <= #HOLD 1'b1;
          end
          if (answers == 2 && second_taken) begin
            rready <= #HOLD 1'b0;
            state = IDLE;
            completed++;
            results[-completed] = first_data;
            results[completed] = rdata;
          end else if (++waited == TIMEOUT) begin
            give_up($sformatf("axil: reads of %h and %h not both answered", current.address, current.second_address));
          end
        end

        default: begin
          if (rvalid) begin
            if (rresp != 2'b00) fail($sformatf("axil: read of %h answered %b", current.address, rresp));
            rready <= #HOLD 1'b0;
            state = IDLE;
            completed++;
            results[completed] = rdata;
          end else if (++waited == TIMEOUT) begin
            give_up($sformatf("axil: read of %h never answered", current.address));
          end
        end
      endcase
    end
  end

  // A response, once valid, holds its valid and payload until it is taken
  always @(posedge clk) begin
    if (axil_edge && direct) begin
      rdata_waiting = 0;
      bresp_waiting = 0;
    end else if (axil_edge) begin
      if (checking && rdata_waiting && (!rvalid || rdata !== rdata_seen)) begin
        fail($sformatf("axil: read data %h changed to %h (valid %b) before rready", rdata_seen, rdata, rvalid));
      end
      if (checking && bresp_waiting && (!bvalid || bresp !== bresp_seen)) begin
        fail("axil: write response changed before bready");
      end
      rdata_waiting = rvalid && !rready;
      rdata_seen = rdata;
      bresp_waiting = bvalid && !bready;
      bresp_seen = bresp;
    end
  end

endmodule
