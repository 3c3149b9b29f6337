--- a/rtl/fec_channel.sv
+++ b/rtl/fec_channel.sv
@@ -151,6 +151,7 @@
   logic ahead_ready;
   logic hard_here;
   logic bit_back;
+  logic decided_keep;
   logic [11:0] target_next;
   logic span_valid;
   logic [11:0] span_start;
@@ -175,6 +176,7 @@
     .bit_back      (bit_back),
     .depth         (depth),
     .write_enable  (decided_write),
+    .write_keep    (decided_keep),
     .write_bit     (decided_bit),
     .move_back     (decided_back),
     .tap_ready     (tap_ready),
@@ -207,6 +209,7 @@
     .bt_read_data    (bt_read_data),
     .depth           (depth),
     .write_enable    (decided_write),
+    .write_keep      (decided_keep),
     .write_bit       (decided_bit),
     .move_back       (decided_back),
     .tap_ready       (tap_ready),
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
@@ -18,6 +18,7 @@
   input  logic        bit_back,
   output logic [11:0] depth,
   output logic        write_enable,
+  output logic        write_keep,
   output logic        write_bit,
   output logic        move_back,
   output logic        tap_ready,
@@ -178,6 +179,9 @@
   logic step_back;
   logic walk_step;
   logic walk_last;
+  logic [11:0] rewind_left;
+  logic rewind_step;
+  logic rewind_last;
   logic guard_flag;
 
   assign lower = !forward_ok && !back_ok;
@@ -191,6 +195,9 @@
   assign step_forward = active && decide_forward;
   assign step_back = active && !decide_forward;
   assign walk_step = !searching && !jumping && next_ready;
+  assign rewind_left = depth + 12'd36 - walk_last_depth;
+  assign rewind_step = jumping && ((rewind_left - 12'd1) < 12'd36);
+  assign rewind_last = rewind_step && (rewind_left == 12'd1);
   assign walk_last = walk_step && (depth == walk_last_depth);
 
   // Forward move values
@@ -219,6 +226,26 @@
   assign distance_keep = distance + 16'(best_metric) + {10'd0, spacing};
   assign distance_back = distance - 16'(back_metric);
 
+  // Bits below the search origin
+  // A move back shifts the bit 38 branches below the depth into the history. Below the origin that bit
+  // belongs to the restart state, the hard decisions before the origin, which the path memory holds only
+  // where the span covers them: below the start of a short span it keeps the decided bits. The restart
+  // state is therefore kept as the walk leaves it, and a move back within 37 branches of the origin
+  // takes its bit from there. It serves until the output target has come within the guard of 37
+  // branches above the origin, from when no move reaches that depth without an overflow; that also
+  // keeps the circular depth from naming the origin again 4,096 branches on.
+  logic [35:0] restart_bits;
+  logic [63:0] restart_window;
+  logic restart_live;
+  logic [11:0] restart_offset;
+  logic restart_near;
+  logic bit_behind;
+
+  assign restart_window = {28'd0, restart_bits};
+  assign restart_offset = depth - origin_above;
+  assign restart_near = restart_live && (restart_offset < 12'd36);
+  assign bit_behind = restart_near ? restart_window[restart_offset[5:0]] : bit_back;
+
   // Update the node
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -241,6 +268,7 @@
       at_origin <= 1'b1;
       origin_above <= '0;
       frontier_gap <= '0;
+      restart_bits <= '0;
     end else if (flush) begin
       searching <= 1'b0;
       walk_last_depth <= 12'(START_DEPTH - 1);
@@ -253,6 +281,8 @@
     end else if (jumping) begin
       if (jump_done) begin
         depth <= jump_depth;
+      end else if (rewind_step) begin
+        depth <= depth - 12'd1;
       end
     end else if (realign) begin
       spacing_log2 <= spacing_new;
@@ -280,6 +310,7 @@
         low_mask <= low_mask_new;
         origin_above <= walk_last_depth + 12'd2;
         frontier_gap <= '0;
+        restart_bits <= history[36:1];
       end else if (step_forward) begin
         metric_low <= metric_forward;
         frontier_gap <= (frontier_gap == 12'd0) ? 12'd0 : frontier_gap - 12'd1;
@@ -300,7 +331,7 @@
       end
     end else if (step_back) begin
       depth <= depth - 12'd1;
-      history <= {history[35:0], bit_back};
+      history <= {history[35:0], bit_behind};
       back_metric <= into_metric;
       best_bit <= back_node[9];
       best_metric <= back_node[8:0];
@@ -339,6 +370,19 @@
     end
   end
 
+  // Keep the restart state while a move can still reach the 37 branches above the origin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restart_live <= 1'b0;
+    end else if (flush) begin
+      restart_live <= 1'b0;
+    end else if (walk_last) begin
+      restart_live <= 1'b1;
+    end else if ((origin_above + 12'd35 - target_next) <= GUARD) begin
+      restart_live <= 1'b0;
+    end
+  end
+
   // Test the guard one cycle ahead for each depth the move can reach
   // The output target of the next cycle is arrival - delay, so the flag for the chosen depth holds
   // exactly (depth - output target) <= 256 in the cycle where it is used.
@@ -387,7 +431,8 @@
   // Shift the taps with the move, refresh the one ahead while it is not ready
   // A forward move needs a ready tap ahead, so the window reads depth+2 while the tap is ready and
   // depth+1 while it is not, and one read serves both cases. A ready tap stays ready until a flush
-  // or a jump, because the window never evicts the words next to the decoder.
+  // or a jump, because the window never evicts the words next to the decoder. A rewind leaves the
+  // taps and keeps the tap ahead not ready, so that the walk after it starts from a fresh read.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       taps <= '0;
@@ -402,7 +447,9 @@
       next_ready <= 1'b1;
     end else if (!next_ready) begin
       taps[3] <= sym_ahead;
-      next_ready <= ahead_ready;
+      next_ready <= ahead_ready && !rewind_step;
+    end else if (rewind_step) begin
+      next_ready <= 1'b0;
     end
   end
 
@@ -413,13 +460,18 @@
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
@@ -431,6 +483,7 @@
       jumping <= 1'b0;
     end else if (flush) begin
       span_valid <= 1'b0;
+      span_start <= '0;
       jump <= 1'b0;
       jumping <= 1'b0;
     end else begin
@@ -440,8 +493,8 @@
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
@@ -450,7 +503,8 @@
   // Decided bit into the path window
   assign write_enable = !flush && !overflow && !realign && (walk_step || step_forward);
   assign write_bit = forward_bit;
-  assign move_back = step_back;
+  assign write_keep = rewind_step || (!searching && !jumping && ((span_start - depth - 12'd1) < 12'd36));
+  assign move_back = step_back || rewind_step;
 
   // Every active cycle is exactly one node move
   /* verilator lint_off SYNCASYNCNET */
@@ -460,6 +514,9 @@
 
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
@@ -287,7 +288,9 @@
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
@@ -378,7 +381,8 @@
   // Write decided bits a cycle late and land fills
   // The decided bit comes at the end of the decoder's cycle, so it is registered first and written
   // in the next cycle. Nothing reads a bit in the cycle after it was decided, because the decoder
-  // reads 38 bits back and a spill takes a word three below the decoder word.
+  // reads 38 bits back and a spill takes a word three below the decoder word. A step with
+  // write_keep set moves the depth and leaves the bit as it is.
   logic bit_write;
   logic [5:0] bit_write_index;
   logic bit_write_value;
@@ -391,7 +395,7 @@
     end else if (flush) begin
       bit_write <= 1'b0;
     end else begin
-      bit_write <= write_enable;
+      bit_write <= write_enable && !write_keep;
       bit_write_index <= here_depth[5:0];
       bit_write_value <= write_bit;
     end
