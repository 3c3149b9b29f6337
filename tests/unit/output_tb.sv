// Output stage unit testbench
`timescale 1ns/1ps

module output_tb;

  localparam int NUM_CHANNELS = 3;
  localparam realtime CORE_HALF = 4.854ns;
  localparam realtime CORE_PERIOD = 9.708ns;

  logic clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic decoder_rst_n = 1'b1;
  logic rst_n = 1'b1;
  logic output_rst_n;
  logic clk_out_phase;

  logic       ob_valid = 1'b0;
  logic [7:0] ob_data = 8'd0;
  logic [1:0] ob_tag = 2'd0;
  logic       ob_first = 1'b0;
  logic       ob_uncorr = 1'b0;
  logic       ob_ready;
  logic [NUM_CHANNELS-1:0] stat_lock = '0;
  logic [NUM_CHANNELS-1:0] stat_alarm = '0;

  logic       out_clk;
  logic [7:0] out_data;
  logic [1:0] out_tag;
  logic       out_strobe;
  logic       out_frame;
  logic       out_uncorr;
  logic [3:0] lock;
  logic       alarm;

  int errors = 0;
  logic producing = 1'b0;
  logic drop_allowed = 1'b0;
  logic [11:0] next_word = 12'd1;
  logic [11:0] sent [$];
  int captured = 0;
  int dropped = 0;

  always #(CORE_HALF) clk = ~clk;

  fec_reset_sync u_output_sync (
    .clk        (clk_out_phase),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .soft_reset (1'b0),
    .rst_sync_n (output_rst_n)
  );

  fec_output #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .decoder_rst_n (decoder_rst_n),
    .output_rst_n  (output_rst_n),
    .test_mode     (1'b0),
    .test_enable   (1'b0),
    .ob_valid      (ob_valid),
    .ob_data       (ob_data),
    .ob_tag        (ob_tag),
    .ob_first      (ob_first),
    .ob_uncorr     (ob_uncorr),
    .ob_ready      (ob_ready),
    .stat_lock     (stat_lock),
    .stat_alarm    (stat_alarm),
    .clk_out_phase (clk_out_phase),
    .out_clk       (out_clk),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .out_strobe    (out_strobe),
    .out_frame     (out_frame),
    .out_uncorr    (out_uncorr),
    .lock          (lock),
    .alarm         (alarm)
  );

  task automatic fail(input string message);
    if (errors < 20) $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // Times are compared to the picosecond
  function automatic logic near(input realtime value, input realtime expected);
    return (value - expected < 0.001ns) && (expected - value < 0.001ns);
  endfunction

  // Producer: offer a new word every cycle while producing, as the decoder would
  always @(posedge clk) begin
    if (ob_valid && ob_ready) begin
      sent.push_back({ob_uncorr, ob_first, ob_tag, ob_data});
      next_word <= (next_word == 12'hfff) ? 12'd1 : next_word + 12'd1;
    end
  end

  always @(negedge clk) begin
    ob_valid <= producing & decoder_rst_n;
    {ob_uncorr, ob_first, ob_tag, ob_data} <= next_word;
  end

  // Board: capture on the out_clk rising edge
  always @(posedge out_clk) begin
    if (out_strobe) begin
      logic [11:0] word;
      logic found;
      word = {out_uncorr, out_frame, out_tag, out_data};
      found = 1'b0;
      while (sent.size() != 0 && !found) begin
        if (sent[0] == word) begin
          found = 1'b1;
        end else if (drop_allowed) begin
          dropped++;
        end else begin
          fail($sformatf("captured %h, expected %h", word, sent[0]));
          found = 1'b1;
        end
        void'(sent.pop_front());
      end
      if (!found) fail($sformatf("captured %h, never sent", word));
      captured++;
    end
  end

  // Port timing: every port change comes one core period after the out_div edge
  realtime last_div_rise = 0;
  realtime last_clk_rise = 0;
  realtime last_clk_fall = 0;
  logic [16:0] port_previous = '0;
  logic [16:0] port_now;
  int out_clk_rises = 0;
  int div_rises = 0;
  int run_needed = 0;

  assign port_now = {alarm, lock, out_uncorr, out_frame, out_tag, out_data, out_strobe};

  always @(posedge dut.clk_out_div) begin
    last_div_rise = $realtime;
    div_rises++;
  end

  always @(port_now) begin
    if (output_rst_n && !near($realtime - last_div_rise, CORE_PERIOD)) begin
      fail($sformatf("port change %0t after the out_div edge", $realtime - last_div_rise));
    end
    if (port_now[16:9] != port_previous[16:9]) begin
      run_needed = 33;
    end
    if (port_now[8:1] != port_previous[8:1] && !port_now[0] && port_previous[0]) begin
      fail("byte fields changed while the strobe fell");
    end
    if (port_now[0] && !port_previous[0] && !near($realtime - last_clk_rise, CORE_PERIOD)) begin
      fail("out_clk did not restart before the byte");
    end
    port_previous = port_now;
  end

  // out_clk: edges only at out_div edges, high for exactly two core periods
  always @(posedge out_clk) begin
    if (dut.clk_out_div !== 1'b1 || (!near($realtime, last_div_rise) && last_div_rise < $realtime - 1ns)) begin
      fail("out_clk edge away from out_div");
    end
    last_clk_rise = $realtime;
    out_clk_rises++;
  end

  always @(negedge out_clk) begin
    if (!near($realtime - last_clk_rise, 2 * CORE_PERIOD)) fail("short out_clk pulse");
    last_clk_fall = $realtime;
  end

  // A byte on the port needs the next out_clk edge, a lock or alarm change that edge and 32 more
  always @(posedge dut.clk_out_div) begin
    #(1ps);
    if ((out_strobe || run_needed > 0) && !out_clk) fail("out_clk stopped while needed");
    if (run_needed > 0) run_needed--;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for a core edge at which the divider is in the given state
  task automatic wait_phase(input int phase);
    do begin
      @(negedge clk);
    end while ({dut.divider_first, dut.divider_second} != 2'(phase));
  endtask

  int rises_before;
  int rises_after;
  int ready_delay;
  int alarm_periods;

  initial begin
    $display("output_tb: reset");
    #(1ns);
    core_rst_n = 1'b0;
    decoder_rst_n = 1'b0;
    rst_n = 1'b0;
    #(100ns);
    @(negedge clk);
    core_rst_n = 1'b1;
    decoder_rst_n = 1'b1;
    rst_n = 1'b1;
    cycles(200);

    // Idle output: out_clk held low
    $display("output_tb: idle");
    if (out_clk_rises != 0) fail("out_clk ran while idle");
    if (lock !== 4'd0 || alarm !== 1'b0 || out_strobe !== 1'b0) fail("ports not at reset values");

    // One byte: restart, capture, then 16 more edges
    $display("output_tb: single byte");
    producing = 1'b1;
    @(posedge clk);
    #(1ps);
    producing = 1'b0;
    cycles(40);
    rises_before = out_clk_rises;
    cycles(200);
    if (captured != 1) fail($sformatf("single byte: %0d captured", captured));
    rises_after = out_clk_rises;
    if (rises_after != 18) fail($sformatf("single byte: %0d out_clk edges, expected 18", rises_after));
    cycles(100);
    if (out_clk_rises != rises_after) fail("out_clk did not stop after 16 periods");

    // A stream fills the FIFO, one byte leaves per out_clk period
    $display("output_tb: stream");
    producing = 1'b1;
    cycles(400);
    producing = 1'b0;
    cycles(400);
    if (sent.size() != 0) fail($sformatf("stream: %0d bytes left", sent.size()));
    cycles(200);

    // Lock change while idle restarts out_clk for the capture edge and 32 more
    $display("output_tb: lock change");
    rises_before = out_clk_rises;
    @(negedge clk);
    stat_lock = 3'b010;
    cycles(400);
    if (lock !== 4'b0010) fail("lock not on the port");
    if (out_clk_rises - rises_before != 34) fail($sformatf("lock change: %0d out_clk edges, expected 34", out_clk_rises - rises_before));

    // Alarm stretch: one event gives 32 periods of alarm
    $display("output_tb: alarm");
    rises_before = div_rises;
    @(negedge clk);
    stat_alarm = 3'b100;
    @(negedge clk);
    stat_alarm = 3'b000;
    @(posedge alarm);
    rises_before = div_rises;
    @(negedge alarm);
    alarm_periods = div_rises - rises_before;
    if (alarm_periods != 32) fail($sformatf("alarm high for %0d periods", alarm_periods));
    cycles(400);

    // Two events ten periods apart stretch from the second
    @(negedge clk);
    stat_alarm = 3'b001;
    @(negedge clk);
    stat_alarm = 3'b000;
    cycles(40);
    @(negedge clk);
    stat_alarm = 3'b010;
    @(negedge clk);
    stat_alarm = 3'b000;
    @(negedge alarm);
    cycles(400);

    // Decoder reset at each of the four core phases of out_clk, in mid-traffic
    stat_lock = 3'b111;
    cycles(200);
    producing = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      $display("output_tb: decoder reset at phase %0d", phase);
      cycles(150);
      wait_phase(phase);
      drop_allowed = 1'b1;
      decoder_rst_n = 1'b0;
      cycles(6);
      if (ob_ready !== 1'b0) fail("ob_ready high in decoder reset");
      @(negedge clk);
      decoder_rst_n = 1'b1;
      ready_delay = 0;
      while (!ob_ready) begin
        @(posedge clk);
        #(1ps);
        ready_delay++;
      end
      if (ready_delay != 1) fail($sformatf("ob_ready after %0d edges", ready_delay));
      cycles(40);
      drop_allowed = 1'b0;
      if (lock !== 4'b0111) fail("lock changed in decoder reset");
    end
    producing = 1'b0;
    cycles(600);
    if (sent.size() != 0) fail($sformatf("after resets: %0d bytes left", sent.size()));
    $display("output_tb: %0d bytes captured, %0d dropped by resets", captured, dropped);

    if (errors == 0) begin
      $display("output_tb: PASS");
    end else begin
      $display("output_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2ms);
    $display("output_tb: FAIL, watchdog");
    $finish;
  end

endmodule
