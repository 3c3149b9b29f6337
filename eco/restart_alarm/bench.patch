--- a/tb/clarion_fec_tb.sv
+++ b/tb/clarion_fec_tb.sv
@@ -49,2 +49,3 @@
   string test_name;
+  string then_name;
   int unsigned seed;
@@ -593,2 +594,46 @@
 
+  // Slow-carrier streams from the reference model, one case file per channel, with the slow part given after the
+  // transfers: its first transfer, the first transfer after it and the core cycles between its transfers
+  localparam int SLOW_FIRST = 0;
+  localparam int SLOW_LAST = 1;
+  localparam int SLOW_CYCLES = 2;
+  localparam int SLOW_TRAILER_LINES = 3;
+  logic [15:0] slow_case [NUM_CHANNELS][CASE_LINES];
+  logic [15:0] slow_load [CASE_LINES];
+  bit slow_stream [NUM_CHANNELS];
+  int slow_index [NUM_CHANNELS];
+  realtime slow_next [NUM_CHANNELS];
+
+  // A bench stream stops once it has sent this many branches, or never at 0
+  longint stream_stop [NUM_CHANNELS];
+
+  function automatic int slow_trailer(input int channel, input int line);
+    return int'(slow_case[channel][CASE_HEADER + int'(slow_case[channel][0]) + line]);
+  endfunction
+
+  // Space the slow part from the transfer before it, so that its transfers come the model's core cycles apart
+  // on average, and resume the full rate after it without the transfers that fell due in the meantime.
+  function automatic void slow_pace(input int channel);
+    int next;
+    next = slow_index[channel] + 1;
+    if (next >= slow_trailer(channel, SLOW_FIRST) && next < slow_trailer(channel, SLOW_LAST)) begin
+      if (next == slow_trailer(channel, SLOW_FIRST)) begin
+        slow_next[channel] = $realtime;
+      end
+      slow_next[channel] += slow_trailer(channel, SLOW_CYCLES) * core_period_ns;
+    end
+    if (next == slow_trailer(channel, SLOW_LAST)) begin
+      due[channel] = 1;
+      rate_acc[channel] = 0;
+    end
+  endfunction
+
+  function automatic bit slow_waiting(input int channel);
+    if (slow_index[channel] >= int'(slow_case[channel][0])) begin
+      return 1'b1;
+    end
+    return slow_index[channel] >= slow_trailer(channel, SLOW_FIRST) && slow_index[channel] < slow_trailer(channel, SLOW_LAST)
+           && $realtime < slow_next[channel];
+  endfunction
+
   function automatic void next_transfer(input int channel, output logic [2:0] value_i,
@@ -597,2 +642,12 @@
     logic [15:0] line;
+    if (slow_stream[channel]) begin
+      line = slow_case[channel][CASE_HEADER + slow_index[channel]];
+      value_i = line[5:3];
+      value_q = line[2:0];
+      punct = line[6];
+      slow_pace(channel);
+      slow_index[channel]++;
+      last_transfer_time[channel] = $realtime;
+      return;
+    end
     if (case_stream[channel]) begin
@@ -671,2 +726,8 @@
     end
+    if (slow_stream[channel] && slow_waiting(channel)) begin
+      return 1'b0;
+    end
+    if (stream_stop[channel] > 0 && branches_sent[channel] >= stream_stop[channel]) begin
+      return 1'b0;
+    end
     if (ch_hold[channel] && !phase_b[channel]) begin
@@ -2031,3 +2092,2 @@
   int releases = 0;
-  always @(negedge rst_n) reset_edges = 0;
   always @(posedge rst_n) begin
@@ -2038,2 +2098,5 @@
   end
+
+  // Clear the count of reset edges on the core edges before the reset, not at the fall of rst_n, because a
+  // second run's reset can fall on a core edge and be counted on the old value.
   always @(posedge core_clk) begin
@@ -2044,2 +2107,3 @@
       release_edges = release_edges + 1;
+      reset_edges = 0;
     end
@@ -3331,2 +3395,267 @@
   //--------------------------------------------------------------------------
+  // Restart after a short span, on a slow carrier
+  //--------------------------------------------------------------------------
+
+  // Undo the stimulus settings that an earlier run in the same simulation may have left
+  function automatic void fresh_stimulus();
+    noise_mode = 0;
+    corrupt_enable = 1'b0;
+    expect_flag_data = 1'b0;
+    flag_allowed = 1'b0;
+    ahead_checks = 1'b0;
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      channel_noise[c] = -1;
+      noise_seed[c] = 0;
+      sparse_errors[c] = 1'b0;
+      burst_frame_mask[c] = 0;
+      ahead_pause[c] = -1;
+      case_stream[c] = 1'b0;
+      slow_stream[c] = 1'b0;
+      stream_stop[c] = 0;
+      setup_start[c] = 1'b1;
+    end
+  endfunction
+
+  // Every channel replays its model stream at rate 1/2 with decode delay 3,000, threshold spacing exponent 3 and
+  // timeout field 2. Around a burst of random symbols in frame 3 one transfer comes every 400 core cycles, so
+  // the arrival depth at each overflow, and with it each span, is fixed by the stream. The spans are shorter
+  // than 36 branches, and the overflow counts, the corrected bytes and the codewords must be the model's. The
+  // restart_span files fail a restart state that keeps decided bits below a short span, and the restart_back
+  // files a back look that takes those bits from the path memory instead of the restart's hard decisions.
+  task automatic run_slow_cases(input string prefix);
+    logic [3:0] all_channels;
+    int good_before [NUM_CHANNELS];
+    int first;
+    int last;
+    realtime limit;
+    bit done;
+    bit ended;
+    all_channels = 4'((1 << NUM_CHANNELS) - 1);
+    fresh_stimulus();
+    void'($value$plusargs("cases=%s", ahead_cases));
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      for (int l = 0; l < CASE_LINES; l++) begin
+        slow_load[l] = 16'h0000;
+      end
+      $readmemh($sformatf("%s/%s_ch%0d.hex", ahead_cases, prefix, c), slow_load);
+      for (int l = 0; l < CASE_LINES; l++) begin
+        slow_case[c][l] = slow_load[l];
+      end
+      if (slow_case[c][0] == 16'd0 || int'(slow_case[c][0]) > CASE_LINES - CASE_HEADER - SLOW_TRAILER_LINES
+          || slow_trailer(c, SLOW_CYCLES) == 0) begin
+        fail($sformatf("bench: case file %s/%s_ch%0d.hex missing or unreadable", ahead_cases, prefix, c));
+        abort_run();
+      end
+      slow_stream[c] = 1'b1;
+      slow_index[c] = 0;
+      case_stream[c] = 1'b0;
+      case_payload[c] = 1'b1;
+      case_source[c] = c;
+      stream_stop[c] = 0;
+      setup_timeout[c] = int'(slow_case[c][6]);
+      setup_delay[c] = int'(slow_case[c][7]);
+      setup_thr_log2[c] = int'(slow_case[c][8]);
+      good_before[c] = codewords_good[c];
+      note($sformatf("%s, channel %0d: transfers %0d to %0d come %0d core cycles apart", prefix, c,
+                     slow_trailer(c, SLOW_FIRST), slow_trailer(c, SLOW_LAST) - 1, slow_trailer(c, SLOW_CYCLES)));
+    end
+    setup(all_channels, 4'b0000, 3000);
+    clear_accum();
+    alarm_quiet = 1'b1;
+    acquire(all_channels);
+
+    // Wait for the last codeword of every stream. Once every stream has ended, lock may fall with the carriers,
+    // since the decoder can still be serving the last frames then.
+    limit = $realtime + 3.0e6;
+    done = 1'b0;
+    while (!done && $realtime < limit) begin
+      core_cycles(64);
+      done = 1'b1;
+      ended = 1'b1;
+      for (int c = 0; c < NUM_CHANNELS; c++) begin
+        done &= last_seq[c] >= int'(slow_case[c][5]);
+        ended &= slow_index[c] >= int'(slow_case[c][0]);
+      end
+      if (ended) begin
+        hold_locks(4'b0000);
+        alarm_quiet = 1'b0;
+      end
+    end
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      if (last_seq[c] < int'(slow_case[c][5])) begin
+        fail($sformatf("channel %0d: codeword %0d not delivered in time (last %0d)", c, slow_case[c][5], last_seq[c]));
+      end
+    end
+    wait_output_idle(50.0);
+    ring_flush("after the slow-carrier streams");
+
+    // Compare with the model
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      first = int'(slow_case[c][4]);
+      last = int'(slow_case[c][5]);
+      note($sformatf("channel %0d: %0d overflows, %0d bytes corrected, %0d uncorrectable, model %0d, %0d, %0d", c,
+                     sum_overflow[c], sum_corrected[c], sum_uncorrectable[c], slow_case[c][1], slow_case[c][2],
+                     slow_case[c][3]));
+      if (sum_overflow[c] != int'(slow_case[c][1])) begin
+        fail($sformatf("channel %0d: %0d overflows counted, the model makes %0d", c, sum_overflow[c], slow_case[c][1]));
+      end
+      if (sum_corrected[c] != int'(slow_case[c][2]) || sum_uncorrectable[c] != int'(slow_case[c][3])) begin
+        fail($sformatf("channel %0d: %0d bytes corrected and %0d codewords uncorrectable, the model gives %0d and %0d",
+                       c, sum_corrected[c], sum_uncorrectable[c], slow_case[c][2], slow_case[c][3]));
+      end
+      if (last_seq[c] != last || codewords_good[c] - good_before[c] != last - first + 1) begin
+        fail($sformatf("channel %0d: %0d good codewords up to %0d, the model delivers %0d to %0d", c,
+                       codewords_good[c] - good_before[c], last_seq[c], first, last));
+      end
+      slow_stream[c] = 1'b0;
+    end
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Carrier loss of a disabled channel
+  //--------------------------------------------------------------------------
+
+  // Every channel sends four clean frames at rate 1/2 with decode delay 1,024, and 1,048 branches more, so that its
+  // last frame is complete and pending, and every stream ends within a few bus cycles. One load disables every
+  // channel about 300 core cycles later. The decoder serves the last frames one after another, so some are still
+  // pending when the carriers fall 16,384 cycles after the last transfers. A disabled channel's carrier falls
+  // without an alarm event, so no readback whose interval holds the carrier losses may show CH_FLAGS bit 1, and the
+  // alarm pin must stay low, however busy the decoder is.
+  localparam int LOSS_FRAMES = 4;
+  localparam int LOSS_TAIL = 1048;
+  localparam int LOSS_DISABLE_CYCLES = 300;
+
+  task automatic run_disabled_loss();
+    logic [3:0] all_channels;
+    longint stop;
+    realtime end_time;
+    realtime loss_time;
+    realtime settled_time;
+    realtime open_time;
+    realtime close_time = 0.0;
+    realtime limit;
+    real offset;
+    int last_index;
+    int pending;
+    realtime left_time;
+    bit covered;
+    all_channels = 4'((1 << NUM_CHANNELS) - 1);
+    stop = PREROLL + LOSS_FRAMES * FRAME_BRANCHES + LOSS_TAIL;
+    fresh_stimulus();
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      case_payload[c] = 1'b0;
+      case_source[c] = c;
+      stream_stop[c] = stop;
+      setup_timeout[c] = 128;
+      setup_delay[c] = 0;
+      setup_thr_log2[c] = 3;
+    end
+    setup(all_channels, 4'b0000, 1024);
+    clear_accum();
+    alarm_quiet = 1'b1;
+    acquire(all_channels);
+
+    // Start the disabling load so that it commits about 300 cycles after the streams end.
+    limit = $realtime + 3.0e6;
+    while (branches_sent[0] < stop - AHEAD_SHIFT_BRANCHES + LOSS_DISABLE_CYCLES * BRANCH_RATE * core_period_ns * 1.0e-9
+           && $realtime < limit) begin
+      core_cycles(4);
+    end
+    hold_locks(4'b0000);
+    alarm_quiet = 1'b0;
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      seq_limit[c] = 4 * LOSS_FRAMES - 1;
+    end
+    cfg[W_CTRL] = ctrl_word(4'b0000, 4'b0000, 1'b0, 1'b0);
+    ring_update("disable every channel after the streams end");
+    end_time = 0.0;
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      if (branches_sent[c] != stop) begin
+        fail($sformatf("bench: channel %0d sent %0d branches by the disable, not %0d", c, branches_sent[c], stop));
+      end
+      if (last_transfer_time[c] > end_time) begin
+        end_time = last_transfer_time[c];
+      end
+    end
+    offset = (commit_time - end_time) / core_period_ns;
+    note($sformatf("the streams end at %0.2f us, and the disable commits %0.0f core cycles later", end_time / 1000.0,
+                   offset));
+    if (offset < 100.0 || offset > 1000.0) begin
+      fail("bench: the disable did not commit 100 to 1,000 core cycles after the streams ended");
+    end
+
+    // From the end of the disable's own lock losses on, no alarm may rise.
+    limit = $realtime + 100000.0;
+    while ((board_alarm || board_lock != 4'd0) && $realtime < limit) begin
+      core_cycles(16);
+    end
+    if (board_alarm || board_lock != 4'd0) begin
+      fail("lock or the alarm of the disable still high 100 us later");
+    end
+    settled_time = $realtime;
+    alarm_quiet = 1'b1;
+
+    // Read the status back to back until a readback whose interval opens after the disable's events holds the
+    // carrier losses, and one more.
+    loss_time = end_time + (CARRIER_TIMEOUT + 2) * core_period_ns;
+    note($sformatf("the carriers fall at %0.2f us", loss_time / 1000.0));
+    covered = 1'b0;
+    limit = loss_time + 400000.0;
+    while (!(covered && close_time > loss_time + 20000.0) && $realtime < limit) begin
+      ring_update("back to back across the carrier losses");
+      last_index = -1;
+      for (int k = 0; k < captures.size(); k++) begin
+        if (captures[k].edge_time < commit_time - 1.0) begin
+          last_index = k;
+        end
+      end
+      if (last_index < 1 || captures[last_index].clear || captures[last_index - 1].clear) begin
+        continue;
+      end
+      open_time = captures[last_index - 1].edge_time;
+      close_time = captures[last_index].edge_time;
+      if (open_time < settled_time + 64.0 * core_period_ns + 4.0 * RING_PERIOD) begin
+        continue;
+      end
+      if (open_time <= loss_time && close_time >= loss_time + 64.0 * core_period_ns + 4.0 * RING_PERIOD) begin
+        covered = 1'b1;
+      end
+      for (int c = 0; c < NUM_CHANNELS; c++) begin
+        if (status[W_FLAGS + c][1]) begin
+          fail($sformatf("CH_FLAGS[%0d] bit 1 shows an alarm event in the interval %0.2f to %0.2f us, which %s",
+                         c, open_time / 1000.0, close_time / 1000.0,
+                         (open_time <= loss_time && close_time >= loss_time) ? "holds the carrier losses of the disabled channels"
+                                                                              : "follows the disable's own events"));
+        end
+      end
+    end
+    if (!covered) begin
+      fail("bench: no readback interval held the carrier losses");
+    end
+    alarm_quiet = 1'b0;
+
+    // Every channel delivers its last frame, pending at the disable. The case must hold channels whose last
+    // codeword has left before the carrier losses and channels whose last frame is still pending then.
+    wait_output_idle(50.0);
+    pending = 0;
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      if (last_seq[c] != 4 * LOSS_FRAMES - 1) begin
+        fail($sformatf("channel %0d: last frame, pending at the disable, not delivered (last codeword %0d)", c,
+                       last_seq[c]));
+      end
+      left_time = codeword_out_time[c][3] + INFO_BYTES * 4.0 * core_period_ns;
+      note($sformatf("channel %0d: last codeword left by %0.2f us, %0.2f us from the carrier loss", c,
+                     left_time / 1000.0, (left_time - loss_time) / 1000.0));
+      if (left_time > loss_time) begin
+        pending++;
+      end
+      stream_stop[c] = 0;
+    end
+    if (pending == 0 || pending == NUM_CHANNELS) begin
+      fail($sformatf("bench: %0d of %0d channels still had their last frame pending at the carrier losses", pending,
+                     NUM_CHANNELS));
+    end
+  endtask
+
+  //--------------------------------------------------------------------------
   // Erasure ahead of the span
@@ -3691,2 +4020,4 @@
     void'($value$plusargs("test=%s", test_name));
+    // Read the model's case files from the release's own patched sources, which the model writes there
+    ahead_cases = (NUM_CHANNELS == 4) ? "build/restart_alarm_quad/src/tests/cases" : "build/restart_alarm/src/tests/cases";
     seed = 1;
@@ -3731,2 +4062,5 @@
       "search": run_search();
+      "restart_span": run_slow_cases("restart_span");
+      "restart_back": run_slow_cases("restart_back");
+      "disabled_loss": run_disabled_loss();
       "erase_ahead": run_erase_ahead();
@@ -3734,2 +4068,14 @@
     endcase
+
+    // A second run in the same simulation, from its own chip reset, because the bench takes at most twelve runs
+    if ($value$plusargs("then=%s", then_name)) begin
+      test_name = {test_name, " then ", then_name};
+      note($sformatf("run %s", test_name));
+      case (then_name)
+        "restart_span": run_slow_cases("restart_span");
+        "restart_back": run_slow_cases("restart_back");
+        "disabled_loss": run_disabled_loss();
+        default: fail($sformatf("unknown second run %s", then_name));
+      endcase
+    end
     abort_run();
