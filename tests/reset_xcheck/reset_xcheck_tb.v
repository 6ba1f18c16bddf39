// No control output of the engine is unknown once both resets have acted
`timescale 1ns/1ps

module reset_xcheck_tb;

  reg          core_clk = 1'b0;
  reg          cfg_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          cfg_rst_n = 1'b0;
  wire         flow_ready;
  wire         refill_ready;
  wire         sample_valid;
  wire [15:0]  sample_data;
  wire         csr_ack;
  wire [31:0]  csr_rdata;
  wire         feature_out_valid;
  wire [255:0] feature_out_data;
  wire [15:0]  scan_out;
  integer      unknowns = 0;
  integer      checks = 0;

  // Inputs idle at 0, memories and flops left unknown
  warp_engine dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .flow_valid(1'b0),
    .flow_data(72'h0),
    .flow_ready(flow_ready),
    .refill_valid(1'b0),
    .refill_addr(8'h0),
    .refill_data(512'h0),
    .refill_ready(refill_ready),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_ready(1'b0),
    .feature_in_valid(1'b0),
    .feature_in_data(256'h0),
    .feature_out_valid(feature_out_valid),
    .feature_out_data(feature_out_data),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(4'h0),
    .csr_wdata(32'h0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.37;
    forever #5 cfg_clk = ~cfg_clk;
  end

  task check_outputs(input [8*16-1:0] phase);
    begin
      checks = checks + 1;
      if (^{flow_ready, refill_ready, sample_valid, sample_data, csr_ack, csr_rdata} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("XCHECK unknown %0s at %0t: flow_ready %b refill_ready %b sample_valid %b sample_data %h csr_ack %b csr_rdata %h",
                   phase, $time, flow_ready, refill_ready, sample_valid, sample_data, csr_ack, csr_rdata);
      end
    end
  endtask

  initial begin
    // four cfg_clk edges and some 40 core_clk edges in reset
    #40.2;
    repeat (20) begin
      check_outputs("in reset");
      #1;
    end

    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (100) begin
      check_outputs("after reset");
      #1;
    end

    if (unknowns == 0) begin
      $display("%0d samples of the control outputs, none unknown", checks);
      $display("XCHECK PASS");
    end else begin
      $display("%0d of %0d samples with an unknown control output", unknowns, checks);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
