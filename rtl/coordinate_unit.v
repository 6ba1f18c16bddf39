// Coordinate unit, pipeline edges 1 and 2 of a footprint.
// Edge 1 clamps the flow of the issued footprint and forms the first tap
// position and the phase on each axis. Edge 2 clamps the fetch box and each
// tap to the window, and forms the bank word addresses, the row class of each
// row tap and the {parity, lane} select of each column tap.
module coordinate_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        issue_forward,
  input  wire        issue_backward,
  input  wire [31:0] beat_flow,
  input  wire [7:0]  beat_weight,
  input  wire [13:0] beat_base_x,
  input  wire [13:0] beat_base_y,
  output reg         stage1_valid,
  output reg         stage2_valid,
  output reg         stage2_backward,
  output wire [63:0] bank_address,
  output reg  [7:0]  row_class,
  output reg  [11:0] column_select,
  output reg  [3:0]  phase_x,
  output reg  [3:0]  phase_y,
  output reg  [7:0]  weight,
  output wire        flow_clamp_event,
  output wire        tap_clamp_event
);

  // Lane select {parity, lane} of a column tap clamped to 0..63
  function [2:0] column_of_tap;
    input signed [13:0] tap;
    begin
      if (tap < 14'sd0) begin
        column_of_tap = 3'd0;
      end else if (tap > 14'sd63) begin
        column_of_tap = 3'd7;
      end else begin
        column_of_tap = tap[2:0];
      end
    end
  endfunction

  // Row class of a row tap clamped to 0..63
  function [1:0] class_of_tap;
    input signed [13:0] tap;
    begin
      if (tap < 14'sd0) begin
        class_of_tap = 2'd0;
      end else if (tap > 14'sd63) begin
        class_of_tap = 2'd3;
      end else begin
        class_of_tap = tap[1:0];
      end
    end
  endfunction

  // Column group of the fetch box origin clamped to 0..60
  function [3:0] clamp_group;
    input signed [13:0] tap;
    begin
      if (tap < 14'sd0) begin
        clamp_group = 4'd0;
      end else if (tap > 14'sd60) begin
        clamp_group = 4'd15;
      end else begin
        clamp_group = tap[5:2];
      end
    end
  endfunction

  // Fetch box origin clamped to 0..60
  function [5:0] clamp_origin;
    input signed [13:0] tap;
    begin
      if (tap < 14'sd0) begin
        clamp_origin = 6'd0;
      end else if (tap > 14'sd60) begin
        clamp_origin = 6'd60;
      end else begin
        clamp_origin = tap[5:0];
      end
    end
  endfunction

  // Edge 1: flow of this footprint, clamped to +/-224 (14 pixels)
  wire issue = issue_forward | issue_backward;
  wire signed [15:0] flow_x = beat_flow[15:0];
  wire signed [15:0] flow_y = beat_flow[31:16];
  wire x_high = (flow_x > 16'sd224);
  wire x_low = (flow_x < -16'sd224);
  wire y_high = (flow_y > 16'sd224);
  wire y_low = (flow_y < -16'sd224);
  wire flow_clamped = x_high | x_low | y_high | y_low;

  // First tap i - 1, with the base one left of the pixel. The clamp decision
  // comes late, so the sums for the clamped flows are formed beside the sum
  // for the flow itself and selected at the end.
  wire [13:0] sum_x = beat_base_x + {{9{flow_x[8]}}, flow_x[8:4]};
  wire [13:0] sum_y = beat_base_y + {{9{flow_y[8]}}, flow_y[8:4]};
  wire [13:0] first_x_next = x_high ? beat_base_x + 14'd14 : (x_low ? beat_base_x - 14'd14 : sum_x);
  wire [13:0] first_y_next = y_high ? beat_base_y + 14'd14 : (y_low ? beat_base_y - 14'd14 : sum_y);
  wire [3:0]  phase_x_next = (x_high | x_low) ? 4'd0 : flow_x[3:0];
  wire [3:0]  phase_y_next = (y_high | y_low) ? 4'd0 : flow_y[3:0];

  reg        stage1_backward;
  reg [13:0] first_x;
  reg [13:0] first_y;
  reg [3:0]  stage1_phase_x;
  reg [3:0]  stage1_phase_y;
  reg [7:0]  stage1_weight;
  reg        stage1_flow_clamped;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  wire stage1_clk;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_backward <= issue_backward;
    first_x <= first_x_next;
    first_y <= first_y_next;
    stage1_phase_x <= phase_x_next;
    stage1_phase_y <= phase_y_next;
    stage1_weight <= beat_weight;
    stage1_flow_clamped <= flow_clamped;
  end

  // Edge 2: fetch box origin and clamped taps
  wire [3:0] group_x = clamp_group(first_x);
  wire [5:0] origin_y = clamp_origin(first_y);
  wire tap_clamped = (first_x[13:6] != 8'd0) | (first_y[13:6] != 8'd0) | (first_x[5:0] > 6'd60) | (first_y[5:0] > 6'd60);

  wire [2:0] column0 = column_of_tap(first_x);
  wire [2:0] column1 = column_of_tap(first_x + 14'd1);
  wire [2:0] column2 = column_of_tap(first_x + 14'd2);
  wire [2:0] column3 = column_of_tap(first_x + 14'd3);
  wire [1:0] class0 = class_of_tap(first_y);
  wire [1:0] class1 = class_of_tap(first_y + 14'd1);
  wire [1:0] class2 = class_of_tap(first_y + 14'd2);
  wire [1:0] class3 = class_of_tap(first_y + 14'd3);

  // Row block of each row class, column block of each column parity.
  // The odd-parity bank of a box at x0 = 60 reads column group 16, whose
  // block wraps to 0 in three bits, and its word is not used.
  wire [3:0] row_block0 = origin_y[5:2] + {3'd0, origin_y[1:0] > 2'd0};
  wire [3:0] row_block1 = origin_y[5:2] + {3'd0, origin_y[1:0] > 2'd1};
  wire [3:0] row_block2 = origin_y[5:2] + {3'd0, origin_y[1:0] > 2'd2};
  wire [3:0] row_block3 = origin_y[5:2];
  wire [2:0] column_block_even = group_x[3:1] + {2'd0, group_x[0]};
  wire [2:0] column_block_odd = group_x[3:1];

  reg [15:0] row_block;
  reg [2:0]  stage2_block_even;
  reg [2:0]  stage2_block_odd;
  reg        stage2_flow_clamped;
  reg        stage2_tap_clamped;

  wire stage2_clk;

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always @(posedge stage2_clk) begin
    stage2_backward <= stage1_backward;
    row_block <= {row_block3, row_block2, row_block1, row_block0};
    stage2_block_even <= column_block_even;
    stage2_block_odd <= column_block_odd;
    row_class <= {class3, class2, class1, class0};
    column_select <= {column3, column2, column1, column0};
    phase_x <= stage1_phase_x;
    phase_y <= stage1_phase_y;
    weight <= stage1_weight;
    stage2_flow_clamped <= stage1_flow_clamped;
    stage2_tap_clamped <= tap_clamped;
  end

  assign flow_clamp_event = stage2_valid & stage2_flow_clamped;
  assign tap_clamp_event = stage2_valid & stage2_tap_clamped;

  // Word address {frame, row block, column block} of bank b = 2 * class + parity
  wire [5:0] column_block = {stage2_block_odd, stage2_block_even};

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : gen_address
      assign bank_address[8*bank+7:8*bank] = {stage2_backward, row_block[4*(bank/2)+3:4*(bank/2)], column_block[3*(bank%2)+2:3*(bank%2)]};
    end
  endgenerate

endmodule
