// No control output of the engine is unknown once both resets have acted
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam CONTROL = 4'd0;
  localparam WINDOW_ORIGIN = 4'd1;
  localparam TILE_ORIGIN = 4'd2;
  localparam TILE_SIZE = 4'd3;
  localparam STATUS = 4'd4;
  localparam SAMPLE_COUNT = 4'd5;

  reg          core_clk = 1'b0;
  reg          cfg_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          cfg_rst_n = 1'b0;
  reg          csr_req = 1'b0;
  reg          csr_write = 1'b0;
  reg  [3:0]   csr_addr = 4'h0;
  reg  [31:0]  csr_wdata = 32'h0;
  wire         flow_ready;
  wire         refill_ready;
  wire         sample_valid;
  wire [15:0]  sample_data;
  wire         csr_ack;
  wire [31:0]  csr_rdata;
  wire         feature_out_valid;
  wire [255:0] feature_out_data;
  wire [15:0]  scan_out;
  reg  [8*16-1:0] run_name;
  integer      unknowns = 0;
  integer      checks = 0;
  integer      failures = 0;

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
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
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

  // Outputs of each domain once its reset ends
  task check_released(input [8*16-1:0] phase);
    begin
      checks = checks + 1;
      if (flow_ready !== 1'b0
          || ^{refill_ready, sample_valid, sample_data} === 1'bx
          || cfg_rst_n && ^{csr_ack, csr_rdata} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("XCHECK %0s at %0t: flow_ready %b refill_ready %b sample_valid %b sample_data %h csr_ack %b csr_rdata %h",
                   phase, $time, flow_ready, refill_ready, sample_valid, sample_data, csr_ack, csr_rdata);
      end
    end
  endtask

  // Register read expecting 0
  task read_zero(input [3:0] address, input [8*16-1:0] name);
    integer waited;
    begin
      // Inputs change at the falling cfg_clk edge, half a cycle from the
      // edge that samples them.
      @(negedge cfg_clk);
      csr_write = 1'b0;
      csr_addr = address;
      csr_req = 1'b1;

      waited = 0;
      while (csr_ack !== 1'b1 && waited < 20) begin
        @(negedge cfg_clk);
        waited = waited + 1;
      end
      if (csr_ack !== 1'b1) begin
        failures = failures + 1;
        $display("XCHECK read of %0s at %0t: no acknowledge, csr_ack %b", name, $time, csr_ack);
      end else if (csr_rdata !== 32'd0) begin
        failures = failures + 1;
        $display("XCHECK read of %0s at %0t: %h, expected 00000000", name, $time, csr_rdata);
      end else begin
        $display("%0s reads %h", name, csr_rdata);
      end

      csr_req = 1'b0;
      waited = 0;
      while (csr_ack !== 1'b0 && waited < 20) begin
        @(negedge cfg_clk);
        waited = waited + 1;
      end
      if (csr_ack !== 1'b0) begin
        failures = failures + 1;
        $display("XCHECK read of %0s at %0t: csr_ack %b after the request fell", name, $time, csr_ack);
      end
    end
  endtask

  // Run chosen by +run=NAME
  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "together";
    $display("run %0s", run_name);

    if (run_name == "together") begin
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
    end else if (run_name == "core_first") begin
      // The core reset ends after three core edges, before cfg_clk has
      // started, so the request synchronizer samples the configuration
      // side's power-up state. The configuration reset then holds for the
      // first three cfg_clk edges.
      #3.2;
      core_rst_n = 1'b1;
      repeat (27) begin
        check_released("core only");
        #1;
      end

      cfg_rst_n = 1'b1;
      fork
        begin
          read_zero(CONTROL, "CONTROL");
          read_zero(WINDOW_ORIGIN, "WINDOW_ORIGIN");
          read_zero(TILE_ORIGIN, "TILE_ORIGIN");
          read_zero(TILE_SIZE, "TILE_SIZE");
          read_zero(STATUS, "STATUS");
          read_zero(SAMPLE_COUNT, "SAMPLE_COUNT");
        end
        repeat (800) begin
          check_released("after reset");
          #1;
        end
      join
    end else begin
      failures = failures + 1;
      $display("XCHECK no run named %0s", run_name);
    end

    if (unknowns == 0 && failures == 0) begin
      $display("%0d samples of the control outputs, none unknown", checks);
      $display("XCHECK PASS");
    end else begin
      $display("%0d of %0d samples with an unknown control output, %0d failed register reads",
               unknowns, checks, failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
