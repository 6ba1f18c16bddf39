// Models of the cells that the kit's Liberty gives no function

// Clock gate: the latch is open while CLK is low
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// Tile cache SRAM, read and write on the rising edge
module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  reg [63:0] memory [0:255];
  reg [63:0] read_data;

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        read_data <= memory[addr_in];
    end

  assign rd_out = read_data;

endmodule
