--- a/tests/unit/channel_clock_tb.sv
+++ b/tests/unit/channel_clock_tb.sv
@@ -73,6 +73,7 @@
 
   int edges;
   int carrier_cycles;
+  int setting;
 
   initial begin
     // Reset and recovery
@@ -163,6 +164,24 @@
     $display("channel_clock_tb: %0d gated edges after the flush ends", edges);
     check(edges == 2, "gate held two edges past the flush, then closed while disabled");
 
+    // Let the carrier of the disabled channel fall
+    carrier_cycles = 1;
+    setting = lost_pulses;
+    while (carrier === 1'b1) begin
+      @(posedge clk);
+      #1;
+      if (carrier === 1'b1) begin
+        carrier_cycles++;
+      end
+    end
+    repeat (5) @(posedge clk);
+    #1;
+    $display("channel_clock_tb: carrier of the disabled channel held %0d cycles, %0d carrier_lost pulses",
+             carrier_cycles, lost_pulses - setting);
+    check(carrier_cycles <= CARRIER_TIMEOUT, "carrier of the disabled channel falls");
+    check(lost_pulses == setting, "no carrier_lost when a disabled channel loses its carrier");
+    check(flush === 1'b0, "no flush when a disabled channel loses its carrier");
+
     // Test enable opens the gate
     @(negedge clk);
     test_enable = 1'b1;
--- a/tests/unit/fano_tb.sv
+++ b/tests/unit/fano_tb.sv
@@ -13,6 +13,7 @@
   localparam int ENCODE_BRANCHES = 6144;
   localparam int WATCHDOG_CYCLES = 200000;
   localparam int SPACING_REST = 1000;
+  localparam int SLOW_MARGIN = 80;
 
   // Clock and reset
   logic clk = 1'b0;
@@ -96,6 +97,9 @@
   int spacing_late;
   int spacing_lowered;
   int setting;
+  int slow_cycles;
+  int restart_check;
+  int branches_sent = 0;
 
   // Results
   int value_misses;
@@ -358,6 +362,10 @@
     longint start;
     start = longint'(cycle) - ((eager != 0) ? longint'((CORE_KHZ + BRANCH_KHZ - 1) / BRANCH_KHZ) : 0);
     for (int k = 0; k < count; k++) begin
+      // Slow the carrier around the burst
+      if ((slow_cycles > 0) && (k >= burst_start - SLOW_MARGIN) && (k < burst_start + burst_length + SLOW_MARGIN)) begin
+        start += longint'(slow_cycles);
+      end
       if ((spacing_late >= 0) && (k == transfer_count / 2)) begin
         cfg_thr_log2 <= 3'(spacing_late);
       end
@@ -370,6 +378,7 @@
       while (longint'(cycle) < start + due) begin
         @(posedge clk);
       end
+      branches_sent = int'(branches_through);
       in_valid <= 1'b1;
       in_punct <= transfers[k][6];
       in_i <= transfers[k][5:3];
@@ -380,7 +389,10 @@
   endtask
 
   // Hard decisions of the systematic symbols, which an erased span carries
+  // The erased bits ahead of a span keep their decided values, so only the start and the bits inside
+  // a span [span_start, span_end) are compared.
   logic hard_bits [MAX_BITS];
+  logic span_known [MAX_BITS];
   int hard_misses;
 
   task automatic derive_hard_bits();
@@ -405,18 +417,119 @@
         period_open = 1'b0;
       end
     end
+  endtask
+
+  task automatic check_hard_bits();
     hard_misses = 0;
     for (int d = 0; d < out_count; d++) begin
-      if (out_erased[d] && (out_value[d] != hard_bits[d])) begin
+      if (out_erased[d] && (span_known[d] || (d < START_DEPTH)) && (out_value[d] != hard_bits[d])) begin
         hard_misses++;
       end
     end
-    $display("fano_tb: %0d erased bits differ from the hard decisions", hard_misses);
+    $display("fano_tb: %0d erased bits inside spans differ from the hard decisions", hard_misses);
     if ((hard_misses != 0) && (stress == 0)) begin
       failures++;
     end
   endtask
 
+  // Check each restart after an overflow
+  // The history register must hold the hard decisions of the 37 branches below the arrival depth,
+  // and the decided bits below the span start must leave as they were at the overflow. Those bits
+  // are taken from the bit window in the cycle after the overflow, the first time they lie below a
+  // span start, and are final from then on because every later search starts above them.
+  logic kept_known [MAX_BITS];
+  logic kept_value [MAX_BITS];
+  logic walked_over [MAX_BITS];
+  int span_start_abs;
+  int span_end_abs;
+  logic restart_due = 1'b0;
+  int restarts_checked = 0;
+  int short_restarts = 0;
+  int state_misses = 0;
+  int kept_checked = 0;
+  int kept_misses = 0;
+  int kept_telling = 0;
+
+  function automatic int unwrap(logic [11:0] depth_pin);
+    return branches_sent - int'(12'(12'(branches_sent) - depth_pin));
+  endfunction
+
+  function automatic logic window_holds(int depth_abs);
+    logic [7:0] word;
+    word = 8'(depth_abs >> 4);
+    return (8'(word - u_dut.u_window.path_low) <= 8'(u_dut.u_window.path_high - u_dut.u_window.path_low));
+  endfunction
+
+  always @(posedge clk) begin
+    if (rst_n && u_dut.u_fano.span_valid) begin
+      span_start_abs = unwrap(u_dut.u_fano.span_start);
+      span_end_abs = unwrap(u_dut.u_fano.span_end);
+      for (int d = span_start_abs; (d < span_end_abs) && (d < MAX_BITS); d++) begin
+        span_known[d] = 1'b1;
+      end
+      if (restart_check != 0) begin
+        restart_due = 1'b1;
+        for (int d = span_start_abs - 37; d < span_start_abs; d++) begin
+          if ((d >= 0) && (d < MAX_BITS) && !kept_known[d] && window_holds(d)) begin
+            kept_known[d] = 1'b1;
+            kept_value[d] = u_dut.u_window.path_bits[d % 64];
+          end
+        end
+      end
+    end
+    if (rst_n && restart_due && u_dut.u_fano.searching && !searching_before) begin
+      restart_due = 1'b0;
+      restarts_checked++;
+      if (span_end_abs - span_start_abs < 37) begin
+        short_restarts++;
+      end
+      if (unwrap(u_dut.u_fano.depth) != span_end_abs) begin
+        $display("fano_tb: search restarts at %0d after the span %0d..%0d", unwrap(u_dut.u_fano.depth),
+                 span_start_abs, span_end_abs - 1);
+        state_misses++;
+      end
+      for (int k = 0; k < 37; k++) begin
+        if ((span_end_abs - 37 + k >= 0) && (u_dut.u_fano.history[k] !== hard_bits[span_end_abs - 37 + k])) begin
+          if (state_misses < 5) begin
+            $display("fano_tb: restart at %0d after the span %0d..%0d holds %b at depth %0d, the hard decision is %b",
+                     span_end_abs, span_start_abs, span_end_abs - 1, u_dut.u_fano.history[k],
+                     span_end_abs - 37 + k, hard_bits[span_end_abs - 37 + k]);
+          end
+          state_misses++;
+        end
+      end
+      for (int d = span_end_abs - 37; d < span_start_abs; d++) begin
+        if (d >= 0) begin
+          walked_over[d] = 1'b1;
+        end
+      end
+    end
+  end
+
+  task automatic check_restarts();
+    for (int d = 0; d < out_count; d++) begin
+      if (kept_known[d]) begin
+        kept_checked++;
+        if (out_value[d] != kept_value[d]) begin
+          if (kept_misses < 5) begin
+            $display("fano_tb: bit %0d leaves as %b, it was decided as %b below a span start", d, out_value[d], kept_value[d]);
+          end
+          kept_misses++;
+        end
+        if (walked_over[d] && (kept_value[d] != hard_bits[d])) begin
+          kept_telling++;
+        end
+      end
+    end
+    $display("fano_tb: %0d restarts checked, %0d after spans shorter than 37 branches, %0d history bits differ from the hard decisions",
+             restarts_checked, short_restarts, state_misses);
+    $display("fano_tb: %0d decided bits below span starts checked, %0d changed, %0d of them walked over with another hard decision",
+             kept_checked, kept_misses, kept_telling);
+    if ((short_restarts == 0) || (kept_telling == 0) || (state_misses != 0) || (kept_misses != 0)) begin
+      failures++;
+    end
+  endtask
+
   // Compare the output stream
 
   // A forward move into the arrival depth is held until the next word arrives, so the model has
@@ -560,6 +673,12 @@
     if (!$value$plusargs("thr_lowered=%d", spacing_lowered)) begin
       spacing_lowered = -1;
     end
+    if (!$value$plusargs("slow=%d", slow_cycles)) begin
+      slow_cycles = 0;
+    end
+    if (!$value$plusargs("restart_check=%d", restart_check)) begin
+      restart_check = 0;
+    end
     void'($urandom(seed));
 
     if (encode_mode != 0) begin
@@ -572,6 +691,7 @@
       load_case();
     end
     cfg_rate = (rate_three_quarters != 0);
+    derive_hard_bits();
     $display("fano_tb: %0d transfers at rate %s, expecting %0d output bits",
              transfer_count, (rate_three_quarters != 0) ? "3/4" : "1/2", expected_count);
 
@@ -621,7 +741,10 @@
     end else begin
       check_case();
     end
-    derive_hard_bits();
+    check_hard_bits();
+    if (restart_check != 0) begin
+      check_restarts();
+    end
 
     // Report the window's requests, the realignments and the timed spacing changes
     $display("fano_tb: %0d symbol window reads checked, %0d outside the decoder's word +-2; %0d fill reads checked, %0d outside the bit window's reach",
--- a/tests/unit/path_window_tb.sv
+++ b/tests/unit/path_window_tb.sv
@@ -83,6 +83,7 @@
   logic [31:0] bt_read_data;
   logic [11:0] depth;
   logic write_enable;
+  logic write_keep;
   logic write_bit;
   logic move_back;
   logic tap_ready;
@@ -129,6 +130,9 @@
     .bt_read_data    (bt_read_data),
     .depth           (depth),
     .write_enable    (write_enable),
+`ifdef WRITE_KEEP_PIN
+    .write_keep      (write_keep),
+`endif
     .write_bit       (write_bit),
     .move_back       (move_back),
     .tap_ready       (tap_ready),
@@ -177,9 +181,13 @@
 
   // Decoder model: start walk, search that follows arrival, holds, overflows, jumps and walks
   // The search decides decided_of(depth) at every forward move. A hold moves between the hold
-  // depth and the depth above it, as a stalled search would, until the scenario's overflow.
+  // depth and the depth above it, as a stalled search would, until the scenario's overflow. A span
+  // shorter than 37 branches is rewound to 37 below the arrival depth and walked with write_keep
+  // set below the span start.
   logic searching;
   logic jumping;
+  logic rewinding;
+  logic keeping;
   logic next_ready;
   logic guard_flag;
   int depth_abs;
@@ -198,7 +206,9 @@
   logic walk_last;
   logic step_forward;
   logic step_back;
+  logic rewind_step;
   logic jump_needed;
+  logic rewind_needed;
   int jump_target_abs;
   int depth_next_abs;
 
@@ -206,22 +216,28 @@
   assign want_back = hold_enable && (depth_abs == hold_abs + 1);
   assign overflow = searching && (guard_flag
                  || (force_enable && (depth_abs == force_depth_abs) && (arrival_abs >= force_arrival_abs)));
-  assign walk_step = !searching && !jumping && next_ready;
+  assign walk_step = !searching && !jumping && !rewinding && next_ready;
+  assign rewind_step = rewinding;
   assign walk_last = walk_step && (depth_abs == walk_last_abs);
   assign step_forward = searching && !overflow && !want_back && next_ready;
   assign step_back = searching && !overflow && want_back;
   assign write_enable = !flush && !overflow && (walk_step || step_forward);
   assign write_bit = searching ? decided_of(depth_abs) : hard_here;
-  assign move_back = !flush && step_back;
+  assign write_keep = keeping;
+  assign move_back = !flush && (step_back || rewind_step);
   assign tap_ready = next_ready;
   assign jump_needed = (12'(arrival - depth) >= 12'd53);
+  assign rewind_needed = (12'(arrival - depth) < 12'd37);
   assign jump_target_abs = (arrival_abs - 37) & ~15;
-  assign depth_next_abs = (walk_step || step_forward) ? depth_abs + 1 : (step_back ? depth_abs - 1 : depth_abs);
+  assign depth_next_abs = (walk_step || step_forward) ? depth_abs + 1
+                        : ((step_back || rewind_step) ? depth_abs - 1 : depth_abs);
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       searching <= 1'b0;
       jumping <= 1'b0;
+      rewinding <= 1'b0;
+      keeping <= 1'b0;
       next_ready <= 1'b0;
       depth_abs <= 0;
       walk_last_abs <= START_DEPTH - 1;
@@ -235,6 +251,8 @@
     end else if (flush) begin
       searching <= 1'b0;
       jumping <= 1'b0;
+      rewinding <= 1'b0;
+      keeping <= 1'b0;
       next_ready <= 1'b0;
       depth_abs <= 0;
       walk_last_abs <= START_DEPTH - 1;
@@ -250,6 +268,8 @@
         span_start_abs <= depth_abs;
         jump_abs <= jump_target_abs;
         jumping <= jump_needed;
+        rewinding <= rewind_needed;
+        keeping <= rewind_needed;
         searching <= 1'b0;
         walk_last_abs <= arrival_abs - 1;
       end else if (jumping) begin
@@ -262,8 +282,14 @@
         if (walk_last) begin
           searching <= 1'b1;
         end
-      end else if (step_back) begin
+        if (walk_step && (depth_abs + 1 == span_start_abs)) begin
+          keeping <= 1'b0;
+        end
+      end else if (step_back || rewind_step) begin
         depth_abs <= depth_abs - 1;
+        if (rewind_step && (depth_abs == walk_last_abs - 35)) begin
+          rewinding <= 1'b0;
+        end
       end
 
       // Track the tap ahead
@@ -271,7 +297,7 @@
         next_ready <= 1'b0;
       end else if (write_enable) begin
         next_ready <= ahead_ready;
-      end else if (step_back) begin
+      end else if (step_back || rewind_step) begin
         next_ready <= 1'b1;
       end else if (!next_ready) begin
         next_ready <= ahead_ready;
@@ -346,7 +372,7 @@
       if (walk_step && (hard_here != hard_of(depth_abs))) begin
         hard_errors++;
       end
-      if (write_enable) begin
+      if (write_enable && !write_keep) begin
         written_value[depth_abs] = write_bit;
         written_known[depth_abs] = 1'b1;
       end
@@ -439,6 +465,7 @@
   int run_hard_errors;
   int run_ambiguous_spans;
   int run_bits;
+  bit compared;
 
   task automatic report(bit ok, string what);
     if (ok) begin
@@ -516,6 +543,7 @@
     run_early_errors = early_errors;
     run_hard_errors = hard_errors;
     run_ambiguous_spans = ambiguous_spans;
+    compared = 1'b1;
     run_bits = bits_total;
     signature = 64'hCBF2_9CE4_8422_2325;
     rst_n = 1'b1;
@@ -587,7 +615,11 @@
     if (ambiguous_spans != run_ambiguous_spans) begin
       report(1'b0, "a fifth span met a pop in the same cycle, which the specification leaves open");
     end
-    $display("path_window_tb: signature %s %016h", case_name, signature);
+    if (compared) begin
+      $display("path_window_tb: signature %s %016h", case_name, signature);
+    end else begin
+      $display("path_window_tb: %s has no counterpart in release 1.0 and is left out of the pin comparison", case_name);
+    end
   endtask
 
   function automatic bit selected(string name);
@@ -799,6 +831,25 @@
     finish_run();
   endtask
 
+  // Short spans: the rewind and walk keep the decided bits below each span start
+  // The second span starts at the first one's arrival depth, so its rewind reaches into the first walk.
+  task automatic case_short_spans();
+    start_run("short_span_keep", 1024);
+    compared = 1'b0;
+`ifndef WRITE_KEEP_PIN
+    report(1'b0, "the path window has no write_keep pin");
+`endif
+    overflow_at(500, 520);
+    overflow_at(520, 548);
+    run_until(640);
+    expect_flags(36, 468, 1'b0);
+    expect_flags(468, 548, 1'b1);
+    expect_values(440, 500, 1'b0);
+    expect_values(500, 548, 1'b1);
+    expect_flags(548, 640, 1'b0);
+    finish_run();
+  endtask
+
   initial begin
     void'($value$plusargs("erase_ahead=%d", erase_ahead));
     void'($value$plusargs("case=%s", only_case));
@@ -816,6 +867,7 @@
     if (selected("f5_start_67")) case_start("f5_start_67", 67, 200, 36);
     if (selected("f5_start_68")) case_start("f5_start_68", 68, 200, 36);
     if (selected("f5_start_100")) case_start("f5_start_100", 100, 300, 68);
+    if (selected("short_span_keep")) case_short_spans();
     if (selected("fifth_span")) case_fifth();
     if (selected("short_delay_guard")) case_short_delay();
     if (selected("reset_mid_span")) case_reset();
--- a/tests/unit/run_fano.sh
+++ b/tests/unit/run_fano.sh
@@ -70,6 +70,11 @@
 run encode_half_timeout_stress +rate34=0 +noise=3 +timeout=1 +seed=43 +stress=1
 run encode_three_quarter_short_delay +rate34=1 +delay=1024 +burst_start=3000 +burst_length=200 +seed=19
 
+# Short spans on a slow carrier around the burst, and at full rate with a short timeout
+run encode_half_slow_burst +rate34=0 +delay=3000 +timeout=2 +burst_start=2500 +burst_length=12 +slow=400 +restart_check=1 +seed=5
+run encode_half_slow_burst_long +rate34=0 +delay=3000 +timeout=2 +burst_start=2500 +burst_length=20 +slow=400 +restart_check=1 +seed=11
+run encode_half_timeout_restarts +rate34=0 +noise=3 +timeout=1 +seed=43 +stress=1 +restart_check=1
+
 # Noisy streams encoded in the testbench, checked against the reference model
 reference() {
   name=$1
--- a/tests/unit/run_path_window.sh
+++ b/tests/unit/run_path_window.sh
@@ -27,9 +27,11 @@
     "$2/fec_pkg.sv" "$2/fec_path_window.sv" "$2/fec_sram_bt.sv" "$2/fec_sram_path.sv" \
     "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
+    $(grep -q write_keep "$2/fec_path_window.sv" && echo +define+WRITE_KEEP_PIN) \
     tests/unit/path_window_tb.sv > "$OUT/$1_build.log" 2>&1
 }
 
+# WRITE_KEEP_PIN connects write_keep on a tree that has it, and short_span_keep fails without them
 # Build the bench on both RTL trees side by side
 compare=1
 [ "$RTL" = "$REFERENCE" ] && compare=0
