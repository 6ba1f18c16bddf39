// Refill handshake and the choice of the refill write slot at the bank ports.
// A refill beat offered while no footprint takes the next bank slot is written
// straight from the port into the bank address registers, so an idle engine
// takes one beat every cycle. Otherwise the beat waits in the refill register,
// takes the first free slot, and the issue control frees one for it. The word
// of each bank is held in that bank port's own write register.
module refill_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       refill_valid,
  input  wire [7:0] refill_addr,
  output wire       refill_ready,
  output wire       refill_accept,
  input  wire       stage2_valid,
  output reg        refill_pending,
  output wire       bank_write,
  output wire [7:0] bank_write_address
);

  reg       ready_register;
  reg [7:0] held_address;

  // No transfer at an edge that applies the reset
  assign refill_ready = ready_register & rst_n;
  assign refill_accept = refill_valid & refill_ready;

  // A beat that waits is written at the first edge with no footprint in
  // coordinate stage 2, and at a reset edge, because the reset empties the
  // footprint pipeline and an accepted beat must still reach the cache.
  wire slot_free = ~stage2_valid | ~rst_n;
  wire write_held = refill_pending & slot_free;
  wire write_direct = refill_accept & ~stage2_valid;
  wire pending_next = (refill_pending & ~slot_free) | (refill_accept & stage2_valid);

  assign bank_write = write_held | write_direct;
  assign bank_write_address = refill_pending ? held_address : refill_addr;

  // The bank write registers hold a beat's data until the edge after its
  // write slot, so a new beat is taken only once the waiting one has its slot.
  always @(posedge clk) begin
    if (!rst_n) begin
      refill_pending <= 1'b0;
      ready_register <= 1'b1;
    end else begin
      refill_pending <= pending_next;
      ready_register <= ~pending_next;
    end
  end

  // Refill address register
  wire address_clk;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(refill_accept),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always @(posedge address_clk) begin
    held_address <= refill_addr;
  end

endmodule
