// Mode cache: direct mapped, 256 words on one 256x64 SRAM, indexed by
// local[11:4], each with the 16 modes of a group in [31:0], the tag
// local[16:12] in [36:32] and a valid bit in [37]. An update reads the word
// and writes it back only when the group is present. Because the SRAM keeps
// its contents through a reset, a 256-cycle sweep zeroes it after reset and
// whenever the controller asks.
module slice_mode_cache (
  input  logic         clk,
  input  logic         rst_n,

  // clearing sweep
  input  logic         clear_start,
  output logic         clearing,

  // lookup, answered in the next cycle
  input  logic         lookup,
  input  logic [16:0]  lookup_tile,
  output logic         lookup_hit,
  output logic [1:0]   lookup_mode,

  // word fetched from the mode table
  input  logic         fill,
  input  logic [16:4]  fill_tile,
  input  logic [31:0]  fill_modes,

  // mode written back with a tile
  input  logic         update,
  input  logic [16:0]  update_tile,
  input  logic [1:0]   update_mode,
  output logic         busy,

  // memory BIST
  input  logic         bist_running,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  output logic [63:0]  rdata
);

  logic [7:0]   sweep_index;
  logic [16:0]  held_tile;
  logic [1:0]   held_mode;
  logic         update_read;
  logic         present;
  logic [31:0]  updated_modes;

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [63:0]  wdata;

  // sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      sweep_index <= 8'd0;
    end else if (clear_start) begin
      clearing    <= 1'b1;
      sweep_index <= 8'd0;
    end else if (clearing) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // second cycle of an update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_read <= 1'b0;
    end else begin
      update_read <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      held_tile <= lookup_tile;
    end else if (update) begin
      held_tile <= update_tile;
      held_mode <= update_mode;
    end
  end

  assign busy        = update_read;
  assign present     = rdata[37] && rdata[36:32] == held_tile[16:12];
  assign lookup_hit  = present;
  assign lookup_mode = rdata[2*held_tile[3:0] +: 2];

  always_comb begin
    updated_modes = rdata[31:0];
    updated_modes[2*held_tile[3:0] +: 2] = held_mode;
  end

  // SRAM port
  always_comb begin
    chip_enable  = 1'b0;
    write_enable = 1'b0;
    address      = held_tile[11:4];
    wdata        = '0;
    if (bist_running) begin
      chip_enable  = bist_enable;
      write_enable = bist_write;
      address      = bist_address;
      wdata        = {64{bist_pattern}};
    end else if (clearing) begin
      chip_enable  = 1'b1;
      write_enable = 1'b1;
      address      = sweep_index;
    end else if (update_read) begin
      chip_enable  = present;
      write_enable = 1'b1;
      wdata        = {26'd0, 1'b1, held_tile[16:12], updated_modes};
    end else if (fill) begin
      chip_enable  = 1'b1;
      write_enable = 1'b1;
      address      = fill_tile[11:4];
      wdata        = {26'd0, 1'b1, fill_tile[16:12], fill_modes};
    end else if (lookup) begin
      chip_enable  = 1'b1;
      address      = lookup_tile[11:4];
    end else if (update) begin
      chip_enable  = 1'b1;
      address      = update_tile[11:4];
    end
  end

  sram_256x64 u_macro (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (wdata),
    .read_data    (rdata)
  );

endmodule
