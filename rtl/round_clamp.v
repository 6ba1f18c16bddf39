// Clamp of the rounded filter result to 16 bits, forward and backward held apart
//
// The vertical pass delivers floor((V + 2^15) / 2^16) as 18 signed bits, so
// only the clamp to 0..65535 is left. A forward result waits in its own
// register for the backward result of the same beat one cycle later.
module round_clamp (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        forward_enable,
  input  wire        backward_enable,
  input  wire [17:0] rounded,
  output wire [15:0] forward_result,
  output wire [15:0] backward_result
);

  wire [15:0] clamped;
  wire        forward_clk;
  wire        backward_clk;

  reg  [15:0] forward_reg;
  reg  [15:0] backward_reg;

  assign clamped = rounded[17] ? 16'd0 : (rounded[16] ? 16'hffff : rounded[15:0]);

  clock_gate u_forward_gate (
    .clk(clk),
    .enable(forward_enable),
    .scan_en(scan_en),
    .gated_clk(forward_clk)
  );

  clock_gate u_backward_gate (
    .clk(clk),
    .enable(backward_enable),
    .scan_en(scan_en),
    .gated_clk(backward_clk)
  );

  always @(posedge forward_clk)
    forward_reg <= clamped;

  always @(posedge backward_clk)
    backward_reg <= clamped;

  assign forward_result = forward_reg;
  assign backward_result = backward_reg;

endmodule
