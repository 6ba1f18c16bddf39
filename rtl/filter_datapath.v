// Bicubic filter and blend datapath of the warp engine
//
// A footprint in the read registers goes through the gather crossbar, four
// row lanes and the vertical pass, and is rounded and clamped. The forward
// result waits one cycle for the backward result of the same beat, and the
// blend gives one sample per beat. There are no stalls, so each stage is
// clocked only by the valid bit of the footprint entering it.
module filter_datapath (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire         in_backward,
  input  wire [511:0] in_words,
  input  wire [7:0]   in_row_class,
  input  wire [11:0]  in_col_select,
  input  wire [15:0]  in_phase_x,
  input  wire [3:0]   in_phase_y,
  input  wire [7:0]   in_weight,
  input  wire         full_forward,
  output wire         out_valid,
  output wire [15:0]  out_sample
);

  localparam ROW_LANES = 4;

  wire [255:0]            taps;
  wire [26*ROW_LANES-1:0] lane_sums;
  wire [17:0]             rounded;
  wire [15:0]             forward_result;
  wire [15:0]             backward_result;
  wire                    forward_enable;
  wire                    backward_enable;
  wire                    tap_clk;
  wire                    product_clk;
  wire                    lane_clk;
  wire                    vertical_clk;
  wire                    sum_clk;

  // Valid bits, one per stage
  reg tap_valid;
  reg product_valid;
  reg lane_valid;
  reg vertical_valid;
  reg sum_valid;
  reg result_valid;
  reg blend_valid;
  reg out_valid_reg;

  // Side band that travels with each footprint
  reg       tap_backward;
  reg [3:0] tap_phase_y;
  reg [7:0] tap_weight;
  reg       product_backward;
  reg [3:0] product_phase_y;
  reg [7:0] product_weight;
  reg       lane_backward;
  reg [7:0] lane_weight;
  reg       vertical_backward;
  reg [7:0] vertical_weight;
  reg       sum_backward;
  reg [7:0] sum_weight;

  // A backward footprint always follows its forward footprint at the next
  // edge, so the result stage holds a complete pair when result_valid rises.
  always @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      product_valid <= 1'b0;
      lane_valid <= 1'b0;
      vertical_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
      blend_valid <= 1'b0;
      out_valid_reg <= 1'b0;
    end else begin
      tap_valid <= in_valid;
      product_valid <= tap_valid;
      lane_valid <= product_valid;
      vertical_valid <= lane_valid;
      sum_valid <= vertical_valid;
      result_valid <= sum_valid & sum_backward;
      blend_valid <= result_valid;
      out_valid_reg <= blend_valid;
    end
  end

  // Side band
  clock_gate u_tap_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(tap_clk)
  );

  always @(posedge tap_clk) begin
    tap_backward <= in_backward;
    tap_phase_y <= in_phase_y;
    tap_weight <= in_weight;
  end

  clock_gate u_product_gate (
    .clk(clk),
    .enable(tap_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always @(posedge product_clk) begin
    product_backward <= tap_backward;
    product_phase_y <= tap_phase_y;
    product_weight <= tap_weight;
  end

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(product_valid),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  always @(posedge lane_clk) begin
    lane_backward <= product_backward;
    lane_weight <= product_weight;
  end

  clock_gate u_vertical_gate (
    .clk(clk),
    .enable(lane_valid),
    .scan_en(scan_en),
    .gated_clk(vertical_clk)
  );

  always @(posedge vertical_clk) begin
    vertical_backward <= lane_backward;
    vertical_weight <= lane_weight;
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(vertical_valid),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always @(posedge sum_clk) begin
    sum_backward <= vertical_backward;
    sum_weight <= vertical_weight;
  end

  // Gather crossbar
  gather_crossbar u_crossbar (
    .clk(clk),
    .scan_en(scan_en),
    .enable(in_valid),
    .words(in_words),
    .row_class(in_row_class),
    .column_select(in_col_select),
    .taps(taps)
  );

  // Row lanes, each with its own copy of the x phase
  genvar lane;
  generate
    for (lane = 0; lane < ROW_LANES; lane = lane + 1) begin : lanes
      row_lane u_lane (
        .clk(clk),
        .scan_en(scan_en),
        .phase_enable(in_valid),
        .phase(in_phase_x[4*lane +: 4]),
        .product_enable(tap_valid),
        .samples(taps[64*lane +: 64]),
        .sum_enable(product_valid),
        .lane_sum(lane_sums[26*lane +: 26])
      );
    end
  endgenerate

  // Vertical pass
  vertical_pass u_vertical (
    .clk(clk),
    .scan_en(scan_en),
    .phase_enable(product_valid),
    .phase(product_phase_y),
    .product_enable(lane_valid),
    .lane_sums(lane_sums),
    .sum_enable(vertical_valid),
    .rounded(rounded)
  );

  // Round and clamp
  assign forward_enable = sum_valid & ~sum_backward;
  assign backward_enable = sum_valid & sum_backward;

  round_clamp u_round (
    .clk(clk),
    .scan_en(scan_en),
    .forward_enable(forward_enable),
    .backward_enable(backward_enable),
    .rounded(rounded),
    .forward_result(forward_result),
    .backward_result(backward_result)
  );

  // Blend
  blend u_blend (
    .clk(clk),
    .scan_en(scan_en),
    .weight_enable(backward_enable),
    .weight(sum_weight),
    .full_forward(full_forward),
    .forward_result(forward_result),
    .backward_result(backward_result),
    .sum_enable(result_valid),
    .out_enable(blend_valid),
    .out_sample(out_sample)
  );

  assign out_valid = out_valid_reg;

endmodule
