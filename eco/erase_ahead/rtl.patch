diff --git a/rtl/fec_path_window.sv b/rtl/fec_path_window.sv
index 3e4fd43..76263c2 100644
--- a/rtl/fec_path_window.sv
+++ b/rtl/fec_path_window.sv
@@ -40,6 +40,7 @@ module fec_path_window
 
   localparam int SYMBOL_SLOTS = 8;
   localparam int SPAN_ENTRIES = 4;
+  localparam logic [11:0] ERASE_AHEAD = 12'd32;
 
   // Signals shared across the sections below
   logic [11:0] output_target;
@@ -625,6 +626,17 @@ module fec_path_window
     end
   end
 
+  // Start a new span up to 32 branches ahead of its decoder depth
+  // The lead stops at the newest queued span's end, which is the search origin. An empty queue means
+  // that the origin has already left, far below the guard.
+  logic [11:0] lead_floor;
+  logic [11:0] lead_room;
+  logic [11:0] lead_first;
+
+  assign lead_floor = span_last[span_tail - 2'd1];
+  assign lead_room = span_start - lead_floor;
+  assign lead_first = ((span_count != 3'd0) && (lead_room < ERASE_AHEAD)) ? lead_floor : span_start - ERASE_AHEAD;
+
   assign in_span = (span_count != 3'd0)
                 && ((output_depth - span_first[span_head]) < (span_last[span_head] - span_first[span_head]));
   assign span_pop = emit && in_span && ((output_depth + 12'd1) == span_last[span_head]);
@@ -653,7 +665,7 @@ module fec_path_window
         span_last[span_tail - 2'd1] <= span_end;
         span_count <= span_count - {2'd0, span_pop};
       end else if (span_valid) begin
-        span_first[span_tail] <= span_start;
+        span_first[span_tail] <= lead_first;
         span_last[span_tail] <= span_end;
         span_count <= span_count + 3'd1 - {2'd0, span_pop};
       end else begin
