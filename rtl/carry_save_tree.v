// Wallace tree of 3:2 adders that reduces a set of rows to a sum and a carry
//
// Each level takes the rows three at a time and passes the one or two left
// over to the next level unchanged, so 17 rows need six adder delays and 10
// rows need five. No carry propagates inside the tree.
module carry_save_tree #(
  parameter WIDTH = 26,
  parameter ROWS = 17
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry
);

  function integer rows_after;
    input integer count;
    begin
      rows_after = 2 * (count / 3) + count % 3;
    end
  endfunction

  function integer rows_at_level;
    input integer level;
    integer step;
    begin
      rows_at_level = ROWS;
      for (step = 0; step < level; step = step + 1)
        rows_at_level = rows_after(rows_at_level);
    end
  endfunction

  function integer level_count;
    input integer count;
    integer remaining;
    integer step;
    begin
      level_count = 0;
      remaining = count;
      for (step = 0; step < 32; step = step + 1)
        if (remaining > 2) begin
          remaining = rows_after(remaining);
          level_count = level_count + 1;
        end
    end
  endfunction

  localparam LEVELS = level_count(ROWS);

  // Row i of level l in word l*ROWS + i
  wire [WIDTH-1:0] level_rows [0:(LEVELS+1)*ROWS-1];

  genvar level;
  genvar group;
  genvar index;
  generate
    for (index = 0; index < ROWS; index = index + 1) begin : inputs
      assign level_rows[index] = rows[index*WIDTH +: WIDTH];
    end

    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam COUNT = rows_at_level(level);
      localparam GROUPS = COUNT / 3;
      localparam BASE = level * ROWS;
      localparam NEXT_BASE = (level + 1) * ROWS;

      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        carry_save_adder #(
          .WIDTH(WIDTH)
        ) u_adder (
          .a(level_rows[BASE + 3*group]),
          .b(level_rows[BASE + 3*group + 1]),
          .c(level_rows[BASE + 3*group + 2]),
          .sum(level_rows[NEXT_BASE + 2*group]),
          .carry(level_rows[NEXT_BASE + 2*group + 1])
        );
      end

      for (index = 3 * GROUPS; index < COUNT; index = index + 1) begin : pass
        assign level_rows[NEXT_BASE + index - GROUPS] = level_rows[BASE + index];
      end
    end
  endgenerate

  assign sum = level_rows[LEVELS*ROWS];
  assign carry = level_rows[LEVELS*ROWS + 1];

endmodule
