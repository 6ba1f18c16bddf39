// Flow input register with its registered ready.
// An accepted beat is held here with its pixel position until its backward
// footprint issues. The ready register is set only when the register will be
// free at the next edge, so an accepted beat never waits behind another one.
// The flow of the next footprint to issue is kept in its own field, which
// takes the backward flow when the forward footprint issues.
module flow_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flow_valid,
  input  wire [71:0] flow_data,
  output wire        flow_ready,
  output wire        accept,
  input  wire        tile_open_next,
  input  wire [13:0] base_x,
  input  wire [13:0] base_y,
  input  wire        final_beat,
  input  wire        issue_forward,
  input  wire        issue_backward,
  output reg         beat_valid,
  output reg  [31:0] beat_flow,
  output reg  [7:0]  beat_weight,
  output reg  [13:0] beat_base_x,
  output reg  [13:0] beat_base_y,
  output reg         beat_last
);

  reg ready_register;

  // No transfer at an edge that applies the reset
  assign flow_ready = ready_register & rst_n;
  assign accept = flow_valid & flow_ready;

  // Free at the next edge unless a new or a waiting beat stays
  wire beat_waits = beat_valid & ~issue_forward & ~issue_backward;
  wire ready_next = tile_open_next & ~accept & ~beat_waits;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready_register <= ready_next;
      beat_valid <= accept | (beat_valid & ~issue_backward);
    end
  end

  // Input register
  reg [31:0] backward_flow;
  wire beat_clk;
  wire flow_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always @(posedge beat_clk) begin
    backward_flow <= flow_data[63:32];
    beat_weight <= flow_data[71:64];
    beat_base_x <= base_x;
    beat_base_y <= base_y;
    beat_last <= final_beat;
  end

  // Flow of the next footprint. A beat is never accepted at the edge where
  // the forward footprint of the held beat issues.
  clock_gate u_flow_gate (
    .clk(clk),
    .enable(accept | issue_forward),
    .scan_en(scan_en),
    .gated_clk(flow_clk)
  );

  always @(posedge flow_clk) begin
    beat_flow <= issue_forward ? backward_flow : flow_data[31:0];
  end

endmodule
