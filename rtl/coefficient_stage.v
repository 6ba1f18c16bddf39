// Phase to registered Booth digits of the four tap coefficients
//
// The table lookup and the Booth encoding take one cycle ahead of the
// multipliers, and the digits are registered next to the lane that uses them.
// The registers carry keep attributes, because flat synthesis would otherwise
// merge the equal copies of every lane into one register with a wide fan-out.
module coefficient_stage (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        enable,
  input  wire [3:0]  phase,
  output wire [11:0] neg,
  output wire [11:0] one,
  output wire [11:0] two,
  output wire [3:0]  top
);

  wire [39:0] coefficients;
  wire [2:0]  outer_first_neg;
  wire [2:0]  outer_first_one;
  wire [2:0]  outer_first_two;
  wire [4:0]  inner_first_neg;
  wire [4:0]  inner_first_one;
  wire [4:0]  inner_first_two;
  wire [4:0]  inner_second_neg;
  wire [4:0]  inner_second_one;
  wire [4:0]  inner_second_two;
  wire [2:0]  outer_second_neg;
  wire [2:0]  outer_second_one;
  wire [2:0]  outer_second_two;
  wire        gated_clk;

  (* keep *) reg [11:0] neg_reg;
  (* keep *) reg [11:0] one_reg;
  (* keep *) reg [11:0] two_reg;
  (* keep *) reg [3:0]  top_reg;

  coefficient_table u_table (
    .phase(phase),
    .coefficients(coefficients)
  );

  // The outer taps (i-1, i+2) lie in -19..0, so six bits and three digits
  // hold them. The inner taps (i, i+1) lie in 0..256 and take five digits.
  booth_encoder #(
    .DIGITS(3)
  ) u_outer_first (
    .multiplier(coefficients[5:0]),
    .neg(outer_first_neg),
    .one(outer_first_one),
    .two(outer_first_two)
  );

  booth_encoder #(
    .DIGITS(5)
  ) u_inner_first (
    .multiplier(coefficients[19:10]),
    .neg(inner_first_neg),
    .one(inner_first_one),
    .two(inner_first_two)
  );

  booth_encoder #(
    .DIGITS(5)
  ) u_inner_second (
    .multiplier(coefficients[29:20]),
    .neg(inner_second_neg),
    .one(inner_second_one),
    .two(inner_second_two)
  );

  booth_encoder #(
    .DIGITS(3)
  ) u_outer_second (
    .multiplier(coefficients[35:30]),
    .neg(outer_second_neg),
    .one(outer_second_one),
    .two(outer_second_two)
  );

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Full digits in tap order: tap 0 in [1:0], tap 1 in [5:2], tap 2 in [9:6],
  // tap 3 in [11:10]. From the ranges above, the top digit of an outer tap is
  // 0 or -1 and that of an inner tap 0 or +1, so one bit holds each.
  (* keep *)
  always @(posedge gated_clk) begin
    neg_reg <= {outer_second_neg[1:0], inner_second_neg[3:0], inner_first_neg[3:0], outer_first_neg[1:0]};
    one_reg <= {outer_second_one[1:0], inner_second_one[3:0], inner_first_one[3:0], outer_first_one[1:0]};
    two_reg <= {outer_second_two[1:0], inner_second_two[3:0], inner_first_two[3:0], outer_first_two[1:0]};
    top_reg <= {outer_second_neg[2], inner_second_one[4], inner_first_one[4], outer_first_neg[2]};
  end

  assign neg = neg_reg;
  assign one = one_reg;
  assign two = two_reg;
  assign top = top_reg;

endmodule
