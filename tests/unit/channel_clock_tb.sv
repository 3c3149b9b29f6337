// Channel clock unit testbench

`timescale 1ns/1ps

module channel_clock_tb;

  localparam int CARRIER_TIMEOUT = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.854 clk = ~clk;

  logic test_enable = 1'b0;
  logic cfg_enable = 1'b0;
  logic in_valid = 1'b0;
  logic busy = 1'b0;
  logic pending = 1'b0;
  logic gated_clk;
  logic carrier;
  logic carrier_lost;
  logic flush;
  logic accept;

  fec_channel_clock dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .cfg_enable   (cfg_enable),
    .in_valid     (in_valid),
    .busy         (busy),
    .pending      (pending),
    .gated_clk    (gated_clk),
    .carrier      (carrier),
    .carrier_lost (carrier_lost),
    .flush        (flush),
    .accept       (accept)
  );

  int errors = 0;
  int gated_edges = 0;
  int lost_pulses = 0;
  int cycle = 0;

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (carrier_lost) begin
      lost_pulses <= lost_pulses + 1;
    end
    if (cycle > 60000) begin
      $fatal(1, "channel_clock_tb: watchdog expired");
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s at cycle %0d", message, cycle);
      errors++;
    end
  endtask

  // Count the gated edges over a number of core cycles
  task automatic count_edges(input int cycles, output int edges);
    int start;
    start = gated_edges;
    repeat (cycles) @(posedge clk);
    #1;
    edges = gated_edges - start;
  endtask

  int edges;
  int carrier_cycles;

  initial begin
    // Reset and recovery
    #20;
    check(carrier === 1'b0 && flush === 1'b0 && carrier_lost === 1'b0, "reset values");
    @(negedge clk);
    rst_n = 1'b1;
    count_edges(20, edges);
    $display("channel_clock_tb: %0d gated edges after reset", edges);
    check(edges == 3, "three gated edges after reset");

    // Enabled without carrier
    @(negedge clk);
    cfg_enable = 1'b1;
    count_edges(50, edges);
    check(edges == 0, "gate closed while enabled without carrier");
    check(accept === 1'b1, "accept while enabled");

    // The first transfer passes the gate at its own edge
    @(negedge clk);
    in_valid = 1'b1;
    count_edges(1, edges);
    check(edges == 1, "gate open for the transfer that brings the carrier");
    check(carrier === 1'b1, "carrier after the first transfer");
    @(negedge clk);
    in_valid = 1'b0;

    // Time the carrier to its loss
    carrier_cycles = 1;
    while (carrier === 1'b1) begin
      @(posedge clk);
      #1;
      if (carrier === 1'b1) begin
        carrier_cycles++;
      end
    end
    $display("channel_clock_tb: carrier held %0d cycles after the last transfer", carrier_cycles);
    check(carrier_cycles == CARRIER_TIMEOUT, "carrier timeout length");
    check(carrier_lost === 1'b0, "no carrier_lost as the carrier falls");
    busy = 1'b1;
    @(posedge clk);
    #1;
    check(flush === 1'b1, "flush one edge after the carrier falls");
    check(accept === 1'b0, "no input during flush");
    check(carrier_lost === 1'b0, "no carrier_lost one edge after the carrier falls");
    @(posedge clk);
    #1;
    check(carrier_lost === 1'b1, "carrier_lost two edges after the carrier falls");
    @(posedge clk);
    #1;
    check(carrier_lost === 1'b0 && lost_pulses == 1, "one carrier_lost pulse");

    // Hold flush until the pipeline is empty, keep the gate open for pending frames
    pending = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(flush === 1'b1, "flush held while busy");
    @(negedge clk);
    busy = 1'b0;
    @(posedge clk);
    #1;
    check(flush === 1'b0, "flush ends when the pipeline is empty");
    count_edges(30, edges);
    check(edges == 30, "gate open while a frame is pending");
    @(negedge clk);
    pending = 1'b0;
    count_edges(30, edges);
    check(edges <= 1, "gate closes when nothing is pending");

    // Disable with the carrier present
    @(negedge clk);
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(negedge clk);
    cfg_enable = 1'b0;
    busy = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(flush === 1'b1 && carrier === 1'b1, "flush on disable with the carrier present");
    check(accept === 1'b0, "no input while disabled");
    @(negedge clk);
    busy = 1'b0;
    @(posedge clk);
    #1;
    check(flush === 1'b0, "flush ends after disable");
    count_edges(30, edges);
    $display("channel_clock_tb: %0d gated edges after the flush ends", edges);
    check(edges == 2, "gate held two edges past the flush, then closed while disabled");

    // Test enable opens the gate
    @(negedge clk);
    test_enable = 1'b1;
    count_edges(10, edges);
    check(edges == 10, "gate open in test mode");

    $display("channel_clock_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("channel_clock_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "channel_clock_tb: FAIL");
    end
  end

endmodule
