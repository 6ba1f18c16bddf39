// One bank of the tile cache: a 256x64 single-port SRAM of the kit
module sram_bank (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  // Scan shift must not write or read the array with random addresses.
  wire ce = chip_enable & ~scan_en;
  wire we = write_enable & ~scan_en;

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
