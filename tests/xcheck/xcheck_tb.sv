// Control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  // Chip pins
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       sym_clk = 1'b0;
  logic [2:0] sym_i = 3'd0;
  logic [2:0] sym_q = 3'd0;
  logic [1:0] sym_tag = 2'd0;
  logic       sym_valid = 1'b0;
  logic       sym_punct = 1'b0;
  logic       ring_clk = 1'b0;
  logic       ring_din = 1'b0;
  logic       ring_load = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [2:0] scan_in = 3'd0;
  wire        out_clk;
  wire  [7:0] out_data;
  wire  [1:0] out_tag;
  wire        out_strobe;
  wire        out_frame;
  wire        out_uncorr;
  wire        ring_dout;
  wire  [3:0] lock;
  wire        alarm;
  wire  [2:0] scan_out;

  clarion_fec dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .sym_clk    (sym_clk),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_tag    (sym_tag),
    .sym_valid  (sym_valid),
    .sym_punct  (sym_punct),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .out_strobe (out_strobe),
    .out_frame  (out_frame),
    .out_uncorr (out_uncorr),
    .ring_clk   (ring_clk),
    .ring_din   (ring_din),
    .ring_load  (ring_load),
    .ring_dout  (ring_dout),
    .lock       (lock),
    .alarm      (alarm),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks at their specified periods
  always #4.854 core_clk = ~core_clk;
  always #10.0 sym_clk = ~sym_clk;
  always #50.0 ring_clk = ~ring_clk;

  // Collect the control outputs, which must all be 0 or 1 once reset is released
  wire [14:0] watched = {out_clk, out_strobe, out_frame, out_uncorr, out_tag, lock, alarm, ring_dout, scan_out};
  string names [15] = '{"out_clk", "out_strobe", "out_frame", "out_uncorr", "out_tag[1]", "out_tag[0]",
                        "lock[3]", "lock[2]", "lock[1]", "lock[0]", "alarm", "ring_dout",
                        "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  int unsigned seed = 1;
  int errors = 0;
  int samples = 0;
  logic checking = 1'b0;
  logic no_reset;

  // Send random transfers on every tag while the chip runs
  always @(negedge sym_clk) begin
    if (checking) begin
      sym_valid <= $urandom(seed) % 4 != 0;
      sym_i <= $urandom % 8;
      sym_q <= $urandom % 8;
      sym_tag <= $urandom % 4;
      sym_punct <= $urandom % 2;
    end
  end

  // Sample every output on both core edges
  always @(core_clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        if (watched[14 - bit_index] !== 1'b0 && watched[14 - bit_index] !== 1'b1) begin
          if (errors < 10) begin
            $display("xcheck: %0s is %b at %0t ps", names[bit_index], watched[14 - bit_index], $time);
          end
          errors++;
        end
      end
    end
  end

  initial begin
    no_reset = $test$plusargs("no_reset");

    // Hold reset for eight core cycles, or leave it high when the bad case is asked for
    $display("xcheck: reset %0s", no_reset ? "never asserted (planted fault)" : "low for 8 core cycles");
    #20;
    if (!no_reset) begin
      rst_n = 1'b0;
    end
    repeat (8) @(posedge core_clk);
    #1;
    rst_n = 1'b1;
    $display("xcheck: checking outputs from %0t ps", $time);

    // Run 40 us with symbol traffic
    checking = 1'b1;
    for (int step = 1; step <= 4; step++) begin
      #10000;
      $display("xcheck: %0d us, %0d samples, %0d unknown", 10 * step, samples, errors);
    end
    checking = 1'b0;

    if (errors == 0 && samples > 0) begin
      $display("xcheck: PASS, no control output X or Z in %0d samples after reset", samples);
    end else begin
      $display("xcheck: FAIL, %0d unknown control output samples", errors);
    end
    $finish;
  end

endmodule
