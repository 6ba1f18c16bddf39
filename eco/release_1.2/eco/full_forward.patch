diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,6 +1,6 @@
 {
   "top": "warp_engine",
-  "files": ["rtl/*.v"],
+  "files": ["build/eco/source/rtl/*.v"],
   "inc": [],
   "clocks": [
     {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
@@ -10,7 +10,7 @@
   "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
   "bench": {
     "top": "warp_engine_tb",
-    "files": ["tb/warp_engine_tb.sv"],
+    "files": ["build/eco/source/tb/warp_engine_tb.sv"],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
@@ -26,11 +26,12 @@
       "+test=core_reset",
       "+test=cfg_reset",
       "+test=tile_stall",
-      "+test=enable_clear"
+      "+test=enable_clear",
+      "+test=full_forward"
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/warp_model.py",
+  "model": "build/eco/source/model/warp_model.py",
   "macros": ["fakeram_256x64"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
diff -ruN a/model/warp_model.py b/model/warp_model.py
--- a/model/warp_model.py
+++ b/model/warp_model.py
@@ -192,7 +192,10 @@
     return clamp((vertical + (1 << 15)) >> 16, 0, SAMPLE_MAX)
 
 
-def blend(weight, forward, backward):
+def blend(weight, forward, backward, full_forward=False):
+    # CONTROL bit 3 (release 1.2): weight 255 counts as 256
+    if full_forward and weight == 255:
+        weight = 256
     return (weight * forward + (256 - weight) * backward + 128) >> 8
 
 
@@ -356,6 +359,11 @@
     test.check("blend m=255", blend(255, 1000, 2000), 1004)
     test.check("blend round", blend(128, 1, 2), 2)
     test.check("blend max", blend(200, 65535, 65535), 65535)
+    test.check("blend m=255 full forward", blend(255, 1000, 3000, True), 1000)
+    test.check("blend m=255 full forward clear", blend(255, 1000, 3000), 1008)
+    test.check("blend m=255 full forward max", blend(255, 65535, 0, True), 65535)
+    test.check("blend m=254 full forward", blend(254, 1000, 3000, True), 1016)
+    test.check("blend m=0 full forward", blend(0, 1000, 3000, True), 3000)
 
     if test.failures:
         print(f"SELFTEST FAIL {test.failures} checks")
diff -ruN a/rtl/blend.v b/rtl/blend.v
--- a/rtl/blend.v
+++ b/rtl/blend.v
@@ -4,12 +4,15 @@
 // Booth-encoded one cycle ahead. Each digit below the top one adds d F and
 // subtracts d B, the top digit (m bit 7) picks 256 F or 256 B, and the nine
 // rows with the constant row are reduced to a carry-save pair. The second
-// cycle adds the pair and keeps bits 23..8.
+// cycle adds the pair and keeps bits 23..8. With full_forward set, a weight
+// of 255 counts as 256: its digit 0 of -1 is cleared, and the top digit
+// alone gives 256 F.
 module blend (
   input  wire        clk,
   input  wire        scan_en,
   input  wire        weight_enable,
   input  wire [7:0]  weight,
+  input  wire        full_forward,
   input  wire [15:0] forward_result,
   input  wire [15:0] backward_result,
   input  wire        sum_enable,
@@ -23,6 +26,8 @@
   wire [3:0]   weight_neg;
   wire [3:0]   weight_one;
   wire [3:0]   weight_two;
+  wire         full_weight;
+  wire [3:0]   digit_keep;
   wire [3:0]   backward_neg;
   wire [15:0]  top_sample;
   wire [239:0] rows;
@@ -59,10 +64,13 @@
     .gated_clk(weight_clk)
   );
 
+  assign full_weight = full_forward & (weight == 8'd255);
+  assign digit_keep = {3'b111, ~full_weight};
+
   always @(posedge weight_clk) begin
-    neg_reg <= weight_neg;
-    one_reg <= weight_one;
-    two_reg <= weight_two;
+    neg_reg <= weight_neg & digit_keep;
+    one_reg <= weight_one & digit_keep;
+    two_reg <= weight_two & digit_keep;
     top_reg <= weight[7];
   end
 
diff -ruN a/rtl/csr_core_side.v b/rtl/csr_core_side.v
--- a/rtl/csr_core_side.v
+++ b/rtl/csr_core_side.v
@@ -22,6 +22,7 @@
   input  wire        tap_clamp_event,
   input  wire        sample_taken,
   output wire        enable_next,
+  output reg         full_forward,
   output reg         set_armed,
   output reg  [11:0] window_x,
   output reg  [11:0] window_y,
@@ -125,6 +126,15 @@
     end
   end
 
+  // Full forward weight, loaded by every CONTROL write like enable
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      full_forward <= 1'b0;
+    end else if (control_write) begin
+      full_forward <= command_low[3];
+    end
+  end
+
   // Staged tile description
   wire window_write = write & (command_address == WINDOW_ORIGIN);
   wire tile_write = write & (command_address == TILE_ORIGIN);
@@ -254,8 +264,11 @@
     .gated_clk(read_clk)
   );
 
+  // The full forward bit joins the read mux as its own term
+  wire full_forward_read = (command_address == CONTROL) & full_forward;
+
   always @(posedge read_clk) begin
-    read_data <= register_value;
+    read_data <= register_value | {28'd0, full_forward_read, 3'd0};
   end
 
 endmodule
diff -ruN a/rtl/filter_datapath.v b/rtl/filter_datapath.v
--- a/rtl/filter_datapath.v
+++ b/rtl/filter_datapath.v
@@ -17,6 +17,7 @@
   input  wire [15:0]  in_phase_x,
   input  wire [3:0]   in_phase_y,
   input  wire [7:0]   in_weight,
+  input  wire         full_forward,
   output wire         out_valid,
   output wire [15:0]  out_sample
 );
@@ -207,6 +208,7 @@
     .scan_en(scan_en),
     .weight_enable(backward_enable),
     .weight(sum_weight),
+    .full_forward(full_forward),
     .forward_result(forward_result),
     .backward_result(backward_result),
     .sum_enable(result_valid),
diff -ruN a/rtl/warp_engine.v b/rtl/warp_engine.v
--- a/rtl/warp_engine.v
+++ b/rtl/warp_engine.v
@@ -90,6 +90,7 @@
   wire        tap_clamp_event;
   wire        sample_taken;
   wire        enable_next;
+  wire        full_forward;
   wire        set_armed;
   wire [11:0] window_x;
   wire [11:0] window_y;
@@ -116,6 +117,7 @@
     .tap_clamp_event(tap_clamp_event),
     .sample_taken(sample_taken),
     .enable_next(enable_next),
+    .full_forward(full_forward),
     .set_armed(set_armed),
     .window_x(window_x),
     .window_y(window_y),
@@ -327,6 +329,7 @@
     .in_phase_x(footprint_phase_x),
     .in_phase_y(footprint_phase_y),
     .in_weight(footprint_weight),
+    .full_forward(full_forward),
     .out_valid(filter_valid),
     .out_sample(filter_sample)
   );
diff -ruN a/tb/warp_engine_tb.sv b/tb/warp_engine_tb.sv
--- a/tb/warp_engine_tb.sv
+++ b/tb/warp_engine_tb.sv
@@ -210,7 +210,8 @@
     return vertical < 0 ? 0 : (vertical > 65535 ? 65535 : int'(vertical));
   endfunction
 
-  function automatic int blend(int weight, int forward, int backward);
+  function automatic int blend(int weight, int forward, int backward, bit full_forward);
+    if (full_forward && weight == 255) return forward;
     return (weight * forward + (256 - weight) * backward + 128) >>> 8;
   endfunction
 
@@ -231,6 +232,7 @@
   bit          m_enable = 0;
   bit          m_armed = 0;
   bit          m_seq = 0;
+  bit          m_full_forward = 0;
   logic [31:0] m_staged [4];
   logic [31:0] m_staged_x [4];
   bit          m_tile_active = 0;
@@ -325,6 +327,7 @@
         value[0] = m_enable;
         value[1] = m_armed;
         value[2] = m_seq;
+        value[3] = m_full_forward;
         unsure[1] = core_cycle < armed_x_until;
       end
       1, 2, 3: begin
@@ -366,6 +369,7 @@
       count_high = acc_deliveries;
     end
     m_enable = data[0];
+    m_full_forward = data[3];
     if (!data[0]) begin
       m_armed = 1'b0;
       m_tile_active = 1'b0;
@@ -436,6 +440,7 @@
     acc_count_min = 64'h7FFF_FFFF_FFFF_FFFF;
     acc_count_max = -1;
     if (write && address == 4) w1c_open(data);
+    if (write && address == 0) forward_write_begin(data[3]);
     if (!write) accumulate_read();
   endfunction
 
@@ -452,6 +457,10 @@
       if (acc_address == 0 && acc_reset_overlap)
         fail(G_BENCH, "CONTROL write across a core reset is outside the model");
       if (!acc_applied) apply_write(acc_address, acc_wdata);
+
+      // csr_ack is seen only after the core edge that performs the write, so later beats take the new value
+      if (acc_address == 0) forward_write_open = 1'b0;
+
       if (acc_reset_overlap && acc_address >= 1 && acc_address <= 3)
         m_staged_x[acc_address] = field_mask(acc_address);
       if (acc_address == 4) w1c_close();
@@ -489,6 +498,7 @@
         && !acc_applied && acc_wdata[0] && acc_wdata[1] && acc_wdata[2] != m_seq) begin
       apply_control(acc_wdata);
       acc_applied = 1'b1;
+      forward_write_open = 1'b0;
     end
   endfunction
 
@@ -515,6 +525,13 @@
   int  slot_epoch_tap [SLOTS];
   int  slot_expect [SLOTS];
   int  slot_pixel [SLOTS];
+  bit [1:0] slot_forward [SLOTS];
+
+  // full forward values a beat may blend with, and the beats seen of each kind
+  bit forward_write_open = 0;
+  bit forward_write_value = 0;
+  int forward_either = 0;
+  int forward_tally [4][2];
 
   longint core_cycle = 0;
   int     delivered = 0;
@@ -572,6 +589,9 @@
     slot_accept[s] = int'(core_cycle);
     slot_seen[s] = -1;
     slot_weight[s] = weight;
+    slot_forward[s] = 2'b00;
+    slot_forward[s][m_full_forward] = 1'b1;
+    if (forward_write_open) slot_forward[s][forward_write_value] = 1'b1;
     slot_pixel[s] = n;
     slot_tap_clamp[s] = 1'b0;
     slot_flow_clamp[s] = 1'b0;
@@ -600,9 +620,9 @@
     slot_expect[s] = -1;
     if (file_compare) begin
       slot_expect[s] = file_expect[file_index][15:0];
-      `CHECK(G_MODEL, blend(weight, slot_result[s][0][0], slot_result[s][1][0]) == slot_expect[s],
+      `CHECK(G_MODEL, blend(weight, slot_result[s][0][0], slot_result[s][1][0], m_full_forward) == slot_expect[s],
              ("beat %0d: bench model gives %h, case file %h", file_index,
-              blend(weight, slot_result[s][0][0], slot_result[s][1][0]), slot_expect[s]))
+              blend(weight, slot_result[s][0][0], slot_result[s][1][0], m_full_forward), slot_expect[s]))
       file_index++;
     end
 
@@ -624,12 +644,31 @@
   endfunction
 
   function automatic bit slot_matches(int s, int value);
-    for (int i = 0; i < slot_count[s][0]; i++)
-      for (int j = 0; j < slot_count[s][1]; j++)
-        if (blend(slot_weight[s], slot_result[s][0][i], slot_result[s][1][j]) == value) return 1'b1;
+    for (int f = 0; f < 2; f++)
+      if (slot_forward[s][f])
+        for (int i = 0; i < slot_count[s][0]; i++)
+          for (int j = 0; j < slot_count[s][1]; j++)
+            if (blend(slot_weight[s], slot_result[s][0][i], slot_result[s][1][j], f[0]) == value)
+              return 1'b1;
     return 1'b0;
   endfunction
 
+  // beats in flight at a CONTROL write may blend with either value
+  function automatic void forward_write_begin(bit value);
+    for (int n = sb_head; n < sb_tail; n++) slot_forward[n % SLOTS][value] = 1'b1;
+    forward_write_open = 1'b1;
+    forward_write_value = value;
+  endfunction
+
+  function automatic int weight_kind(int weight);
+    case (weight)
+      255: return 0;
+      254: return 1;
+      0: return 2;
+      default: return 3;
+    endcase
+  endfunction
+
   function automatic void deliver_beat();
     int s = sb_head % SLOTS;
     if (slot_flow_clamp[s]) begin
@@ -641,6 +680,8 @@
       sticky_definite(ST_TAP, slot_epoch_tap[s]);
     end
     if (slot_last[s]) sticky_soon(ST_DONE);
+    if (slot_forward[s] == 2'b11) forward_either++;
+    else forward_tally[weight_kind(slot_weight[s])][slot_forward[s][1]]++;
     count_low++;
     count_high++;
     if (acc_active && !acc_acked) acc_deliveries++;
@@ -680,6 +721,7 @@
     m_enable = 1'b0;
     m_armed = 1'b0;
     m_seq = 1'b0;
+    m_full_forward = 1'b0;
     for (int a = 1; a <= 3; a++) begin
       m_staged[a] = '0;
       m_staged_x[a] = '0;
@@ -767,12 +809,12 @@
       end else begin
         s = sb_head % SLOTS;
         `CHECK(G_SAMPLE, slot_matches(s, sample_data),
-               ("beat %0d (pixel %0d): sample %h, expected %h (weight %0d, F %0d, B %0d, %0d/%0d candidates)",
+               ("beat %0d (pixel %0d): sample %h, expected %h (weight %0d, full forward %b, F %0d, B %0d, %0d/%0d candidates)",
                 sb_head, slot_pixel[s], sample_data,
                 16'(blend(slot_weight[s], slot_result[s][0][slot_count[s][0] - 1],
-                          slot_result[s][1][slot_count[s][1] - 1])),
-                slot_weight[s], slot_result[s][0][0], slot_result[s][1][0], slot_count[s][0],
-                slot_count[s][1]))
+                          slot_result[s][1][slot_count[s][1] - 1], slot_forward[s][1])),
+                slot_weight[s], slot_forward[s], slot_result[s][0][0], slot_result[s][1][0],
+                slot_count[s][0], slot_count[s][1]))
         if (slot_expect[s] >= 0)
           `CHECK(G_MODEL, sample_data == slot_expect[s],
                  ("beat %0d: sample %h, case file %h", sb_head, sample_data, slot_expect[s]))
@@ -928,6 +970,7 @@
   int flow_percent = 100;
   int flow_budget = 0;
   int flow_profile = 0;
+  int weight_profile = 0;   // 0 random, 1 mostly 255, 254 and 0
   int flow_file_next = 0;
   bit flow_withdraw = 0;
   int sink_mode = 1;        // 0 stalled, 1 always ready, 2 random
@@ -976,6 +1019,13 @@
       1: beat[71:64] = 8'd255;
       default: beat[71:64] = rand32() & 8'hFF;
     endcase
+    if (weight_profile == 1)
+      case (rand_range(0, 9))
+        0, 1, 2, 3: beat[71:64] = 8'd255;
+        4, 5: beat[71:64] = 8'd254;
+        6: beat[71:64] = 8'd0;
+        default: ;
+      endcase
     return beat;
   endfunction
 
@@ -1057,6 +1107,13 @@
     wait_refills();
   endtask
 
+  // every sample of frame 0 at one level and of frame 1 at another
+  task automatic fill_flat(int forward_level, int backward_level);
+    for (int a = 0; a < 256; a++)
+      push_refill(a[7:0], {32{16'(a < 128 ? forward_level : backward_level)}});
+    wait_refills();
+  endtask
+
   // Register requester
 
   bit csr_lock = 0;
@@ -1166,8 +1223,10 @@
     write_register(3, {10'h0, 6'(height - 1), 10'h0, 6'(width - 1)} | (rand32() & 32'hFFC0_FFC0));
   endtask
 
+  bit control_forward = 0;
+
   task automatic arm_tile();
-    write_register(0, {29'h0, ~m_seq, 2'b11});
+    write_register(0, {28'h0, control_forward, ~m_seq, 2'b11});
   endtask
 
   task automatic program_tile(int window_x, int window_y, int tile_x, int tile_y, int width, int height);
@@ -1236,7 +1295,7 @@
   endtask
 
   task automatic disable_engine();
-    write_register(0, {29'h0, m_seq, 2'b00});
+    write_register(0, {28'h0, control_forward, m_seq, 2'b00});
   endtask
 
   task automatic wait_not_busy();
@@ -1916,6 +1975,128 @@
     end
   endtask
 
+  // Test: full forward weight, CONTROL bit 3
+
+  // tile well inside the window, so that flow of a few pixels reads no border
+  task automatic inner_tile(int width, int height);
+    int wx = rand_range(0, 3900);
+    int wy = rand_range(0, 3900);
+    program_tile(wx, wy, wx + rand_range(4, 60 - width), wy + rand_range(4, 60 - height), width, height);
+  endtask
+
+  task automatic run_full_forward();
+    int levels [10][2] = '{'{65535, 0}, '{0, 65535}, '{65535, 65535}, '{0, 0}, '{65535, 65534},
+                           '{1, 65534}, '{65280, 255}, '{1000, 3000}, '{3000, 1000}, '{40000, 20000}};
+    flow_mode = 2;
+    flow_profile = 2;
+    weight_profile = 1;
+    flow_percent = 100;
+    flow_budget = 1000000;
+    sink_mode = 1;
+
+    // flat windows, then mixed ones
+    for (int i = 0; i < 13; i++) begin
+      if (i < 10) fill_flat(levels[i][0], levels[i][1]);
+      else fill_window(i - 10);
+      for (int f = 0; f < 2; f++) begin
+        control_forward = f[0];
+        inner_tile(8, 4);
+        wait_tiles_done(tiles_taken);
+        wait_drain();
+      end
+    end
+
+    // read-back at every address
+    // Every other register holds 0 in bit 3 here, and SAMPLE_COUNT clears as enable rises.
+    disable_engine();
+    wait_not_busy();
+    write_register(4, 32'h1E);
+    write_register(1, 32'h0FF7_0FF7);
+    write_register(2, 32'h0AA2_0555);
+    write_register(3, 32'h0037_0037);
+    write_register(0, 32'h9);
+    for (int a = 0; a < 16; a++) check_register(a);
+    write_register(0, 32'h8);
+    for (int a = 0; a < 16; a++) check_register(a);
+    write_register(0, 32'h1);
+    check_register(0);
+    write_register(0, 32'hFFFF_FFF8);
+    check_register(0);
+    write_register(0, 32'h0);
+    check_register(0);
+
+    // writes elsewhere leave it alone
+    for (int a = 1; a < 16; a++) begin
+      write_register(a, 32'hFFFF_FFFF);
+      check_register(0);
+    end
+    write_register(0, 32'h8);
+    for (int a = 1; a < 16; a++) begin
+      write_register(a, 32'h0);
+      check_register(0);
+    end
+    write_register(0, 32'h0);
+
+    // writes of the bit while beats are in flight
+    fill_window(0);
+    sink_mode = 2;
+    sink_percent = 60;
+    flow_percent = 90;
+    control_forward = 1'b0;
+    inner_tile(48, 48);
+    for (int i = 0; i < 24; i++) begin
+      wait_next_accept();
+      core_wait(i % 7);
+      control_forward = ~control_forward;
+      write_register(0, {28'h0, control_forward, m_seq, 2'b01});
+      if (i % 3 == 0) check_register(0);
+      core_wait(rand_range(0, 60));
+    end
+    disable_engine();
+    wait_not_busy();
+
+    // core reset in mid-traffic
+    // The request is raised at the instant core_rst_n rises, so csr_req is high in the first
+    // cycle after the reset ends.
+    fill_window(3);
+    sink_percent = 80;
+    flow_percent = 80;
+    for (int i = 0; i < 9; i++) begin
+      control_forward = 1'b1;
+      inner_tile(16, 16);
+      wait_accepted(sb_tail + 10 + 3 * i);
+      core_wait(i % 5);
+      core_rst_n = 1'b0;
+      core_wait(1 + i % 4);
+      control_forward = 1'b0;
+      core_rst_n = 1'b1;
+
+      case (i % 3)
+        0: check_register(0);
+        1: begin
+          write_register(0, 32'h9);
+          check_register(0);
+          control_forward = 1'b1;
+        end
+        default: begin
+          write_register(0, 32'h1);
+          check_register(0);
+        end
+      endcase
+      inner_tile(8, 4);
+      wait_tiles_done(tiles_taken);
+      wait_drain();
+    end
+
+    $display("full forward beats by weight 255/254/0/other: clear %0d/%0d/%0d/%0d, set %0d/%0d/%0d/%0d, either %0d",
+             forward_tally[0][0], forward_tally[1][0], forward_tally[2][0], forward_tally[3][0],
+             forward_tally[0][1], forward_tally[1][1], forward_tally[2][1], forward_tally[3][1],
+             forward_either);
+    `CHECK(G_BENCH, forward_tally[0][0] >= 100 && forward_tally[0][1] >= 100 && forward_tally[1][1] >= 30
+                    && forward_tally[2][1] >= 10 && forward_tally[3][1] >= 10 && forward_either >= 10,
+           ("too few beats of some weight or full forward value"))
+  endtask
+
   // Main sequence
 
   initial begin
@@ -1946,6 +2127,8 @@
       feature_valid_history[i] = 1'b0;
       feature_data_history[i] = '0;
     end
+    for (int k = 0; k < 4; k++)
+      for (int f = 0; f < 2; f++) forward_tally[k][f] = 0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -1964,6 +2147,7 @@
       "cfg_reset": run_cfg_reset();
       "tile_stall": run_tile_stall();
       "enable_clear": run_enable_clear();
+      "full_forward": run_full_forward();
       default: fail(G_BENCH, $sformatf("unknown test %s", test_name));
     endcase
     finish_run();
