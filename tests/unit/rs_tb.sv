// RS decoder unit testbench
`timescale 1ns / 1ps

module rs_tb;
  import fec_gf_pkg::*;

  localparam int CHANNELS = 3;
  localparam int MAX_CODEWORDS = 512;
  localparam int MAX_FRAMES = 64;
  localparam int BUDGET = 2600;
  localparam int OUTPUT_DEPTH = 16;
  localparam int DRAIN_PERIOD = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  real period_ns = 9.708;

  always #(period_ns / 2.0) clk = ~clk;

  // decoder ports
  logic [CHANNELS-1:0] ch_ready;
  logic [CHANNELS-1:0] ch_done;
  logic [CHANNELS-1:0] rs_rd_en;
  logic [6:0] rs_addr;
  logic [CHANNELS-1:0][31:0] ret_data;
  logic [CHANNELS-1:0][3:0] ret_erase;
  logic [CHANNELS-1:0] ret_valid;
  logic ob_valid;
  logic [7:0] ob_data;
  logic [1:0] ob_tag;
  logic ob_first;
  logic ob_uncorr;
  logic ob_ready;
  logic ev_codeword;
  logic [1:0] ev_tag;
  logic ev_uncorr;
  logic [3:0] ev_corrected;
  logic busy;

  // channel read ports
  logic [CHANNELS-1:0][31:0] port_data;
  logic [CHANNELS-1:0][3:0] port_erase;
  logic [CHANNELS-1:0] port_valid;

  fec_rs_decoder #(
    .NUM_CHANNELS (CHANNELS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .ch_ready     (ch_ready),
    .ch_done      (ch_done),
    .rs_rd_en     (rs_rd_en),
    .rs_addr      (rs_addr),
    .ret_data     (ret_data),
    .ret_erase    (ret_erase),
    .ret_valid    (ret_valid),
    .ob_valid     (ob_valid),
    .ob_data      (ob_data),
    .ob_tag       (ob_tag),
    .ob_first     (ob_first),
    .ob_uncorr    (ob_uncorr),
    .ob_ready     (ob_ready),
    .ev_codeword  (ev_codeword),
    .ev_tag       (ev_tag),
    .ev_uncorr    (ev_uncorr),
    .ev_corrected (ev_corrected),
    .busy         (busy)
  );

  for (genvar k = 0; k < CHANNELS; k++) begin : g_return
    fec_rs_return u_return (
      .clk         (clk),
      .rst_n       (rst_n),
      .rs_rd_data  (port_data[k]),
      .rs_rd_erase (port_erase[k]),
      .rs_rd_valid (port_valid[k]),
      .ret_data    (ret_data[k]),
      .ret_erase   (ret_erase[k]),
      .ret_valid   (ret_valid[k])
    );
  end

  // codeword store
  logic [7:0] sent [MAX_CODEWORDS][RS_LENGTH];
  logic [7:0] received [MAX_CODEWORDS][RS_LENGTH];
  logic erased [MAX_CODEWORDS][RS_LENGTH];
  logic expect_uncorr [MAX_CODEWORDS];
  logic may_miscorrect [MAX_CODEWORDS];
  int expect_corrected [MAX_CODEWORDS];
  string label [MAX_CODEWORDS];
  int codeword_count = 0;
  logic [7:0] generator [RS_PARITY + 1];

  // frames per channel: four codeword numbers each
  int frame_first [CHANNELS][MAX_FRAMES];
  int frame_head [CHANNELS];
  int frame_tail [CHANNELS];
  logic channel_reset [CHANNELS];
  logic drop_frames [CHANNELS];
  logic forget [CHANNELS];
  logic skip_data [CHANNELS];
  int late_channel = -1;

  int errors = 0;
  int checked_bytes = 0;
  int checked_codewords = 0;
  int miscorrected = 0;
  int worst_cycles = 0;
  int worst_interval = 0;
  longint cycle = 0;
  string served_order = "";
  string done_order = "";

  task automatic fail(input string text);
    $display("ERROR: %s (cycle %0d)", text, cycle);
    errors++;
  endtask

  // generator polynomial, coefficient i of x^i
  task automatic build_generator();
    logic [7:0] next [RS_PARITY + 1];
    for (int i = 0; i <= RS_PARITY; i++) begin
      generator[i] = (i == 0) ? 8'h01 : 8'h00;
    end
    for (int r = 0; r < RS_PARITY; r++) begin
      for (int i = 0; i <= RS_PARITY; i++) begin
        next[i] = gf_mul(generator[i], gf_alpha_pow(r));
        if (i > 0) begin
          next[i] = next[i] ^ generator[i - 1];
        end
      end
      generator = next;
    end
  endtask

  // systematic encoder, c[0] is the x^125 coefficient
  task automatic encode(input int id);
    logic [7:0] remainder [RS_PARITY];
    logic [7:0] feedback;
    for (int i = 0; i < RS_PARITY; i++) begin
      remainder[i] = 8'h00;
    end
    for (int j = 0; j < RS_INFO; j++) begin
      feedback = sent[id][j] ^ remainder[RS_PARITY - 1];
      for (int i = RS_PARITY - 1; i > 0; i--) begin
        remainder[i] = remainder[i - 1] ^ gf_mul(feedback, generator[i]);
      end
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int i = 0; i < RS_PARITY; i++) begin
      sent[id][RS_INFO + i] = remainder[RS_PARITY - 1 - i];
    end
  endtask

  // syndrome check of a sent codeword
  function automatic logic is_codeword(input int id);
    logic [7:0] value;
    for (int i = 0; i < RS_PARITY; i++) begin
      value = 8'h00;
      for (int j = 0; j < RS_LENGTH; j++) begin
        value = gf_mul(value, gf_alpha_pow(i)) ^ sent[id][j];
      end
      if (value != 8'h00) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // positions: list of distinct positions, errors first, then erasures
  int chosen [RS_LENGTH];

  task automatic pick_positions(input int count, input int low, input int high);
    logic used [RS_LENGTH];
    int position;
    for (int j = 0; j < RS_LENGTH; j++) begin
      used[j] = 1'b0;
    end
    for (int n = 0; n < count; n++) begin
      do begin
        position = low + int'($urandom_range(high - low));
      end while (used[position]);
      used[position] = 1'b1;
      chosen[n] = position;
    end
  endtask

  // make one codeword with the given damage
  task automatic make_codeword(input int error_count, input int erasure_count, input string name,
                               input int low = 0, input int high = RS_LENGTH - 1,
                               input logic fixed_edges = 1'b0);
    int id;
    int position;
    logic [7:0] flip;
    id = codeword_count;
    codeword_count++;
    label[id] = name;
    for (int j = 0; j < RS_INFO; j++) begin
      sent[id][j] = 8'($urandom);
    end
    encode(id);
    if (!is_codeword(id)) begin
      fail($sformatf("encoder made a non-codeword for %s", name));
    end
    for (int j = 0; j < RS_LENGTH; j++) begin
      received[id][j] = sent[id][j];
      erased[id][j] = 1'b0;
    end
    pick_positions(error_count + erasure_count, low, high);
    if (fixed_edges && error_count + erasure_count >= 2) begin
      chosen[0] = 0;
      chosen[error_count + erasure_count - 1] = RS_LENGTH - 1;
      for (int n = 1; n < error_count + erasure_count - 1; n++) begin
        if (chosen[n] == 0 || chosen[n] == RS_LENGTH - 1) begin
          chosen[n] = 60 + n;
        end
      end
    end
    for (int n = 0; n < error_count; n++) begin
      position = chosen[n];
      flip = 8'($urandom_range(254) + 1);
      received[id][position] = received[id][position] ^ flip;
    end
    for (int n = error_count; n < error_count + erasure_count; n++) begin
      position = chosen[n];
      erased[id][position] = 1'b1;
      if ($urandom_range(3) != 0) begin
        received[id][position] = 8'($urandom);
      end
    end
    expect_uncorr[id] = (2 * error_count + erasure_count) > RS_PARITY;
    may_miscorrect[id] = expect_uncorr[id] && erasure_count <= RS_PARITY && error_count > 0 && erasure_count > 8;
    expect_corrected[id] = 0;
    if (!expect_uncorr[id]) begin
      for (int j = 0; j < RS_INFO; j++) begin
        if (received[id][j] != sent[id][j]) begin
          expect_corrected[id]++;
        end
      end
    end
  endtask

  // model vectors: 256 lines per case
  localparam int CASE_LINES = 256;
  localparam int MAX_CASES = 64;
  logic [11:0] cases [MAX_CASES * CASE_LINES];
  int case_count = 0;

  task automatic load_cases();
    for (int n = 0; n < MAX_CASES * CASE_LINES; n++) begin
      cases[n] = 12'hFFF;
    end
    $readmemh("tests/cases/rs_cases.hex", cases);
    while (case_count < MAX_CASES && cases[case_count * CASE_LINES] != 12'hFFF) begin
      case_count++;
    end
  endtask

  // one codeword from a model case, with the model's verdict
  task automatic make_case(input int n);
    int id;
    int base;
    id = codeword_count;
    codeword_count++;
    base = n * CASE_LINES;
    label[id] = $sformatf("model case %0d", n);
    for (int j = 0; j < RS_LENGTH; j++) begin
      received[id][j] = cases[base + j][7:0];
      erased[id][j] = cases[base + j][8];
    end
    for (int j = 0; j < RS_INFO; j++) begin
      sent[id][j] = cases[base + RS_LENGTH + j][7:0];
    end
    expect_uncorr[id] = cases[base + 238][8];
    expect_corrected[id] = int'(cases[base + 239]);
    may_miscorrect[id] = 1'b0;
  endtask

  // queue one frame of four new codewords on a channel
  task automatic add_frame(input int k, input int first);
    frame_first[k][frame_tail[k] % MAX_FRAMES] = first;
    frame_tail[k]++;
  endtask

  // channel read port model: address input register, macro latch, read-data register
  logic [CHANNELS-1:0] address_enable;
  logic [CHANNELS-1:0][6:0] address_input;
  logic [CHANNELS-1:0] latch_enable;
  logic [CHANNELS-1:0][6:0] latch_address;
  logic [CHANNELS-1:0] late_enable;
  logic [CHANNELS-1:0][6:0] late_address;
  logic [CHANNELS-1:0] done_input;
  logic [CHANNELS-1:0] port_ready;

  function automatic logic [31:0] word_data(input int k, input int j);
    logic [31:0] word;
    int first;
    first = frame_first[k][frame_head[k] % MAX_FRAMES];
    for (int c = 0; c < 4; c++) begin
      word[8 * c +: 8] = received[first + c][j];
    end
    return word;
  endfunction

  function automatic logic [3:0] word_erase(input int k, input int j);
    logic [3:0] flags;
    int first;
    first = frame_first[k][frame_head[k] % MAX_FRAMES];
    for (int c = 0; c < 4; c++) begin
      flags[c] = erased[first + c][j];
    end
    return flags;
  endfunction

  for (genvar k = 0; k < CHANNELS; k++) begin : g_port
    logic read_enable;
    logic [6:0] read_address;

    assign read_enable = (late_channel == k) ? late_enable[k] : latch_enable[k];
    assign read_address = (late_channel == k) ? late_address[k] : latch_address[k];

    always @(posedge clk) begin
      address_enable[k] <= rs_rd_en[k];
      address_input[k] <= rs_addr;
      latch_enable[k] <= address_enable[k];
      latch_address[k] <= address_input[k];
      late_enable[k] <= latch_enable[k];
      late_address[k] <= latch_address[k];
      done_input[k] <= ch_done[k];
      if (channel_reset[k]) begin
        if (drop_frames[k]) begin
          frame_head[k] <= frame_tail[k];
        end
        port_data[k] <= 32'h0;
        port_erase[k] <= 4'hF;
        port_valid[k] <= 1'b0;
        port_ready[k] <= 1'b0;
      end else begin
        port_valid[k] <= read_enable;
        if (read_enable) begin
          if (frame_head[k] == frame_tail[k]) begin
            port_data[k] <= 32'h0;
            port_erase[k] <= 4'hF;
          end else begin
            port_data[k] <= word_data(k, int'(read_address));
            port_erase[k] <= word_erase(k, int'(read_address));
          end
        end
        if (done_input[k]) begin
          frame_head[k] <= frame_head[k] + 1;
        end
        port_ready[k] <= (frame_head[k] + (done_input[k] ? 1 : 0)) != frame_tail[k];
      end
    end
  end

  // extra delay of rs_ready after rs_done, to test the decoder's margin
  int ready_delay = 0;
  logic [CHANNELS-1:0][3:0] ready_pipe;

  always @(posedge clk) begin
    for (int k = 0; k < CHANNELS; k++) begin
      ready_pipe[k] <= {ready_pipe[k][2:0], port_ready[k]};
    end
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_ready
    assign ch_ready[k] = (ready_delay == 0) ? port_ready[k] : (ready_pipe[k][ready_delay - 1] && !channel_reset[k]);
  end

  // output model: 16-byte FIFO drained one byte per 4 cycles
  int fifo_count = 0;
  int drain_phase = 0;
  assign ob_ready = fifo_count < OUTPUT_DEPTH;

  // codeword tracking on the output
  int position_in_frame [CHANNELS];
  int current_id = -1;
  int current_tag = 0;
  int byte_index = 0;
  logic current_uncorr = 1'b0;
  longint start_cycle = 0;
  longint last_event_cycle = 0;
  logic start_seen = 1'b0;
  logic zero_reads = 1'b0;
  logic back_to_back = 1'b0;

  function automatic int expected_id(input int k);
    if (frame_head[k] == frame_tail[k]) begin
      return -1;
    end
    return frame_first[k][frame_head[k] % MAX_FRAMES] + position_in_frame[k];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      fifo_count <= 0;
      current_id <= -1;
      start_seen <= 1'b0;
      zero_reads <= 1'b0;
      back_to_back <= 1'b0;
      for (int k = 0; k < CHANNELS; k++) begin
        position_in_frame[k] <= 0;
      end
    end else begin
      // drain
      drain_phase <= (drain_phase + 1) % DRAIN_PERIOD;
      fifo_count <= fifo_count + ((ob_valid && ob_ready) ? 1 : 0) - ((drain_phase == 0 && fifo_count > 0) ? 1 : 0);

      // codeword start: first read of position 0 after an event
      if (|rs_rd_en && rs_addr == 7'd0) begin
        if (!zero_reads) begin
          start_cycle <= cycle;
          start_seen <= 1'b1;
          zero_reads <= 1'b1;
        end else begin
          zero_reads <= 1'b0;
        end
      end

      // accepted bytes
      if (ob_valid && ob_ready) begin
        int id;
        id = current_id;
        if (ob_first) begin
          if (current_id >= 0 && byte_index != RS_INFO) begin
            fail($sformatf("codeword %0d cut short at byte %0d", current_id, byte_index));
          end
          id = expected_id(int'(ob_tag));
          current_id <= id;
          current_tag <= int'(ob_tag);
          current_uncorr <= ob_uncorr;
          byte_index <= 1;
          if (id < 0) begin
            fail($sformatf("codeword from channel %0d with no frame pending", ob_tag));
          end
        end else begin
          byte_index <= byte_index + 1;
          if (current_id < 0) begin
            fail("byte without a first byte");
          end
          if (int'(ob_tag) != current_tag) begin
            fail("tag changed inside a codeword");
          end

          // The flag may rise inside a codeword only at a reset of its channel, and never falls
          if (ob_uncorr != current_uncorr && (current_uncorr || !skip_data[current_tag])) begin
            fail("flag changed inside a codeword");
          end
          current_uncorr <= ob_uncorr;
          if (byte_index >= RS_INFO) begin
            fail("more than 112 bytes in a codeword");
          end
        end
        if (id >= 0 && !skip_data[int'(ob_tag)]) begin
          int j;
          logic [7:0] expected;
          j = ob_first ? 0 : byte_index;
          if (ob_uncorr) begin
            expected = received[id][j];
          end else begin
            expected = sent[id][j];
          end
          if (ob_uncorr != expect_uncorr[id] && !may_miscorrect[id]) begin
            fail($sformatf("codeword %0d (%s) flag %0d, expected %0d", id, label[id], ob_uncorr, expect_uncorr[id]));
          end
          if (ob_uncorr == 1'b0 && expect_uncorr[id]) begin
            expected = ob_data;
          end
          if (ob_data != expected) begin
            fail($sformatf("codeword %0d (%s) byte %0d is %02x, expected %02x", id, label[id], j, ob_data, expected));
          end
          checked_bytes++;
        end

        // Check the unflagged bytes of a codeword cut by its channel's reset
        if (id >= 0 && skip_data[int'(ob_tag)] && !ob_uncorr) begin
          int j;
          j = ob_first ? 0 : byte_index;
          if (ob_data != sent[id][j]) begin
            fail($sformatf("codeword %0d byte %0d leaves unflagged as %02x across a channel reset, corrected byte %02x",
                           id, j, ob_data, sent[id][j]));
          end
        end
      end

      // codeword event
      if (ev_codeword) begin
        int id;
        int cycles;
        id = current_id;
        if (id < 0 || byte_index != RS_INFO) begin
          fail($sformatf("event without a whole codeword (%0d bytes)", byte_index));
        end else begin
          if (int'(ev_tag) != current_tag) begin
            fail($sformatf("event tag %0d, bytes went out on %0d", ev_tag, current_tag));
          end
          if (ev_uncorr != current_uncorr) begin
            fail("event flag differs from the byte flag");
          end
          if (skip_data[int'(ev_tag)]) begin
            $display("  codeword %0d left unchecked, its channel was reset while it was read", id);
          end else if (!ev_uncorr && expect_uncorr[id]) begin
            miscorrected++;
            $display("note: codeword %0d (%s) beyond the bound was decoded to another codeword", id, label[id]);
          end else if (!ev_uncorr && int'(ev_corrected) != expect_corrected[id]) begin
            fail($sformatf("codeword %0d (%s) corrected %0d, expected %0d", id, label[id], ev_corrected, expect_corrected[id]));
          end else if (ev_uncorr && ev_corrected != 4'd0) begin
            fail("uncorrectable codeword reports corrections");
          end
          checked_codewords++;
          served_order = {served_order, $sformatf("%0d", ev_tag)};
          position_in_frame[ev_tag] <= position_in_frame[ev_tag] + 1;
        end
        cycles = int'(cycle - start_cycle) + 2;
        if (cycles > worst_cycles) begin
          worst_cycles = cycles;
        end
        if (back_to_back && int'(cycle - last_event_cycle) > worst_interval) begin
          worst_interval = int'(cycle - last_event_cycle);
        end
        if (cycles > BUDGET) begin
          fail($sformatf("codeword %0d took %0d cycles", id, cycles));
        end
        last_event_cycle <= cycle;
        back_to_back <= 1'b1;
        zero_reads <= 1'b0;
        current_id <= -1;
        byte_index <= 0;
      end
      if (!busy) begin
        back_to_back <= 1'b0;
      end
      for (int k = 0; k < CHANNELS; k++) begin
        if (forget[k]) begin
          position_in_frame[k] <= 0;
        end
      end

      // frame done
      for (int k = 0; k < CHANNELS; k++) begin
        if (ch_done[k]) begin
          done_order = {done_order, $sformatf("%0d", k)};
          if (position_in_frame[k] != 3 || !ev_codeword) begin
            fail($sformatf("ch_done[%0d] after %0d codewords", k, position_in_frame[k] + (ev_codeword ? 1 : 0)));
          end
          position_in_frame[k] <= 0;
        end
      end
    end
  end

  // watchdog
  initial begin
    #(period_ns * 2000000);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // wait until the decoder has been idle for a while
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (busy || fifo_count != 0) ? 0 : quiet + 1;
    end
  endtask

  task automatic add_frames(input int k, input int count, input int pattern_start);
    for (int f = 0; f < count; f++) begin
      add_frame(k, codeword_count);
      for (int c = 0; c < 4; c++) begin
        make_pattern(pattern_start + 4 * f + c);
      end
    end
  endtask

  // damage patterns, cycled through by number
  task automatic make_pattern(input int n);
    case (n % 24)
      0: make_codeword(0, 0, "clean");
      1: make_codeword(7, 0, "7 errors");
      2: make_codeword(0, 14, "14 erasures");
      3: make_codeword(1, 12, "1 error 12 erasures");
      4: make_codeword(2, 10, "2 errors 10 erasures");
      5: make_codeword(3, 8, "3 errors 8 erasures");
      6: make_codeword(4, 6, "4 errors 6 erasures");
      7: make_codeword(5, 4, "5 errors 4 erasures");
      8: make_codeword(6, 2, "6 errors 2 erasures");
      9: make_codeword(0, 15, "15 erasures");
      10: make_codeword(8, 0, "8 errors");
      11: make_codeword(7, 1, "7 errors 1 erasure");
      12: make_codeword(4, 7, "4 errors 7 erasures");
      13: make_codeword(1, 13, "1 error 13 erasures");
      14: make_codeword(3, 0, "3 errors in parity", RS_INFO, RS_LENGTH - 1);
      15: make_codeword(2, 12, "edges, 2 errors 12 erasures", 0, RS_LENGTH - 1, 1'b1);
      16: make_codeword(0, 14, "edges, 14 erasures", 0, RS_LENGTH - 1, 1'b1);
      17: make_codeword(7, 0, "edges, 7 errors", 0, RS_LENGTH - 1, 1'b1);
      18: make_codeword(0, 40, "40 erasures");
      19: make_codeword(1, 0, "1 error");
      20: make_codeword(0, 1, "1 erasure");
      21: make_codeword(9, 0, "9 errors");
      22: make_codeword(5, 5, "5 errors 5 erasures");
      default: make_codeword(2, 11, "2 errors 11 erasures");
    endcase
  endtask

  task automatic expect_order(input string have, input string want, input string what);
    if (have != want) begin
      fail($sformatf("%s order %s, expected %s", what, have, want));
    end else begin
      $display("  %s order %s", what, have);
    end
  endtask

  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("ready_delay=%d", ready_delay)) begin
      $display("rs_ready follows rs_done %0d cycles later than the partition's", ready_delay);
    end
    if ($test$plusargs("late_read")) begin
      late_channel = 2;
    end
    build_generator();
    for (int k = 0; k < CHANNELS; k++) begin
      frame_head[k] = 0;
      frame_tail[k] = 0;
      channel_reset[k] = 1'b0;
      drop_frames[k] = 1'b0;
      forget[k] = 1'b0;
      skip_data[k] = 1'b0;
    end

    // assert reset with an edge, so that the asynchronous resets act
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // model vectors, spread over the three channels in whole rounds
    $display("phase 0: model vectors");
    load_cases();
    if (case_count == 0) begin
      fail("no cases in tests/cases/rs_cases.hex");
    end
    $display("  %0d cases read", case_count);
    for (int n = 0; n < ((case_count + 11) / 12) * 12; n += 4) begin
      add_frame((n / 4) % CHANNELS, codeword_count);
      for (int c = 0; c < 4; c++) begin
        if (n + c < case_count) begin
          make_case(n + c);
        end else begin
          make_codeword(0, 0, "clean");
        end
      end
    end
    wait_idle();
    $display("  %0d codewords checked", checked_codewords);
    done_order = "";
    served_order = "";

    // round robin over three channels with every pattern
    $display("phase 1: round robin, two frames per channel");
    add_frames(0, 2, 0);
    add_frames(1, 2, 8);
    add_frames(2, 2, 16);
    wait_idle();
    expect_order(served_order, "000011112222000011112222", "codeword");
    expect_order(done_order, "012012", "frame");
    $display("  %0d codewords, worst %0d cycles per codeword, %0d between events", checked_codewords, worst_cycles, worst_interval);

    // a channel without frames is skipped
    $display("phase 2: channel 1 idle");
    done_order = "";
    add_frames(0, 2, 24);
    add_frames(2, 2, 32);
    wait_idle();
    expect_order(done_order, "0202", "frame");

    // ready falls mid-frame: the frame is left after the codeword in progress
    $display("phase 3: channel 1 ready falls mid-frame");
    done_order = "";
    served_order = "";
    add_frames(1, 1, 40);
    add_frames(2, 1, 44);
    wait (position_in_frame[1] == 1 && ob_valid && ob_ready && ob_tag == 2'd1 && !ob_first);
    @(negedge clk);
    skip_data[1] = 1'b1;
    channel_reset[1] = 1'b1;
    drop_frames[1] = 1'b1;
    repeat (4) @(negedge clk);
    channel_reset[1] = 1'b0;
    drop_frames[1] = 1'b0;
    wait (position_in_frame[1] == 2);
    @(negedge clk);
    skip_data[1] = 1'b0;
    forget[1] = 1'b1;
    @(negedge clk);
    forget[1] = 1'b0;
    wait_idle();
    expect_order(done_order, "2", "frame");
    expect_order(served_order, "112222", "codeword");

    // decoder reset in codeword 2 of a frame: the frame is redone from codeword 0
    $display("phase 4: decoder reset mid-frame");
    done_order = "";
    served_order = "";
    add_frames(1, 1, 48);
    add_frames(2, 1, 52);
    wait (position_in_frame[1] == 2);
    repeat (250) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_idle();
    expect_order(done_order, "12", "frame");
    expect_order(served_order, "1111112222", "codeword");

    // every pattern again on another seed with back-to-back traffic
    $display("phase 5: sustained traffic");
    for (int f = 0; f < 4; f++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        add_frames(k, 1, 56 + 12 * f + 4 * k);
      end
    end
    wait_idle();

    $display("checked %0d codewords, %0d bytes, %0d beyond the bound decoded to another codeword", checked_codewords, checked_bytes, miscorrected);
    $display("worst codeword %0d cycles from its first read to its event, %0d cycles between events (budget %0d)", worst_cycles, worst_interval, BUDGET);
    $display("FIGURE rs_cycles_per_codeword %0d", worst_cycles);
    if (errors == 0 && checked_codewords > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
