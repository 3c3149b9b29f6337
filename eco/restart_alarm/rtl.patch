--- a/rtl/fec_channel.sv
+++ b/rtl/fec_channel.sv
@@ -151,6 +151,8 @@
   logic ahead_ready;
   logic hard_here;
   logic bit_back;
+  logic bit_reload;
+  logic decided_keep;
   logic [11:0] target_next;
   logic span_valid;
   logic [11:0] span_start;
@@ -173,8 +175,10 @@
     .ahead_ready   (ahead_ready),
     .hard_here     (hard_here),
     .bit_back      (bit_back),
+    .bit_reload    (bit_reload),
     .depth         (depth),
     .write_enable  (decided_write),
+    .write_keep    (decided_keep),
     .write_bit     (decided_bit),
     .move_back     (decided_back),
     .tap_ready     (tap_ready),
@@ -207,6 +211,7 @@
     .bt_read_data    (bt_read_data),
     .depth           (depth),
     .write_enable    (decided_write),
+    .write_keep      (decided_keep),
     .write_bit       (decided_bit),
     .move_back       (decided_back),
     .tap_ready       (tap_ready),
@@ -215,6 +220,7 @@
     .ahead_ready     (ahead_ready),
     .hard_here       (hard_here),
     .bit_back        (bit_back),
+    .bit_reload      (bit_reload),
     .target_next     (target_next),
     .span_valid      (span_valid),
     .span_start      (span_start),
--- a/rtl/fec_channel_clock.sv
+++ b/rtl/fec_channel_clock.sv
@@ -59,13 +59,14 @@
 
   // Delay the loss pulse to the lock loss that its flush causes
   // Frame sync pulses lock_lost two edges after the carrier falls, so the two pulses of a locked
-  // channel coincide and make a single alarm pulse.
+  // channel coincide and make a single alarm pulse. A disabled channel's carrier falls without a
+  // pulse, since its status registers take one only while pending frames hold the gate open.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       loss_delay <= '0;
       carrier_lost <= 1'b0;
     end else begin
-      loss_delay <= {loss_delay[0], carrier_timeout};
+      loss_delay <= {loss_delay[0], carrier_timeout && enable};
       carrier_lost <= loss_delay[1];
     end
   end
--- a/rtl/fec_fano.sv
+++ b/rtl/fec_fano.sv
@@ -16,8 +16,10 @@
   input  logic        ahead_ready,
   input  logic        hard_here,
   input  logic        bit_back,
+  input  logic        bit_reload,
   output logic [11:0] depth,
   output logic        write_enable,
+  output logic        write_keep,
   output logic        write_bit,
   output logic        move_back,
   output logic        tap_ready,
@@ -178,6 +180,9 @@
   logic step_back;
   logic walk_step;
   logic walk_last;
+  logic [11:0] rewind_left;
+  logic rewind_step;
+  logic rewind_last;
   logic guard_flag;
 
   assign lower = !forward_ok && !back_ok;
@@ -191,6 +196,9 @@
   assign step_forward = active && decide_forward;
   assign step_back = active && !decide_forward;
   assign walk_step = !searching && !jumping && next_ready;
+  assign rewind_left = depth + 12'd36 - walk_last_depth;
+  assign rewind_step = jumping && ((rewind_left - 12'd1) < 12'd36);
+  assign rewind_last = rewind_step && (rewind_left == 12'd1);
   assign walk_last = walk_step && (depth == walk_last_depth);
 
   // Forward move values
@@ -206,6 +214,34 @@
   assign forward_parity = (G[34] & forward_bit) ^ forward_parity_past;
   assign forward_node = forward_parity ? forward_node1 : forward_node0;
 
+  // Branch metric of a search move, for a later back move over it
+  // A back move subtracts the metric of its branch as the back look computes it, with the oldest bit
+  // taken from the path memory. That differs from the forward metric only after a short span, where
+  // the history holds hard decisions below the span start.
+  // Both metric pairs are ready from registers, and the reloaded bit and the taken bit only select
+  // one, because the bit comes late from the path window. The taken bit selects first, and the
+  // reloaded bit last, written as AND-OR: as a multiplexer of the two pairs, synthesis shares the
+  // pairs' adders and puts the reloaded bit at their input, eleven gates ahead of the back metric.
+  // The taken bit is the search's, since the metric serves search moves only: forward_bit also
+  // carries the walk's hard decision, which comes late from the path window.
+  logic base_parity;
+  logic search_bit;
+  logic [17:0] reload_pair0;
+  logic [17:0] reload_pair1;
+  logic signed [8:0] reload_metric0;
+  logic signed [8:0] reload_metric1;
+  logic reload_flip;
+  logic signed [8:0] reload_metric;
+
+  assign base_parity = ^(G[34:1] & history[36:3]);
+  assign search_bit = forward_ok ? cand_bit : best_bit;
+  assign reload_pair0 = branch_pair(taps[2], base_parity, rate);
+  assign reload_pair1 = branch_pair(taps[2], !base_parity, rate);
+  assign reload_metric0 = search_bit ? reload_pair0[17:9] : reload_pair0[8:0];
+  assign reload_metric1 = search_bit ? reload_pair1[17:9] : reload_pair1[8:0];
+  assign reload_flip = G[0] && bit_reload;
+  assign reload_metric = ({9{reload_flip}} & reload_metric1) | ({9{!reload_flip}} & reload_metric0);
+
   // Metric and threshold arithmetic
   logic [4:0] metric_forward;
   logic [4:0] metric_backward;
@@ -220,6 +256,9 @@
   assign distance_back = distance - 16'(back_metric);
 
   // Update the node
+  // A search move forward takes the oldest bit of the back look from the path memory. After a short
+  // span the history holds hard decisions below the span start, where the path memory keeps the
+  // decided bits, and a later back look must see the decided bit there.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       searching <= 1'b0;
@@ -253,6 +292,8 @@
     end else if (jumping) begin
       if (jump_done) begin
         depth <= jump_depth;
+      end else if (rewind_step) begin
+        depth <= depth - 12'd1;
       end
     end else if (realign) begin
       spacing_log2 <= spacing_new;
@@ -262,8 +303,8 @@
       distance <= distance + {11'd0, threshold_low & low_mask_new};
     end else if (walk_step || step_forward) begin
       depth <= depth + 12'd1;
-      history <= {forward_bit, history[36:1]};
-      back_metric <= forward_metric;
+      history <= {forward_bit, history[36:3], searching ? bit_reload : history[2], history[1]};
+      back_metric <= searching ? reload_metric : forward_metric;
       best_bit <= forward_node[9];
       best_metric <= forward_node[8:0];
       cand_metric <= forward_node[8:0];
@@ -387,7 +428,8 @@
   // Shift the taps with the move, refresh the one ahead while it is not ready
   // A forward move needs a ready tap ahead, so the window reads depth+2 while the tap is ready and
   // depth+1 while it is not, and one read serves both cases. A ready tap stays ready until a flush
-  // or a jump, because the window never evicts the words next to the decoder.
+  // or a jump, because the window never evicts the words next to the decoder. A rewind leaves the
+  // taps and keeps the tap ahead not ready, so that the walk after it starts from a fresh read.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       taps <= '0;
@@ -402,7 +444,9 @@
       next_ready <= 1'b1;
     end else if (!next_ready) begin
       taps[3] <= sym_ahead;
-      next_ready <= ahead_ready;
+      next_ready <= ahead_ready && !rewind_step;
+    end else if (rewind_step) begin
+      next_ready <= 1'b0;
     end
   end
 
@@ -413,13 +457,18 @@
   // 37 branches before the new origin, walks from there, and the path window fills the rest of the
   // span with hard decisions in the background.
   // A span of at least 53 branches always puts the jump target above the decoder depth.
+  // A span shorter than 37 branches is rewound instead. The decoder backs down to 37 branches before
+  // the new origin, one branch a cycle and with jumping set, and walks from there, so its state is
+  // hard decisions alone. The walk keeps the decided bits below the span start in the path window.
   logic [11:0] jump_target;
   logic [11:0] span_length;
   logic jump_needed;
+  logic rewind_needed;
 
   assign jump_target = (arrival - 12'd37) & 12'hFF0;
   assign span_length = arrival - depth;
   assign jump_needed = (span_length >= 12'd53);
+  assign rewind_needed = (span_length < 12'd37);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -431,6 +480,7 @@
       jumping <= 1'b0;
     end else if (flush) begin
       span_valid <= 1'b0;
+      span_start <= '0;
       jump <= 1'b0;
       jumping <= 1'b0;
     end else begin
@@ -440,8 +490,8 @@
         span_start <= depth;
         span_end <= arrival;
         jump_depth <= jump_target;
-        jumping <= jump_needed;
-      end else if (jump_done) begin
+        jumping <= jump_needed || rewind_needed;
+      end else if (jump_done || rewind_last) begin
         jumping <= 1'b0;
       end
     end
@@ -450,7 +500,8 @@
   // Decided bit into the path window
   assign write_enable = !flush && !overflow && !realign && (walk_step || step_forward);
   assign write_bit = forward_bit;
-  assign move_back = step_back;
+  assign write_keep = rewind_step || (!searching && !jumping && ((span_start - depth - 12'd1) < 12'd36));
+  assign move_back = step_back || rewind_step;
 
   // Every active cycle is exactly one node move
   /* verilator lint_off SYNCASYNCNET */
@@ -460,6 +511,9 @@
 
   single_move : assert property (@(posedge clk) disable iff (!rst_n)
     !$past(moved) || (depth == $past(depth) + 12'd1) || (depth == $past(depth) - 12'd1));
+
+  rewind_move : assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(rewind_step && !flush) || (depth == $past(depth) - 12'd1));
   /* verilator lint_on SYNCASYNCNET */
 
 endmodule
--- a/rtl/fec_path_window.sv
+++ b/rtl/fec_path_window.sv
@@ -13,6 +13,7 @@
   input  logic [31:0] bt_read_data,
   input  logic [11:0] depth,
   input  logic        write_enable,
+  input  logic        write_keep,
   input  logic        write_bit,
   input  logic        move_back,
   input  logic        tap_ready,
@@ -21,6 +22,7 @@
   output logic        ahead_ready,
   output logic        hard_here,
   output logic        bit_back,
+  output logic        bit_reload,
   output logic [11:0] target_next,
   input  logic        span_valid,
   input  logic [11:0] span_start,
@@ -81,6 +83,9 @@
   logic [1:0] read_step;
   logic [4:0] behind3_lane;
   logic [5:0] back_bit;
+  logic [5:0] reload_bit;
+  logic [5:0] reload_up;
+  logic [5:0] reload_down;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -106,6 +111,9 @@
   assign read_step = {1'b0, !last_down} + {1'b0, last_up} + {1'b0, tap_ready};
   assign behind3_lane = 5'(here_depth - 12'd3);
   assign back_bit = 6'(here_depth - 12'd38);
+  assign reload_bit = 6'(last_depth - 12'd35);
+  assign reload_up = 6'(last_depth - 12'd34);
+  assign reload_down = 6'(last_depth - 12'd36);
 
   // Hold eight backtrack words around the decoder depth
 
@@ -287,7 +295,9 @@
   // The fill starts at least six moves before the bit at depth-38 enters that word, and the slot is
   // not evicted again for at least five forward moves, so the fill always lands first. Below the
   // word a jump went to, the path memory belongs to the span filler, so no fill goes there.
-  assign fill_wanted = !enter_word && !fill_busy && !jump_pending
+  // No fill goes while write_keep is set either. A fill drops the top word, and the walk that
+  // follows a rewind moves up through the kept bits without writing them again.
+  assign fill_wanted = !enter_word && !fill_busy && !jump_pending && !write_keep
                     && ((decoder_path_word - path_low) < 8'd3)
                     && (here_depth[3:0] <= 4'd11)
                     && !(floor_active && (path_low == floor_word));
@@ -378,7 +388,8 @@
   // Write decided bits a cycle late and land fills
   // The decided bit comes at the end of the decoder's cycle, so it is registered first and written
   // in the next cycle. Nothing reads a bit in the cycle after it was decided, because the decoder
-  // reads 38 bits back and a spill takes a word three below the decoder word.
+  // reads 35 or 38 bits back and a spill takes a word three below the decoder word. A step with
+  // write_keep set moves the depth and leaves the bit as it is.
   logic bit_write;
   logic [5:0] bit_write_index;
   logic bit_write_value;
@@ -391,7 +402,7 @@
     end else if (flush) begin
       bit_write <= 1'b0;
     end else begin
-      bit_write <= write_enable;
+      bit_write <= write_enable && !write_keep;
       bit_write_index <= here_depth[5:0];
       bit_write_value <= write_bit;
     end
@@ -418,6 +429,7 @@
   end
 
   assign bit_back = path_bits[back_bit];
+  assign bit_reload = last_up ? path_bits[reload_up] : last_down ? path_bits[reload_down] : path_bits[reload_bit];
 
   // Fill the part of an erased span that the decoder jumped over with hard decisions
 
