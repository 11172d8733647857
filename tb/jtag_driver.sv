// TAP driver: a free-running 25 MHz TCK, asynchronous to the core clock.
// TMS and TDI change on the falling edge and TDO is sampled on the rising one.
`timescale 1ns/1ps
module jtag_driver (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import depth_tb_pkg::*;

  initial begin
    tck = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    #3.217;
    forever begin
      #20 tck = 1;
      #20 tck = 0;
    end
  end

  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input bit tms_value);
    bit ignored;
    step(tms_value, 0, ignored);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) move(1);
    move(0);
  endtask

  task automatic reset_by_trst(input realtime low_ns);
    @(negedge tck);
    tms <= 0;
    trst_n <= 0;
    #(low_ns);
    trst_n <= 1;
    @(posedge tck);
  endtask

  // Shift from Run-Test/Idle back to Run-Test/Idle. With pause_after
  // between 1 and length - 1, the shift leaves through Exit1, waits in
  // Pause and comes back through Exit2 after that many bits.
  task automatic shift(input bit instruction, input int length, input logic [31:0] value_in,
                       output logic [31:0] value_out, input int pause_after = 0);
    bit bit_out;
    value_out = '0;
    move(1);
    if (instruction) move(1);
    move(0);
    move(0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after - 1, value_in[i], bit_out);
      value_out[i] = bit_out;
      if (i == pause_after - 1 && i != length - 1) begin
        move(0);
        move(0);
        move(1);
        move(0);
      end
    end
    move(1);
    move(0);
  endtask

  // From Capture straight through Exit1 to Update, shifting no bit
  task automatic empty_scan(input bit instruction);
    move(1);
    if (instruction) move(1);
    move(0);
    move(1);
    move(1);
    move(0);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured, input int pause_after = 0);
    logic [31:0] out;
    shift(1, 4, 32'(code), out, pause_after);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [31:0] value_in, output logic [31:0] value_out,
                          input int pause_after = 0);
    shift(0, length, value_in, value_out, pause_after);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured != 4'b0001) fail($sformatf("tap: instruction register captured %b", captured));
  endtask

  task automatic expect_idcode();
    logic [31:0] value;
    shift_dr(32, 32'h0, value);
    if (value != 32'h10DC_0001) fail($sformatf("tap: IDCODE reads %h", value));
  endtask

endmodule
