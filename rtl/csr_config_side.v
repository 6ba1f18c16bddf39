// Configuration-clock side of the register port.
// A request from the four-phase port is turned into a request level with the
// address, write flag and data held in registers until the core's acknowledge
// level returns. A new request starts only when both levels are low, so an
// acknowledge left over from before a configuration reset is never taken for
// a new access.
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

  wire start = csr_req & ~csr_ack & ~request_level & ~acknowledge_sync;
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
