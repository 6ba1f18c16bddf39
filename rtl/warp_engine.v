// Bicubic grid-sample warp engine.
// Each accepted flow beat issues a forward and a backward footprint on
// consecutive edges. Each footprint reads one word from every bank of the tile
// cache, is filtered, and the two results are blended into one sample. Issue
// credits keep the pipeline after the bank ports free of stalls.
module warp_engine (
  input  wire         core_clk,
  input  wire         cfg_clk,
  input  wire         core_rst_n,
  input  wire         cfg_rst_n,
  input  wire         flow_valid,
  input  wire [71:0]  flow_data,
  output wire         flow_ready,
  input  wire         refill_valid,
  input  wire [7:0]   refill_addr,
  input  wire [511:0] refill_data,
  output wire         refill_ready,
  output wire         sample_valid,
  output wire [15:0]  sample_data,
  input  wire         sample_ready,
  input  wire         feature_in_valid,
  input  wire [255:0] feature_in_data,
  output wire         feature_out_valid,
  output wire [255:0] feature_out_data,
  input  wire         csr_req,
  input  wire         csr_write,
  input  wire [3:0]   csr_addr,
  input  wire [31:0]  csr_wdata,
  output wire         csr_ack,
  output wire [31:0]  csr_rdata,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Credit loop. The forward issue at edge 1 takes a credit. The backward
  // footprint is in the read registers at edge 6, its sample leaves the filter
  // at edge 6 + FILTER_LATENCY, enters the head register at the next edge and
  // can leave the port one edge later, which returns the credit to an issue at
  // the edge after that. The loop is FILTER_LATENCY + 8 = 16 cycles, and the
  // output FIFO holds ceil(16 / 2) = 8 samples, one per credit.
  localparam FILTER_LATENCY = 8;
  localparam CREDIT_LOOP = FILTER_LATENCY + 8;
  localparam FIFO_DEPTH = (CREDIT_LOOP + 1) / 2;

  // Scan chains are stitched in the netlist
  assign scan_out = 16'd0;

  // Feature bus pass-through
  feature_pipe u_feature_pipe (
    .clk(core_clk),
    .feature_in_valid(feature_in_valid),
    .feature_in_data(feature_in_data),
    .feature_out_valid(feature_out_valid),
    .feature_out_data(feature_out_data)
  );

  // Register port
  wire        request_level;
  wire        held_write;
  wire [3:0]  held_address;
  wire [11:0] held_data_low;
  wire [11:0] held_data_high;
  wire        acknowledge_level;
  wire [31:0] core_read_data;

  csr_config_side u_csr_config_side (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .request_level(request_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_data_low(held_data_low),
    .held_data_high(held_data_high),
    .acknowledge_level(acknowledge_level),
    .core_read_data(core_read_data)
  );

  wire        busy;
  wire        take_set;
  wire        tile_done;
  wire        flow_clamp_event;
  wire        tap_clamp_event;
  wire        sample_taken;
  wire        enable_next;
  wire        full_forward;
  wire        set_armed;
  wire [11:0] window_x;
  wire [11:0] window_y;
  wire [11:0] tile_x;
  wire [11:0] tile_y;
  wire [5:0]  width_minus_one;
  wire [5:0]  height_minus_one;

  csr_core_side u_csr_core_side (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .request_level(request_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_data_low(held_data_low),
    .held_data_high(held_data_high),
    .acknowledge_level(acknowledge_level),
    .read_data(core_read_data),
    .busy(busy),
    .take_set(take_set),
    .tile_done_event(tile_done),
    .flow_clamp_event(flow_clamp_event),
    .tap_clamp_event(tap_clamp_event),
    .sample_taken(sample_taken),
    .enable_next(enable_next),
    .full_forward(full_forward),
    .set_armed(set_armed),
    .window_x(window_x),
    .window_y(window_y),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .width_minus_one(width_minus_one),
    .height_minus_one(height_minus_one)
  );

  // Tile state and flow input
  wire        accept;
  wire        tile_open_next;
  wire        tile_active;
  wire [13:0] base_x;
  wire [13:0] base_y;
  wire        final_beat;

  tile_control u_tile_control (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable_next(enable_next),
    .set_armed(set_armed),
    .window_x(window_x),
    .window_y(window_y),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .width_minus_one(width_minus_one),
    .height_minus_one(height_minus_one),
    .accept(accept),
    .take_set(take_set),
    .tile_open_next(tile_open_next),
    .tile_active(tile_active),
    .base_x(base_x),
    .base_y(base_y),
    .final_beat(final_beat)
  );

  wire        issue_forward;
  wire        issue_backward;
  wire        beat_valid;
  wire [31:0] beat_flow;
  wire [7:0]  beat_weight;
  wire [13:0] beat_base_x;
  wire [13:0] beat_base_y;
  wire        beat_last;

  flow_input u_flow_input (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flow_valid(flow_valid),
    .flow_data(flow_data),
    .flow_ready(flow_ready),
    .accept(accept),
    .tile_open_next(tile_open_next),
    .base_x(base_x),
    .base_y(base_y),
    .final_beat(final_beat),
    .issue_forward(issue_forward),
    .issue_backward(issue_backward),
    .beat_valid(beat_valid),
    .beat_flow(beat_flow),
    .beat_weight(beat_weight),
    .beat_base_x(beat_base_x),
    .beat_base_y(beat_base_y),
    .beat_last(beat_last)
  );

  // Issue and refill slots
  wire refill_accept;
  wire refill_pending;
  wire bank_write;
  wire [7:0] bank_write_address;
  wire stage1_valid;
  wire stage2_valid;
  wire credits_home;

  issue_control #(
    .DEPTH(FIFO_DEPTH)
  ) u_issue_control (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .refill_pending(refill_pending),
    .stage1_valid(stage1_valid),
    .stage2_valid(stage2_valid),
    .sample_taken(sample_taken),
    .issue_forward(issue_forward),
    .issue_backward(issue_backward),
    .credits_home(credits_home),
    .tile_done(tile_done)
  );

  assign busy = tile_active | beat_valid | ~credits_home;

  refill_control u_refill_control (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .refill_valid(refill_valid),
    .refill_addr(refill_addr),
    .refill_ready(refill_ready),
    .refill_accept(refill_accept),
    .stage2_valid(stage2_valid),
    .refill_pending(refill_pending),
    .bank_write(bank_write),
    .bank_write_address(bank_write_address)
  );

  // Coordinate unit, edges 1 and 2
  wire        stage2_backward;
  wire [63:0] bank_address;
  wire [7:0]  row_class;
  wire [11:0] column_select;
  wire [3:0]  phase_x;
  wire [3:0]  phase_y;
  wire [7:0]  weight;

  coordinate_unit u_coordinate_unit (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_forward(issue_forward),
    .issue_backward(issue_backward),
    .beat_flow(beat_flow),
    .beat_weight(beat_weight),
    .beat_base_x(beat_base_x),
    .beat_base_y(beat_base_y),
    .stage1_valid(stage1_valid),
    .stage2_valid(stage2_valid),
    .stage2_backward(stage2_backward),
    .bank_address(bank_address),
    .row_class(row_class),
    .column_select(column_select),
    .phase_x(phase_x),
    .phase_y(phase_y),
    .weight(weight),
    .flow_clamp_event(flow_clamp_event),
    .tap_clamp_event(tap_clamp_event)
  );

  // Side band, edges 3 to 5
  wire        footprint_valid;
  wire        footprint_backward;
  wire [7:0]  footprint_row_class;
  wire [11:0] footprint_column_select;
  wire [15:0] footprint_phase_x;
  wire [3:0]  footprint_phase_y;
  wire [7:0]  footprint_weight;

  footprint_sideband u_footprint_sideband (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stage2_valid(stage2_valid),
    .stage2_backward(stage2_backward),
    .row_class(row_class),
    .column_select(column_select),
    .phase_x(phase_x),
    .phase_y(phase_y),
    .weight(weight),
    .footprint_valid(footprint_valid),
    .footprint_backward(footprint_backward),
    .footprint_row_class(footprint_row_class),
    .footprint_column_select(footprint_column_select),
    .footprint_phase_x(footprint_phase_x),
    .footprint_phase_y(footprint_phase_y),
    .footprint_weight(footprint_weight)
  );

  // Bank ports, edges 3 to 5. Ports 2k and 2k+1 sit in the channel of SRAM
  // pair k, fed by refill_data[128k+127:128k] from the pins above.
  wire [511:0] read_words;
  wire         bank_read = stage2_valid & core_rst_n;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
      bank_port u_bank_port (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .read_request(bank_read),
        .read_address(bank_address[8*bank+7:8*bank]),
        .write_request(bank_write),
        .write_address(bank_write_address),
        .refill_accept(refill_accept),
        .refill_word(refill_data[64*bank+63:64*bank]),
        .read_word(read_words[64*bank+63:64*bank])
      );
    end
  endgenerate

  // Filter datapath, edges 6 to 14
  wire        filter_valid;
  wire [15:0] filter_sample;

  filter_datapath u_filter_datapath (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(footprint_valid),
    .in_backward(footprint_backward),
    .in_words(read_words),
    .in_row_class(footprint_row_class),
    .in_col_select(footprint_column_select),
    .in_phase_x(footprint_phase_x),
    .in_phase_y(footprint_phase_y),
    .in_weight(footprint_weight),
    .full_forward(full_forward),
    .out_valid(filter_valid),
    .out_sample(filter_sample)
  );

  // Output FIFO and sample port, edge 15
  output_fifo #(
    .DEPTH(FIFO_DEPTH)
  ) u_output_fifo (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push_valid(filter_valid),
    .push_sample(filter_sample),
    .sample_ready(sample_ready),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_taken(sample_taken)
  );

endmodule
