// One radix-4 Booth partial product, with its sign bit inverted
//
// The row is the product digit * multiplicand minus neg (the +1 of the two's
// complement goes in a spare bit of another row), plus 2^(top bit). Inverting
// the sign bit in place of sign-extending it leaves every row the same short
// width, and the owner of the tree takes the 2^(top bit) of all rows back in
// one constant row.
module booth_row #(
  parameter WIDTH = 16,
  parameter SIGNED = 0
) (
  input  wire [WIDTH-1:0]        multiplicand,
  input  wire                    neg,
  input  wire                    one,
  input  wire                    two,
  output wire [WIDTH+1-SIGNED:0] product
);

  wire [WIDTH:0] single;
  wire [WIDTH:0] double;
  wire [WIDTH:0] magnitude;
  wire [WIDTH:0] selected;

  assign single = {(SIGNED != 0) & multiplicand[WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};
  assign magnitude = ({(WIDTH+1){one}} & single) | ({(WIDTH+1){two}} & double);
  assign selected = magnitude ^ {(WIDTH+1){neg}};

  // An unsigned multiple is positive, so the sign of the row is neg itself
  generate
    if (SIGNED != 0) begin : signed_row
      assign product = {~selected[WIDTH], selected[WIDTH-1:0]};
    end else begin : unsigned_row
      assign product = {~neg, selected};
    end
  endgenerate

endmodule
