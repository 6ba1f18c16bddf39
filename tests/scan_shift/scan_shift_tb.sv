// Scan shift through every chain of the warp engine netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int MARKER_START = 16;
  localparam int MARKER_BITS = 16;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks at 100 MHz in shift mode
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  wire        flow_ready;
  wire        refill_ready;
  wire        sample_valid;
  wire [15:0] sample_data;
  wire        feature_out_valid;
  wire [255:0] feature_out_data;
  wire        csr_ack;
  wire [31:0] csr_rdata;

  warp_engine dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .flow_valid(1'b0),
    .flow_data(72'd0),
    .flow_ready(flow_ready),
    .refill_valid(1'b0),
    .refill_addr(8'd0),
    .refill_data(512'd0),
    .refill_ready(refill_ready),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_ready(1'b0),
    .feature_in_valid(1'b0),
    .feature_in_data(256'd0),
    .feature_out_valid(feature_out_valid),
    .feature_out_data(feature_out_data),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(4'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Alternating bits, with a marker of the chain's own number. The marker
  // holds equal neighbours, so a chain one flop short or long cannot pass
  // for an inverted one.
  function automatic bit pattern(int chain, int n);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1100, chain[3:0], 4'b0011, ~chain[3:0]};
    if (n >= MARKER_START && n < MARKER_START + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (n - MARKER_START)];
    return n[0];
  endfunction

  bit observed [CHAINS][MAX_CYCLES];
  int cycles;
  int max_delay;
  bit found;
  bit match;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("max_delay=%d", max_delay)
        || cycles > MAX_CYCLES || cycles < max_delay + MARKER_START + MARKER_BITS) begin
      $display("SHIFT bad arguments");
      $finish;
    end

    // Shift: observed[c][n] is scan_out after n edges, and bit n enters
    // at edge n + 1
    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][n] = scan_out[c];
        scan_in[c] = pattern(c, n);
      end
    end

    // The first delay and polarity that explain every later bit
    for (int c = 0; c < CHAINS; c++) begin
      found = 0;
      for (int delay = 1; delay <= max_delay && !found; delay++)
        for (int inverted = 0; inverted < 2 && !found; inverted++) begin
          match = 1;
          for (int n = delay; n < cycles && match; n++)
            if (observed[c][n] != (pattern(c, n - delay) ^ inverted[0]))
              match = 0;
          if (match) begin
            $display("SHIFT %0d %0d %0d", c, delay, inverted);
            found = 1;
          end
        end
      if (!found)
        $display("SHIFT %0d none", c);
    end
    $display("SHIFT done");
    $finish;
  end

endmodule
