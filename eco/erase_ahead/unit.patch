diff --git a/tests/unit/path_window_tb.sv b/tests/unit/path_window_tb.sv
new file mode 100644
index 0000000..463d69e
--- /dev/null
+++ b/tests/unit/path_window_tb.sv
@@ -0,0 +1,832 @@
+// Path window unit testbench
+
+`timescale 1ns/1ps
+
+module path_window_tb;
+
+  localparam int WORD_CYCLES = 8;
+  localparam int GUARD = 256;
+  localparam int START_DEPTH = 36;
+  localparam int RECORD = 8192;
+  localparam int WATCHDOG_CYCLES = 60000;
+
+  // Clock, reset and configuration
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic flush = 1'b0;
+  logic [11:0] cfg_delay = 12'd1024;
+  always #4.854 clk = ~clk;
+
+  int erase_ahead = 32;
+  string only_case = "";
+
+  // Decided bits and hard decisions differ at every depth
+  function automatic logic decided_of(int depth);
+    logic [31:0] hash;
+    hash = 32'(depth) * 32'h9E37_79B1;
+    return hash[16] ^ hash[21] ^ hash[27];
+  endfunction
+
+  function automatic logic hard_of(int depth);
+    return !decided_of(depth);
+  endfunction
+
+  function automatic logic [7:0] lane_of(int depth);
+    return {2'b00, hard_of(depth) ? 3'd6 : 3'd1, 3'(depth % 7)};
+  endfunction
+
+  // Depuncturer side: one backtrack word every WORD_CYCLES cycles
+  logic bt_write;
+  logic [9:0] bt_write_address;
+  logic [31:0] bt_write_data;
+  int bt_write_word;
+  int next_word;
+  int word_timer;
+  int arrival_abs;
+  logic [11:0] arrival;
+
+  assign arrival = 12'(arrival_abs);
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bt_write <= 1'b0;
+      bt_write_address <= '0;
+      bt_write_data <= '0;
+      bt_write_word <= 0;
+      next_word <= 0;
+      word_timer <= 0;
+      arrival_abs <= 0;
+    end else if (flush) begin
+      bt_write <= 1'b0;
+      next_word <= 0;
+      word_timer <= 0;
+      arrival_abs <= 0;
+    end else begin
+      bt_write <= (word_timer == WORD_CYCLES - 1);
+      word_timer <= (word_timer == WORD_CYCLES - 1) ? 0 : word_timer + 1;
+      if (word_timer == WORD_CYCLES - 1) begin
+        bt_write_address <= 10'(next_word);
+        bt_write_data <= {lane_of(4 * next_word + 3), lane_of(4 * next_word + 2),
+                          lane_of(4 * next_word + 1), lane_of(4 * next_word)};
+        bt_write_word <= next_word;
+        next_word <= next_word + 1;
+      end
+      if (bt_write) begin
+        arrival_abs <= 4 * (bt_write_word + 1);
+      end
+    end
+  end
+
+  // Unit under test and its memories
+  logic bt_read;
+  logic [9:0] bt_read_address;
+  logic [31:0] bt_read_data;
+  logic [11:0] depth;
+  logic write_enable;
+  logic write_bit;
+  logic move_back;
+  logic tap_ready;
+  logic [7:0] sym_ahead;
+  logic [7:0] sym_behind3;
+  logic ahead_ready;
+  logic hard_here;
+  logic bit_back;
+  logic [11:0] target_next;
+  logic span_valid;
+  logic [11:0] span_start;
+  logic [11:0] span_end;
+  logic jump;
+  logic [11:0] jump_depth;
+  logic jump_done;
+  logic pm_enable;
+  logic pm_write;
+  logic [7:0] pm_address;
+  logic [15:0] pm_write_data;
+  logic [15:0] pm_read_data;
+  logic bit_valid;
+  logic bit_value;
+  logic bit_erased;
+
+  fec_sram_bt u_backtrack (
+    .clk           (clk),
+    .test_mode     (1'b0),
+    .write_enable  (bt_write),
+    .write_address (bt_write_address),
+    .write_data    (bt_write_data),
+    .read_enable   (bt_read),
+    .read_address  (bt_read_address),
+    .read_data     (bt_read_data)
+  );
+
+  fec_path_window u_window (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .flush           (flush),
+    .cfg_delay       (cfg_delay),
+    .arrival         (arrival),
+    .bt_read         (bt_read),
+    .bt_read_address (bt_read_address),
+    .bt_read_data    (bt_read_data),
+    .depth           (depth),
+    .write_enable    (write_enable),
+    .write_bit       (write_bit),
+    .move_back       (move_back),
+    .tap_ready       (tap_ready),
+    .sym_ahead       (sym_ahead),
+    .sym_behind3     (sym_behind3),
+    .ahead_ready     (ahead_ready),
+    .hard_here       (hard_here),
+    .bit_back        (bit_back),
+    .target_next     (target_next),
+    .span_valid      (span_valid),
+    .span_start      (span_start),
+    .span_end        (span_end),
+    .jump            (jump),
+    .jump_depth      (jump_depth),
+    .jump_done       (jump_done),
+    .pm_enable       (pm_enable),
+    .pm_write        (pm_write),
+    .pm_address      (pm_address),
+    .pm_write_data   (pm_write_data),
+    .pm_read_data    (pm_read_data),
+    .bit_valid       (bit_valid),
+    .bit_value       (bit_value),
+    .bit_erased      (bit_erased)
+  );
+
+  fec_sram_path u_path_memory (
+    .clk        (clk),
+    .test_mode  (1'b0),
+    .enable     (pm_enable),
+    .write      (pm_write),
+    .address    (pm_address),
+    .write_data (pm_write_data),
+    .read_data  (pm_read_data)
+  );
+
+  // Scenario controls, changed on the falling edge
+  logic hold_enable = 1'b0;
+  int hold_abs = 0;
+  logic force_enable = 1'b0;
+  int force_depth_abs = 0;
+  int force_arrival_abs = 0;
+  logic override_enable = 1'b0;
+  logic override_valid = 1'b0;
+  logic [11:0] override_start = '0;
+  logic [11:0] override_end = '0;
+
+  // Decoder model: start walk, search that follows arrival, holds, overflows, jumps and walks
+  // The search decides decided_of(depth) at every forward move. A hold moves between the hold
+  // depth and the depth above it, as a stalled search would, until the scenario's overflow.
+  logic searching;
+  logic jumping;
+  logic next_ready;
+  logic guard_flag;
+  int depth_abs;
+  int walk_last_abs;
+  int jump_abs;
+  int span_start_abs;
+  logic decoder_span_valid;
+  logic [11:0] decoder_span_start;
+  logic [11:0] decoder_span_end;
+  logic decoder_jump;
+  logic [11:0] decoder_jump_depth;
+
+  logic want_back;
+  logic overflow;
+  logic walk_step;
+  logic walk_last;
+  logic step_forward;
+  logic step_back;
+  logic jump_needed;
+  int jump_target_abs;
+  int depth_next_abs;
+
+  assign depth = 12'(depth_abs);
+  assign want_back = hold_enable && (depth_abs == hold_abs + 1);
+  assign overflow = searching && (guard_flag
+                 || (force_enable && (depth_abs == force_depth_abs) && (arrival_abs >= force_arrival_abs)));
+  assign walk_step = !searching && !jumping && next_ready;
+  assign walk_last = walk_step && (depth_abs == walk_last_abs);
+  assign step_forward = searching && !overflow && !want_back && next_ready;
+  assign step_back = searching && !overflow && want_back;
+  assign write_enable = !flush && !overflow && (walk_step || step_forward);
+  assign write_bit = searching ? decided_of(depth_abs) : hard_here;
+  assign move_back = !flush && step_back;
+  assign tap_ready = next_ready;
+  assign jump_needed = (12'(arrival - depth) >= 12'd53);
+  assign jump_target_abs = (arrival_abs - 37) & ~15;
+  assign depth_next_abs = (walk_step || step_forward) ? depth_abs + 1 : (step_back ? depth_abs - 1 : depth_abs);
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      searching <= 1'b0;
+      jumping <= 1'b0;
+      next_ready <= 1'b0;
+      depth_abs <= 0;
+      walk_last_abs <= START_DEPTH - 1;
+      jump_abs <= 0;
+      span_start_abs <= 0;
+      decoder_span_valid <= 1'b0;
+      decoder_span_start <= '0;
+      decoder_span_end <= '0;
+      decoder_jump <= 1'b0;
+      decoder_jump_depth <= '0;
+    end else if (flush) begin
+      searching <= 1'b0;
+      jumping <= 1'b0;
+      next_ready <= 1'b0;
+      depth_abs <= 0;
+      walk_last_abs <= START_DEPTH - 1;
+      decoder_span_valid <= 1'b0;
+      decoder_jump <= 1'b0;
+    end else begin
+      decoder_span_valid <= overflow;
+      decoder_jump <= overflow && jump_needed;
+      if (overflow) begin
+        decoder_span_start <= depth;
+        decoder_span_end <= arrival;
+        decoder_jump_depth <= 12'(jump_target_abs);
+        span_start_abs <= depth_abs;
+        jump_abs <= jump_target_abs;
+        jumping <= jump_needed;
+        searching <= 1'b0;
+        walk_last_abs <= arrival_abs - 1;
+      end else if (jumping) begin
+        if (jump_done) begin
+          depth_abs <= jump_abs;
+          jumping <= 1'b0;
+        end
+      end else if (walk_step || step_forward) begin
+        depth_abs <= depth_abs + 1;
+        if (walk_last) begin
+          searching <= 1'b1;
+        end
+      end else if (step_back) begin
+        depth_abs <= depth_abs - 1;
+      end
+
+      // Track the tap ahead
+      if (jump_done) begin
+        next_ready <= 1'b0;
+      end else if (write_enable) begin
+        next_ready <= ahead_ready;
+      end else if (step_back) begin
+        next_ready <= 1'b1;
+      end else if (!next_ready) begin
+        next_ready <= ahead_ready;
+      end
+    end
+  end
+
+  // Test the guard for the depth of the next cycle
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      guard_flag <= 1'b0;
+    end else begin
+      guard_flag <= (12'(12'(depth_next_abs) - target_next) <= 12'(GUARD));
+    end
+  end
+
+  // Span pins, from the decoder model unless a case drives them directly
+  assign span_valid = override_enable ? override_valid : decoder_span_valid;
+  assign span_start = override_enable ? override_start : decoder_span_start;
+  assign span_end = override_enable ? override_end : decoder_span_end;
+  assign jump = override_enable ? 1'b0 : decoder_jump;
+  assign jump_depth = decoder_jump_depth;
+
+  // Records of the current stream, indexed by absolute depth
+  logic written_value [RECORD];
+  logic written_known [RECORD];
+  logic seen [RECORD];
+  logic seen_value [RECORD];
+  logic seen_erased [RECORD];
+  int out_count;
+  int output_at_span;
+
+  // Queue as the interface specifies it
+  logic [11:0] model_first [4];
+  logic [11:0] model_last [4];
+  int model_count;
+
+  // Error counters over the whole run
+  int value_errors = 0;
+  int flag_errors = 0;
+  int unwritten_errors = 0;
+  int early_errors = 0;
+  int hard_errors = 0;
+  int ambiguous_spans = 0;
+  int bits_total = 0;
+  longint unsigned signature = 64'hCBF2_9CE4_8422_2325;
+
+  function automatic longint unsigned mix(longint unsigned state, longint unsigned value);
+    longint unsigned next;
+    next = (state ^ value) * 64'h0000_0100_0000_01B3;
+    return {next[40:0], next[63:41]} ^ (next >> 29);
+  endfunction
+
+  always @(posedge clk) begin
+    logic in_head;
+    logic pop;
+    logic [11:0] newest_last;
+    logic [11:0] first;
+    int k;
+
+    if (!rst_n || flush) begin
+      for (int i = 0; i < RECORD; i++) begin
+        written_known[i] = 1'b0;
+        seen[i] = 1'b0;
+      end
+      out_count = 0;
+      model_first[0] = 12'd0;
+      model_last[0] = 12'(START_DEPTH);
+      model_count = 1;
+    end else begin
+      // Record decided bits and span fills
+      if (walk_step && (hard_here != hard_of(depth_abs))) begin
+        hard_errors++;
+      end
+      if (write_enable) begin
+        written_value[depth_abs] = write_bit;
+        written_known[depth_abs] = 1'b1;
+      end
+      if (span_valid && jump) begin
+        for (int d = span_start_abs; d < jump_abs; d++) begin
+          written_value[d] = hard_of(d);
+          written_known[d] = 1'b1;
+        end
+      end
+
+      // Check every bit that leaves
+      pop = 1'b0;
+      if (bit_valid) begin
+        k = out_count;
+        in_head = (model_count != 0)
+               && (12'(12'(k) - model_first[0]) < 12'(model_last[0] - model_first[0]));
+        pop = in_head && (12'(k + 1) == model_last[0]);
+        if (bit_erased !== in_head) begin
+          if (flag_errors < 5) begin
+            $display("path_window_tb: bit %0d leaves with bit_erased %b, the queue rule gives %b",
+                     k, bit_erased, in_head);
+          end
+          flag_errors++;
+        end
+        if (!written_known[k]) begin
+          unwritten_errors++;
+        end else if (bit_value !== written_value[k]) begin
+          if (value_errors < 5) begin
+            $display("path_window_tb: bit %0d leaves as %b, %b was written", k, bit_value, written_value[k]);
+          end
+          value_errors++;
+        end
+        if (k >= arrival_abs - int'(cfg_delay)) begin
+          early_errors++;
+        end
+        seen[k] = 1'b1;
+        seen_value[k] = bit_value;
+        seen_erased[k] = bit_erased;
+        out_count = out_count + 1;
+        bits_total++;
+      end
+
+      // Enter a span, with L taken before a pop in the same cycle
+      if (span_valid) begin
+        output_at_span = out_count;
+        newest_last = model_last[model_count - 1];
+        if ((model_count != 0) && (12'(span_start - newest_last) < 12'(erase_ahead))) begin
+          first = newest_last;
+        end else begin
+          first = span_start - 12'(erase_ahead);
+        end
+        if ((model_count == 4) && !pop) begin
+          model_last[3] = span_end;
+        end else begin
+          if (model_count == 4) begin
+            ambiguous_spans++;
+          end
+          model_first[model_count] = first;
+          model_last[model_count] = span_end;
+          model_count++;
+        end
+      end
+      if (pop) begin
+        for (int i = 0; i < 3; i++) begin
+          model_first[i] = model_first[i + 1];
+          model_last[i] = model_last[i + 1];
+        end
+        model_count--;
+      end
+    end
+
+    // Fold every pin other than bit_erased into the signature
+    if (rst_n) begin
+      signature = mix(signature, {bt_read, bt_read ? bt_read_address : 10'd0, sym_ahead, sym_behind3,
+                                  ahead_ready, hard_here, bit_back, target_next, jump_done, bit_valid,
+                                  bit_valid && bit_value});
+      signature = mix(signature, {pm_enable, pm_write, pm_enable ? pm_address : 8'd0,
+                                  (pm_enable && pm_write) ? pm_write_data : 16'd0});
+    end
+  end
+
+  // Reporting
+  int passed = 0;
+  int failed = 0;
+  string case_name;
+  int run_value_errors;
+  int run_flag_errors;
+  int run_unwritten_errors;
+  int run_early_errors;
+  int run_hard_errors;
+  int run_ambiguous_spans;
+  int run_bits;
+
+  task automatic report(bit ok, string what);
+    if (ok) begin
+      passed++;
+      $display("path_window_tb: PASS %s: %s", case_name, what);
+    end else begin
+      failed++;
+      $display("path_window_tb: FAIL %s: %s", case_name, what);
+    end
+  endtask
+
+  function automatic string flag_name(logic erased);
+    string name;
+    name = erased ? "erased" : "clean";
+    return name;
+  endfunction
+
+  task automatic expect_flags(int low, int high, logic erased);
+    int bad = -1;
+    string state;
+    for (int k = low; k < high; k++) begin
+      if (!seen[k] || (seen_erased[k] !== erased)) begin
+        bad = k;
+        break;
+      end
+    end
+    if (bad < 0) begin
+      report(1'b1, $sformatf("bits [%0d, %0d) leave %s", low, high, flag_name(erased)));
+    end else begin
+      state = seen[bad] ? {"is ", flag_name(seen_erased[bad])} : "never left";
+      report(1'b0, $sformatf("bits [%0d, %0d) leave %s, bit %0d %s", low, high, flag_name(erased), bad, state));
+    end
+  endtask
+
+  task automatic expect_depth(string label, int k, logic erased);
+    string state;
+    state = seen[k] ? flag_name(seen_erased[k]) : "never";
+    report(seen[k] && (seen_erased[k] === erased),
+           $sformatf("bit %0d (%s) leaves %s, %s expected", k, label, state, flag_name(erased)));
+  endtask
+
+  task automatic expect_values(int low, int high, bit hard);
+    int bad = -1;
+    string kind;
+    string detail;
+    kind = hard ? "hard-decision" : "decided";
+    detail = "";
+    for (int k = low; k < high; k++) begin
+      if (!seen[k] || (seen_value[k] !== (hard ? hard_of(k) : decided_of(k)))) begin
+        bad = k;
+        break;
+      end
+    end
+    if (bad >= 0) begin
+      detail = $sformatf(", not bit %0d", bad);
+    end
+    report(bad < 0, $sformatf("bits [%0d, %0d) leave with their %s values%s", low, high, kind, detail));
+  endtask
+
+  // Start a run from reset with the given decode delay
+  task automatic start_run(string name, int delay);
+    case_name = name;
+    @(negedge clk);
+    rst_n = 1'b0;
+    flush = 1'b0;
+    cfg_delay = 12'(delay);
+    hold_enable = 1'b0;
+    force_enable = 1'b0;
+    override_enable = 1'b0;
+    override_valid = 1'b0;
+    repeat (3) @(negedge clk);
+    run_value_errors = value_errors;
+    run_flag_errors = flag_errors;
+    run_unwritten_errors = unwritten_errors;
+    run_early_errors = early_errors;
+    run_hard_errors = hard_errors;
+    run_ambiguous_spans = ambiguous_spans;
+    run_bits = bits_total;
+    signature = 64'hCBF2_9CE4_8422_2325;
+    rst_n = 1'b1;
+    $display("path_window_tb: case %s, decode delay %0d", name, delay);
+  endtask
+
+  task automatic wait_span(output bit ok);
+    int cycles = 0;
+    ok = 1'b1;
+    do begin
+      @(negedge clk);
+      cycles++;
+    end while (!decoder_span_valid && (cycles < WATCHDOG_CYCLES));
+    if (!decoder_span_valid) begin
+      ok = 1'b0;
+    end
+  endtask
+
+  task automatic note_span();
+    $display("path_window_tb: overflow at decoder depth %0d, arrival %0d, output depth %0d, %s",
+             span_start_abs, span_start_abs + 12'(decoder_span_end - decoder_span_start), out_count,
+             decoder_jump ? $sformatf("jump to %0d", jump_abs) : "walk");
+  endtask
+
+  // Hold the search at s and declare an overflow there once arrival reaches e
+  task automatic overflow_at(int s, int e);
+    bit ok;
+    if (depth_abs > s) begin
+      report(1'b0, $sformatf("decoder already at %0d, beyond %0d", depth_abs, s));
+    end
+    hold_abs = s;
+    hold_enable = 1'b1;
+    force_depth_abs = s;
+    force_arrival_abs = e;
+    force_enable = 1'b1;
+    wait_span(ok);
+    hold_enable = 1'b0;
+    force_enable = 1'b0;
+    if (!ok) begin
+      report(1'b0, $sformatf("no overflow at %0d", s));
+      return;
+    end
+    note_span();
+    if ((span_start_abs != s) || (decoder_span_end != 12'(e))) begin
+      report(1'b0, $sformatf("overflow placed at [%0d, %0d) instead of [%0d, %0d)",
+                             span_start_abs, decoder_span_end, s, e));
+    end
+  endtask
+
+  // Run until the bit at depth k has left
+  task automatic run_until(int k);
+    int cycles = 0;
+    while ((out_count <= k) && (cycles < WATCHDOG_CYCLES)) begin
+      @(negedge clk);
+      cycles++;
+    end
+    if (out_count <= k) begin
+      report(1'b0, $sformatf("bit %0d never left (output depth %0d)", k, out_count));
+    end
+  endtask
+
+  task automatic finish_run();
+    report((value_errors == run_value_errors) && (unwritten_errors == run_unwritten_errors),
+           $sformatf("%0d bits leave with the values written at their depths", bits_total - run_bits));
+    report(flag_errors == run_flag_errors,
+           $sformatf("every bit_erased follows the queue rule (%0d mismatches)", flag_errors - run_flag_errors));
+    report(early_errors == run_early_errors, "no bit leaves before arrival passes it by the decode delay");
+    report(hard_errors == run_hard_errors, "hard_here gives the hard decision on every walk step");
+    if (ambiguous_spans != run_ambiguous_spans) begin
+      report(1'b0, "a fifth span met a pop in the same cycle, which the specification leaves open");
+    end
+    $display("path_window_tb: signature %s %016h", case_name, signature);
+  endtask
+
+  function automatic bit selected(string name);
+    return (only_case == "") || (only_case == name);
+  endfunction
+
+  // Cases
+  task automatic case_table_far();
+    start_run("table_far", 1024);
+    overflow_at(332, 700);
+    overflow_at(1000, 1200);
+    run_until(1300);
+    expect_flags(0, 36, 1'b1);
+    expect_flags(36, 300, 1'b0);
+    expect_flags(300, 700, 1'b1);
+    expect_flags(700, 968, 1'b0);
+    expect_flags(968, 1200, 1'b1);
+    expect_flags(1200, 1300, 1'b0);
+    case_name = "f6_jump_span";
+    expect_values(968, 1000, 1'b0);
+    expect_values(1000, 1152, 1'b1);
+    expect_values(1152, 1200, 1'b1);
+    expect_depth("last decided bit below the span", 999, 1'b1);
+    report(seen[999] && seen[1000] && (seen_value[999] === decided_of(999)) && (seen_value[1000] === hard_of(1000)),
+           "the span filler starts at span_start 1000, not at the entry's first bit 968");
+    case_name = "table_far";
+    finish_run();
+  endtask
+
+  task automatic case_table_near();
+    start_run("table_near_restart", 1024);
+    overflow_at(332, 700);
+    overflow_at(720, 900);
+    run_until(1000);
+    expect_flags(36, 300, 1'b0);
+    expect_flags(300, 900, 1'b1);
+    expect_depth("L - 1", 699, 1'b1);
+    expect_depth("L", 700, 1'b1);
+    expect_depth("span_start - 1", 719, 1'b1);
+    expect_values(700, 720, 1'b0);
+    expect_flags(900, 1000, 1'b0);
+    finish_run();
+  endtask
+
+  task automatic case_start(string name, int s, int e, int first);
+    start_run(name, 1024);
+    overflow_at(s, e);
+    run_until(e + 100);
+    expect_flags(0, 36, 1'b1);
+    if (first > 36) begin
+      expect_flags(36, first, 1'b0);
+    end
+    expect_flags(first, e, 1'b1);
+    expect_depth("35", 35, 1'b1);
+    expect_depth("36", 36, (first == 36));
+    if (s > first) begin
+      expect_values(first, s, 1'b0);
+    end
+    expect_flags(e, e + 100, 1'b0);
+    finish_run();
+  endtask
+
+  task automatic case_table_empty();
+    start_run("table_queue_empty", 1024);
+    overflow_at(3000, 3200);
+    run_until(3300);
+    expect_flags(0, 36, 1'b1);
+    expect_flags(36, 2968, 1'b0);
+    expect_flags(2968, 3200, 1'b1);
+    expect_values(2968, 3000, 1'b0);
+    expect_flags(3200, 3300, 1'b0);
+    finish_run();
+  endtask
+
+  // Depths 4,096 and up are 0 and up again at the pins
+  task automatic case_table_wrap();
+    start_run("table_wrap", 1024);
+    overflow_at(4032, 4088);
+    overflow_at(4096 + 10, 4096 + 200);
+    run_until(4096 + 300);
+    expect_flags(36, 4000, 1'b0);
+    expect_flags(4000, 4096 + 200, 1'b1);
+    expect_depth("L - 1 = 4,087", 4087, 1'b1);
+    expect_depth("L = 4,088", 4088, 1'b1);
+    expect_depth("depth 0 after the wrap", 4096, 1'b1);
+    expect_values(4088, 4096 + 10, 1'b0);
+    expect_flags(4096 + 200, 4096 + 300, 1'b0);
+    finish_run();
+  endtask
+
+  task automatic case_adjoining();
+    start_run("f3_adjoining", 1024);
+    overflow_at(40, 100);
+    overflow_at(120, 400);
+    run_until(500);
+    expect_depth("35", 35, 1'b1);
+    expect_depth("36", 36, 1'b1);
+    expect_depth("L - 1 = 99", 99, 1'b1);
+    expect_depth("L = 100", 100, 1'b1);
+    expect_flags(0, 400, 1'b1);
+    expect_flags(400, 500, 1'b0);
+    finish_run();
+  endtask
+
+  // Flush relative to the span_valid cycle t
+  task automatic case_flush(string name, int offset);
+    bit ok;
+    int cycles = 0;
+    start_run(name, 1024);
+    hold_abs = 2000;
+    hold_enable = 1'b1;
+    force_depth_abs = 2000;
+    force_arrival_abs = 2400;
+    force_enable = 1'b1;
+    if (offset < 0) begin
+      while (!overflow && (cycles < WATCHDOG_CYCLES)) begin
+        @(negedge clk);
+        cycles++;
+      end
+      $display("path_window_tb: flush in the overflow cycle, decoder depth %0d, arrival %0d", depth_abs, arrival_abs);
+    end else begin
+      wait_span(ok);
+      note_span();
+      repeat (offset) @(negedge clk);
+      $display("path_window_tb: flush %0d cycles after span_valid", offset);
+    end
+    flush = 1'b1;
+    @(negedge clk);
+    flush = 1'b0;
+    hold_enable = 1'b0;
+    force_enable = 1'b0;
+    overflow_at(2600, 2700);
+    run_until(2800);
+    expect_flags(0, 36, 1'b1);
+    expect_flags(36, 2568, 1'b0);
+    expect_flags(2568, 2700, 1'b1);
+    expect_flags(2700, 2800, 1'b0);
+    finish_run();
+  endtask
+
+  task automatic case_fifth();
+    start_run("fifth_span", 2048);
+    overflow_at(300, 500);
+    overflow_at(700, 900);
+    overflow_at(1100, 1300);
+    overflow_at(1500, 1700);
+    run_until(1800);
+    expect_flags(0, 36, 1'b1);
+    expect_flags(36, 268, 1'b0);
+    expect_flags(268, 500, 1'b1);
+    expect_flags(500, 668, 1'b0);
+    expect_flags(668, 900, 1'b1);
+    expect_flags(900, 1068, 1'b0);
+    expect_flags(1068, 1700, 1'b1);
+    expect_values(1300, 1500, 1'b0);
+    expect_flags(1700, 1800, 1'b0);
+    finish_run();
+  endtask
+
+  task automatic case_short_delay();
+    bit ok;
+    int s = 1500;
+    int e;
+    int output_depth;
+    start_run("short_delay_guard", 1024);
+    hold_abs = s;
+    hold_enable = 1'b1;
+    wait_span(ok);
+    hold_enable = 1'b0;
+    note_span();
+    e = span_start_abs + 12'(decoder_span_end - decoder_span_start);
+    @(negedge clk);
+    output_depth = output_at_span;
+    report(ok && (span_start_abs == s), $sformatf("guard overflow at %0d with the output at %0d", span_start_abs, output_depth));
+    report((s - 32) - output_depth >= 222,
+           $sformatf("lead starts %0d branches above the output depth as the span enters", (s - 32) - output_depth));
+    run_until(e + 100);
+    expect_flags(36, s - 32, 1'b0);
+    expect_flags(s - 32, e, 1'b1);
+    expect_values(s - 32, s, 1'b0);
+    expect_values(s, jump_abs, 1'b1);
+    expect_flags(e, e + 100, 1'b0);
+    finish_run();
+  endtask
+
+  // Reset alone in mid-span, with span_valid in the last cycle of the reset and in the first after it
+  task automatic case_reset();
+    start_run("reset_mid_span", 1024);
+    overflow_at(600, 900);
+    run_until(700);
+    $display("path_window_tb: reset at output depth %0d, inside [568, 900)", out_count);
+    rst_n = 1'b0;
+    @(negedge clk);
+    override_enable = 1'b1;
+    override_valid = 1'b1;
+    override_start = 12'd2032;
+    override_end = 12'd2100;
+    @(negedge clk);
+    rst_n = 1'b1;
+    override_start = 12'd60;
+    override_end = 12'd120;
+    @(negedge clk);
+    override_valid = 1'b0;
+    override_enable = 1'b0;
+    run_until(2200);
+    expect_flags(0, 120, 1'b1);
+    expect_depth("36, first bit of the span taken after the reset", 36, 1'b1);
+    expect_flags(120, 2200, 1'b0);
+    finish_run();
+  endtask
+
+  initial begin
+    void'($value$plusargs("erase_ahead=%d", erase_ahead));
+    void'($value$plusargs("case=%s", only_case));
+
+    if (selected("table_far")) case_table_far();
+    if (selected("table_near_restart")) case_table_near();
+    if (selected("table_first_search")) case_start("table_first_search", 36, 200, 36);
+    if (selected("table_queue_empty")) case_table_empty();
+    if (selected("table_wrap")) case_table_wrap();
+    if (selected("f3_adjoining")) case_adjoining();
+    if (selected("f4_flush_overflow_cycle")) case_flush("f4_flush_overflow_cycle", -1);
+    if (selected("f4_flush_span_cycle")) case_flush("f4_flush_span_cycle", 0);
+    if (selected("f4_flush_after_span")) case_flush("f4_flush_after_span", 1);
+    if (selected("f4_flush_two_after")) case_flush("f4_flush_two_after", 2);
+    if (selected("f5_start_67")) case_start("f5_start_67", 67, 200, 36);
+    if (selected("f5_start_68")) case_start("f5_start_68", 68, 200, 36);
+    if (selected("f5_start_100")) case_start("f5_start_100", 100, 300, 68);
+    if (selected("fifth_span")) case_fifth();
+    if (selected("short_delay_guard")) case_short_delay();
+    if (selected("reset_mid_span")) case_reset();
+
+    $display("path_window_tb: %0d passed, %0d failed", passed, failed);
+    if ((failed == 0) && (passed > 0)) begin
+      $display("path_window_tb: PASS");
+    end else begin
+      $display("path_window_tb: FAIL");
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/run_path_window.sh b/tests/unit/run_path_window.sh
new file mode 100755
index 0000000..e391409
--- /dev/null
+++ b/tests/unit/run_path_window.sh
@@ -0,0 +1,88 @@
+#!/bin/sh
+# Path window unit test
+ROOT=$(cd "$(dirname "$0")/../.." && pwd)
+RTL=${1:-${PATH_WINDOW_RTL:-$ROOT/build/eco/src/rtl}}
+REFERENCE=${PATH_WINDOW_REFERENCE:-$ROOT/rtl}
+SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
+FLAGS="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style"
+started=$(date +%s)
+
+# Take the RTL under test from the argument or PATH_WINDOW_RTL, and the release RTL as the reference
+# The erasure ahead of the span may change bit_erased only, so every other pin is compared with it.
+for dir in "$RTL" "$REFERENCE"; do
+  if [ ! -f "$dir/fec_path_window.sv" ]; then
+    echo "run_path_window: no fec_path_window.sv in $dir"
+    echo "run_path_window: FAIL"
+    exit 1
+  fi
+done
+RTL=$(cd "$RTL" && pwd)
+REFERENCE=$(cd "$REFERENCE" && pwd)
+OUT=$ROOT/build/path_window/unit
+mkdir -p "$OUT"
+cd "$ROOT"
+
+build() {
+  verilator $FLAGS --top-module path_window_tb -Mdir "$OUT/$1" -o path_window_tb +define+FUNCTIONAL \
+    "$2/fec_pkg.sv" "$2/fec_path_window.sv" "$2/fec_sram_bt.sv" "$2/fec_sram_path.sv" \
+    "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
+    "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
+    tests/unit/path_window_tb.sv > "$OUT/$1_build.log" 2>&1
+}
+
+# Build the bench on both RTL trees side by side
+compare=1
+[ "$RTL" = "$REFERENCE" ] && compare=0
+echo "run_path_window: building path_window_tb on $RTL"
+build subject "$RTL" &
+subject_build=$!
+if [ $compare -eq 1 ]; then
+  echo "run_path_window: building path_window_tb on the reference $REFERENCE"
+  build reference "$REFERENCE" &
+  reference_build=$!
+fi
+status=0
+if ! wait $subject_build; then
+  tail -20 "$OUT/subject_build.log"
+  echo "run_path_window: path_window_tb FAIL (build)"
+  status=1
+fi
+if [ $compare -eq 1 ] && ! wait $reference_build; then
+  tail -20 "$OUT/reference_build.log"
+  echo "run_path_window: reference build FAIL"
+  status=1
+fi
+[ $status -eq 0 ] || exit 1
+
+# Run the cases
+echo "run_path_window: running path_window_tb"
+"$OUT/subject/path_window_tb" > "$OUT/subject.log" 2>&1
+grep "^path_window_tb:" "$OUT/subject.log"
+passed=$(sed -n 's/^path_window_tb: \([0-9]*\) passed, \([0-9]*\) failed$/\1/p' "$OUT/subject.log")
+failed=$(sed -n 's/^path_window_tb: \([0-9]*\) passed, \([0-9]*\) failed$/\2/p' "$OUT/subject.log")
+if [ -z "$passed" ] || ! grep -q "^path_window_tb: PASS$" "$OUT/subject.log"; then
+  passed=${passed:-0}
+  failed=$(( ${failed:-0} + 1 ))
+fi
+
+# Compare every pin but bit_erased with the reference
+if [ $compare -eq 1 ]; then
+  echo "run_path_window: running path_window_tb on the reference"
+  "$OUT/reference/path_window_tb" > "$OUT/reference.log" 2>&1
+  grep "signature" "$OUT/subject.log" > "$OUT/subject.signatures"
+  grep "signature" "$OUT/reference.log" > "$OUT/reference.signatures"
+  if [ -s "$OUT/subject.signatures" ] && cmp -s "$OUT/subject.signatures" "$OUT/reference.signatures"; then
+    echo "run_path_window: PASS pins other than bit_erased match the reference in $(wc -l < "$OUT/subject.signatures") cases"
+    passed=$((passed + 1))
+  else
+    diff "$OUT/reference.signatures" "$OUT/subject.signatures" | head -20
+    echo "run_path_window: FAIL pins other than bit_erased differ from the reference"
+    failed=$((failed + 1))
+  fi
+else
+  echo "run_path_window: the reference is the RTL under test, so the pin comparison is skipped"
+fi
+
+echo "run_path_window: $(( $(date +%s) - started )) s"
+echo "run_path_window: $passed passed, $failed failed"
+[ "$failed" -eq 0 ]
