// Register write started in a core reset and cut by a configuration reset
`timescale 1ns/1ps

module csr_reset_tb;

  // Ports of the engine

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         flow_valid = 1'b0;
  logic [71:0]  flow_data = '0;
  wire          flow_ready;
  logic         refill_valid = 1'b0;
  logic [7:0]   refill_addr = '0;
  logic [511:0] refill_data = '0;
  wire          refill_ready;
  wire          sample_valid;
  wire  [15:0]  sample_data;
  logic         sample_ready = 1'b1;
  logic         feature_in_valid = 1'b0;
  logic [255:0] feature_in_data = '0;
  wire          feature_out_valid;
  wire  [255:0] feature_out_data;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [3:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  warp_engine dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .flow_valid        (flow_valid),
    .flow_data         (flow_data),
    .flow_ready        (flow_ready),
    .refill_valid      (refill_valid),
    .refill_addr       (refill_addr),
    .refill_data       (refill_data),
    .refill_ready      (refill_ready),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_ready      (sample_ready),
    .feature_in_valid  (feature_in_valid),
    .feature_in_data   (feature_in_data),
    .feature_out_valid (feature_out_valid),
    .feature_out_data  (feature_out_data),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Run settings

  localparam real CFG_PERIOD = 10.0;
  localparam real CFG_PHASE = 3.37;
  localparam real CFG_DRIVE = 1.0;
  localparam real RESTART_FRACTION = 0.37;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int  ACK_TIMEOUT = 40;

  localparam logic [3:0] WINDOW_ORIGIN = 4'd1;
  localparam logic [3:0] TILE_ORIGIN = 4'd2;

  localparam int  PAIRS = 2;
  localparam logic [31:0] KNOWN_VALUE [PAIRS] = '{32'h0A5A_05A5, 32'h0123_0FED};
  localparam logic [31:0] BLOCKED_VALUE [PAIRS] = '{32'h05A5_0A5A, 32'h0EDC_0012};
  localparam logic [31:0] TILE_ORIGIN_VALUE = 32'h0321_0456;

  localparam int  WAITS = 3;
  localparam int  RESET_DELAY_CYCLES [WAITS] = '{3, 4, 5};
  localparam int  CORE_RUN_CYCLES [WAITS] = '{30, 45, 60};

  real     core_period = 1.0;
  real     core_half = 0.5;
  bit      cfg_run = 1'b1;
  int      cfg_edges = 0;
  bit      ack_watch = 1'b0;
  int      cases_done = 0;
  bit      failed = 1'b0;

  // The process runs on to its next wait after $finish, so only the first
  // failure is printed and the pass line is held back after one.
  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL at %.3f ns: %s", $realtime, reason);
    $finish;
  endfunction

  // Core clock

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_half = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_half) core_clk = 1'b1;
      #(core_half) core_clk = 1'b0;
    end
  end

  // Configuration clock

  initial begin
    #(CFG_PHASE);
    forever begin
      wait (cfg_run);
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  always @(posedge cfg_clk) cfg_edges++;

  // Watchdog

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog, the run did not finish");
  end

  // Acknowledge during a configuration reset

  always @(csr_ack or cfg_rst_n)
    if (ack_watch && !cfg_rst_n && csr_ack !== 1'b0)
      fail($sformatf("csr_ack is %b while cfg_rst_n is low", csr_ack));

  // Register port

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_DRIVE);
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles) cfg_step();
  endtask

  task automatic csr_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1) begin
      cfg_step();
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("no acknowledge for a %s of register %0d", write ? "write" : "read", address));
    end
    rdata = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0) begin
      cfg_step();
      if (++waited > ACK_TIMEOUT) fail("csr_ack did not fall after csr_req fell");
    end
  endtask

  task automatic write_register(logic [3:0] address, logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [3:0] address, output logic [31:0] value);
    csr_access(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_register(logic [3:0] address, logic [31:0] expected, string when);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %0d reads %h %s, expected %h", address, value, when, expected));
  endtask

  // Cleared port outputs

  task automatic check_port_cleared(string when);
    if (csr_ack !== 1'b0) fail($sformatf("csr_ack is %b %s", csr_ack, when));
    if (csr_rdata !== 32'h0) fail($sformatf("csr_rdata is %h %s", csr_rdata, when));
  endtask

  task automatic release_configuration_reset();
    cfg_rst_n = 1'b1;
    repeat (4) begin
      cfg_step();
      check_port_cleared("after the configuration reset with no request");
    end
  endtask

  // Configuration reset alone

  task automatic configuration_reset_alone(int reset_edges);
    cfg_rst_n = 1'b0;
    repeat (reset_edges) begin
      cfg_step();
      check_port_cleared("during a configuration reset alone");
    end
    release_configuration_reset();
  endtask

  // One blocked write

  task automatic blocked_write(logic [31:0] known, logic [31:0] blocked, int delay_cycles,
                               int core_cycles, int reset_edges);
    realtime     request_edge;
    realtime     reset_fall;
    int          edges_at_stop;
    logic [31:0] value;

    // known values
    write_register(WINDOW_ORIGIN, known);
    expect_register(WINDOW_ORIGIN, known, "after the write of the known value");
    write_register(TILE_ORIGIN, TILE_ORIGIN_VALUE);
    expect_register(TILE_ORIGIN, TILE_ORIGIN_VALUE, "after its write");

    configuration_reset_alone(reset_edges);
    expect_register(WINDOW_ORIGIN, known, "after a configuration reset alone");
    expect_register(TILE_ORIGIN, TILE_ORIGIN_VALUE, "after a configuration reset alone");
    cfg_wait(2);

    // core reset
    @(posedge core_clk);
    #(core_half / 2.0);
    core_rst_n = 1'b0;

    // write during the core reset
    cfg_step();
    csr_write = 1'b1;
    csr_addr = WINDOW_ORIGIN;
    csr_wdata = blocked;
    csr_req = 1'b1;
    @(posedge cfg_clk);
    request_edge = $realtime;

    // Stop cfg_clk with the reset, cutting its high phase short if need be,
    // so that no edge clears the request level before the core leaves its
    // reset. The core's copy of cfg_rst_n is then all that keeps the write out.
    #(delay_cycles * 2.0 * core_half);
    cfg_rst_n = 1'b0;
    csr_req = 1'b0;
    cfg_run = 1'b0;
    cfg_clk = 1'b0;
    reset_fall = $realtime;
    edges_at_stop = cfg_edges;
    if (reset_fall - request_edge >= CFG_PERIOD)
      fail($sformatf("cfg_rst_n fell %.3f ns after the request edge, past the next cfg_clk edge",
                     reset_fall - request_edge));

    // core runs alone
    @(posedge core_clk);
    #(core_half / 2.0);
    core_rst_n = 1'b1;
    repeat (core_cycles) @(posedge core_clk);
    if (cfg_edges != edges_at_stop) fail("cfg_clk rose while it was meant to be stopped");

    // clock restarted in reset
    #(RESTART_FRACTION * 2.0 * core_half);
    cfg_run = 1'b1;
    repeat (reset_edges) begin
      cfg_step();
      check_port_cleared("during the configuration reset");
    end
    release_configuration_reset();

    // blocked write not performed
    read_register(WINDOW_ORIGIN, value);
    if (value === blocked)
      fail($sformatf("WINDOW_ORIGIN reads %h, write performed while the configuration reset was asserted",
                     value));
    else if (value !== 32'h0)
      fail($sformatf("WINDOW_ORIGIN reads %h after the core reset, expected its reset value 0", value));
    expect_register(TILE_ORIGIN, 32'h0, "after the core reset");

    // port usable again
    write_register(WINDOW_ORIGIN, blocked);
    expect_register(WINDOW_ORIGIN, blocked, "after a write following the resets");

    $display("blocked write %0d: reset %0d core cycles after the request edge, core ran %0d cycles, %0d reset edges",
             cases_done, delay_cycles, core_cycles, reset_edges);
    cases_done++;
  endtask

  // Main sequence

  initial begin
    cfg_wait(3);
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_half / 2.0);
    core_rst_n = 1'b1;
    cfg_wait(4);
    ack_watch = 1'b1;

    for (int pair = 0; pair < PAIRS; pair++)
      for (int i = 0; i < WAITS; i++)
        blocked_write(KNOWN_VALUE[pair], BLOCKED_VALUE[pair], RESET_DELAY_CYCLES[i],
                      CORE_RUN_CYCLES[i], 2 + ((pair + i) % 2));

    if (!failed) begin
      $display("%0d writes raised in a core reset and cut by a configuration reset, none performed", cases_done);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
