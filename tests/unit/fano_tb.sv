// Channel decoder unit testbench

`timescale 1ns/1ps

module fano_tb;

  import fec_pkg::*;

  localparam int MAX_TRANSFERS = 8192;
  localparam int MAX_BITS = 8192;
  localparam int CORE_KHZ = 103000;
  localparam int BRANCH_KHZ = 9612;
  localparam int ENCODE_BRANCHES = 6144;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int SPACING_REST = 1000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.854 clk = ~clk;

  // Partition pins
  logic in_valid = 1'b0;
  logic [2:0] in_i = '0;
  logic [2:0] in_q = '0;
  logic in_punct = 1'b0;
  logic cfg_rate = 1'b1;
  logic [11:0] cfg_delay = 12'd2048;
  logic [2:0] cfg_thr_log2 = 3'd3;
  logic [11:0] cfg_timeout = 12'd128;
  logic cfg_enable = 1'b1;
  logic stat_lock;
  logic stat_alarm;
  logic stat_carrier;
  logic stat_overflow;
  logic stat_slip;
  logic stat_overrun;
  logic rs_ready;
  logic [31:0] rs_rd_data;
  logic [3:0] rs_rd_erase;
  logic rs_rd_valid;
  logic scan_out;

  fec_channel u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_punct      (in_punct),
    .cfg_enable    (cfg_enable),
    .cfg_rate      (cfg_rate),
    .cfg_delay     (cfg_delay),
    .cfg_thr_log2  (cfg_thr_log2),
    .cfg_timeout   (cfg_timeout),
    .stat_lock     (stat_lock),
    .stat_alarm    (stat_alarm),
    .stat_carrier  (stat_carrier),
    .stat_overflow (stat_overflow),
    .stat_slip     (stat_slip),
    .stat_overrun  (stat_overrun),
    .rs_ready      (rs_ready),
    .rs_rd_en      (1'b0),
    .rs_addr       (7'd0),
    .rs_rd_data    (rs_rd_data),
    .rs_rd_erase   (rs_rd_erase),
    .rs_rd_valid   (rs_rd_valid),
    .rs_done       (1'b0),
    .scan_in       (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_out      (scan_out)
  );

  // Stimulus and reference
  logic [7:0] transfers [MAX_TRANSFERS];
  logic [3:0] expected [MAX_BITS];
  logic sent_bits [ENCODE_BRANCHES];
  int transfer_count;
  int expected_count;
  int rate_three_quarters;
  string case_name;
  string case_path;
  string dump_path;
  int encode_mode;
  int noise_percent;
  int burst_start;
  int burst_length;
  int expected_moves;
  int seed;
  int flush_at;
  int eager;
  int drop_at;
  int stress;
  logic [12:0] status_word;
  int spacing_late;
  int spacing_lowered;
  int setting;

  // Results
  int value_misses;
  int erased_misses;
  int erased_bits;
  int failures;
  logic out_value [MAX_BITS];
  logic out_erased [MAX_BITS];
  int out_count = 0;
  int moves = 0;
  int overflows = 0;
  int slips = 0;
  int cycle = 0;
  logic searching_before = 1'b0;
  int gated_edges = 0;

  always @(posedge u_dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end
  logic filling_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_dut.u_window.bit_valid && (out_count < MAX_BITS)) begin
      out_value[out_count] <= u_dut.u_window.bit_value;
      out_erased[out_count] <= u_dut.u_window.bit_erased;
      out_count <= out_count + 1;
    end
    if (u_dut.u_fano.moved) begin
      moves <= moves + 1;
    end
    if (stat_overflow) begin
      overflows <= overflows + 1;
    end
    if (u_dut.u_fano.searching && !searching_before) begin
      $display("fano_tb: search starts at cycle %0d at depth %0d, arrival %0d", cycle,
               u_dut.u_fano.depth, u_dut.arrival);
    end
    searching_before <= u_dut.u_fano.searching;
    filling_before <= u_dut.u_window.span_fill_active;
    if (filling_before && !u_dut.u_window.span_fill_active) begin
      $display("fano_tb: span fill done at cycle %0d", cycle);
    end
    if (u_dut.u_fano.span_valid) begin
      $display("fano_tb: overflow at cycle %0d, span %0d..%0d%s", cycle, u_dut.u_fano.span_start,
               u_dut.u_fano.span_end - 12'd1, u_dut.u_fano.jump ? ", jump" : "");
    end
    if (stat_slip) begin
      slips <= slips + 1;
    end
  end

  // Check threshold realignments and time spacing changes
  logic realign_due = 1'b0;
  logic [4:0] realign_mask;
  logic [4:0] threshold_bits;
  logic [15:0] realign_distance;
  logic [4:0] realign_threshold;
  int realign_checks = 0;
  int realign_misses = 0;
  logic lowered_due = 1'b0;
  logic [4:0] threshold_before;
  int spacing_hold = 0;
  int lowered_changes = 0;
  int lowered_realigns = 0;
  int lowered_telling = 0;

  always @(negedge u_dut.gated_clk) begin
    // Compare the realignment of the last edge with the specification
    // The decoder keeps D = M - T and the low five bits of M, so the low bits of T follow from
    // them without the decoder's own copy of T. T moves down to a multiple of the new spacing, so D
    // grows by the bits that this clears.
    if (realign_due) begin
      realign_checks++;
      if ((u_dut.u_fano.distance != realign_distance) || (u_dut.u_fano.threshold_low != realign_threshold)) begin
        realign_misses++;
        if (realign_misses <= 5) begin
          $display("fano_tb: realignment at cycle %0d gives D = %0d and T = %0d mod 32, the specification %0d and %0d",
                   cycle, u_dut.u_fano.distance, u_dut.u_fano.threshold_low, realign_distance, realign_threshold);
        end
      end
    end
    realign_due = u_dut.u_fano.rst_n && !u_dut.u_fano.flush && u_dut.u_fano.realign;
    if (realign_due) begin
      realign_mask = 5'((6'd1 << ((u_dut.u_fano.cfg_thr_log2 > 3'd5) ? 3'd5 : u_dut.u_fano.cfg_thr_log2)) - 6'd1);
      threshold_bits = u_dut.u_fano.metric_low - u_dut.u_fano.distance[4:0];
      realign_distance = u_dut.u_fano.distance + {11'd0, threshold_bits & realign_mask};
      realign_threshold = threshold_bits & ~realign_mask;
    end

    // Count the realignments in which T from before the lowered move gives another result
    if (lowered_due && realign_due) begin
      lowered_realigns++;
      if (((threshold_before ^ threshold_bits) & realign_mask) != 5'd0) begin
        lowered_telling++;
      end
    end
    lowered_due = 1'b0;

    // Widen the spacing right after a lowered backward move
    // Nothing at the partition pins shows the decoder's moves, so the change is timed from the
    // decoder's decision half a cycle before the move. The partition registers the pin on the edge
    // that makes the move, and the decoder realigns in the next cycle. The spacing only widens, one
    // step at a time, so D stays below the new spacing and the search goes on tightening. A finer
    // spacing can leave D above it, and the search then stops tightening until its next lowering.
    if (spacing_hold > 0) begin
      spacing_hold--;
    end else if ((int'(cfg_thr_log2) < spacing_lowered) && u_dut.u_fano.rst_n && u_dut.u_fano.step_back
                 && u_dut.u_fano.lower && !u_dut.u_fano.flush) begin
      cfg_thr_log2 = cfg_thr_log2 + 3'd1;
      threshold_before = u_dut.u_fano.threshold_low;
      lowered_due = 1'b1;
      lowered_changes++;
      spacing_hold = SPACING_REST;
    end
  end

  // Check the path window's memory requests against the window rules
  // A symbol window read (port B of the backtrack buffer, outside the span filler) requests a word
  // from two below to two above the decoder's word. A path memory read other than the output
  // reader's fills the word below the bit window, which holds four words ending at the decoder's
  // word and is filled only while fewer than three lie below, so it lies one to three words below
  // the decoder's word, or at that word after a backward move in the same cycle. Both requests are
  // registered, so they are compared with the decoder's word and the output word of the cycle before.
  logic [9:0] request_symbol_word;
  logic [7:0] request_path_word;
  logic [7:0] request_output_word;
  logic request_known = 1'b0;
  logic [9:0] symbol_offset;
  logic [7:0] path_offset;
  int symbol_reads = 0;
  int symbol_misses = 0;
  int fill_reads = 0;
  int fill_misses = 0;

  always @(negedge u_dut.gated_clk) begin
    if (request_known && u_dut.u_window.bt_read && !u_dut.u_window.read_for_span) begin
      symbol_reads++;
      symbol_offset = u_dut.u_window.bt_read_address - request_symbol_word;
      if ((symbol_offset > 10'd2) && (symbol_offset < 10'd1022)) begin
        symbol_misses++;
        if (symbol_misses <= 5) begin
          $display("fano_tb: backtrack word %0d read at cycle %0d with the decoder in word %0d",
                   u_dut.u_window.bt_read_address, cycle, request_symbol_word);
        end
      end
    end
    if (request_known && u_dut.u_window.pm_enable && !u_dut.u_window.pm_write
        && (u_dut.u_window.pm_address != request_output_word)) begin
      fill_reads++;
      path_offset = request_path_word - u_dut.u_window.pm_address;
      if (path_offset > 8'd3) begin
        fill_misses++;
        if (fill_misses <= 5) begin
          $display("fano_tb: path memory word %0d read at cycle %0d with the decoder in word %0d and the output in word %0d",
                   u_dut.u_window.pm_address, cycle, request_path_word, request_output_word);
        end
      end
    end
    request_known = u_dut.u_window.rst_n && !u_dut.u_window.flush;
    request_symbol_word = u_dut.u_fano.depth[11:2];
    request_path_word = u_dut.u_fano.depth[11:4];
    request_output_word = u_dut.u_window.output_address;
  end

  // Encode a seeded stream with the channel code
  task automatic encode_stream();
    logic [35:0] register;
    logic [31:0] lfsr;
    logic [2:0] sys_soft [ENCODE_BRANCHES];
    logic [2:0] par_soft [ENCODE_BRANCHES];
    int random_value;
    register = '0;
    lfsr = 32'hACE1_2468 ^ 32'(seed);
    for (int d = 0; d < ENCODE_BRANCHES; d++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent_bits[d] = lfsr[0];
      register = {lfsr[0], register[35:1]};
      sys_soft[d] = lfsr[0] ? 3'd7 : 3'd0;
      par_soft[d] = (^(CODE_GENERATOR & register)) ? 3'd7 : 3'd0;
      random_value = $urandom_range(99, 0);
      if (random_value < noise_percent) begin
        sys_soft[d] = 3'($urandom_range(7, 0));
      end
      random_value = $urandom_range(99, 0);
      if (random_value < noise_percent) begin
        par_soft[d] = 3'($urandom_range(7, 0));
      end
      if ((d >= burst_start) && (d < burst_start + burst_length)) begin
        sys_soft[d] = 3'($urandom_range(7, 0));
        par_soft[d] = 3'($urandom_range(7, 0));
      end
    end
    transfer_count = 0;
    if (rate_three_quarters != 0) begin
      for (int d = 0; d + 2 < ENCODE_BRANCHES; d += 3) begin
        transfers[transfer_count] = {1'b0, 1'b1, sys_soft[d], par_soft[d]};
        transfers[transfer_count + 1] = {1'b0, 1'b0, sys_soft[d + 1], sys_soft[d + 2]};
        transfer_count += 2;
      end
    end else begin
      for (int d = 0; d < ENCODE_BRANCHES; d++) begin
        transfers[transfer_count] = {1'b0, 1'b0, sys_soft[d], par_soft[d]};
        transfer_count += 1;
      end
    end
    expected_count = ENCODE_BRANCHES - int'(cfg_delay);
    if (drop_at >= 0) begin
      for (int k = drop_at; k + 1 < transfer_count; k++) begin
        transfers[k] = transfers[k + 1];
      end
      transfer_count -= 1;
      expected_count -= 4;
    end
  endtask

  // Write the encoded stream for the reference model
  task automatic dump_stream();
    int handle;
    handle = $fopen(dump_path, "w");
    $fwrite(handle, "// written by tests/unit/fano_tb.sv, seed %0d, noise %0d%%, burst %0d+%0d\n",
            seed, noise_percent, burst_start, burst_length);
    for (int k = 0; k < transfer_count; k++) begin
      $fwrite(handle, "%02x\n", transfers[k]);
    end
    $fclose(handle);
    $display("fano_tb: wrote %0d transfers to %s", transfer_count, dump_path);
  endtask

  // Load a case written by the reference model
  task automatic load_case();
    for (int k = 0; k < MAX_TRANSFERS; k++) begin
      transfers[k] = 8'hFF;
    end
    for (int k = 0; k < MAX_BITS; k++) begin
      expected[k] = 4'hF;
    end
    $readmemh({case_path, ".hex"}, transfers);
    $readmemh({case_path, "_bits.hex"}, expected);
    transfer_count = 0;
    while ((transfer_count < MAX_TRANSFERS) && (transfers[transfer_count] != 8'hFF)) begin
      transfer_count++;
    end
    expected_count = 0;
    while ((expected_count < MAX_BITS) && (expected[expected_count] != 4'hF)) begin
      expected_count++;
    end
    rate_three_quarters = 0;
    for (int k = 0; k < transfer_count; k++) begin
      if (transfers[k][6]) begin
        rate_three_quarters = 1;
      end
    end
  endtask

  // Send the transfers at the channel's branch rate
  task automatic send_stream(input int count);
    longint branches_through;
    longint due;
    longint start;
    start = longint'(cycle) - ((eager != 0) ? longint'((CORE_KHZ + BRANCH_KHZ - 1) / BRANCH_KHZ) : 0);
    for (int k = 0; k < count; k++) begin
      if ((spacing_late >= 0) && (k == transfer_count / 2)) begin
        cfg_thr_log2 <= 3'(spacing_late);
      end
      if (rate_three_quarters != 0) begin
        branches_through = longint'(((k + 1) * 3) / 2);
      end else begin
        branches_through = longint'(k + 1);
      end
      due = (branches_through * CORE_KHZ + BRANCH_KHZ - 1) / BRANCH_KHZ;
      while (longint'(cycle) < start + due) begin
        @(posedge clk);
      end
      in_valid <= 1'b1;
      in_punct <= transfers[k][6];
      in_i <= transfers[k][5:3];
      in_q <= transfers[k][2:0];
      @(posedge clk);
      in_valid <= 1'b0;
    end
  endtask

  // Hard decisions of the systematic symbols, which an erased span carries
  logic hard_bits [MAX_BITS];
  int hard_misses;

  task automatic derive_hard_bits();
    int branch;
    logic period_open;
    logic period_hard;
    branch = 0;
    period_open = 1'b0;
    period_hard = 1'b0;
    for (int k = 0; (k < transfer_count) && (branch + 2 < MAX_BITS); k++) begin
      if (rate_three_quarters == 0) begin
        hard_bits[branch] = transfers[k][5];
        branch += 1;
      end else if (transfers[k][6]) begin
        period_open = 1'b1;
        period_hard = transfers[k][5];
      end else if (period_open) begin
        hard_bits[branch] = period_hard;
        hard_bits[branch + 1] = transfers[k][5];
        hard_bits[branch + 2] = transfers[k][2];
        branch += 3;
        period_open = 1'b0;
      end
    end
    hard_misses = 0;
    for (int d = 0; d < out_count; d++) begin
      if (out_erased[d] && (out_value[d] != hard_bits[d])) begin
        hard_misses++;
      end
    end
    $display("fano_tb: %0d erased bits differ from the hard decisions", hard_misses);
    if ((hard_misses != 0) && (stress == 0)) begin
      failures++;
    end
  endtask

  // Compare the output stream

  // A forward move into the arrival depth is held until the next word arrives, so the model has
  // made it at the end of the stream and the decoder has not.
  int held_moves;

  task automatic check_case();
    held_moves = (u_dut.u_fano.searching && u_dut.u_fano.decide_forward
                  && ((u_dut.u_fano.depth + 12'd1) == u_dut.arrival)) ? 1 : 0;
    value_misses = 0;
    erased_misses = 0;
    erased_bits = 0;
    for (int d = 0; d < out_count && d < expected_count; d++) begin
      erased_bits += int'(out_erased[d]);
      if (out_erased[d] != expected[d][1]) begin
        erased_misses++;
      end else if (!out_erased[d] && (out_value[d] != expected[d][0])) begin
        value_misses++;
      end
    end
    $display("fano_tb: %s: %0d bits out of %0d, %0d erased, %0d erasure differences, %0d value differences",
             case_name, out_count, expected_count, erased_bits, erased_misses, value_misses);
    $display("fano_tb: %s: %0d moves and %0d held (model %0d), %0d overflows, %0d slips",
             case_name, moves, held_moves, expected_moves, overflows, slips);
    if (out_count != expected_count) begin
      failures++;
    end
    if (overflows == 0) begin
      if ((erased_misses != 0) || (value_misses != 0) || (moves + held_moves != expected_moves)) begin
        failures++;
      end
    end else if ((erased_bits == 0) || (value_misses > expected_count / 100)) begin
      failures++;
    end
  endtask

  // A burst can steer the search onto a wrong path before the overflow, so wrong unerased bits are
  // allowed inside the burst and nowhere else.
  int burst_misses;

  task automatic check_encoded();
    value_misses = 0;
    burst_misses = 0;
    erased_bits = 0;
    for (int d = 0; d < out_count; d++) begin
      erased_bits += int'(out_erased[d]);
      if ((drop_at >= 0) && (d >= (drop_at / 2) * 3 - 64)) begin
        // A slip drops one period, so the stream after it is the sent stream three branches on,
        // and the decoder needs a resync to find it.
        if ((d >= (drop_at / 2) * 3 + 1024) && !out_erased[d] && (out_value[d] != sent_bits[d + 3])) begin
          value_misses++;
        end
      end else if (!out_erased[d] && (out_value[d] != sent_bits[d])) begin
        if ((d >= burst_start) && (d < burst_start + burst_length)) begin
          burst_misses++;
        end else begin
          value_misses++;
        end
      end
      if ((d < START_DEPTH) && !out_erased[d]) begin
        erased_misses++;
      end
    end
    $display("fano_tb: encoded rate %s noise %0d%% burst %0d+%0d: %0d bits out of %0d, %0d erased",
             (rate_three_quarters != 0) ? "3/4" : "1/2", noise_percent, burst_start, burst_length,
             out_count, expected_count, erased_bits);
    $display("fano_tb: encoded: %0d wrong unerased bits outside the burst, %0d inside", value_misses, burst_misses);
    $display("fano_tb: encoded: %0d moves, %0d overflows, %0d slips", moves, overflows, slips);
    if (stress != 0) begin
      // Overflows every few moves fill the span queue, and merged spans also erase decided bits, so
      // only the stream length and the assertions are checked.
      if ((out_count < expected_count) || (overflows < 100)) begin
        failures++;
      end
    end else if ((out_count < expected_count) || (value_misses != 0) || (erased_misses != 0)
        || (slips != ((drop_at >= 0) ? 1 : 0))) begin
      failures++;
    end
    if ((stress == 0) && (burst_length > 0) && ((overflows == 0) || (erased_bits < START_DEPTH + burst_length))) begin
      failures++;
    end
    if ((stress == 0) && (burst_length == 0) && (drop_at < 0) && (erased_bits != START_DEPTH)) begin
      failures++;
    end
  endtask

  // Run one stream
  initial begin
    failures = 0;
    erased_misses = 0;
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "";
    end
    if (!$value$plusargs("dump=%s", dump_path)) begin
      dump_path = "";
    end
    case_name = case_path;
    encode_mode = (case_path == "") ? 1 : 0;
    if (!$value$plusargs("rate34=%d", rate_three_quarters)) begin
      rate_three_quarters = 1;
    end
    if (!$value$plusargs("noise=%d", noise_percent)) begin
      noise_percent = 0;
    end
    if (!$value$plusargs("burst_start=%d", burst_start)) begin
      burst_start = 0;
    end
    if (!$value$plusargs("burst_length=%d", burst_length)) begin
      burst_length = 0;
    end
    if (!$value$plusargs("moves=%d", expected_moves)) begin
      expected_moves = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stress=%d", stress)) begin
      stress = 0;
    end
    if (!$value$plusargs("drop=%d", drop_at)) begin
      drop_at = -1;
    end
    if (!$value$plusargs("eager=%d", eager)) begin
      eager = 0;
    end
    if (!$value$plusargs("flush_at=%d", flush_at)) begin
      flush_at = 0;
    end
    if (!$value$plusargs("thr_late=%d", spacing_late)) begin
      spacing_late = -1;
    end
    if ($value$plusargs("timeout=%d", setting)) begin
      cfg_timeout = 12'(setting);
    end
    if ($value$plusargs("delay=%d", setting)) begin
      cfg_delay = 12'(setting);
    end
    if ($value$plusargs("thr=%d", setting)) begin
      cfg_thr_log2 = 3'(setting);
    end
    if (!$value$plusargs("thr_lowered=%d", spacing_lowered)) begin
      spacing_lowered = -1;
    end
    void'($urandom(seed));

    if (encode_mode != 0) begin
      encode_stream();
      if (dump_path != "") begin
        dump_stream();
        $finish;
      end
    end else begin
      load_case();
    end
    cfg_rate = (rate_three_quarters != 0);
    $display("fano_tb: %0d transfers at rate %s, expecting %0d output bits",
             transfer_count, (rate_three_quarters != 0) ? "3/4" : "1/2", expected_count);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    if (eager == 0) begin
      repeat (8) @(posedge clk);
    end

    // Check that no status output is unknown after reset
    status_word = {stat_lock, stat_alarm, stat_carrier, stat_overflow, stat_slip, stat_overrun,
                   rs_ready, rs_rd_valid, rs_rd_erase, scan_out};
    if ((^status_word) === 1'bx) begin
      $display("fano_tb: a status output is unknown after reset: lock %b alarm %b carrier %b overflow %b slip %b overrun %b ready %b valid %b erase %b scan %b",
               stat_lock, stat_alarm, stat_carrier, stat_overflow, stat_slip, stat_overrun,
               rs_ready, rs_rd_valid, rs_rd_erase, scan_out);
      failures++;
    end

    // Stop the channel part way and start the stream again from an empty channel
    if (flush_at > 0) begin
      send_stream(flush_at);
      repeat (50) @(posedge clk);
      cfg_enable <= 1'b0;
      repeat (50) @(posedge clk);
      setting = gated_edges;
      repeat (50) @(posedge clk);
      $display("fano_tb: channel disabled after %0d transfers, %0d bits out, %0d gated edges while idle",
               flush_at, out_count, gated_edges - setting);
      if ((gated_edges != setting) || stat_alarm || stat_overflow || stat_slip || stat_lock
          || (u_dut.arrival != 12'd0)) begin
        $display("fano_tb: channel not idle after the disable");
        failures++;
      end
      cfg_enable <= 1'b1;
      out_count = 0;
      repeat (10) @(posedge clk);
    end
    send_stream(transfer_count);
    while ((out_count < expected_count) && (cycle < WATCHDOG_CYCLES)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (encode_mode != 0) begin
      check_encoded();
    end else begin
      check_case();
    end
    derive_hard_bits();

    // Report the window's requests, the realignments and the timed spacing changes
    $display("fano_tb: %0d symbol window reads checked, %0d outside the decoder's word +-2; %0d fill reads checked, %0d outside the bit window's reach",
             symbol_reads, symbol_misses, fill_reads, fill_misses);
    if ((symbol_misses != 0) || (fill_misses != 0)) begin
      failures++;
    end
    $display("fano_tb: %0d threshold realignments checked, %0d differ from the specification",
             realign_checks, realign_misses);
    if (realign_misses != 0) begin
      failures++;
    end
    if (spacing_lowered >= 0) begin
      $display("fano_tb: %0d spacing changes right after a lowered backward move, %0d realigned in the next cycle, %0d where T before the move gives another realignment",
               lowered_changes, lowered_realigns, lowered_telling);
      if (lowered_telling == 0) begin
        $display("fano_tb: no realignment depended on the lowered threshold");
        failures++;
      end
    end
    if (failures == 0) begin
      $display("fano_tb: PASS");
    end else begin
      $display("fano_tb: FAIL");
    end
    $finish;
  end

endmodule
