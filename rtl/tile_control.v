// Tile state and raster position of the next flow beat.
// The engine takes an armed set when it is enabled and holds no tile, which
// is at the latest the cycle after the previous tile's last beat was
// accepted. The position is kept relative to the window origin and minus one,
// which is the first tap of a footprint with zero flow, and the input register
// stores it with each beat at acceptance.
module tile_control (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        enable_next,
  input  wire        set_armed,
  input  wire [11:0] window_x,
  input  wire [11:0] window_y,
  input  wire [11:0] tile_x,
  input  wire [11:0] tile_y,
  input  wire [5:0]  width_minus_one,
  input  wire [5:0]  height_minus_one,
  input  wire        accept,
  output wire        take_set,
  output wire        tile_open_next,
  output reg         tile_active,
  output reg  [13:0] base_x,
  output reg  [13:0] base_y,
  output wire        final_beat
);

  reg [5:0]  column;
  reg [5:0]  row;
  reg [5:0]  last_column;
  reg [5:0]  last_row;
  reg [13:0] row_start_x;

  wire row_end = (column == last_column);
  assign final_beat = row_end & (row == last_row);

  assign take_set = set_armed & ~tile_active & enable_next;
  assign tile_open_next = enable_next & (take_set | (tile_active & ~(accept & final_beat)));

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
    end else begin
      tile_active <= tile_open_next;
    end
  end

  // First pixel relative to the window, minus one: tile + ~window
  wire [13:0] start_x = {2'b00, tile_x} + {2'b11, ~window_x};
  wire [13:0] start_y = {2'b00, tile_y} + {2'b11, ~window_y};

  // Raster position
  wire base_clk;

  clock_gate u_base_gate (
    .clk(clk),
    .enable(take_set | accept),
    .scan_en(scan_en),
    .gated_clk(base_clk)
  );

  always @(posedge base_clk) begin
    if (take_set) begin
      column <= 6'd0;
      row <= 6'd0;
      last_column <= width_minus_one;
      last_row <= height_minus_one;
      row_start_x <= start_x;
      base_x <= start_x;
      base_y <= start_y;
    end else if (row_end) begin
      column <= 6'd0;
      row <= row + 6'd1;
      base_x <= row_start_x;
      base_y <= base_y + 14'd1;
    end else begin
      column <= column + 6'd1;
      base_x <= base_x + 14'd1;
    end
  end

endmodule
