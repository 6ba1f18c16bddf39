// Footprint side band from coordinate stage 2 to the read registers.
// The tap selects, phases and weight follow the bank addresses through edges
// 3 and 4 and are registered at edge 5, together with the words in the read
// registers. The x phase is registered once per row lane, and keep holds the
// copies apart in flat synthesis so each lane's coefficient lookup has its own.
module footprint_sideband (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        stage2_valid,
  input  wire        stage2_backward,
  input  wire [7:0]  row_class,
  input  wire [11:0] column_select,
  input  wire [3:0]  phase_x,
  input  wire [3:0]  phase_y,
  input  wire [7:0]  weight,
  output reg         footprint_valid,
  output reg         footprint_backward,
  output reg  [7:0]  footprint_row_class,
  output reg  [11:0] footprint_column_select,
  output wire [15:0] footprint_phase_x,
  output reg  [3:0]  footprint_phase_y,
  output reg  [7:0]  footprint_weight
);

  reg        stage3_valid;
  reg        stage3_backward;
  reg [7:0]  stage3_row_class;
  reg [11:0] stage3_column_select;
  reg [3:0]  stage3_phase_x;
  reg [3:0]  stage3_phase_y;
  reg [7:0]  stage3_weight;

  reg        stage4_valid;
  reg        stage4_backward;
  reg [7:0]  stage4_row_class;
  reg [11:0] stage4_column_select;
  reg [3:0]  stage4_phase_x;
  reg [3:0]  stage4_phase_y;
  reg [7:0]  stage4_weight;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      footprint_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      footprint_valid <= stage4_valid;
    end
  end

  // Edge 3, beside the bank address registers
  wire stage3_clk;

  clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always @(posedge stage3_clk) begin
    stage3_backward <= stage2_backward;
    stage3_row_class <= row_class;
    stage3_column_select <= column_select;
    stage3_phase_x <= phase_x;
    stage3_phase_y <= phase_y;
    stage3_weight <= weight;
  end

  // Edge 4, while the banks read
  wire stage4_clk;

  clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage3_valid),
    .scan_en(scan_en),
    .gated_clk(stage4_clk)
  );

  always @(posedge stage4_clk) begin
    stage4_backward <= stage3_backward;
    stage4_row_class <= stage3_row_class;
    stage4_column_select <= stage3_column_select;
    stage4_phase_x <= stage3_phase_x;
    stage4_phase_y <= stage3_phase_y;
    stage4_weight <= stage3_weight;
  end

  // Edge 5, with the read registers
  wire footprint_clk;

  clock_gate u_footprint_gate (
    .clk(clk),
    .enable(stage4_valid),
    .scan_en(scan_en),
    .gated_clk(footprint_clk)
  );

  always @(posedge footprint_clk) begin
    footprint_backward <= stage4_backward;
    footprint_row_class <= stage4_row_class;
    footprint_column_select <= stage4_column_select;
    footprint_phase_y <= stage4_phase_y;
    footprint_weight <= stage4_weight;
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
      (* keep *) reg [3:0] phase_x_copy;

      // Yosys moves the attribute of the process onto its flip-flops
      (* keep *)
      always @(posedge footprint_clk) begin
        phase_x_copy <= stage4_phase_x;
      end

      assign footprint_phase_x[4*lane+3:4*lane] = phase_x_copy;
    end
  endgenerate

endmodule
