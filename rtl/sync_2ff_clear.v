// Two-flop synchronizer for a level that crosses into clk's domain, with a
// synchronous clear of both stages in clk's domain
module sync_2ff_clear (
  input  wire clk,
  input  wire clear_n,
  input  wire async_in,
  output wire sync_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
