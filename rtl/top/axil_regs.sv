// AXI4-Lite register file on axil_clk. The bus interface is reset by the AXI
// reset, the configuration registers by the core reset, so an access that
// meets a core reset still completes but its write has no effect. A COMMAND
// write raises command_request for one axil cycle, which is two core cycles.
// A write updates only the byte lanes whose strobe is set, and a COMMAND
// write with wstrb[0] clear is ignored. The AXI reset takes the interface at
// the first edge that samples it, and the readies stay low until its release
// has passed the synchronizer.
module axil_regs #(
  parameter int ENCODER_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite slave
  input  logic        awvalid,
  output logic        awready,
  input  logic [7:0]  awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [7:0]  araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // configuration
  output logic        enable,
  output logic [31:8] depth_base,
  output logic [31:4] mode_base,
  output logic [2:0]  counter_slice,
  output logic [2:0]  counter_index,
  output logic        command_request,
  output logic [1:0]  command_bits,

  // status
  input  logic [7:0]  slice_idle,
  input  logic        command_busy,
  input  logic [31:0] counter_value
);

  localparam logic [5:0] ID_WORD       = 6'h00;
  localparam logic [5:0] CONTROL       = 6'h01;
  localparam logic [5:0] DEPTH_BASE    = 6'h02;
  localparam logic [5:0] MODE_BASE     = 6'h03;
  localparam logic [5:0] COMMAND       = 6'h04;
  localparam logic [5:0] STATUS        = 6'h05;
  localparam logic [5:0] COUNTER_SEL   = 6'h06;
  localparam logic [5:0] COUNTER_VALUE = 6'h07;
  localparam logic [5:0] CONFIG        = 6'h08;

  logic        accepting;
  logic        address_held;
  logic        write_fire;
  logic [5:0]  write_word;
  logic [31:0] write_value;
  logic [31:0] read_value;
  logic [7:0]  revision;
  logic [1:0]  select_settling;
  logic        read_fire;
  logic        read_held;
  logic        value_waiting;
  logic        value_ready;

  assign bresp = 2'b00;
  assign rresp = 2'b00;

  // The ports accept nothing in reset. A register keeps the reset pin off
  // the ready outputs in scan and capture.
  always_ff @(posedge clk) begin
    accepting <= rst_n;
  end

  // The address is held first, and the write is done as its data is taken.
  assign awready     = accepting & ~address_held & ~bvalid;
  assign wready      = accepting & address_held;
  assign write_fire  = wvalid & wready;
  assign write_value = wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      bvalid       <= 1'b0;
    end else begin
      if (awvalid && awready) begin
        address_held <= 1'b1;
      end else if (write_fire) begin
        address_held <= 1'b0;
      end
      if (write_fire) begin
        bvalid <= 1'b1;
      end else if (bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (awvalid && awready) begin
      write_word <= awaddr[7:2];
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable     <= 1'b0;
      depth_base <= 24'd0;
      mode_base  <= 28'd0;
    end else if (write_fire) begin
      case (write_word)
        CONTROL: begin
          if (wstrb[0]) begin
            enable <= write_value[0];
          end
        end
        DEPTH_BASE: begin
          if (wstrb[1]) begin
            depth_base[15:8] <= write_value[15:8];
          end
          if (wstrb[2]) begin
            depth_base[23:16] <= write_value[23:16];
          end
          if (wstrb[3]) begin
            depth_base[31:24] <= write_value[31:24];
          end
        end
        MODE_BASE: begin
          if (wstrb[0]) begin
            mode_base[7:4] <= write_value[7:4];
          end
          if (wstrb[1]) begin
            mode_base[15:8] <= write_value[15:8];
          end
          if (wstrb[2]) begin
            mode_base[23:16] <= write_value[23:16];
          end
          if (wstrb[3]) begin
            mode_base[31:24] <= write_value[31:24];
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_slice <= 3'd0;
      counter_index <= 3'd0;
    end else if (write_fire && write_word == COUNTER_SEL && wstrb[0]) begin
      counter_slice <= write_value[2:0];
      counter_index <= write_value[6:4];
    end
  end

  // command request, one axil cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_request <= 1'b0;
    end else begin
      command_request <= write_fire && (write_word == COMMAND) && wstrb[0] && (write_value[1:0] != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire && write_word == COMMAND && wstrb[0]) begin
      command_bits <= write_value[1:0];
    end
  end

  metal_revision u_revision (
    .revision (revision)
  );

  // read channel
  always_comb begin
    case (araddr[7:2])
      ID_WORD:       read_value = {24'h0DC0_02, revision};
      CONTROL:       read_value = {31'd0, enable};
      DEPTH_BASE:    read_value = {depth_base, 8'd0};
      MODE_BASE:     read_value = {mode_base, 4'd0};
      STATUS:        read_value = {22'd0, ~core_rst_n, command_busy, slice_idle};
      COUNTER_SEL:   read_value = {25'd0, counter_index, 1'b0, counter_slice};
      COUNTER_VALUE: read_value = counter_value;
      CONFIG:        read_value = {28'd0, 4'(ENCODER_LANES)};
      default:       read_value = 32'd0;
    endcase
  end

  // A new counter selection reaches counter_value three axil cycles after
  // its write, so a COUNTER_VALUE read taken before then waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_settling <= 2'd0;
    end else if (write_fire && write_word == COUNTER_SEL && wstrb[0]) begin
      select_settling <= 2'd2;
    end else if (select_settling != 2'd0) begin
      select_settling <= select_settling - 2'd1;
    end
  end

  assign read_fire   = arvalid & arready;
  assign read_held   = (araddr[7:2] == COUNTER_VALUE) & (select_settling != 2'd0);
  assign value_ready = value_waiting & (select_settling == 2'd0);
  assign arready     = accepting & ~rvalid & ~value_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid        <= 1'b0;
      value_waiting <= 1'b0;
    end else begin
      if ((read_fire && !read_held) || value_ready) begin
        rvalid <= 1'b1;
      end else if (rready) begin
        rvalid <= 1'b0;
      end
      if (read_fire && read_held) begin
        value_waiting <= 1'b1;
      end else if (value_ready) begin
        value_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      rdata <= read_value;
    end else if (value_ready) begin
      rdata <= counter_value;
    end
  end

endmodule
