diff --git a/rtl/clarion_fec.sv b/rtl/clarion_fec.sv
index ef77b26..47b73d3 100644
--- a/rtl/clarion_fec.sv
+++ b/rtl/clarion_fec.sv
@@ -87,6 +87,7 @@ module clarion_fec #(
   logic [NUM_CHANNELS-1:0][11:0] cfg_delay;
   logic [NUM_CHANNELS-1:0][2:0]  cfg_thr_log2;
   logic [NUM_CHANNELS-1:0][11:0] cfg_timeout;
+  logic [NUM_CHANNELS-1:0]       cfg_ahead_off;
   logic [NUM_CHANNELS-1:0]       stat_lock;
   logic [NUM_CHANNELS-1:0]       stat_alarm;
   logic [NUM_CHANNELS-1:0]       stat_overflow;
@@ -133,6 +134,7 @@ module clarion_fec #(
   logic [NUM_CHANNELS-1:0]       hold_rate;
   logic [NUM_CHANNELS-1:0][2:0]  hold_thr_log2;
   logic [NUM_CHANNELS-1:0][11:0] hold_timeout;
+  logic [NUM_CHANNELS-1:0]       hold_ahead_off;
   logic                          ack_event;
   logic [NUM_CHANNELS-1:0]       lock_event;
   logic [NUM_CHANNELS-1:0]       alarm_event;
@@ -267,6 +269,7 @@ module clarion_fec #(
       .cfg_delay     (cfg_delay[channel]),
       .cfg_thr_log2  (cfg_thr_log2[channel]),
       .cfg_timeout   (cfg_timeout[channel]),
+      .cfg_ahead_off (cfg_ahead_off[channel]),
       .stat_lock     (stat_lock[channel]),
       .stat_alarm    (stat_alarm[channel]),
       .stat_carrier  (stat_carrier[channel]),
@@ -386,6 +389,7 @@ module clarion_fec #(
     .hold_rate               (hold_rate),
     .hold_thr_log2           (hold_thr_log2),
     .hold_timeout            (hold_timeout),
+    .hold_ahead_off          (hold_ahead_off),
     .ack_event               (ack_event),
     .lock_event              (lock_event),
     .alarm_event             (alarm_event),
@@ -418,11 +422,13 @@ module clarion_fec #(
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
diff --git a/rtl/fec_channel.sv b/rtl/fec_channel.sv
index 90f2b70..ff82922 100644
--- a/rtl/fec_channel.sv
+++ b/rtl/fec_channel.sv
@@ -12,6 +12,7 @@ module fec_channel (
   input  logic [11:0] cfg_delay,
   input  logic [2:0]  cfg_thr_log2,
   input  logic [11:0] cfg_timeout,
+  input  logic        cfg_ahead_off,
   output logic        stat_lock,
   output logic        stat_alarm,
   output logic        stat_carrier,
@@ -67,14 +68,17 @@ module fec_channel (
   // reset. The enable pin is registered in the clock unit.
   logic [2:0] config_thr_log2;
   logic [11:0] config_timeout;
+  logic config_ahead_off;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       config_thr_log2 <= fec_pkg::THRESHOLD_LOG2_DEFAULT;
       config_timeout <= fec_pkg::TIMEOUT_DEFAULT;
+      config_ahead_off <= 1'b0;
     end else begin
       config_thr_log2 <= cfg_thr_log2;
       config_timeout <= cfg_timeout;
+      config_ahead_off <= cfg_ahead_off;
     end
   end
 
@@ -201,6 +205,7 @@ module fec_channel (
     .rst_n           (rst_n),
     .flush           (flush),
     .cfg_delay       (cfg_delay),
+    .cfg_ahead_off   (config_ahead_off),
     .arrival         (arrival),
     .bt_read         (bt_read),
     .bt_read_address (bt_read_address),
diff --git a/rtl/fec_control.sv b/rtl/fec_control.sv
index d371b60..5c50af8 100644
--- a/rtl/fec_control.sv
+++ b/rtl/fec_control.sv
@@ -18,11 +18,13 @@ module fec_control #(
   input  logic [NUM_CHANNELS-1:0]       hold_rate,
   input  logic [NUM_CHANNELS-1:0][2:0]  hold_thr_log2,
   input  logic [NUM_CHANNELS-1:0][11:0] hold_timeout,
+  input  logic [NUM_CHANNELS-1:0]       hold_ahead_off,
   output logic [NUM_CHANNELS-1:0]       cfg_enable,
   output logic [NUM_CHANNELS-1:0]       cfg_rate,
   output logic [NUM_CHANNELS-1:0][11:0] cfg_delay,
   output logic [NUM_CHANNELS-1:0][2:0]  cfg_thr_log2,
   output logic [NUM_CHANNELS-1:0][11:0] cfg_timeout,
+  output logic [NUM_CHANNELS-1:0]       cfg_ahead_off,
   output logic [NUM_CHANNELS-1:0]       channel_soft_reset,
   output logic                          input_soft_reset,
   output logic                          decoder_soft_reset,
@@ -106,6 +108,7 @@ module fec_control #(
   always_ff @(posedge clk_update or negedge rst_n) begin
     if (!rst_n) begin
       cfg_enable <= '0;
+      cfg_ahead_off <= '0;
       for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
         cfg_delay[channel] <= 12'd2048;
         cfg_rate[channel] <= 1'b1;
@@ -118,6 +121,7 @@ module fec_control #(
       cfg_rate <= hold_rate;
       cfg_thr_log2 <= hold_thr_log2;
       cfg_timeout <= hold_timeout;
+      cfg_ahead_off <= hold_ahead_off;
     end
   end
 
diff --git a/rtl/fec_path_window.sv b/rtl/fec_path_window.sv
index 76263c2..d44de4b 100644
--- a/rtl/fec_path_window.sv
+++ b/rtl/fec_path_window.sv
@@ -7,6 +7,7 @@ module fec_path_window
   input  logic        rst_n,
   input  logic        flush,
   input  logic [11:0] cfg_delay,
+  input  logic        cfg_ahead_off,
   input  logic [11:0] arrival,
   output logic        bt_read,
   output logic [9:0]  bt_read_address,
@@ -628,7 +629,8 @@ module fec_path_window
 
   // Start a new span up to 32 branches ahead of its decoder depth
   // The lead stops at the newest queued span's end, which is the search origin. An empty queue means
-  // that the origin has already left, far below the guard.
+  // that the origin has already left, far below the guard. With cfg_ahead_off set, the queue takes
+  // the span's own start instead.
   logic [11:0] lead_floor;
   logic [11:0] lead_room;
   logic [11:0] lead_first;
@@ -665,7 +667,7 @@ module fec_path_window
         span_last[span_tail - 2'd1] <= span_end;
         span_count <= span_count - {2'd0, span_pop};
       end else if (span_valid) begin
-        span_first[span_tail] <= lead_first;
+        span_first[span_tail] <= cfg_ahead_off ? span_start : lead_first;
         span_last[span_tail] <= span_end;
         span_count <= span_count + 3'd1 - {2'd0, span_pop};
       end else begin
diff --git a/rtl/fec_ring.sv b/rtl/fec_ring.sv
index 3c365d7..6ca83e3 100644
--- a/rtl/fec_ring.sv
+++ b/rtl/fec_ring.sv
@@ -20,6 +20,7 @@ module fec_ring #(
   output logic [NUM_CHANNELS-1:0]       hold_rate,
   output logic [NUM_CHANNELS-1:0][2:0]  hold_thr_log2,
   output logic [NUM_CHANNELS-1:0][11:0] hold_timeout,
+  output logic [NUM_CHANNELS-1:0]       hold_ahead_off,
   input  logic                          ack_event,
   input  logic [NUM_CHANNELS-1:0]       lock_event,
   input  logic [NUM_CHANNELS-1:0]       alarm_event,
@@ -72,6 +73,7 @@ module fec_ring #(
   logic [NUM_CHANNELS-1:0]       word_rate;
   logic [NUM_CHANNELS-1:0][2:0]  word_thr_log2;
   logic [NUM_CHANNELS-1:0][11:0] word_timeout;
+  logic [NUM_CHANNELS-1:0]       word_ahead_off;
 
   logic [NUM_CHANNELS-1:0]       next_enable;
   logic [NUM_CHANNELS-1:0]       next_channel_reset;
@@ -81,6 +83,7 @@ module fec_ring #(
   logic [NUM_CHANNELS-1:0]       next_rate;
   logic [NUM_CHANNELS-1:0][2:0]  next_thr_log2;
   logic [NUM_CHANNELS-1:0][11:0] next_timeout;
+  logic [NUM_CHANNELS-1:0]       next_ahead_off;
 
   logic [7:0]                    status_sequence;
   logic [NUM_CHANNELS-1:0]       status_lock;
@@ -128,6 +131,7 @@ module fec_ring #(
       word_rate[channel] = chain[(CFG_A_WORD+channel)*16+12];
       word_thr_log2[channel] = chain[(CFG_B_WORD+channel)*16+:3];
       word_timeout[channel] = chain[(CFG_B_WORD+channel)*16+4+:12];
+      word_ahead_off[channel] = chain[(CFG_B_WORD+channel)*16+3];
     end
   end
 
@@ -140,6 +144,7 @@ module fec_ring #(
   assign next_rate = accept ? word_rate : hold_rate;
   assign next_thr_log2 = accept ? word_thr_log2 : hold_thr_log2;
   assign next_timeout = accept ? word_timeout : hold_timeout;
+  assign next_ahead_off = accept ? word_ahead_off : hold_ahead_off;
 
   // Holding registers, cleared only by the chip reset and loaded at an accepted commit
   // Every gate of this domain stays open while in reset, so that the flops behind it also see
@@ -157,6 +162,7 @@ module fec_ring #(
       hold_channel_reset <= '0;
       hold_input_reset <= 1'b0;
       hold_decoder_reset <= 1'b0;
+      hold_ahead_off <= '0;
       for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
         hold_delay[channel] <= 12'd2048;
         hold_rate[channel] <= 1'b1;
@@ -172,6 +178,7 @@ module fec_ring #(
       hold_rate <= word_rate;
       hold_thr_log2 <= word_thr_log2;
       hold_timeout <= word_timeout;
+      hold_ahead_off <= word_ahead_off;
     end
   end
 
@@ -269,6 +276,7 @@ module fec_ring #(
       config_readback[(CFG_A_WORD+channel)*16+:12] = next_delay[channel];
       config_readback[(CFG_A_WORD+channel)*16+12] = next_rate[channel];
       config_readback[(CFG_B_WORD+channel)*16+:3] = next_thr_log2[channel];
+      config_readback[(CFG_B_WORD+channel)*16+3] = next_ahead_off[channel];
       config_readback[(CFG_B_WORD+channel)*16+4+:12] = next_timeout[channel];
     end
   end
