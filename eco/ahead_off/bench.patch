--- a/tb/clarion_fec_tb.sv
+++ b/tb/clarion_fec_tb.sv
@@ -41,6 +41,7 @@
   localparam int W_UNCORR = 18;
   localparam logic [15:0] MASK_CTRL = 16'h03FF;
   localparam logic [15:0] MASK_CFG_A = 16'h1FFF;
+  // Bit 3 of CH_CFG_B, AHEAD_OFF, is checked apart by check_ahead_readback.
   localparam logic [15:0] MASK_CFG_B = 16'hFFF7;
   localparam logic [15:0] RESET_CFG_A = 16'h1800;
   localparam logic [15:0] RESET_CFG_B = 16'h0803;
@@ -766,6 +767,7 @@
   int setup_timeout [NUM_CHANNELS] = '{128, 128, 128, 128};
   int setup_delay [NUM_CHANNELS] = '{0, 0, 0, 0};
   int setup_thr_log2 [NUM_CHANNELS] = '{3, 3, 3, 3};
+  bit ahead_off [NUM_CHANNELS] = '{0, 0, 0, 0};
   int restart_frame [NUM_CHANNELS];
   int restart_pos [NUM_CHANNELS];
   logic [3:0] setup_start = 4'b1111;
@@ -824,7 +826,7 @@
   function automatic void set_channel_cfg(input int channel, input int delay, input bit rate34,
                                           input int thr_log2, input int timeout);
     cfg[W_CFG_A + channel] = {3'd0, rate34, 12'(delay)};
-    cfg[W_CFG_B + channel] = {12'(timeout), 1'b0, 3'(thr_log2)};
+    cfg[W_CFG_B + channel] = {12'(timeout), ahead_off[channel], 3'(thr_log2)};
   endfunction
 
   function automatic logic [15:0] ctrl_word(input logic [3:0] enable, input logic [3:0] channel_reset,
@@ -865,7 +867,7 @@
     commit_time = ring_rise_time;
     commit_core_base = core_edges - ((core_rise_time > commit_time) ? 1 : 0);
     commit_count++;
-    commit_accepted = commit_time >= last_accept_time + 4.0 * RING_PERIOD - 1.0;
+    commit_accepted = !ack_held && commit_time >= last_accept_time + 4.0 * RING_PERIOD - 1.0;
     if (commit_accepted) begin
       last_accept_time = commit_time;
       captures.push_back('{commit_time + 3.0 * RING_PERIOD, 1'b0});
@@ -919,6 +921,32 @@
     return MASK_CFG_B;
   endfunction
 
+  // Report a wrong AHEAD_OFF once per channel as an error and later ones as notes, so that a chip that reads the bit
+  // as 0 leaves room for the checks of the span rule.
+  bit ahead_readback_failed [NUM_CHANNELS];
+
+  function automatic void check_ahead_readback(string where);
+    logic [3:0] seen;
+    logic [3:0] held;
+    bit first;
+    seen = 4'd0;
+    held = 4'd0;
+    first = 1'b0;
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      seen[c] = rb[W_CFG_B + c][3];
+      held[c] = holding_model[W_CFG_B + c][3];
+      if (seen[c] != held[c] && !ahead_readback_failed[c]) begin
+        ahead_readback_failed[c] = 1'b1;
+        first = 1'b1;
+      end
+    end
+    if (first) begin
+      fail($sformatf("%s: AHEAD_OFF of channels 3 to 0 reads %b, expected %b", where, seen, held));
+    end else if (seen != held) begin
+      note($sformatf("%s: AHEAD_OFF of channels 3 to 0 reads %b, expected %b", where, seen, held));
+    end
+  endfunction
+
   function automatic void check_holding_readback(string where);
     for (int w = 0; w < 9; w++) begin
       if ((rb[w] & word_mask(w)) != expected_holding(w)) begin
@@ -976,6 +1004,7 @@
   realtime last_accept_time = -1.0e9;
   realtime channel_reset_time [NUM_CHANNELS];
   bit commit_accepted = 1'b0;
+  bit ack_held = 1'b0;
 
   // Carrier at the snapshot (CH_FLAGS bit 6).  Transfers to an enabled
   // channel are kept as intervals of activity from the pins.  The snapshot
@@ -1376,6 +1405,7 @@
   localparam int OP_LOCK_RACE = 4;
   localparam int OP_LOAD_AT_RELEASE = 5;
   localparam int OP_FLUSH = 6;
+  localparam int OP_HELD_RESET = 7;
   bit ring_req = 1'b0;
   int ring_op;
   int ring_phase;
@@ -1467,6 +1497,37 @@
         note($sformatf("%s: commit two ring clocks after the board saw lock[%0d] rise", ring_where, ring_phase));
       end else if (ring_op == OP_LOAD_AT_RELEASE) begin
         ring_pulse(1);
+      end else if (ring_op == OP_HELD_RESET) begin
+        ring_shift(1'b1);
+        ring_pulse(1);
+        accepted++;
+        for (int w = 0; w < 9; w++) begin
+          holding_model[w] = cfg[w];
+        end
+
+        // The acknowledge comes once the core clock runs again, and the caller notes its capture then.
+        void'(captures.pop_back());
+        ack_held = 1'b1;
+        @(negedge ring_clk);
+        ring_load = 1'b1;
+        for (int k = 1; k <= 20; k++) begin
+          @(negedge ring_clk);
+          if (k == 16) begin
+            captures.push_back('{ring_rise_time, 1'b1});
+          end
+        end
+        note($sformatf("%s: ring reset of 20 clocks ends with the update waiting", ring_where));
+        ring_load = 1'b0;
+        for (int c = 0; c < NUM_CHANNELS; c++) begin
+          cfg[W_CFG_B + c][3] = !cfg[W_CFG_B + c][3];
+        end
+        ring_shift(1'b1);
+        for (int c = 0; c < NUM_CHANNELS; c++) begin
+          cfg[W_CFG_B + c][3] = !cfg[W_CFG_B + c][3];
+        end
+        ring_pulse(1);
+        ack_held = 1'b0;
+        status_cleared = 1'b1;
       end else if (ring_op == OP_FLUSH) begin
         // Shift the same configuration in again while the first readback comes out
         ring_shift(1'b1);
@@ -1482,6 +1543,7 @@
           end
         end
         check_holding_readback(ring_where);
+        check_ahead_readback(ring_where);
         ring_pulse(1);
       end else begin
         ring_shift(1'b1);
@@ -1510,12 +1572,16 @@
       if (ring_op == OP_BACK_TO_BACK && !last_refused) begin
         fail("second of two back-to-back updates was not refused");
       end
+      if (ring_op == OP_HELD_RESET && !last_refused) begin
+        fail($sformatf("%s: the load after the ring reset was taken while an update awaited its acknowledge", ring_where));
+      end
       if (!last_refused) begin
         for (int w = 0; w < 9; w++) begin
           holding_model[w] = cfg[w];
         end
       end
       check_holding_readback(ring_where);
+      check_ahead_readback(ring_where);
       ring_req = 1'b0;
     end
   end
@@ -1525,6 +1591,13 @@
     ring_request(OP_FLUSH, where, -1);
   endtask
 
+  // With the core clock stopped by the caller: commit cfg, whose update and acknowledge wait, reset the ring for 20
+  // clocks, and load cfg with every AHEAD_OFF bit inverted from the first shifting edge after the reset. That load
+  // must be refused, and it reads the holding registers.
+  task automatic ring_held_reset(input string where);
+    ring_request(OP_HELD_RESET, where, -1);
+  endtask
+
   //--------------------------------------------------------------------------
   // Board model: every output is captured on out_clk rising edges only
   //--------------------------------------------------------------------------
@@ -3516,14 +3589,16 @@
   // Branches that arrive while a ring update shifts in, from its start to its commit
   localparam int AHEAD_SHIFT_BRANCHES = 340;
 
-  // The case files are made by the model into the derivative's copy of the sources
-  string ahead_cases = "build/quad/src/tests/cases";
+  // The case files are made by the model into release 2.1's copy of the sources
+  string ahead_cases = "build/ahead_off/src/tests/cases";
   int ahead_next [NUM_CHANNELS];
   int ahead_wrong [NUM_CHANNELS];
   int ahead_commit_index;
   bit ahead_commit_idle;
   int ahead_restart_index;
   int ahead_mismatches = 0;
+  logic [15:0] ahead_flagged_mask [NUM_CHANNELS];
+  logic [15:0] ahead_wrong_mask [NUM_CHANNELS];
 
   // A stream that has ended loses its carrier after the timeout, which drops lock with an alarm.
   function automatic void ahead_release_ended();
@@ -3599,8 +3674,8 @@
     end
     expected = model_payload(case_source[channel], seq);
     wrong = !cw_uncorr && cw_bytes != expected;
-    model_flagged = case_trailer(channel, AHEAD_FLAGGED_MASK)[index];
-    model_wrong = case_trailer(channel, AHEAD_WRONG_MASK)[index];
+    model_flagged = ahead_flagged_mask[channel][index];
+    model_wrong = ahead_wrong_mask[channel][index];
     first_bad = -1;
     for (int j = INFO_BYTES - 1; j >= 0; j--) begin
       if (cw_bytes[8*j +: 8] != expected[8*j +: 8]) begin
@@ -3657,6 +3732,8 @@
       ahead_next[c] = int'(case_line(c, 4));
       ahead_wrong[c] = 0;
       ahead_pause[c] = (case_trailer(c, AHEAD_PAUSE) != 16'd0) ? int'(case_trailer(c, AHEAD_PAUSE)) : -1;
+      ahead_flagged_mask[c] = case_trailer(c, AHEAD_FLAGGED_MASK);
+      ahead_wrong_mask[c] = case_trailer(c, AHEAD_WRONG_MASK);
       setup_timeout[c] = int'(case_trailer(c, AHEAD_FIRST_TIMEOUT));
       setup_delay[c] = int'(case_line(c, 7));
       setup_thr_log2[c] = int'(case_line(c, 8));
@@ -3852,6 +3929,299 @@
     end
   endtask
 
+  //--------------------------------------------------------------------------
+  // AHEAD_OFF, bit 3 of CH_CFG_B
+  //--------------------------------------------------------------------------
+
+  // Lines of ahead_off.hex after its transfers: three lines, then a block for each channel
+  localparam int OFF_UPDATE = 0;
+  localparam int OFF_LAST_ARRIVAL = 1;
+  localparam int OFF_FRAME_END = 2;
+  localparam int OFF_BLOCK = 3;
+  localparam int OFF_BLOCK_LINES = 12;
+  localparam int OFF_START = 0;
+  localparam int OFF_BEFORE = 1;
+  localparam int OFF_AFTER = 2;
+  localparam int OFF_LOW = 3;
+  localparam int OFF_HIGH = 4;
+  localparam int OFF_OVERFLOWS = 5;
+  localparam int OFF_CORRECTED = 6;
+  localparam int OFF_UNCORRECTABLE = 7;
+  localparam int OFF_WRONG = 8;
+  localparam int OFF_FLAGGED_MASK = 9;
+  localparam int OFF_WRONG_MASK = 10;
+  localparam int OFF_SET_SPANS = 11;
+
+  // Transfers kept clear of an overflow around the ring operations placed near it
+  localparam int OFF_MARGIN = 32;
+
+  function automatic logic [15:0] off_line(input int channel, input int line);
+    return case_trailer(channel, OFF_BLOCK + OFF_BLOCK_LINES * channel + line);
+  endfunction
+
+  function automatic void off_write(input int delay, input int thr_log2, input int timeout);
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      set_channel_cfg(c, delay, 1'b0, thr_log2, timeout);
+    end
+  endfunction
+
+  // Every channel replays one burst stream, whose overflow passes two codewords with wrong bytes under release 1.0's
+  // span and none under release 1.1's lead, and must leave every codeword as the model gives for its own setting.
+  // Channels 0 and 3 get AHEAD_OFF with every channel idle: channel 0 is then soft reset, and channel 3's update
+  // waits with the core clock stopped across a ring reset. One update in mid-traffic changes the bit on channels 2
+  // and 3 with their span queued and on channel 1 ahead of its overflow, and a ring reset alone follows it, so that
+  // channel 1 meets its overflow with no update after the write. A chip reset ends the run.
+  task automatic run_ahead_off();
+    int commits_before;
+    int update_at;
+    int last_arrival;
+    int frame_end;
+    int delay;
+    int at_update [NUM_CHANNELS];
+    int at_second [NUM_CHANNELS];
+    int before_reset;
+    int after_reset;
+    int lead_wrong;
+    int lead_model;
+    int alone_wrong;
+    int alone_model;
+    logic [3:0] started;
+    realtime limit;
+    void'($value$plusargs("cases=%s", ahead_cases));
+    $readmemh({ahead_cases, "/ahead_off.hex"}, case_channel0);
+    $readmemh({ahead_cases, "/ahead_off.hex"}, case_channel1);
+    $readmemh({ahead_cases, "/ahead_off.hex"}, case_channel2);
+    $readmemh({ahead_cases, "/ahead_off.hex"}, case_channel3);
+    ahead_checks = 1'b1;
+    case_source = '{0, 0, 0, 0};
+    if (case_line(0, 0) == 16'd0 || int'(case_line(0, 0)) > CASE_LINES - CASE_HEADER - OFF_BLOCK
+        - NUM_CHANNELS * OFF_BLOCK_LINES) begin
+      fail("bench: case file ahead_off.hex missing or unreadable");
+      abort_run();
+    end
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      case_stream[c] = 1'b1;
+      case_payload[c] = 1'b1;
+      case_index[c] = 0;
+      ahead_next[c] = int'(case_line(c, 4));
+      ahead_wrong[c] = 0;
+      ahead_flagged_mask[c] = off_line(c, OFF_FLAGGED_MASK);
+      ahead_wrong_mask[c] = off_line(c, OFF_WRONG_MASK);
+      setup_timeout[c] = int'(case_line(c, 6));
+      setup_delay[c] = int'(case_line(c, 7));
+      setup_thr_log2[c] = int'(case_line(c, 8));
+    end
+    delay = int'(case_line(0, 7));
+    update_at = int'(case_trailer(0, OFF_UPDATE));
+    last_arrival = int'(case_trailer(0, OFF_LAST_ARRIVAL));
+    frame_end = int'(case_trailer(0, OFF_FRAME_END));
+
+    // Configure and reset every channel, and send nothing yet
+    setup_start = 4'b0000;
+    setup(4'b1111, 4'b0000, delay);
+    clear_accum();
+
+    // M1: write AHEAD_OFF with every channel idle, so that no channel's clock and no decoder clock runs. Channels 2 and
+    // 3 take the other value than at their start here, so that every bit reads back both values in the run.
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      ahead_off[c] = off_line(c, OFF_BEFORE)[0] ^ (c >= 2);
+    end
+    off_write(delay, int'(case_line(0, 8)), int'(case_line(0, 6)));
+    ring_update("AHEAD_OFF written with every channel idle");
+
+    // M1: write AHEAD_OFF with the core clock stopped and reset the ring alone while the update waits. The load from
+    // the first edge after the reset reads the holding registers, and the core copies them once its clock runs.
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      ahead_off[c] = off_line(c, OFF_BEFORE)[0];
+    end
+    off_write(delay, int'(case_line(0, 8)), int'(case_line(0, 6)));
+    core_pause = 1'b1;
+    wait (!core_clk);
+    ring_held_reset("AHEAD_OFF written with the core clock stopped");
+    core_pause = 1'b0;
+    captures.push_back('{$realtime + 4.0 * RING_PERIOD, 1'b0});
+    note("core clock runs again and takes the waiting update");
+
+    // Soft reset channel 0 with AHEAD_OFF set. Its stream starts with the transfer taken at E8, and the other channels
+    // start after their count of channel 0's transfers.
+    ch_hold[0] = 1'b1;
+    start_channel(0, 1'b0);
+    cfg[W_CTRL] = ctrl_word(4'b1111, 4'b0001, 1'b0, 1'b0);
+    commits_before = commit_count;
+    fork
+      ring_update("channel 0 soft reset with AHEAD_OFF set");
+      begin
+        wait_commit(commits_before);
+        wait_core_edge(E0_EDGE + 8);
+        ahead_resume(0);
+        ch_hold[0] = 1'b0;
+        note("channel 0 starts from E8");
+        started = 4'b0001;
+        while (started != 4'b1111) begin
+          core_cycles(8);
+          for (int c = 1; c < NUM_CHANNELS; c++) begin
+            if (!started[c] && case_index[0] >= int'(off_line(c, OFF_START))) begin
+              start_channel(c, 1'b0);
+              started[c] = 1'b1;
+              note($sformatf("channel %0d starts after %0d transfers of channel 0", c, case_index[0]));
+            end
+          end
+        end
+      end
+    join
+    cfg[W_CTRL] = ctrl_word(4'b1111, 4'b0000, 1'b0, 1'b0);
+    alarm_quiet = 1'b1;
+    wait_lock(4'b1111, 6);
+    hold_locks(4'b1111);
+
+    // Change AHEAD_OFF in mid-traffic, and read its readback at once with a second update. The ring reset below
+    // clears the capture of that second update, which no overflow or codeword may fall into.
+    while (case_index[0] < update_at - AHEAD_SHIFT_BRANCHES) begin
+      core_cycles(4);
+    end
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      ahead_off[c] = off_line(c, OFF_AFTER)[0];
+    end
+    off_write(delay, int'(case_line(0, 8)), int'(case_line(0, 6)));
+    commits_before = commit_count;
+    fork
+      ring_flush("AHEAD_OFF changed in mid-traffic");
+      begin
+        wait_commit(commits_before);
+        for (int c = 0; c < NUM_CHANNELS; c++) begin
+          at_update[c] = case_index[c];
+        end
+        wait_commit(commits_before + 1);
+        for (int c = 0; c < NUM_CHANNELS; c++) begin
+          at_second[c] = case_index[c];
+        end
+      end
+    join
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      note($sformatf("channel %0d takes AHEAD_OFF %0d after %0d transfers, window %0d to %0d, and the second update after %0d",
+                     c, ahead_off[c], at_update[c], off_line(c, OFF_LOW), off_line(c, OFF_HIGH), at_second[c]));
+      if (at_update[c] < int'(off_line(c, OFF_LOW)) || at_update[c] > int'(off_line(c, OFF_HIGH))) begin
+        fail($sformatf("bench: the update reached channel %0d after %0d transfers, outside the model's window", c,
+                       at_update[c]));
+      end
+      if ((at_update[c] < last_arrival + OFF_MARGIN && at_second[c] > last_arrival - OFF_MARGIN)
+          || at_second[c] > frame_end + delay - OFF_MARGIN) begin
+        fail($sformatf("bench: channel %0d overflows or delivers its last frame between transfers %0d and %0d", c,
+                       at_update[c], at_second[c]));
+      end
+    end
+
+    // M1: reset the ring alone after the write, with an access from its first shifting edge that commits once
+    // channel 1 has met its overflow
+    before_reset = case_index[1];
+    commits_before = commit_count;
+    fork
+      ring_reset_then_update("ring reset alone after the change");
+      begin
+        wait_commit(commits_before);
+        after_reset = case_index[1];
+      end
+    join
+    note($sformatf("ring reset from transfer %0d of channel 1 to the commit at transfer %0d, its overflow at %0d",
+                   before_reset, after_reset, last_arrival));
+    if (before_reset > last_arrival - OFF_MARGIN || after_reset < last_arrival + OFF_MARGIN) begin
+      fail("bench: channel 1's overflow does not fall between the ring reset and the next commit");
+    end
+
+    // Every codeword of the streams. A stream that has ended loses its carrier, and with it lock.
+    limit = $realtime + 3.0e6;
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      while (ahead_next[c] <= int'(case_line(c, 5)) && $realtime < limit) begin
+        core_cycles(64);
+        ahead_release_ended();
+      end
+      if (ahead_next[c] <= int'(case_line(c, 5))) begin
+        fail($sformatf("channel %0d: codeword %0d not delivered in time", c, ahead_next[c]));
+        abort_run();
+      end
+    end
+    ring_flush("after the streams");
+    ahead_release_ended();
+
+    // Compare with the model, the codewords with wrong bytes first. Channels whose every span had its lead count
+    // toward wrong_codewords, which the model bounds by 0, and the others toward ahead_off_wrong_codewords.
+    lead_wrong = 0;
+    lead_model = 0;
+    alone_wrong = 0;
+    alone_model = 0;
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      if (off_line(c, OFF_SET_SPANS) != 16'd0) begin
+        alone_wrong += ahead_wrong[c];
+        alone_model += int'(off_line(c, OFF_WRONG));
+      end else begin
+        lead_wrong += ahead_wrong[c];
+        lead_model += int'(off_line(c, OFF_WRONG));
+      end
+    end
+    note($sformatf("codewords with wrong bytes: %0d where every span had its lead, model %0d; %0d with AHEAD_OFF set, model %0d",
+                   lead_wrong, lead_model, alone_wrong, alone_model));
+    $display("FIGURE wrong_codewords %0d", lead_wrong);
+    $display("FIGURE ahead_off_wrong_codewords %0d", alone_wrong);
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      note($sformatf("channel %0d, AHEAD_OFF %0d then %0d: %0d overflows, %0d bytes corrected, %0d uncorrectable, %0d wrong; model %0d, %0d, %0d, %0d",
+                     c, off_line(c, OFF_BEFORE), off_line(c, OFF_AFTER), sum_overflow[c], sum_corrected[c],
+                     sum_uncorrectable[c], ahead_wrong[c], off_line(c, OFF_OVERFLOWS), off_line(c, OFF_CORRECTED),
+                     off_line(c, OFF_UNCORRECTABLE), off_line(c, OFF_WRONG)));
+      if (ahead_wrong[c] != int'(off_line(c, OFF_WRONG))) begin
+        fail($sformatf("channel %0d: %0d codewords left unflagged with wrong bytes, the model gives %0d for AHEAD_OFF %0d then %0d",
+                       c, ahead_wrong[c], off_line(c, OFF_WRONG), off_line(c, OFF_BEFORE), off_line(c, OFF_AFTER)));
+      end
+    end
+    if (ahead_mismatches != 0) begin
+      fail($sformatf("%0d codewords left otherwise than the model gives", ahead_mismatches));
+    end
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      if (sum_overflow[c] != int'(off_line(c, OFF_OVERFLOWS)) || sum_corrected[c] != int'(off_line(c, OFF_CORRECTED))
+          || sum_uncorrectable[c] != int'(off_line(c, OFF_UNCORRECTABLE))) begin
+        fail($sformatf("channel %0d: the ring counts %0d overflows, %0d bytes corrected and %0d codewords uncorrectable, the model %0d, %0d and %0d",
+                       c, sum_overflow[c], sum_corrected[c], sum_uncorrectable[c], off_line(c, OFF_OVERFLOWS),
+                       off_line(c, OFF_CORRECTED), off_line(c, OFF_UNCORRECTABLE)));
+      end
+      if (seen_slip[c] || seen_overrun[c]) begin
+        fail($sformatf("channel %0d: slip or overrun", c));
+      end
+    end
+
+    // Chip reset with AHEAD_OFF set, a load at the first ring edge after the release, and a written pattern read back
+    // from the holding registers by a refused load
+    note($sformatf("chip reset with AHEAD_OFF of channels 3 to 0 at %b", {ahead_off[3], ahead_off[2], ahead_off[1],
+                                                                       ahead_off[0]}));
+    hold_locks(4'b0000);
+    alarm_quiet = 1'b0;
+    check_pins = 1'b0;
+    rst_n = 1'b0;
+    #(20.0 * core_period_ns);
+    reset_checker();
+    holding_reset();
+    board_lock = 4'd0;
+    board_alarm = 1'b0;
+    accepted = 0;
+    seq_base = -1;
+    @(negedge ring_clk);
+    #7.0;
+    rst_n = 1'b1;
+    out_clk_stopped = out_clk === 1'b0;
+    ring_events_reset();
+    repeat (RING_RELEASE_EDGES) @(posedge ring_clk);
+    check_pins = 1'b1;
+    for (int w = 0; w < 9; w++) begin
+      cfg[w] = 16'h0000;
+    end
+    ring_load_at_release("load at the first ring edge after the chip reset");
+    cfg_defaults();
+    ahead_off = '{0, 1, 0, 1};
+    off_write(delay, int'(case_line(0, 8)), int'(case_line(0, 6)));
+    ring_back_to_back("AHEAD_OFF written after the chip reset");
+    if (status[W_GLOBAL][15:8] != 8'd1 || board_lock != 4'd0) begin
+      fail("the load at the first ring edge after the chip reset was not taken, or lock is high");
+    end
+  endtask
+
   initial begin
     int dummy;
     logic [8*CODE_BYTES-1:0] codeword;
@@ -3897,6 +4267,7 @@
       "decoder_reset": run_decoder_reset();
       "search": run_search();
       "erase_ahead": run_erase_ahead();
+      "ahead_off": run_ahead_off();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     abort_run();
