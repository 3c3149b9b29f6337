// Channel back-end unit testbench

`timescale 1ns/1ps

module backend_tb;

  localparam int GARBAGE_BITS = 1000;
  localparam int FRAME_BITS = 4032;
  localparam int FRAME_BYTES = 504;
  localparam int FRAMES = 25;
  localparam int TAIL_BYTES = 50;
  localparam int TOTAL_BITS = GARBAGE_BITS + (FRAMES - 1) * FRAME_BITS + 8 * TAIL_BYTES;
  localparam logic [15:0] UNIQUE_WORD = 16'h1ACF;
  localparam int FLUSH_FRAME = 19;
  localparam int FLUSH_BYTES = 200;
  localparam int FLUSH_BIT = GARBAGE_BITS + FLUSH_FRAME * FRAME_BITS + 8 * FLUSH_BYTES + 3;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam int UW_CLEAN = 0;
  localparam int UW_ERASED = 1;
  localparam int UW_CORRUPT = 2;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.854 clk = ~clk;

  // Bit stream into frame sync
  logic flush = 1'b0;
  logic bit_valid = 1'b0;
  logic bit_value = 1'b0;
  logic bit_erased = 1'b0;
  int bit_position = -1;

  // Decoder side of the read port
  logic rs_rd_en = 1'b0;
  logic [6:0] rs_addr = '0;
  logic rs_done = 1'b0;

  logic lock;
  logic lock_lost;
  logic byte_valid;
  logic [7:0] byte_data;
  logic byte_erased;
  logic [8:0] byte_index;
  logic frame_abort;
  logic cw_write;
  logic [7:0] cw_write_address;
  logic [31:0] cw_write_data;
  logic [31:0] cw_write_mask;
  logic cw_read;
  logic [7:0] cw_read_address;
  logic [31:0] cw_read_data;
  logic rs_ready;
  logic [31:0] rs_rd_data;
  logic [3:0] rs_rd_erase;
  logic rs_rd_valid;
  logic overrun;
  logic busy;
  logic pending;

  fec_frame_sync u_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .bit_erased  (bit_erased),
    .lock        (lock),
    .lock_lost   (lock_lost),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .byte_erased (byte_erased),
    .byte_index  (byte_index),
    .frame_abort (frame_abort)
  );

  fec_deinterleave u_deinterleave (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .byte_valid       (byte_valid),
    .byte_data        (byte_data),
    .byte_erased      (byte_erased),
    .byte_index       (byte_index),
    .frame_abort      (frame_abort),
    .cw_write         (cw_write),
    .cw_write_address (cw_write_address),
    .cw_write_data    (cw_write_data),
    .cw_write_mask    (cw_write_mask),
    .cw_read          (cw_read),
    .cw_read_address  (cw_read_address),
    .cw_read_data     (cw_read_data),
    .rs_rd_en         (rs_rd_en),
    .rs_addr          (rs_addr),
    .rs_done          (rs_done),
    .rs_ready         (rs_ready),
    .rs_rd_data       (rs_rd_data),
    .rs_rd_erase      (rs_rd_erase),
    .rs_rd_valid      (rs_rd_valid),
    .overrun          (overrun),
    .busy             (busy),
    .pending          (pending)
  );

  fec_sram_cw u_buffer (
    .clk           (clk),
    .test_mode     (1'b0),
    .write_enable  (cw_write),
    .write_address (cw_write_address),
    .write_data    (cw_write_data),
    .write_mask    (cw_write_mask),
    .read_enable   (cw_read),
    .read_address  (cw_read_address),
    .read_data     (cw_read_data)
  );

  // Stimulus and expectations
  bit stream_value [TOTAL_BITS];
  bit stream_erased [TOTAL_BITS];
  int frame_kind [FRAMES];
  logic [7:0] frame_byte [FRAMES][FRAME_BYTES];
  bit frame_byte_erased [FRAMES][FRAME_BYTES];
  bit frame_span_erased [FRAMES][FRAME_BYTES];

  int expected_frame [16000];
  int expected_index [16000];
  int expected_bytes = 0;
  int byte_pointer = 0;

  int expected_lock_bit [8];
  bit expected_lock_level [8];
  int expected_lock_events = 0;
  int lock_events = 0;
  int expected_lost_bit [4];
  int lost_events = 0;
  int abort_events = 0;
  int abort_bit = -1;

  int errors = 0;
  int cycle = 0;
  int last_bit_seen = -1;
  logic lock_previous = 1'b0;

  function automatic int frame_start(input int frame);
    return GARBAGE_BITS + frame * FRAME_BITS;
  endfunction

  function automatic bit in_unique_region(input int position);
    for (int frame = 0; frame < FRAMES; frame++) begin
      if (position >= frame_start(frame) && position < frame_start(frame) + 16) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit is_planned_hit(input int position);
    for (int frame = 0; frame < FRAMES; frame++) begin
      if (frame_kind[frame] == UW_CLEAN && position == frame_start(frame) + 15) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic erase_bits(input int frame, input int first_bit, input int last_bit);
    for (int position = first_bit; position <= last_bit; position++) begin
      stream_erased[frame_start(frame) + position] = 1'b1;
    end
  endtask

  task automatic expect_frame(input int frame, input int bytes);
    for (int index = 0; index < bytes; index++) begin
      expected_frame[expected_bytes] = frame;
      expected_index[expected_bytes] = index;
      expected_bytes++;
    end
  endtask

  task automatic expect_lock(input int frame_or_bit, input bit level, input bit is_bit);
    expected_lock_bit[expected_lock_events] = is_bit ? frame_or_bit : frame_start(frame_or_bit) + 15;
    expected_lock_level[expected_lock_events] = level;
    expected_lock_events++;
  endtask

  // Build the stream: garbage, then frames with planned unique words and erasures
  task automatic build_stream();
    logic [15:0] lfsr;
    logic [15:0] window;
    bit window_clean;
    bit changed;
    int runs;
    int run_first [8];
    int run_last [8];
    lfsr = 16'hACE1;
    for (int position = 0; position < TOTAL_BITS; position++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      stream_value[position] = lfsr[0] ^ lfsr[7];
      stream_erased[position] = 1'b0;
    end

    // Plan the unique word of every frame
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_kind[frame] = UW_CLEAN;
    end
    frame_kind[5] = UW_ERASED;
    frame_kind[6] = UW_CORRUPT;
    frame_kind[7] = UW_CORRUPT;
    frame_kind[9] = UW_CORRUPT;
    frame_kind[10] = UW_CORRUPT;
    frame_kind[11] = UW_CORRUPT;
    frame_kind[12] = UW_ERASED;
    frame_kind[13] = UW_ERASED;
    frame_kind[15] = UW_CORRUPT;
    frame_kind[24] = UW_CORRUPT;

    for (int frame = 0; frame < FRAMES; frame++) begin
      logic [15:0] word;
      word = UNIQUE_WORD;
      if (frame_kind[frame] == UW_CORRUPT) begin
        word = UNIQUE_WORD ^ 16'h0100;
      end
      for (int position = 0; position < 16; position++) begin
        stream_value[frame_start(frame) + position] = word[15 - position];
      end
      if (frame_kind[frame] == UW_ERASED) begin
        stream_erased[frame_start(frame) + 3] = 1'b1;
      end
    end

    // Place erasures: more than four runs in frame 3, runs at the ends in frames 4 and 23
    erase_bits(3, 8 * 2 + 5, 8 * 2 + 5);
    erase_bits(3, 8 * 10, 8 * 13 - 1);
    erase_bits(3, 8 * 14, 8 * 14);
    erase_bits(3, 8 * 20 + 7, 8 * 21);
    erase_bits(3, 8 * 100 + 2, 8 * 101 + 4);
    erase_bits(3, 8 * 200 + 6, 8 * 200 + 6);
    erase_bits(3, 8 * 300, 8 * 302 - 1);
    erase_bits(3, 8 * 503 + 7, 8 * 503 + 7);
    erase_bits(4, 8 * 5 + 1, 8 * 8 + 6);
    erase_bits(4, 8 * 502, 8 * 504 - 1);
    erase_bits(23, 8 * 3 + 4, 8 * 4 + 2);

    // Break every unique word that the plan does not contain
    do begin
      changed = 1'b0;
      for (int position = 15; position < TOTAL_BITS; position++) begin
        window_clean = 1'b1;
        for (int offset = 0; offset < 16; offset++) begin
          window[15 - offset] = stream_value[position - 15 + offset];
          if (stream_erased[position - 15 + offset]) begin
            window_clean = 1'b0;
          end
        end
        if (window == UNIQUE_WORD && window_clean && !is_planned_hit(position)) begin
          for (int offset = 0; offset < 16; offset++) begin
            if (!in_unique_region(position - offset)) begin
              stream_value[position - offset] = !stream_value[position - offset];
              changed = 1'b1;
              break;
            end
          end
        end
      end
    end while (changed);

    // Derive the bytes and the expected spans of every frame
    for (int frame = 0; frame < FRAMES; frame++) begin
      runs = 0;
      for (int index = 0; index < FRAME_BYTES; index++) begin
        frame_byte_erased[frame][index] = 1'b0;
        frame_byte[frame][index] = 8'd0;
        if (frame_start(frame) + 8 * index >= TOTAL_BITS) begin
          continue;
        end
        for (int position = 0; position < 8; position++) begin
          frame_byte[frame][index][7 - position] = stream_value[frame_start(frame) + 8 * index + position];
          if (stream_erased[frame_start(frame) + 8 * index + position]) begin
            frame_byte_erased[frame][index] = 1'b1;
          end
        end
        if (frame_byte_erased[frame][index]) begin
          if (index > 0 && frame_byte_erased[frame][index - 1]) begin
            run_last[runs - 1] = index;
          end else if (runs < 4) begin
            run_first[runs] = index;
            run_last[runs] = index;
            runs++;
          end else begin
            run_last[3] = index;
          end
        end
      end
      for (int index = 0; index < FRAME_BYTES; index++) begin
        frame_span_erased[frame][index] = 1'b0;
        for (int run = 0; run < runs; run++) begin
          if (index >= run_first[run] && index <= run_last[run]) begin
            frame_span_erased[frame][index] = 1'b1;
          end
        end
      end
    end

    // List the bytes that frame sync must hand on
    for (int frame = 2; frame <= 11; frame++) begin
      expect_frame(frame, FRAME_BYTES);
    end
    expect_frame(12, 1);
    expect_frame(18, FRAME_BYTES);
    expect_frame(19, FLUSH_BYTES);
    expect_frame(22, FRAME_BYTES);
    expect_frame(23, FRAME_BYTES);
    expect_frame(24, TAIL_BYTES);

    // List the lock changes
    expect_lock(2, 1'b1, 1'b0);
    expect_lock(12, 1'b0, 1'b0);
    expect_lock(18, 1'b1, 1'b0);
    expect_lock(FLUSH_BIT, 1'b0, 1'b1);
    expect_lock(22, 1'b1, 1'b0);
    expected_lost_bit[0] = frame_start(12) + 15;
    expected_lost_bit[1] = FLUSH_BIT;
  endtask

  // Count cycles and stop a hung run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("backend_tb: watchdog expired at cycle %0d", cycle);
      $fatal(1, "backend_tb: FAIL");
    end
    if (bit_valid) begin
      last_bit_seen <= bit_position;
    end
  end

  // Check lock, lock loss and frame abort against the stream position
  always @(posedge clk) begin
    if (rst_n) begin
      lock_previous <= lock;
      if (lock != lock_previous) begin
        $display("backend_tb: lock %0d after bit %0d", lock, last_bit_seen);
        if (lock_events >= expected_lock_events
            || expected_lock_bit[lock_events] != last_bit_seen
            || expected_lock_level[lock_events] != lock) begin
          $display("ERROR: lock change %0d after bit %0d is not planned", lock_events, last_bit_seen);
          errors++;
        end
        lock_events++;
      end
      if (lock_lost) begin
        if (lost_events >= 2 || expected_lost_bit[lost_events] != last_bit_seen || lock) begin
          $display("ERROR: lock_lost after bit %0d is not planned", last_bit_seen);
          errors++;
        end
        lost_events++;
      end
      if (frame_abort) begin
        abort_events++;
        abort_bit = last_bit_seen;
      end
      if (!lock && !lock_previous && busy) begin
        $display("ERROR: busy while out of lock after bit %0d", last_bit_seen);
        errors++;
      end
    end
  end

  // Check the bytes out of frame sync and model the buffer halves from them
  int served_frame [32];
  int queue_head = 0;
  int queue_tail = 0;
  int model_pending = 0;
  bit model_writing = 1'b0;
  int model_frame = -1;
  bit overrun_expected = 1'b0;
  int overrun_events = 0;
  int done_cycle = -100;

  always @(posedge clk) begin
    if (rst_n) begin
      if (overrun != overrun_expected) begin
        $display("ERROR: overrun %0d, expected %0d, after bit %0d", overrun, overrun_expected, last_bit_seen);
        errors++;
      end
      if (overrun) begin
        overrun_events++;
        $display("backend_tb: overrun after bit %0d", last_bit_seen);
      end
      overrun_expected <= 1'b0;
      if (flush || frame_abort) begin
        model_writing = 1'b0;
      end
      if (byte_valid) begin
        if (byte_pointer >= expected_bytes) begin
          $display("ERROR: unexpected byte index %0d after bit %0d", byte_index, last_bit_seen);
          errors++;
        end else begin
          automatic int frame = expected_frame[byte_pointer];
          automatic int index = expected_index[byte_pointer];
          if (byte_index != 9'(index)
              || byte_data != frame_byte[frame][index]
              || byte_erased != frame_byte_erased[frame][index]) begin
            $display("ERROR: frame %0d byte %0d: got index %0d data %02h erased %0d, expected data %02h erased %0d",
                     frame, index, byte_index, byte_data, byte_erased,
                     frame_byte[frame][index], frame_byte_erased[frame][index]);
            errors++;
          end
          byte_pointer++;
          if (!flush && index == 0) begin
            if (cycle - done_cycle < 3) begin
              $display("ERROR: frame start within three cycles of rs_done, the plan is ambiguous");
              errors++;
            end
            if (model_pending == 2) begin
              overrun_expected <= 1'b1;
              model_writing = 1'b0;
            end else begin
              model_writing = 1'b1;
              model_frame = frame;
            end
          end
          if (!flush && index == FRAME_BYTES - 1 && model_writing) begin
            served_frame[queue_tail] = model_frame;
            queue_tail++;
            model_pending++;
            model_writing = 1'b0;
            $display("backend_tb: frame %0d complete, %0d pending", model_frame, model_pending);
          end
        end
      end
    end
  end

  // Play the RS decoder on the read port
  localparam int DECODER_IDLE = 0;
  localparam int DECODER_READ = 1;
  localparam int DECODER_DRAIN = 2;
  localparam int DECODER_FREE = 3;

  int decoder_state = DECODER_IDLE;
  int decoder_frame = -1;
  int decoder_word = 0;
  int decoder_wait = 0;
  int served_frames = 0;
  bit done_early = 1'b0;
  bit decoder_hold = 1'b0;
  int probe_reads = 0;
  logic [15:0] gap_lfsr = 16'h1D2B;
  bit issue_valid [8];
  int issue_word [8];
  int issue_frame [8];
  int model_pending_at_done = 0;

  // Hold the decoder to fill both halves, and again across the flush
  always_comb begin
    decoder_hold = (last_bit_seen >= frame_start(8) + 2000 && last_bit_seen < frame_start(10) + 800)
                || (last_bit_seen >= frame_start(18) + 2000 && last_bit_seen < frame_start(19) + 3000)
                || (last_bit_seen >= frame_start(23) + 1000);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        issue_valid[slot] = 1'b0;
      end
    end else begin
      automatic int arrived = (cycle + 4) % 8;
      automatic int slot = cycle % 8;

      // Check the read-data register three edges after the decoder's address
      if (rs_rd_valid != issue_valid[arrived]) begin
        $display("ERROR: rs_rd_valid %0d, expected %0d at cycle %0d", rs_rd_valid, issue_valid[arrived], cycle);
        errors++;
      end else if (!issue_valid[arrived] || issue_frame[arrived] < 0) begin
        if (rs_rd_data != 32'd0 || rs_rd_erase != 4'b1111) begin
          $display("ERROR: idle read port shows data %08h erase %b at cycle %0d", rs_rd_data, rs_rd_erase, cycle);
          errors++;
        end
      end else if (issue_word[arrived] >= FRAME_BYTES / 4) begin
        if (rs_rd_erase != 4'b1111) begin
          $display("ERROR: spare word %0d not erased", issue_word[arrived]);
          errors++;
        end
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          automatic int index = 4 * issue_word[arrived] + lane;
          automatic int frame = issue_frame[arrived];
          if (rs_rd_data[8 * lane +: 8] != frame_byte[frame][index]
              || rs_rd_erase[lane] != frame_span_erased[frame][index]) begin
            $display("ERROR: frame %0d word %0d lane %0d: data %02h erase %0d, expected %02h erase %0d",
                     frame, issue_word[arrived], lane, rs_rd_data[8 * lane +: 8], rs_rd_erase[lane],
                     frame_byte[frame][index], frame_span_erased[frame][index]);
            errors++;
          end
        end
      end

      // Issue reads and the done pulse
      gap_lfsr <= {gap_lfsr[14:0], gap_lfsr[15] ^ gap_lfsr[13] ^ gap_lfsr[12] ^ gap_lfsr[10]};
      issue_valid[slot] = 1'b0;
      rs_rd_en <= 1'b0;
      rs_done <= 1'b0;
      case (decoder_state)
        DECODER_IDLE: begin
          if (cycle >= 20 && probe_reads < 4) begin
            rs_rd_en <= 1'b1;
            rs_addr <= 7'(probe_reads * 9);
            issue_valid[slot] = 1'b1;
            issue_word[slot] = probe_reads * 9;
            issue_frame[slot] = -1;
            probe_reads++;
            if (rs_ready) begin
              $display("ERROR: rs_ready before any frame");
              errors++;
            end
          end else if (rs_ready && !decoder_hold) begin
            if (queue_head == queue_tail) begin
              $display("ERROR: rs_ready with no complete frame in the model");
              errors++;
            end else begin
              decoder_frame = served_frame[queue_head];
              queue_head++;
              decoder_word = 0;
              decoder_state = DECODER_READ;
              $display("backend_tb: decoder reads frame %0d at bit %0d", decoder_frame, last_bit_seen);
            end
          end
        end
        DECODER_READ: begin
          if (gap_lfsr[2:0] != 3'd0 || decoder_word == 0) begin
            rs_rd_en <= 1'b1;
            rs_addr <= 7'(decoder_word);
            issue_valid[slot] = 1'b1;
            issue_word[slot] = decoder_word;
            issue_frame[slot] = decoder_frame;
            decoder_word++;
            if (decoder_word == 128) begin
              if (done_early) begin
                rs_done <= 1'b1;
                decoder_state = DECODER_FREE;
                decoder_wait = 0;
              end else begin
                decoder_state = DECODER_DRAIN;
                decoder_wait = 0;
              end
            end
          end
        end
        DECODER_DRAIN: begin
          decoder_wait++;
          if (decoder_wait == 5) begin
            rs_done <= 1'b1;
            decoder_state = DECODER_FREE;
            decoder_wait = 0;
          end
        end
        default: begin
          decoder_wait++;
          if (decoder_wait == 1) begin
            model_pending--;
            model_pending_at_done = model_pending;
            done_cycle = cycle;
            served_frames++;
            done_early = !done_early;
          end else if (decoder_wait == 3) begin
            if (model_pending == model_pending_at_done && rs_ready != (model_pending > 0)) begin
              $display("ERROR: rs_ready %0d two edges after rs_done with %0d frames pending", rs_ready, model_pending);
              errors++;
            end
            decoder_state = DECODER_IDLE;
          end
        end
      endcase
    end
  end

  // Drive the bit stream with occasional gaps, and the flush
  logic [15:0] bit_lfsr = 16'h4F1B;

  initial begin
    $display("backend_tb: building the stream, %0d bits", TOTAL_BITS);
    build_stream();

    // Check the reset values
    #20;
    if (rs_ready !== 1'b0 || rs_rd_data !== 32'd0 || rs_rd_erase !== 4'b1111 || lock !== 1'b0) begin
      $display("ERROR: reset values rs_ready %b rs_rd_data %h rs_rd_erase %b lock %b",
               rs_ready, rs_rd_data, rs_rd_erase, lock);
      errors++;
    end
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (40) @(posedge clk);

    $display("backend_tb: sending the stream");
    for (int position = 0; position < TOTAL_BITS; position++) begin
      bit_lfsr = {bit_lfsr[14:0], bit_lfsr[15] ^ bit_lfsr[13] ^ bit_lfsr[12] ^ bit_lfsr[10]};
      if (bit_lfsr[3:0] == 4'd0) begin
        bit_valid <= 1'b0;
        repeat (1 + int'(bit_lfsr[5:4])) @(posedge clk);
      end
      bit_valid <= 1'b1;
      bit_value <= stream_value[position];
      bit_erased <= stream_erased[position];
      bit_position <= position;
      @(posedge clk);
      if (position == FLUSH_BIT) begin
        $display("backend_tb: flush after bit %0d", position);
        bit_valid <= 1'b0;
        repeat (3) @(posedge clk);
        flush <= 1'b1;
        repeat (2) @(posedge clk);
        flush <= 1'b0;
      end
    end
    bit_valid <= 1'b0;
    repeat (400) @(posedge clk);

    // Reset with a frame pending
    if (!rs_ready || !pending) begin
      $display("ERROR: frame 23 should be pending before the reset");
      errors++;
    end
    @(negedge clk);
    rst_n <= 1'b0;
    #1;
    if (rs_ready !== 1'b0 || rs_rd_data !== 32'd0 || rs_rd_erase !== 4'b1111 || pending !== 1'b0) begin
      $display("ERROR: reset in traffic leaves rs_ready %b rs_rd_data %h rs_rd_erase %b", rs_ready, rs_rd_data, rs_rd_erase);
      errors++;
    end
    repeat (4) @(posedge clk);

    // Compare the totals
    if (byte_pointer != expected_bytes) begin
      $display("ERROR: %0d bytes handed on, expected %0d", byte_pointer, expected_bytes);
      errors++;
    end
    if (lock_events != expected_lock_events || lost_events != 2) begin
      $display("ERROR: %0d lock changes and %0d lock losses", lock_events, lost_events);
      errors++;
    end
    if (abort_events != 1 || abort_bit != frame_start(12) + 15) begin
      $display("ERROR: %0d frame aborts, last after bit %0d", abort_events, abort_bit);
      errors++;
    end
    if (overrun_events != 1) begin
      $display("ERROR: %0d overruns, expected 1", overrun_events);
      errors++;
    end
    if (served_frames != 11) begin
      $display("ERROR: %0d frames served, expected 11", served_frames);
      errors++;
    end
    $display("backend_tb: %0d bytes, %0d frames served, %0d errors", byte_pointer, served_frames, errors);
    if (errors == 0) begin
      $display("backend_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "backend_tb: FAIL");
    end
  end

endmodule
