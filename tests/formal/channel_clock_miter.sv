// Channel clock unit against its mutant

module channel_clock_miter (
  input logic clk,
  input logic reset_pin,
  input logic test_enable,
  input logic cfg_enable,
  input logic in_valid,
  input logic busy,
  input logic pending,
  input logic [1:0] power_up
);

  logic started = 1'b0;
  logic rst_n;
  logic [4:0] gold;
  logic [4:0] gate;

  // Start both copies from a reset, as the chip does, and compare from the first clock edge on,
  // when every clock gate's latch has been open once
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = reset_pin && started;

  fec_channel_clock u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .cfg_enable   (cfg_enable),
    .in_valid     (in_valid),
    .busy         (busy),
    .pending      (pending),
    .gated_clk    (gold[0]),
    .carrier      (gold[1]),
    .carrier_lost (gold[2]),
    .flush        (gold[3]),
    .accept       (gold[4])
  );

  fec_channel_clock_mutant u_gate (
    .flush_tail_power_up (power_up),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .cfg_enable   (cfg_enable),
    .in_valid     (in_valid),
    .busy         (busy),
    .pending      (pending),
    .gated_clk    (gate[0]),
    .carrier      (gate[1]),
    .carrier_lost (gate[2]),
    .flush        (gate[3]),
    .accept       (gate[4])
  );

  always_comb begin
    outputs_match : assert (!started || gold == gate);
  end

endmodule
