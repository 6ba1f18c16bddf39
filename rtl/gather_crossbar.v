// Routing of the eight bank words to the sixteen tap registers
//
// Each tap row first takes the 128-bit bank pair of its row class, then each
// of its four taps picks one of the pair's eight 16-bit samples by its column
// select. Both selects are written as AND-OR over one-hot decodes, which maps
// onto AO22 and AO222 cells. Each row's taps have their own clock gate.
module gather_crossbar (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         enable,
  input  wire [511:0] words,
  input  wire [7:0]   row_class,
  input  wire [11:0]  column_select,
  output wire [255:0] taps
);

  genvar row;
  genvar column;
  generate
    for (row = 0; row < 4; row = row + 1) begin : rows
      wire [3:0]   class_hot;
      wire         row_clk;
      reg  [127:0] pair;
      integer      pair_index;

      assign class_hot = 4'b0001 << row_class[2*row +: 2];

      // Bank 2c in the lower half of the pair, bank 2c + 1 in the upper half
      always @(*) begin
        pair = 128'd0;
        for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1)
          pair = pair | ({128{class_hot[pair_index]}} & words[128*pair_index +: 128]);
      end

      clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .scan_en(scan_en),
        .gated_clk(row_clk)
      );

      for (column = 0; column < 4; column = column + 1) begin : columns
        wire [7:0]  lane_hot;
        reg  [15:0] selected;
        reg  [15:0] sample;
        integer     lane;

        assign lane_hot = 8'b00000001 << column_select[3*column +: 3];

        always @(*) begin
          selected = 16'd0;
          for (lane = 0; lane < 8; lane = lane + 1)
            selected = selected | ({16{lane_hot[lane]}} & pair[16*lane +: 16]);
        end

        always @(posedge row_clk)
          sample <= selected;

        assign taps[64*row + 16*column +: 16] = sample;
      end
    end
  endgenerate

endmodule
