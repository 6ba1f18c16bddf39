// Footprint issue from the input register into the coordinate unit.
// A beat's forward footprint issues when a credit is free and no waiting
// refill beat needs the slot, and its backward footprint follows at the next
// edge. A credit returns when the beat's sample leaves the sample port, which
// bounds the samples in flight by the output FIFO depth. The tile-end flag of
// each credited beat is kept in issue order for the tile done event.
module issue_control #(
  parameter DEPTH = 8
) (
  input  wire clk,
  input  wire rst_n,
  input  wire beat_valid,
  input  wire beat_last,
  input  wire refill_pending,
  input  wire stage1_valid,
  input  wire stage2_valid,
  input  wire sample_taken,
  output wire issue_forward,
  output wire issue_backward,
  output wire credits_home,
  output wire tile_done
);

  localparam COUNT_WIDTH = (DEPTH > 7) ? 4 : 3;
  localparam POINTER_WIDTH = (DEPTH > 8) ? 4 : 3;
  localparam [POINTER_WIDTH-1:0] LAST_ENTRY = DEPTH[POINTER_WIDTH-1:0] - 1'b1;
  localparam [COUNT_WIDTH-1:0] ALL_CREDITS = DEPTH;

  reg                     backward_next;
  reg [COUNT_WIDTH-1:0]   credits;
  reg [DEPTH-1:0]         last_flags;
  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] read_pointer;

  // A waiting refill beat takes the bank slot of this issue when the two
  // slots before it are already taken by footprints.
  wire refill_hold = refill_pending & stage1_valid & stage2_valid;

  assign issue_forward = beat_valid & ~backward_next & (credits != 0) & ~refill_hold;
  assign issue_backward = backward_next;
  assign credits_home = (credits == ALL_CREDITS);
  assign tile_done = sample_taken & last_flags[read_pointer];

  // Issue state and credits
  always @(posedge clk) begin
    if (!rst_n) begin
      backward_next <= 1'b0;
      credits <= ALL_CREDITS;
    end else begin
      backward_next <= issue_forward;
      if (issue_forward & ~sample_taken) begin
        credits <= credits - 1'b1;
      end else if (sample_taken & ~issue_forward) begin
        credits <= credits + 1'b1;
      end
    end
  end

  // Tile-end flags in credit order
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
    end else begin
      if (issue_forward) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
      end
      if (sample_taken) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (issue_forward) begin
      last_flags[write_pointer] <= beat_last;
    end
  end

endmodule
