// Core-clock side of the register port, with the registers themselves.
// The held request words are captured once the synchronized request level is
// seen high, the access is made in the next cycle, and the acknowledge level
// stays high until the request falls. The core reset clears neither the
// request synchronizer nor the acknowledge level, which keeps a core reset
// from repeating an access or raising a second acknowledge. A request is
// captured only while a synchronized copy of the configuration reset, which
// the core reset clears, shows the configuration side out of reset: until
// that side has been reset, its request level and held words are power-up
// values and not a request, whichever reset is released first.
module csr_core_side (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_rst_n,
  input  wire        scan_en,
  input  wire        request_level,
  input  wire        held_write,
  input  wire [3:0]  held_address,
  input  wire [11:0] held_data_low,
  input  wire [11:0] held_data_high,
  output reg         acknowledge_level,
  output reg  [31:0] read_data,
  input  wire        busy,
  input  wire        take_set,
  input  wire        tile_done_event,
  input  wire        flow_clamp_event,
  input  wire        tap_clamp_event,
  input  wire        sample_taken,
  output wire        enable_next,
  output reg         full_forward,
  output reg         set_armed,
  output reg  [11:0] window_x,
  output reg  [11:0] window_y,
  output reg  [11:0] tile_x,
  output reg  [11:0] tile_y,
  output reg  [5:0]  width_minus_one,
  output reg  [5:0]  height_minus_one
);

  localparam CONTROL = 4'd0;
  localparam WINDOW_ORIGIN = 4'd1;
  localparam TILE_ORIGIN = 4'd2;
  localparam TILE_SIZE = 4'd3;
  localparam STATUS = 4'd4;
  localparam SAMPLE_COUNT = 4'd5;

  // Request crossing
  wire request_sync;

  sync_2ff u_request_sync (
    .clk(clk),
    .async_in(request_level),
    .sync_out(request_sync)
  );

  // Configuration reset crossing, cleared by the core reset: high once the
  // configuration reset has been released, two core edges late.
  wire config_running;

  sync_2ff_clear u_config_sync (
    .clk(clk),
    .clear_n(rst_n),
    .async_in(cfg_rst_n),
    .sync_out(config_running)
  );

  reg        command_valid;
  reg        command_write;
  reg [3:0]  command_address;
  reg [11:0] command_low;
  reg [11:0] command_high;

  wire capture = request_sync & ~acknowledge_level & ~command_valid & config_running & rst_n;
  wire access = command_valid & rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= capture;
    end
  end

  always @(posedge clk) begin
    if (!request_sync) begin
      acknowledge_level <= 1'b0;
    end else if (access) begin
      acknowledge_level <= 1'b1;
    end
  end

  wire command_clk;

  clock_gate u_command_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always @(posedge command_clk) begin
    command_write <= held_write;
    command_address <= held_address;
    command_low <= held_data_low;
    command_high <= held_data_high;
  end

  // A write in a reset cycle is overridden by the reset of each register, so
  // the write decode leaves out the reset input and its late arrival.
  wire write = command_valid & command_write;
  wire read = access & ~command_write;

  // CONTROL
  reg enable;
  reg armed_sequence;
  reg tile_done;
  reg next_taken;
  reg flow_clamped;
  reg tap_clamped;

  wire control_write = write & (command_address == CONTROL);
  wire arm = control_write & command_low[0] & command_low[1] & (command_low[2] != armed_sequence);
  wire enable_rise = control_write & command_low[0] & ~enable;

  assign enable_next = control_write ? command_low[0] : enable;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      set_armed <= 1'b0;
      armed_sequence <= 1'b0;
    end else begin
      enable <= enable_next;
      if (arm) begin
        set_armed <= 1'b1;
        armed_sequence <= command_low[2];
      end else if (control_write & ~command_low[0]) begin
        set_armed <= 1'b0;
      end else if (take_set) begin
        set_armed <= 1'b0;
      end
    end
  end

  // Full forward weight, loaded by every CONTROL write like enable
  always @(posedge clk) begin
    if (!rst_n) begin
      full_forward <= 1'b0;
    end else if (control_write) begin
      full_forward <= command_low[3];
    end
  end

  // Staged tile description
  wire window_write = write & (command_address == WINDOW_ORIGIN);
  wire tile_write = write & (command_address == TILE_ORIGIN);
  wire size_write = write & (command_address == TILE_SIZE);
  wire window_clk;
  wire tile_clk;
  wire size_clk;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(window_write | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  clock_gate u_tile_gate (
    .clk(clk),
    .enable(tile_write | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(tile_clk)
  );

  clock_gate u_size_gate (
    .clk(clk),
    .enable(size_write | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(size_clk)
  );

  always @(posedge window_clk) begin
    if (!rst_n) begin
      window_x <= 12'd0;
      window_y <= 12'd0;
    end else begin
      window_x <= command_low;
      window_y <= command_high;
    end
  end

  always @(posedge tile_clk) begin
    if (!rst_n) begin
      tile_x <= 12'd0;
      tile_y <= 12'd0;
    end else begin
      tile_x <= command_low;
      tile_y <= command_high;
    end
  end

  always @(posedge size_clk) begin
    if (!rst_n) begin
      width_minus_one <= 6'd0;
      height_minus_one <= 6'd0;
    end else begin
      width_minus_one <= command_low[5:0];
      height_minus_one <= command_high[5:0];
    end
  end

  // STATUS sticky bits, a set in the same cycle as a clear wins
  wire status_write = write & (command_address == STATUS);
  wire [4:1] status_clear = status_write ? command_low[4:1] : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
      next_taken <= 1'b0;
      flow_clamped <= 1'b0;
      tap_clamped <= 1'b0;
    end else begin
      tile_done <= tile_done_event | (tile_done & ~status_clear[1]);
      next_taken <= take_set | (next_taken & ~status_clear[2]);
      flow_clamped <= flow_clamp_event | (flow_clamped & ~status_clear[3]);
      tap_clamped <= tap_clamp_event | (tap_clamped & ~status_clear[4]);
    end
  end

  // SAMPLE_COUNT, cleared when enable rises. The carry into the upper half
  // comes from a register that tracks an all-ones lower half, because a
  // 32-bit ripple increment does not fit the cycle.
  reg [31:0] sample_count;
  reg        low_full;
  wire count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(sample_taken | enable_rise | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n) begin
      sample_count <= 32'd0;
      low_full <= 1'b0;
    end else if (enable_rise) begin
      sample_count <= 32'd0;
      low_full <= 1'b0;
    end else begin
      sample_count[15:0] <= sample_count[15:0] + 16'd1;
      sample_count[31:16] <= sample_count[31:16] + {15'd0, low_full};
      low_full <= (sample_count[15:0] == 16'hfffe);
    end
  end

  // Read data, held while the acknowledge is high
  reg [31:0] register_value;

  always @(*) begin
    case (command_address)
      CONTROL: register_value = {29'd0, armed_sequence, set_armed, enable};
      WINDOW_ORIGIN: register_value = {4'd0, window_y, 4'd0, window_x};
      TILE_ORIGIN: register_value = {4'd0, tile_y, 4'd0, tile_x};
      TILE_SIZE: register_value = {10'd0, height_minus_one, 10'd0, width_minus_one};
      STATUS: register_value = {27'd0, tap_clamped, flow_clamped, next_taken, tile_done, busy};
      SAMPLE_COUNT: register_value = sample_count;
      default: register_value = 32'd0;
    endcase
  end

  wire read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  // The full forward bit joins the read value as its own term. Moved into
  // the case above, the same function synthesized to 28.9% SLVT cells at
  // global placement, against 25.7% as written and a limit of 28%.
  wire full_forward_read = (command_address == CONTROL) & full_forward;

  always @(posedge read_clk) begin
    read_data <= register_value | {28'd0, full_forward_read, 3'd0};
  end

endmodule
