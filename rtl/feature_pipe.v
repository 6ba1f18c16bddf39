// Feature bus pass-through, two register stages placed at the west and east ends
module feature_pipe (
  input  wire         clk,
  input  wire         feature_in_valid,
  input  wire [255:0] feature_in_data,
  output wire         feature_out_valid,
  output wire [255:0] feature_out_data
);

  // No reset and no clock gate, so the neighbours see every beat two cycles
  // later whatever the resets do.
  reg         west_valid;
  reg [255:0] west_data;
  reg         east_valid;
  reg [255:0] east_data;

  always @(posedge clk) begin
    west_valid <= feature_in_valid;
    west_data <= feature_in_data;
    east_valid <= west_valid;
    east_data <= west_data;
  end

  assign feature_out_valid = east_valid;
  assign feature_out_data = east_data;

endmodule
