// Vertical 4-tap filter over the four lane sums
//
// The same merged Booth tree as a row lane, on the 26-bit signed lane sums
// with the y-phase coefficients, which are looked up from the carried y phase
// one cycle before use. The rounding offset 2^15 rides in the tree's constant
// row, so after the carry-propagate add only bits 33..16 of V + 2^15 are kept.
module vertical_pass (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         phase_enable,
  input  wire [3:0]   phase,
  input  wire         product_enable,
  input  wire [103:0] lane_sums,
  input  wire         sum_enable,
  output wire [17:0]  rounded
);

  wire [11:0] neg;
  wire [11:0] one;
  wire [11:0] two;
  wire [3:0]  top;
  wire [33:0] tree_sum;
  wire [33:0] tree_carry;
  wire [33:0] total;
  wire        product_clk;
  wire        sum_clk;

  reg  [33:0] product_sum;
  reg  [33:1] product_carry;
  reg  [17:0] rounded_reg;

  // Coefficients, one cycle ahead
  coefficient_stage u_coefficients (
    .clk(clk),
    .scan_en(scan_en),
    .enable(phase_enable),
    .phase(phase),
    .neg(neg),
    .one(one),
    .two(two),
    .top(top)
  );

  // Merged product tree. A signed Booth row overflows only for -2 times the
  // most negative multiplicand, and lane sums stay within -2.1e6..1.9e7.
  tap_sum_tree #(
    .WIDTH(26),
    .SIGNED(1),
    .SUM_WIDTH(34),
    .OFFSET(32768)
  ) u_tree (
    .multiplicands(lane_sums),
    .neg(neg),
    .one(one),
    .two(two),
    .top(top),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always @(posedge product_clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry[33:1];
  end

  // Carry-propagate add
  clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  assign total = product_sum + {product_carry, 1'b0};

  always @(posedge sum_clk)
    rounded_reg <= total[33:16];

  assign rounded = rounded_reg;

endmodule
