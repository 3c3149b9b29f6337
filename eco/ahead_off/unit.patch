--- a/tests/unit/path_window_tb.sv
+++ b/tests/unit/path_window_tb.sv
@@ -15,6 +15,7 @@
   logic rst_n = 1'b0;
   logic flush = 1'b0;
   logic [11:0] cfg_delay = 12'd1024;
+  logic ahead_off = 1'b0;
   always #4.854 clk = ~clk;
 
   int erase_ahead = 32;
@@ -123,6 +124,9 @@
     .rst_n           (rst_n),
     .flush           (flush),
     .cfg_delay       (cfg_delay),
+`ifdef AHEAD_OFF_PIN
+    .cfg_ahead_off   (ahead_off),
+`endif
     .arrival         (arrival),
     .bt_read         (bt_read),
     .bt_read_address (bt_read_address),
@@ -393,7 +397,9 @@
       if (span_valid) begin
         output_at_span = out_count;
         newest_last = model_last[model_count - 1];
-        if ((model_count != 0) && (12'(span_start - newest_last) < 12'(erase_ahead))) begin
+        if (ahead_off) begin
+          first = span_start;
+        end else if ((model_count != 0) && (12'(span_start - newest_last) < 12'(erase_ahead))) begin
           first = newest_last;
         end else begin
           first = span_start - 12'(erase_ahead);
@@ -505,6 +511,7 @@
     rst_n = 1'b0;
     flush = 1'b0;
     cfg_delay = 12'(delay);
+    ahead_off = 1'b0;
     hold_enable = 1'b0;
     force_enable = 1'b0;
     override_enable = 1'b0;
@@ -799,6 +806,61 @@
     finish_run();
   endtask
 
+  // AHEAD_OFF set: every span enters as [span_start, span_end)
+  task automatic case_ahead_off_far();
+    start_run("ahead_off_far", 1024);
+    ahead_off = 1'b1;
+    overflow_at(332, 700);
+    overflow_at(1000, 1200);
+    run_until(1300);
+    expect_flags(0, 36, 1'b1);
+    expect_flags(36, 332, 1'b0);
+    expect_flags(332, 700, 1'b1);
+    expect_flags(700, 1000, 1'b0);
+    expect_flags(1000, 1200, 1'b1);
+    expect_flags(1200, 1300, 1'b0);
+    expect_values(968, 1000, 1'b0);
+    finish_run();
+  endtask
+
+  // AHEAD_OFF set, with an overflow 20 branches above the last restart, where the lead would start at L
+  task automatic case_ahead_off_near();
+    start_run("ahead_off_near_restart", 1024);
+    ahead_off = 1'b1;
+    overflow_at(332, 700);
+    overflow_at(720, 900);
+    run_until(1000);
+    expect_flags(332, 700, 1'b1);
+    expect_flags(700, 720, 1'b0);
+    expect_depth("span_start", 720, 1'b1);
+    expect_flags(720, 900, 1'b1);
+    expect_flags(900, 1000, 1'b0);
+    finish_run();
+  endtask
+
+  // AHEAD_OFF changed while a span is queued: that span keeps its start, and the next span takes the new value
+  task automatic case_ahead_off_queued();
+    start_run("ahead_off_queued", 1024);
+    overflow_at(332, 700);
+    @(negedge clk);
+    report(out_count < 300, $sformatf("AHEAD_OFF set with [300, 700) queued, output depth %0d", out_count));
+    ahead_off = 1'b1;
+    overflow_at(1000, 1200);
+    @(negedge clk);
+    report(out_count < 1000, $sformatf("AHEAD_OFF cleared with [1000, 1200) queued, output depth %0d", out_count));
+    ahead_off = 1'b0;
+    overflow_at(1500, 1700);
+    run_until(1800);
+    expect_flags(36, 300, 1'b0);
+    expect_flags(300, 700, 1'b1);
+    expect_flags(700, 1000, 1'b0);
+    expect_flags(1000, 1200, 1'b1);
+    expect_flags(1200, 1468, 1'b0);
+    expect_flags(1468, 1700, 1'b1);
+    expect_flags(1700, 1800, 1'b0);
+    finish_run();
+  endtask
+
   initial begin
     void'($value$plusargs("erase_ahead=%d", erase_ahead));
     void'($value$plusargs("case=%s", only_case));
@@ -819,6 +881,9 @@
     if (selected("fifth_span")) case_fifth();
     if (selected("short_delay_guard")) case_short_delay();
     if (selected("reset_mid_span")) case_reset();
+    if (selected("ahead_off_far")) case_ahead_off_far();
+    if (selected("ahead_off_near_restart")) case_ahead_off_near();
+    if (selected("ahead_off_queued")) case_ahead_off_queued();
 
     $display("path_window_tb: %0d passed, %0d failed", passed, failed);
     if ((failed == 0) && (passed > 0)) begin
--- a/tests/unit/ring_control_tb.sv
+++ b/tests/unit/ring_control_tb.sv
@@ -19,6 +19,7 @@
     logic [3:0]       rate;
     logic [3:0][2:0]  thr_log2;
     logic [3:0][11:0] timeout;
+    logic [3:0]       ahead_off;
   } config_t;
 
   logic clk = 1'b0;
@@ -39,11 +40,13 @@
   logic [NUM_CHANNELS-1:0]       hold_rate;
   logic [NUM_CHANNELS-1:0][2:0]  hold_thr_log2;
   logic [NUM_CHANNELS-1:0][11:0] hold_timeout;
+  logic [NUM_CHANNELS-1:0]       hold_ahead_off;
   logic [NUM_CHANNELS-1:0]       cfg_enable;
   logic [NUM_CHANNELS-1:0]       cfg_rate;
   logic [NUM_CHANNELS-1:0][11:0] cfg_delay;
   logic [NUM_CHANNELS-1:0][2:0]  cfg_thr_log2;
   logic [NUM_CHANNELS-1:0][11:0] cfg_timeout;
+  logic [NUM_CHANNELS-1:0]       cfg_ahead_off;
   logic [NUM_CHANNELS-1:0]       channel_soft_reset;
   logic                          input_soft_reset;
   logic                          decoder_soft_reset;
@@ -106,6 +109,7 @@
     .hold_rate               (hold_rate),
     .hold_thr_log2           (hold_thr_log2),
     .hold_timeout            (hold_timeout),
+    .hold_ahead_off          (hold_ahead_off),
     .ack_event               (ack_event),
     .lock_event              (lock_event),
     .alarm_event             (alarm_event),
@@ -137,11 +141,13 @@
     .hold_rate               (hold_rate),
     .hold_thr_log2           (hold_thr_log2),
     .hold_timeout            (hold_timeout),
+    .hold_ahead_off          (hold_ahead_off),
     .cfg_enable              (cfg_enable),
     .cfg_rate                (cfg_rate),
     .cfg_delay               (cfg_delay),
     .cfg_thr_log2            (cfg_thr_log2),
     .cfg_timeout             (cfg_timeout),
+    .cfg_ahead_off           (cfg_ahead_off),
     .channel_soft_reset      (channel_soft_reset),
     .input_soft_reset        (input_soft_reset),
     .decoder_soft_reset      (decoder_soft_reset),
@@ -200,6 +206,7 @@
       bits[(1+channel)*16+:12] = value.delay[channel];
       bits[(1+channel)*16+12] = value.rate[channel];
       bits[(5+channel)*16+:3] = value.thr_log2[channel];
+      bits[(5+channel)*16+3] = value.ahead_off[channel];
       bits[(5+channel)*16+4+:12] = value.timeout[channel];
     end
     return bits;
@@ -214,6 +221,7 @@
     masked.rate[3] = 1'b0;
     masked.thr_log2[3] = '0;
     masked.timeout[3] = '0;
+    masked.ahead_off[3] = 1'b0;
     return config_bits(masked);
   endfunction
 
@@ -254,7 +262,7 @@
     for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
       if (cfg_enable[channel] !== value.enable[channel] || cfg_delay[channel] !== value.delay[channel]
           || cfg_rate[channel] !== value.rate[channel] || cfg_thr_log2[channel] !== value.thr_log2[channel]
-          || cfg_timeout[channel] !== value.timeout[channel]) begin
+          || cfg_timeout[channel] !== value.timeout[channel] || cfg_ahead_off[channel] !== value.ahead_off[channel]) begin
         fail($sformatf("%s: shadow configuration of channel %0d", label, channel));
       end
     end
@@ -264,7 +272,7 @@
     for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
       if (hold_enable[channel] !== value.enable[channel] || hold_delay[channel] !== value.delay[channel]
           || hold_rate[channel] !== value.rate[channel] || hold_thr_log2[channel] !== value.thr_log2[channel]
-          || hold_timeout[channel] !== value.timeout[channel]) begin
+          || hold_timeout[channel] !== value.timeout[channel] || hold_ahead_off[channel] !== value.ahead_off[channel]) begin
         fail($sformatf("%s: holding register of channel %0d", label, channel));
       end
     end
@@ -355,30 +363,36 @@
     first.rate = 4'b1010;
     first.thr_log2 = {3'd7, 3'd5, 3'd2, 3'd1};
     first.timeout = {12'd7, 12'd4095, 12'd200, 12'd100};
+    first.ahead_off = 4'b1101;
 
     second = first;
     second.enable = 4'b0011;
     second.channel_reset = 4'b0010;
     second.decoder_reset = 1'b1;
     second.delay[0] = 12'd1024;
+    second.ahead_off = 4'b0110;
 
     third = second;
     third.channel_reset = 4'b0000;
     third.decoder_reset = 1'b0;
     third.input_reset = 1'b1;
     third.timeout[2] = 12'd0;
+    third.ahead_off = 4'b0010;
 
     fourth = third;
     fourth.input_reset = 1'b0;
     fourth.thr_log2[1] = 3'd0;
+    fourth.ahead_off = 4'b0011;
 
     refused = fourth;
     refused.enable = 4'b0000;
     refused.delay = {12'd1, 12'd2, 12'd3, 12'd4};
+    refused.ahead_off = 4'b1010;
 
     seventh = fourth;
     seventh.enable = 4'b0111;
     seventh.rate = 4'b0000;
+    seventh.ahead_off = 4'b0110;
 
     // Give the asynchronous resets a falling edge, since gated registers see no clock
     $display("ring_control_tb: reset");
@@ -550,6 +564,21 @@
     if (!word(received, 11)[2]) fail("lock change seen not set on channel 1");
     if (word(received, 12)[2:1] != 2'b00) fail("sticky bits set on channel 2");
 
+    // The chip reset clears AHEAD_OFF in the holding registers and the shadow configuration
+    $display("ring_control_tb: chip reset with AHEAD_OFF set");
+    if (hold_ahead_off !== seventh.ahead_off[NUM_CHANNELS-1:0] || cfg_ahead_off !== seventh.ahead_off[NUM_CHANNELS-1:0]) begin
+      fail("AHEAD_OFF not held before the chip reset");
+    end
+    @(negedge clk_ring);
+    core_rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    #(200ns);
+    core_rst_n = 1'b1;
+    ring_rst_n = 1'b1;
+    wait_ring(4);
+    check_holding(defaults, "after the chip reset");
+    check_shadow(defaults, "after the chip reset");
+
     if (errors == 0) begin
       $display("ring_control_tb: PASS");
     end else begin
--- a/tests/unit/run_path_window.sh
+++ b/tests/unit/run_path_window.sh
@@ -1,14 +1,14 @@
 #!/bin/sh
 # Path window unit test
 ROOT=$(cd "$(dirname "$0")/../.." && pwd)
-RTL=${1:-${PATH_WINDOW_RTL:-$ROOT/build/eco/src/rtl}}
+RTL=${1:-${PATH_WINDOW_RTL:-$ROOT/build/ahead_off/src/rtl}}
 REFERENCE=${PATH_WINDOW_REFERENCE:-$ROOT/rtl}
 SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 FLAGS="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style"
 started=$(date +%s)
 
 # Take the RTL under test from the argument or PATH_WINDOW_RTL, and the release RTL as the reference
-# The erasure ahead of the span may change bit_erased only, so every other pin is compared with it.
+# The erasure ahead of the span and AHEAD_OFF may change bit_erased only, so every other pin is compared with it.
 for dir in "$RTL" "$REFERENCE"; do
   if [ ! -f "$dir/fec_path_window.sv" ]; then
     echo "run_path_window: no fec_path_window.sv in $dir"
@@ -22,8 +22,13 @@
 mkdir -p "$OUT"
 cd "$ROOT"
 
+# Drive cfg_ahead_off where the path window has that pin; the AHEAD_OFF cases fail on a tree without it
 build() {
-  verilator $FLAGS --top-module path_window_tb -Mdir "$OUT/$1" -o path_window_tb +define+FUNCTIONAL \
+  defines=+define+FUNCTIONAL
+  if grep -q "cfg_ahead_off" "$2/fec_path_window.sv"; then
+    defines="$defines +define+AHEAD_OFF_PIN"
+  fi
+  verilator $FLAGS --top-module path_window_tb -Mdir "$OUT/$1" -o path_window_tb $defines \
     "$2/fec_pkg.sv" "$2/fec_path_window.sv" "$2/fec_sram_bt.sv" "$2/fec_sram_path.sv" \
     "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
