// Output FIFO of blended samples, ending in the sample port's head register.
// A sample goes straight into the head register when the FIFO is empty and
// the head is free, and otherwise into the store behind it. The issue credits
// bound the samples in flight by DEPTH, so the store never overflows.
module output_fifo #(
  parameter DEPTH = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push_valid,
  input  wire [15:0] push_sample,
  input  wire        sample_ready,
  output reg         sample_valid,
  output reg  [15:0] sample_data,
  output wire        sample_taken
);

  localparam ENTRIES = DEPTH - 1;
  localparam POINTER_WIDTH = (ENTRIES > 8) ? 4 : 3;
  localparam COUNT_WIDTH = (ENTRIES > 7) ? 4 : 3;
  localparam [POINTER_WIDTH-1:0] LAST_ENTRY = ENTRIES[POINTER_WIDTH-1:0] - 1'b1;

  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [COUNT_WIDTH-1:0]   count;
  wire [16*ENTRIES-1:0]   store;

  assign sample_taken = sample_valid & sample_ready;

  wire head_free = ~sample_valid | sample_ready;
  wire store_empty = (count == 0);
  wire head_from_store = head_free & ~store_empty;
  wire head_from_push = head_free & store_empty & push_valid;
  wire store_push = push_valid & ~head_from_push;
  wire head_load = head_from_store | head_from_push;

  // Head register and pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      count <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (head_free) begin
        sample_valid <= head_load;
      end
      if (store_push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
      end
      if (head_from_store) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
      end
      if (store_push & ~head_from_store) begin
        count <= count + 1'b1;
      end else if (head_from_store & ~store_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Sample data is reset and held between samples
  wire head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always @(posedge head_clk) begin
    if (!rst_n) begin
      sample_data <= 16'd0;
    end else if (head_from_store) begin
      sample_data <= store[16*read_pointer+:16];
    end else begin
      sample_data <= push_sample;
    end
  end

  // Store entries, each behind its own clock gate
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gen_entry
      reg [15:0] word;
      wire entry_clk;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(store_push & (write_pointer == entry)),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= push_sample;
      end

      assign store[16*entry+15:16*entry] = word;
    end
  endgenerate

endmodule
