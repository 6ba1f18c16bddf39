// Four-tap sum of products as one merged carry-save tree
//
// Every radix-4 Booth digit of the four coefficients selects one partial
// product of its tap's multiplicand, and all sixteen rows go into a single
// Wallace tree with no adder per product, as in the merged carry-save
// summation of "FIR Filter Architectures" (Azadet and Nicol), section on
// low-power VLSI implementation. The sign corrections of all rows and any
// offset are folded into one constant row, and the result stays in
// carry-save form for the owner's single carry-propagate add.
module tap_sum_tree #(
  parameter WIDTH = 16,
  parameter SIGNED = 0,
  parameter SUM_WIDTH = 26,
  parameter OFFSET = 0
) (
  input  wire [4*WIDTH-1:0]   multiplicands,
  input  wire [11:0]          neg,
  input  wire [11:0]          one,
  input  wire [11:0]          two,
  input  wire [3:0]           top,
  output wire [SUM_WIDTH-1:0] sum,
  output wire [SUM_WIDTH-1:0] carry
);

  localparam ROW_WIDTH = WIDTH + 2 - SIGNED;
  localparam ROWS = 17;

  // Each row adds 2^(ROW_WIDTH-1) at its own weight: three rows of an outer
  // tap make 21 and five rows of an inner tap 341 such units, 724 in all.
  localparam [SUM_WIDTH-1:0] SIGN_UNITS = 724;
  localparam [SUM_WIDTH-1:0] CONSTANT_ROW = OFFSET - (SIGN_UNITS << (ROW_WIDTH - 1));

  // Digits per tap, then the first row and the first full digit of each tap
  function integer digit_count;
    input integer tap;
    begin
      digit_count = (tap == 0 || tap == 3) ? 3 : 5;
    end
  endfunction

  function integer first_row;
    input integer tap;
    integer earlier;
    begin
      first_row = 0;
      for (earlier = 0; earlier < tap; earlier = earlier + 1)
        first_row = first_row + digit_count(earlier);
    end
  endfunction

  function integer first_digit;
    input integer tap;
    integer earlier;
    begin
      first_digit = 0;
      for (earlier = 0; earlier < tap; earlier = earlier + 1)
        first_digit = first_digit + digit_count(earlier) - 1;
    end
  endfunction

  wire [ROWS*SUM_WIDTH-1:0] rows;

  genvar tap;
  genvar digit;
  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : taps
      localparam DIGITS = digit_count(tap);
      localparam INNER = (tap == 1 || tap == 2);

      for (digit = 0; digit < DIGITS; digit = digit + 1) begin : digits
        localparam INDEX = first_digit(tap) + digit;
        localparam ROW = first_row(tap) + digit;

        wire                 row_neg;
        wire                 row_one;
        wire                 row_two;
        wire [ROW_WIDTH-1:0] product;
        wire [SUM_WIDTH-1:0] placed;
        wire [SUM_WIDTH-1:0] spare;

        // Digit select, the top digit from its single bit
        if (digit < DIGITS - 1) begin : full
          assign row_neg = neg[INDEX];
          assign row_one = one[INDEX];
          assign row_two = two[INDEX];
        end else if (INNER) begin : plus_one
          assign row_neg = 1'b0;
          assign row_one = top[tap];
          assign row_two = 1'b0;
        end else begin : minus_one
          assign row_neg = top[tap];
          assign row_one = top[tap];
          assign row_two = 1'b0;
        end

        booth_row #(
          .WIDTH(WIDTH),
          .SIGNED(SIGNED)
        ) u_row (
          .multiplicand(multiplicands[tap*WIDTH +: WIDTH]),
          .neg(row_neg),
          .one(row_one),
          .two(row_two),
          .product(product)
        );

        assign placed = {{(SUM_WIDTH-ROW_WIDTH){1'b0}}, product} << (2 * digit);

        // The +1 of the digit below sits in the two free bits under this row.
        // An outer tap's top digit has no row above it, so its +1 rides at
        // bit 4 of the neighbouring inner tap's top row, which is free below
        // bit 8.
        if (digit == 0) begin : no_spare
          assign spare = {SUM_WIDTH{1'b0}};
        end else if (INNER && digit == DIGITS - 1) begin : two_spares
          assign spare = ({{(SUM_WIDTH-1){1'b0}}, neg[INDEX-1]} << (2 * digit - 2)) | ({{(SUM_WIDTH-1){1'b0}}, top[tap == 1 ? 0 : 3]} << 4);
        end else begin : one_spare
          assign spare = {{(SUM_WIDTH-1){1'b0}}, neg[INDEX-1]} << (2 * digit - 2);
        end

        assign rows[ROW*SUM_WIDTH +: SUM_WIDTH] = placed | spare;
      end
    end
  endgenerate

  assign rows[16*SUM_WIDTH +: SUM_WIDTH] = CONSTANT_ROW;

  carry_save_tree #(
    .WIDTH(SUM_WIDTH),
    .ROWS(ROWS)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
