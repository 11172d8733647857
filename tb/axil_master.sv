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

  typedef enum {IDLE, WRITE, RESPONSE, READ, DATA} state_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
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
    current = '{0, '0, '0};
  end

  // Accesses run one at a time in the order they are asked for. For a write,
  // the edge that completes both handshakes is when it lands.
  task automatic write(input logic [7:0] address, input logic [31:0] data);
    int ticket;
    requests.push_back('{1, address, data});
    ticket = ++issued;
    wait (completed >= ticket);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    int ticket;
    requests.push_back('{0, address, '0});
    ticket = ++issued;
    wait (completed >= ticket);
    data = results[ticket];
    results.delete(ticket);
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
  endtask

  always @(posedge clk) begin
    if (axil_edge) begin
      if (checking && state != RESPONSE && state != WRITE && bvalid) fail("axil: write response without a write");
      if (checking && state != DATA && state != READ && rvalid) fail("axil: read data without a read");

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
              wstrb <= #HOLD 4'hF;
              bready <= #HOLD 1'b1;
              address_done = 0;
              data_done = 0;
              state = WRITE;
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

endmodule
