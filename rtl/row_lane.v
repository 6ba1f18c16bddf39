// Horizontal 4-tap filter of one footprint row
//
// The lane looks up the x-phase coefficients from its own phase copy one
// cycle early and keeps them Booth-encoded. In the next cycle the sixteen
// partial products of its four taps are reduced to a carry-save pair, and a
// single carry-propagate add in the cycle after gives the 26-bit signed lane
// sum, exact and unrounded ("Low-power pipelined LMS adaptive filter
// architectures with minimal adaptation delay", Ramanathan and Visvanathan,
// Section 3.3).
module row_lane (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         phase_enable,
  input  wire [3:0]   phase,
  input  wire         product_enable,
  input  wire [63:0]  samples,
  input  wire         sum_enable,
  output wire [25:0]  lane_sum
);

  wire [11:0] neg;
  wire [11:0] one;
  wire [11:0] two;
  wire [3:0]  top;
  wire [25:0] tree_sum;
  wire [25:0] tree_carry;
  wire        product_clk;
  wire        sum_clk;

  reg  [25:0] product_sum;
  reg  [25:1] product_carry;
  reg  [25:0] lane_sum_reg;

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

  // Merged product tree
  tap_sum_tree #(
    .WIDTH(16),
    .SIGNED(0),
    .SUM_WIDTH(26),
    .OFFSET(0)
  ) u_tree (
    .multiplicands(samples),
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

  // The tree's carry has a constant zero at bit 0, which is not stored
  always @(posedge product_clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry[25:1];
  end

  // Carry-propagate add
  clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always @(posedge sum_clk)
    lane_sum_reg <= product_sum + {product_carry, 1'b0};

  assign lane_sum = lane_sum_reg;

endmodule
