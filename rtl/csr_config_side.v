// Configuration-clock side of the register port.
// A request from the four-phase port is turned into a request level with the
// address, write flag and data held in registers until the core's acknowledge
// level returns. A new request starts only when both levels are low. The
// acknowledge synchronizer is cleared by no reset, so after a configuration
// reset it may still carry the acknowledge of an access from before it. The
// port therefore starts no request after its reset until the synchronized
// acknowledge has been seen low at two cfg_clk edges in a row, as many as the
// synchronizer has stages, so that every acknowledge sampled up to the reset
// has passed out of it. A request held through the reset, or raised in the
// first cycle after it, then starts and is answered by its own access.
module csr_config_side (
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        scan_en,
  input  wire        csr_req,
  input  wire        csr_write,
  input  wire [3:0]  csr_addr,
  input  wire [31:0] csr_wdata,
  output reg         csr_ack,
  output reg  [31:0] csr_rdata,
  output reg         request_level,
  output reg         held_write,
  output reg  [3:0]  held_address,
  output reg  [11:0] held_data_low,
  output reg  [11:0] held_data_high,
  input  wire        acknowledge_level,
  input  wire [31:0] core_read_data
);

  wire acknowledge_sync;

  sync_2ff u_acknowledge_sync (
    .clk(cfg_clk),
    .async_in(acknowledge_level),
    .sync_out(acknowledge_sync)
  );

  // Acknowledge settling after a configuration reset: a one shifts in at
  // each edge with the synchronized acknowledge low, and both bits clear at
  // an edge with it high, until the upper bit is set. Only a configuration
  // reset clears it again, so the four-phase handshake keeps its timing
  // between resets. It is written without a hold, so that an unknown
  // acknowledge at power-up settles in four-state simulation as well.
  reg  [1:0] acknowledge_quiet;
  wire       settled = acknowledge_quiet[1];

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      acknowledge_quiet <= 2'b00;
    end else begin
      acknowledge_quiet[1] <= settled | (acknowledge_quiet[0] & ~acknowledge_sync);
      acknowledge_quiet[0] <= settled | ~acknowledge_sync;
    end
  end

  wire start = csr_req & ~csr_ack & ~request_level & ~acknowledge_sync & settled;
  wire complete = request_level & acknowledge_sync;

  // Request level and port acknowledge
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_level <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
      if (complete) begin
        csr_ack <= 1'b1;
      end else if (~csr_req) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // Held request words, only the data bits that a register uses
  wire held_clk;

  clock_gate u_held_gate (
    .clk(cfg_clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always @(posedge held_clk) begin
    held_write <= csr_write;
    held_address <= csr_addr;
    held_data_low <= csr_wdata[11:0];
    held_data_high <= csr_wdata[27:16];
  end

  // Read data, taken from the core's held word when the acknowledge returns
  wire rdata_clk;

  clock_gate u_rdata_gate (
    .clk(cfg_clk),
    .enable(complete | ~cfg_rst_n),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (!cfg_rst_n) begin
      csr_rdata <= 32'd0;
    end else if (held_write) begin
      csr_rdata <= 32'd0;
    end else begin
      csr_rdata <= core_read_data;
    end
  end

endmodule
