// Ring and control unit testbench
`timescale 1ns/1ps

module ring_control_tb;

  localparam int NUM_CHANNELS = 3;
  localparam int BITS = 352;
  localparam realtime CORE_HALF = 4.854ns;
  localparam realtime RING_HALF = 50ns;
  localparam int ALARM_SENDER = NUM_CHANNELS;
  localparam int LOCK_SENDER = 1;

  typedef struct packed {
    logic [3:0]       enable;
    logic [3:0]       channel_reset;
    logic             input_reset;
    logic             decoder_reset;
    logic [3:0][11:0] delay;
    logic [3:0]       rate;
    logic [3:0][2:0]  thr_log2;
    logic [3:0][11:0] timeout;
  } config_t;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic core_run = 1'b1;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic ring_din = 1'b0;
  logic ring_load = 1'b0;
  logic ring_dout;

  logic                          update_event;
  logic [NUM_CHANNELS-1:0]       hold_enable;
  logic [NUM_CHANNELS-1:0]       hold_channel_reset;
  logic                          hold_input_reset;
  logic                          hold_decoder_reset;
  logic [NUM_CHANNELS-1:0][11:0] hold_delay;
  logic [NUM_CHANNELS-1:0]       hold_rate;
  logic [NUM_CHANNELS-1:0][2:0]  hold_thr_log2;
  logic [NUM_CHANNELS-1:0][11:0] hold_timeout;
  logic [NUM_CHANNELS-1:0]       cfg_enable;
  logic [NUM_CHANNELS-1:0]       cfg_rate;
  logic [NUM_CHANNELS-1:0][11:0] cfg_delay;
  logic [NUM_CHANNELS-1:0][2:0]  cfg_thr_log2;
  logic [NUM_CHANNELS-1:0][11:0] cfg_timeout;
  logic [NUM_CHANNELS-1:0]       channel_soft_reset;
  logic                          input_soft_reset;
  logic                          decoder_soft_reset;
  logic [NUM_CHANNELS-1:0]       stat_lock = '0;
  logic [NUM_CHANNELS-1:0]       stat_alarm = '0;
  logic [NUM_CHANNELS-1:0]       stat_slip = '0;
  logic [NUM_CHANNELS-1:0]       stat_overflow = '0;
  logic [NUM_CHANNELS-1:0]       stat_overrun = '0;
  logic                          ev_codeword = 1'b0;
  logic [1:0]                    ev_tag = 2'd0;
  logic                          ev_uncorr = 1'b0;
  logic [3:0]                    ev_corrected = 4'd0;
  logic [7:0]                    snapshot_sequence;
  logic [NUM_CHANNELS-1:0]       snapshot_lock;
  logic [NUM_CHANNELS-1:0]       snapshot_slip;
  logic [NUM_CHANNELS-1:0]       snapshot_overflow;
  logic [NUM_CHANNELS-1:0]       snapshot_overrun;
  logic [NUM_CHANNELS-1:0][7:0]  snapshot_overflow_count;
  logic [NUM_CHANNELS-1:0][15:0] snapshot_corrected;
  logic [NUM_CHANNELS-1:0][15:0] snapshot_uncorrectable;
  logic                          ack_event;
  logic [NUM_CHANNELS-1:0]       lock_event;
  logic [NUM_CHANNELS-1:0]       alarm_event;

  int errors = 0;
  int update_count = 0;
  int ack_count = 0;
  int lock_event_count [NUM_CHANNELS];
  int alarm_event_count [NUM_CHANNELS];
  int channel_reset_count = 0;
  int decoder_reset_count = 0;
  int input_reset_count = 0;
  longint core_cycle = 0;

  // Clocks; the core clock can be stopped to hold back the acknowledge
  always begin
    #(CORE_HALF);
    clk = core_run ? ~clk : 1'b0;
  end

  always #(RING_HALF) clk_ring = ~clk_ring;

  fec_ring #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) dut_ring (
    .clk_ring                (clk_ring),
    .ring_rst_n              (ring_rst_n),
    .ring_din                (ring_din),
    .ring_load               (ring_load),
    .ring_dout               (ring_dout),
    .test_enable             (1'b0),
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .update_event            (update_event),
    .hold_enable             (hold_enable),
    .hold_channel_reset      (hold_channel_reset),
    .hold_input_reset        (hold_input_reset),
    .hold_decoder_reset      (hold_decoder_reset),
    .hold_delay              (hold_delay),
    .hold_rate               (hold_rate),
    .hold_thr_log2           (hold_thr_log2),
    .hold_timeout            (hold_timeout),
    .ack_event               (ack_event),
    .lock_event              (lock_event),
    .alarm_event             (alarm_event),
    .snapshot_sequence       (snapshot_sequence),
    .snapshot_lock           (snapshot_lock),
    .snapshot_slip           (snapshot_slip),
    .snapshot_overflow       (snapshot_overflow),
    .snapshot_overrun        (snapshot_overrun),
    .snapshot_overflow_count (snapshot_overflow_count),
    .snapshot_corrected      (snapshot_corrected),
    .snapshot_uncorrectable  (snapshot_uncorrectable)
  );

  fec_control #(
    .NUM_CHANNELS    (NUM_CHANNELS),
    .CORRECTED_WIDTH (4)
  ) dut_control (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .test_enable             (1'b0),
    .clk_ring                (clk_ring),
    .ring_rst_n              (ring_rst_n),
    .update_event            (update_event),
    .hold_enable             (hold_enable),
    .hold_channel_reset      (hold_channel_reset),
    .hold_input_reset        (hold_input_reset),
    .hold_decoder_reset      (hold_decoder_reset),
    .hold_delay              (hold_delay),
    .hold_rate               (hold_rate),
    .hold_thr_log2           (hold_thr_log2),
    .hold_timeout            (hold_timeout),
    .cfg_enable              (cfg_enable),
    .cfg_rate                (cfg_rate),
    .cfg_delay               (cfg_delay),
    .cfg_thr_log2            (cfg_thr_log2),
    .cfg_timeout             (cfg_timeout),
    .channel_soft_reset      (channel_soft_reset),
    .input_soft_reset        (input_soft_reset),
    .decoder_soft_reset      (decoder_soft_reset),
    .stat_lock               (stat_lock),
    .stat_alarm              (stat_alarm),
    .stat_slip               (stat_slip),
    .stat_overflow           (stat_overflow),
    .stat_overrun            (stat_overrun),
    .ev_codeword             (ev_codeword),
    .ev_tag                  (ev_tag),
    .ev_uncorr               (ev_uncorr),
    .ev_corrected            (ev_corrected),
    .snapshot_sequence       (snapshot_sequence),
    .snapshot_lock           (snapshot_lock),
    .snapshot_slip           (snapshot_slip),
    .snapshot_overflow       (snapshot_overflow),
    .snapshot_overrun        (snapshot_overrun),
    .snapshot_overflow_count (snapshot_overflow_count),
    .snapshot_corrected      (snapshot_corrected),
    .snapshot_uncorrectable  (snapshot_uncorrectable),
    .ack_event               (ack_event),
    .lock_event              (lock_event),
    .alarm_event             (alarm_event)
  );

  // Count events on both sides
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (update_event) update_count <= update_count + 1;
    if (|channel_soft_reset) channel_reset_count <= channel_reset_count + 1;
    if (decoder_soft_reset) decoder_reset_count <= decoder_reset_count + 1;
    if (input_soft_reset) input_reset_count <= input_reset_count + 1;
  end

  always @(posedge clk_ring) begin
    if (ack_event) ack_count <= ack_count + 1;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (lock_event[channel]) lock_event_count[channel] <= lock_event_count[channel] + 1;
      if (alarm_event[channel]) alarm_event_count[channel] <= alarm_event_count[channel] + 1;
    end
  end

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // Configuration words as the host writes them
  function automatic logic [BITS-1:0] config_bits(input config_t value);
    logic [BITS-1:0] bits = '0;
    bits[3:0] = value.enable;
    bits[7:4] = value.channel_reset;
    bits[8] = value.input_reset;
    bits[9] = value.decoder_reset;
    for (int channel = 0; channel < 4; channel++) begin
      bits[(1+channel)*16+:12] = value.delay[channel];
      bits[(1+channel)*16+12] = value.rate[channel];
      bits[(5+channel)*16+:3] = value.thr_log2[channel];
      bits[(5+channel)*16+4+:12] = value.timeout[channel];
    end
    return bits;
  endfunction

  // Configuration words as they read back, slot 3 absent
  function automatic logic [BITS-1:0] readback_bits(input config_t value);
    config_t masked = value;
    masked.enable[3] = 1'b0;
    masked.channel_reset[3] = 1'b0;
    masked.delay[3] = '0;
    masked.rate[3] = 1'b0;
    masked.thr_log2[3] = '0;
    masked.timeout[3] = '0;
    return config_bits(masked);
  endfunction

  function automatic logic [15:0] word(input logic [BITS-1:0] bits, input int index);
    return bits[index*16+:16];
  endfunction

  // Host side: drive on the falling edge, the ring samples on the rising edge
  task automatic shift_chain(input logic [BITS-1:0] send, output logic [BITS-1:0] received);
    for (int index = 0; index < BITS; index++) begin
      @(negedge clk_ring);
      received[index] = ring_dout;
      ring_din = send[index];
      ring_load = 1'b0;
    end
  endtask

  task automatic load_pulse(input int clocks);
    for (int index = 0; index < clocks; index++) begin
      @(negedge clk_ring);
      ring_load = 1'b1;
    end
    @(negedge clk_ring);
    ring_load = 1'b0;
    @(posedge clk_ring);
  endtask

  task automatic transact(input logic [BITS-1:0] send, output logic [BITS-1:0] received);
    shift_chain(send, received);
    load_pulse(1);
  endtask

  task automatic wait_ring(input int clocks);
    repeat (clocks) @(posedge clk_ring);
  endtask

  task automatic check_shadow(input config_t value, input string label);
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (cfg_enable[channel] !== value.enable[channel] || cfg_delay[channel] !== value.delay[channel]
          || cfg_rate[channel] !== value.rate[channel] || cfg_thr_log2[channel] !== value.thr_log2[channel]
          || cfg_timeout[channel] !== value.timeout[channel]) begin
        fail($sformatf("%s: shadow configuration of channel %0d", label, channel));
      end
    end
  endtask

  task automatic check_holding(input config_t value, input string label);
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (hold_enable[channel] !== value.enable[channel] || hold_delay[channel] !== value.delay[channel]
          || hold_rate[channel] !== value.rate[channel] || hold_thr_log2[channel] !== value.thr_log2[channel]
          || hold_timeout[channel] !== value.timeout[channel]) begin
        fail($sformatf("%s: holding register of channel %0d", label, channel));
      end
    end
  endtask

  task automatic check_config(input logic [BITS-1:0] received, input config_t value, input string label);
    logic [BITS-1:0] expected = readback_bits(value);
    for (int index = 0; index < 9; index++) begin
      if (word(received, index) !== word(expected, index)) begin
        fail($sformatf("%s: word %0d read %h, expected %h", label, index, word(received, index),
                       word(expected, index)));
      end
    end
  endtask

  task automatic check_word(input logic [BITS-1:0] received, input int index, input logic [15:0] expected,
                            input string label);
    if (word(received, index) !== expected) begin
      fail($sformatf("%s: word %0d read %h, expected %h", label, index, word(received, index), expected));
    end
  endtask

  // Core-side stimulus
  task automatic core_pulse(input int kind, input int channel);
    @(negedge clk);
    case (kind)
      0: stat_slip[channel] = 1'b1;
      1: stat_overflow[channel] = 1'b1;
      2: stat_overrun[channel] = 1'b1;
      default: stat_alarm[channel] = 1'b1;
    endcase
    @(negedge clk);
    stat_slip = '0;
    stat_overflow = '0;
    stat_overrun = '0;
    stat_alarm = '0;
  endtask

  task automatic codeword_event(input int channel, input logic uncorrectable, input int corrected);
    @(negedge clk);
    ev_codeword = 1'b1;
    ev_tag = 2'(channel);
    ev_uncorr = uncorrectable;
    ev_corrected = 4'(corrected);
    @(negedge clk);
    ev_codeword = 1'b0;
    ev_corrected = 4'd0;
  endtask

  config_t defaults;
  config_t first;
  config_t second;
  config_t third;
  config_t fourth;
  config_t refused;
  config_t seventh;
  logic [BITS-1:0] received;
  int updates_before;
  int acks_before;
  int lock_before;
  int alarm_before;
  longint fire_cycle [$];

  // Record when each alarm and lock sender fires, in core cycles
  always @(posedge clk) begin
    if (dut_control.sender_fire[ALARM_SENDER] || dut_control.sender_fire[LOCK_SENDER]) begin
      fire_cycle.push_back(core_cycle);
    end
  end

  initial begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      lock_event_count[channel] = 0;
      alarm_event_count[channel] = 0;
    end

    defaults = '0;
    for (int channel = 0; channel < 4; channel++) begin
      defaults.delay[channel] = 12'd2048;
      defaults.rate[channel] = 1'b1;
      defaults.thr_log2[channel] = 3'd3;
      defaults.timeout[channel] = 12'd128;
    end

    first = defaults;
    first.enable = 4'b1101;
    first.delay = {12'd999, 12'd3000, 12'd2000, 12'd1500};
    first.rate = 4'b1010;
    first.thr_log2 = {3'd7, 3'd5, 3'd2, 3'd1};
    first.timeout = {12'd7, 12'd4095, 12'd200, 12'd100};

    second = first;
    second.enable = 4'b0011;
    second.channel_reset = 4'b0010;
    second.decoder_reset = 1'b1;
    second.delay[0] = 12'd1024;

    third = second;
    third.channel_reset = 4'b0000;
    third.decoder_reset = 1'b0;
    third.input_reset = 1'b1;
    third.timeout[2] = 12'd0;

    fourth = third;
    fourth.input_reset = 1'b0;
    fourth.thr_log2[1] = 3'd0;

    refused = fourth;
    refused.enable = 4'b0000;
    refused.delay = {12'd1, 12'd2, 12'd3, 12'd4};

    seventh = fourth;
    seventh.enable = 4'b0111;
    seventh.rate = 4'b0000;

    // Give the asynchronous resets a falling edge, since gated registers see no clock
    $display("ring_control_tb: reset");
    #(1ns);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(4);
    check_shadow(defaults, "reset values");
    check_holding(defaults, "reset values");

    // First update: the shadow configuration follows
    $display("ring_control_tb: first update");
    transact(config_bits(first), received);
    if (received !== '0) fail("chain not empty after reset");
    wait_ring(10);
    check_shadow(first, "first update");
    if (update_count != 1 || ack_count != 1) fail($sformatf("first update: %0d updates, %0d acks", update_count, ack_count));

    // Counter events between the first and second update go into the second snapshot
    $display("ring_control_tb: counter events");
    stat_lock = 3'b101;
    core_pulse(0, 1);
    core_pulse(1, 2);
    core_pulse(1, 2);
    core_pulse(1, 2);
    core_pulse(2, 0);
    codeword_event(0, 1'b0, 5);
    codeword_event(0, 1'b0, 9);
    codeword_event(1, 1'b1, 0);
    codeword_event(3, 1'b1, 0);
    repeat (200) @(posedge clk);

    // Three updates back to back, each shift reading back the previous load
    $display("ring_control_tb: updates back to back with readback");
    transact(config_bits(second), received);
    transact(config_bits(third), received);
    check_config(received, second, "readback of second");
    check_word(received, 9, {8'd1, 4'b0000, 4'b0000}, "global of snapshot one");
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      check_word(received, 10 + channel, 16'd0, "flags of snapshot one");
      check_word(received, 14 + channel, 16'd0, "corrected of snapshot one");
      check_word(received, 18 + channel, 16'd0, "uncorrectable of snapshot one");
    end
    transact(config_bits(fourth), received);
    check_config(received, third, "readback of third");
    check_word(received, 9, {8'd2, 4'b0101, 4'b0000}, "global of snapshot two");
    // Lock changes of channels 0 and 2 come with the same snapshot as the counters
    check_word(received, 10, 16'h0025, "flags of channel 0");
    check_word(received, 11, 16'h0008, "flags of channel 1");
    check_word(received, 12, 16'h0315, "flags of channel 2");
    check_word(received, 14, 16'd14, "corrected of channel 0");
    check_word(received, 15, 16'd0, "corrected of channel 1");
    check_word(received, 18, 16'd0, "uncorrectable of channel 0");
    check_word(received, 19, 16'd1, "uncorrectable of channel 1");
    wait_ring(10);
    check_shadow(fourth, "fourth update");
    if (channel_reset_count != 1 || decoder_reset_count != 1 || input_reset_count != 1) begin
      fail($sformatf("soft reset pulses %0d %0d %0d", channel_reset_count, decoder_reset_count, input_reset_count));
    end

    // Refusal: hold the core back so the acknowledge cannot return
    $display("ring_control_tb: refusal while an update is unacknowledged");
    updates_before = update_count;
    transact(config_bits(first), received);
    @(negedge clk);
    core_run = 1'b0;
    transact(config_bits(refused), received);
    check_holding(first, "accepted before the stall");
    transact(config_bits(refused), received);
    check_config(received, first, "refused readback");
    if (!word(received, 9)[0]) fail("refused bit not set");
    check_holding(first, "after refused loads");
    core_run = 1'b1;
    wait_ring(10);
    check_shadow(first, "after the stall");
    if (update_count != updates_before + 1) fail("refused load sent an update");

    // Back-to-back loads with no shift between them
    $display("ring_control_tb: back-to-back loads");
    updates_before = update_count;
    shift_chain(config_bits(fourth), received);
    load_pulse(1);
    load_pulse(1);
    shift_chain(config_bits(fourth), received);
    if (!word(received, 9)[0]) fail("second back-to-back load not refused");
    check_config(received, fourth, "back-to-back readback");
    wait_ring(10);
    if (update_count != updates_before + 1) fail("back-to-back loads sent two updates");

    // A 15-clock load commits, a 16-clock one is a ring reset
    $display("ring_control_tb: ring reset at 16 clocks");
    updates_before = update_count;
    shift_chain(config_bits(seventh), received);
    load_pulse(16);
    shift_chain(config_bits(seventh), received);
    if (received !== '0) fail("chain not cleared by the ring reset");
    if (update_count != updates_before) fail("ring reset sent an update");
    check_holding(fourth, "ring reset kept the holding registers");
    check_shadow(fourth, "ring reset kept the shadow configuration");
    load_pulse(15);
    wait_ring(10);
    if (update_count != updates_before + 1) fail("15-clock load did not commit");
    check_shadow(seventh, "15-clock load");

    // R2: an odd number of updates, then a ring reset in mid-traffic, creates no event
    $display("ring_control_tb: ring reset after an odd number of updates");
    if (dut_ring.u_update_sync.toggle !== 1'b1) fail("update toggle not at 1 before the ring reset");
    updates_before = update_count;
    acks_before = ack_count;
    lock_before = lock_event_count[0] + lock_event_count[1] + lock_event_count[2];
    alarm_before = alarm_event_count[0] + alarm_event_count[1] + alarm_event_count[2];
    fork
      load_pulse(40);
      begin
        repeat (20) begin
          codeword_event(2, 1'b0, 3);
          repeat (30) @(posedge clk);
        end
      end
    join
    wait_ring(20);
    if (update_count != updates_before) fail("ring reset created an update event");
    if (ack_count != acks_before) fail("ring reset created an acknowledge event");
    if (lock_event_count[0] + lock_event_count[1] + lock_event_count[2] != lock_before) fail("ring reset created a lock event");
    if (alarm_event_count[0] + alarm_event_count[1] + alarm_event_count[2] != alarm_before) fail("ring reset created an alarm event");
    check_shadow(seventh, "after the ring reset");
    if (dut_ring.awaiting_ack !== 1'b0) fail("awaiting acknowledge after the ring reset");

    // Events sooner than 64 cycles are held and merged
    $display("ring_control_tb: event spacing");
    repeat (100) @(posedge clk);
    fire_cycle.delete();
    alarm_before = alarm_event_count[0];
    core_pulse(3, 0);
    if (fire_cycle.size() != 1) fail("first alarm not sent at once");
    repeat (5) @(posedge clk);
    core_pulse(3, 0);
    repeat (20) @(posedge clk);
    core_pulse(3, 0);
    repeat (200) @(posedge clk);
    if (fire_cycle.size() != 2) fail($sformatf("alarm sender fired %0d times", fire_cycle.size()));
    else if (fire_cycle[1] - fire_cycle[0] != 64) fail($sformatf("alarm spacing %0d cycles", fire_cycle[1] - fire_cycle[0]));
    wait_ring(5);
    if (alarm_event_count[0] != alarm_before + 2) fail("ring did not see two alarm events");
    fire_cycle.delete();
    lock_before = lock_event_count[1];
    @(negedge clk);
    stat_lock[1] = 1'b1;
    repeat (10) @(negedge clk);
    stat_lock[1] = 1'b0;
    repeat (10) @(negedge clk);
    stat_lock[1] = 1'b1;
    repeat (200) @(posedge clk);
    if (fire_cycle.size() != 2) fail($sformatf("lock sender fired %0d times", fire_cycle.size()));
    else if (fire_cycle[1] - fire_cycle[0] != 64) fail($sformatf("lock spacing %0d cycles", fire_cycle[1] - fire_cycle[0]));
    wait_ring(5);
    if (lock_event_count[1] != lock_before + 2) fail("ring did not see two lock events");

    // Ring-domain sticky bits are captured with the next acknowledge and read at the load after it
    $display("ring_control_tb: sticky bits");
    transact(config_bits(seventh), received);
    transact(config_bits(seventh), received);
    if (word(received, 10)[2:1] != 2'b00 || word(received, 11)[2:1] != 2'b00) fail("sticky bits read too early");
    shift_chain(config_bits(seventh), received);
    if (!word(received, 10)[1]) fail("alarm seen not set on channel 0");
    if (!word(received, 11)[2]) fail("lock change seen not set on channel 1");
    if (word(received, 12)[2:1] != 2'b00) fail("sticky bits set on channel 2");

    if (errors == 0) begin
      $display("ring_control_tb: PASS");
    end else begin
      $display("ring_control_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(50ms);
    $display("ring_control_tb: FAIL, watchdog");
    $finish;
  end

endmodule
