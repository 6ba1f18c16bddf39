// Radix-4 Booth digits of a two's complement multiplier
module booth_encoder #(
  parameter DIGITS = 5
) (
  input  wire [2*DIGITS-1:0] multiplier,
  output wire [DIGITS-1:0]   neg,
  output wire [DIGITS-1:0]   one,
  output wire [DIGITS-1:0]   two
);

  wire [2*DIGITS:0] padded;

  assign padded = {multiplier, 1'b0};

  // Digit = -2*high + middle + low, over bit pairs that overlap by one
  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : encode
      wire low;
      wire middle;
      wire high;

      assign low = padded[2*digit];
      assign middle = padded[2*digit+1];
      assign high = padded[2*digit+2];

      assign one[digit] = middle ^ low;
      assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);

      // Group 111 is coded as +0, so zero has a single code and a zero digit
      // never sets neg ("FIR Filter Architectures", Azadet and Nicol, section
      // on low-power VLSI implementation, low-power Booth encoding).
      assign neg[digit] = high & ~(middle & low);
    end
  endgenerate

endmodule
