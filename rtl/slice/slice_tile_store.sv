// Tile store: 32 tiles of eight rows on two 256x128 SRAMs at address
// way*8 + row. The west macro holds bits [127:0] of every row and the east
// macro bits [255:128]. Transfers and write-backs never use the store in the
// same cycle, and BIST takes both macros while it runs.
module slice_tile_store (
  input  logic         clk,

  // transfers: hit reads, write rows and fill rows
  input  logic         transfer_enable,
  input  logic         transfer_write,
  input  logic [7:0]   transfer_address,
  input  logic [255:0] transfer_wdata,

  // write-back reads, each half on its own
  input  logic         writeback_west,
  input  logic         writeback_east,
  input  logic [7:0]   writeback_address,

  // memory BIST
  input  logic         bist_running,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,

  output logic [255:0] rdata
);

  logic         west_enable;
  logic         east_enable;
  logic         write;
  logic [7:0]   address;
  logic [255:0] wdata;

  always_comb begin
    if (bist_running) begin
      west_enable = bist_enable;
      east_enable = bist_enable;
      write       = bist_write;
      address     = bist_address;
      wdata       = {256{bist_pattern}};
    end else if (writeback_west || writeback_east) begin
      west_enable = writeback_west;
      east_enable = writeback_east;
      write       = 1'b0;
      address     = writeback_address;
      wdata       = transfer_wdata;
    end else begin
      west_enable = transfer_enable;
      east_enable = transfer_enable;
      write       = transfer_write;
      address     = transfer_address;
      wdata       = transfer_wdata;
    end
  end

  sram_256x128 u_west (
    .clk          (clk),
    .chip_enable  (west_enable),
    .write_enable (write),
    .address      (address),
    .write_data   (wdata[127:0]),
    .read_data    (rdata[127:0])
  );

  sram_256x128 u_east (
    .clk          (clk),
    .chip_enable  (east_enable),
    .write_enable (write),
    .address      (address),
    .write_data   (wdata[255:128]),
    .read_data    (rdata[255:128])
  );

endmodule
