// One tile cache bank with its address, write and read registers.
// The address register takes a footprint read or a refill write at edge 3,
// the bank reads or writes at edge 4, and the read register at the SRAM pins
// takes the word at edge 5 only after a read, so an unknown SRAM output never
// enters it. The write register holds this bank's word of the refill beat.
module bank_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        read_request,
  input  wire [7:0]  read_address,
  input  wire        write_request,
  input  wire [7:0]  write_address,
  input  wire        refill_accept,
  input  wire [63:0] refill_word,
  output reg  [63:0] read_word
);

  reg [7:0]  address;
  reg        read_enable;
  reg        write_enable;
  reg        read_done;
  reg [63:0] write_word;

  // Bank slot at edge 3. A refill write and a footprint read never meet, and a
  // write taken at a reset edge still completes at the next edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_enable <= read_request;
      read_done <= read_enable;
    end
  end

  always @(posedge clk) begin
    write_enable <= write_request;
  end

  wire address_clk;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(read_request | write_request),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  // The read request selects, so the late refill handshake reaches only the
  // clock gate and not the address multiplexer.
  always @(posedge address_clk) begin
    address <= read_request ? read_address : write_address;
  end

  // Refill word, written to the bank straight from here
  wire write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(refill_accept),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    write_word <= refill_word;
  end

  // Bank
  wire [63:0] bank_word;

  sram_bank u_sram_bank (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(read_enable | write_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_word),
    .read_data(bank_word)
  );

  // Read register at the SRAM pins
  wire read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    read_word <= bank_word;
  end

endmodule
