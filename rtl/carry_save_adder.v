// 3:2 carry-save adder on whole vectors
module carry_save_adder #(
  parameter WIDTH = 8
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire [WIDTH-1:0] c,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  wire [WIDTH-1:0] majority;

  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // Carries move up one place, the top one falls off (sums are modulo 2^WIDTH)
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
