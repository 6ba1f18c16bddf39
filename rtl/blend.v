// Occlusion blend of a forward and a backward result
//
// out = (m F + (256 - m) B + 128) / 256, rounded down. The weight m is
// Booth-encoded one cycle ahead. Each digit below the top one adds d F and
// subtracts d B, the top digit (m bit 7) picks 256 F or 256 B, and the nine
// rows with the constant row are reduced to a carry-save pair. The second
// cycle adds the pair and keeps bits 23..8. With full_forward set, a weight
// of 255 counts as 256: its digit 0 of -1 is cleared, and the top digit
// alone gives 256 F.
module blend (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        weight_enable,
  input  wire [7:0]  weight,
  input  wire        full_forward,
  input  wire [15:0] forward_result,
  input  wire [15:0] backward_result,
  input  wire        sum_enable,
  input  wire        out_enable,
  output wire [15:0] out_sample
);

  // 128, less 2^17 at the weight of each of the eight Booth rows
  localparam [23:0] CONSTANT_ROW = 24'd128 - (24'd170 << 17);

  wire [3:0]   weight_neg;
  wire [3:0]   weight_one;
  wire [3:0]   weight_two;
  wire         full_weight;
  wire [3:0]   digit_keep;
  wire [3:0]   backward_neg;
  wire [15:0]  top_sample;
  wire [239:0] rows;
  wire [23:0]  tree_sum;
  wire [23:0]  tree_carry;
  wire [23:0]  total;
  wire         weight_clk;
  wire         sum_clk;
  wire         out_clk;

  reg  [3:0]   neg_reg;
  reg  [3:0]   one_reg;
  reg  [3:0]   two_reg;
  reg          top_reg;
  reg  [23:0]  blend_sum;
  reg  [23:1]  blend_carry;
  reg  [15:0]  out_reg;

  // Weight digits, one cycle ahead. Coded as signed, the four digits give
  // m - 256 m[7], so m[7] adds a top digit of +1 at weight 256.
  booth_encoder #(
    .DIGITS(4)
  ) u_encoder (
    .multiplier(weight),
    .neg(weight_neg),
    .one(weight_one),
    .two(weight_two)
  );

  clock_gate u_weight_gate (
    .clk(clk),
    .enable(weight_enable),
    .scan_en(scan_en),
    .gated_clk(weight_clk)
  );

  assign full_weight = full_forward & (weight == 8'd255);
  assign digit_keep = {3'b111, ~full_weight};

  always @(posedge weight_clk) begin
    neg_reg <= weight_neg & digit_keep;
    one_reg <= weight_one & digit_keep;
    two_reg <= weight_two & digit_keep;
    top_reg <= weight[7];
  end

  // The backward rows take the opposite sign of every nonzero digit
  assign backward_neg = (one_reg | two_reg) & ~neg_reg;

  // Rows: forward digit i in row i, backward digit i in row 4 + i, each with
  // the +1 of the digit below in its free bits, then the top row and the
  // constant row, which hold the +1 of the two digit-3 rows at bit 6.
  genvar digit;
  generate
    for (digit = 0; digit < 4; digit = digit + 1) begin : digits
      wire [17:0] forward_product;
      wire [17:0] backward_product;
      wire [23:0] forward_spare;
      wire [23:0] backward_spare;

      booth_row #(
        .WIDTH(16),
        .SIGNED(0)
      ) u_forward_row (
        .multiplicand(forward_result),
        .neg(neg_reg[digit]),
        .one(one_reg[digit]),
        .two(two_reg[digit]),
        .product(forward_product)
      );

      booth_row #(
        .WIDTH(16),
        .SIGNED(0)
      ) u_backward_row (
        .multiplicand(backward_result),
        .neg(backward_neg[digit]),
        .one(one_reg[digit]),
        .two(two_reg[digit]),
        .product(backward_product)
      );

      if (digit == 0) begin : no_spare
        assign forward_spare = 24'd0;
        assign backward_spare = 24'd0;
      end else begin : one_spare
        assign forward_spare = {23'd0, neg_reg[digit-1]} << (2 * digit - 2);
        assign backward_spare = {23'd0, backward_neg[digit-1]} << (2 * digit - 2);
      end

      assign rows[24*digit +: 24] = ({6'd0, forward_product} << (2 * digit)) | forward_spare;
      assign rows[24*(digit+4) +: 24] = ({6'd0, backward_product} << (2 * digit)) | backward_spare;
    end
  endgenerate

  assign top_sample = top_reg ? forward_result : backward_result;
  assign rows[24*8 +: 24] = {top_sample, 1'b0, neg_reg[3], 6'd0};
  assign rows[24*9 +: 24] = CONSTANT_ROW | {17'd0, backward_neg[3], 6'd0};

  carry_save_tree #(
    .WIDTH(24),
    .ROWS(10)
  ) u_tree (
    .rows(rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always @(posedge sum_clk) begin
    blend_sum <= tree_sum;
    blend_carry <= tree_carry[23:1];
  end

  // Carry-propagate add and output register
  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  assign total = blend_sum + {blend_carry, 1'b0};

  always @(posedge out_clk)
    out_reg <= total[23:8];

  assign out_sample = out_reg;

endmodule
