// Output stage against its mutant

// The slice wires the clock and reset unit and the output stage as clarion_fec does, in functional
// mode. The RS decoder is replaced by free inputs, with ob_valid low while the decoder is in reset
// and up to the first core edge after its release, which decoder_valid_check proves of the decoder.
// The decoder takes ob_ready only in its pop, ob_valid && ob_ready, so the slice shows that.
module output_slice #(
  parameter bit MUTANT = 1'b0
) (
  input  logic       core_clk,
  input  logic       reset_pin,
  input  logic [2:0] channel_soft_reset,
  input  logic       input_soft_reset,
  input  logic       decoder_soft_reset,
  input  logic       byte_offered,
  input  logic [7:0] ob_data,
  input  logic [1:0] ob_tag,
  input  logic       ob_first,
  input  logic       ob_uncorr,
  input  logic [2:0] stat_lock,
  input  logic [2:0] stat_alarm,
  input  logic       power_up,
  output logic [21:0] observed
);

  logic clk_core;
  logic clk_symbol;
  logic clk_ring;
  logic test_enable;
  logic core_rst_n;
  logic symbol_rst_n;
  logic ring_rst_n;
  logic input_rst_n;
  logic [2:0] channel_rst_n;
  logic decoder_rst_n;
  logic output_rst_n;
  logic clk_out_phase;
  logic released;
  logic ob_valid;
  logic ob_ready;
  logic out_clk;
  logic [7:0] out_data;
  logic [1:0] out_tag;
  logic out_strobe;
  logic out_frame;
  logic out_uncorr;
  logic [3:0] lock;
  logic alarm;

  fec_clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .sym_clk            (1'b0),
    .ring_clk           (1'b0),
    .rst_n              (reset_pin),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .clk_out_phase      (clk_out_phase),
    .channel_soft_reset (channel_soft_reset),
    .input_soft_reset   (input_soft_reset),
    .decoder_soft_reset (decoder_soft_reset),
    .clk_core           (clk_core),
    .clk_symbol         (clk_symbol),
    .clk_ring           (clk_ring),
    .test_enable        (test_enable),
    .core_rst_n         (core_rst_n),
    .symbol_rst_n       (symbol_rst_n),
    .ring_rst_n         (ring_rst_n),
    .input_rst_n        (input_rst_n),
    .channel_rst_n      (channel_rst_n),
    .decoder_rst_n      (decoder_rst_n),
    .output_rst_n       (output_rst_n)
  );

  // Offer a byte only from the first core edge after the decoder's release
  always_ff @(posedge clk_core or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  assign ob_valid = byte_offered && released;

  if (MUTANT) begin : g_mutant
    fec_output_mutant u_output (
      .ob_ready_power_up (power_up), .clk (clk_core), .core_rst_n, .decoder_rst_n, .output_rst_n, .test_mode (1'b0), .test_enable,
      .ob_valid, .ob_data, .ob_tag, .ob_first, .ob_uncorr, .ob_ready, .stat_lock, .stat_alarm, .clk_out_phase,
      .out_clk, .out_data, .out_tag, .out_strobe, .out_frame, .out_uncorr, .lock, .alarm
    );
  end else begin : g_gold
    fec_output u_output (
      .clk (clk_core), .core_rst_n, .decoder_rst_n, .output_rst_n, .test_mode (1'b0), .test_enable,
      .ob_valid, .ob_data, .ob_tag, .ob_first, .ob_uncorr, .ob_ready, .stat_lock, .stat_alarm, .clk_out_phase,
      .out_clk, .out_data, .out_tag, .out_strobe, .out_frame, .out_uncorr, .lock, .alarm
    );
  end

  assign observed = {ob_valid && ob_ready, out_clk, out_data, out_tag, out_strobe, out_frame, out_uncorr, lock, alarm,
                     clk_out_phase};

endmodule

module output_miter (
  input logic       core_clk,
  input logic       reset_pin,
  input logic [2:0] channel_soft_reset,
  input logic       input_soft_reset,
  input logic       decoder_soft_reset,
  input logic       byte_offered,
  input logic [7:0] ob_data,
  input logic [1:0] ob_tag,
  input logic       ob_first,
  input logic       ob_uncorr,
  input logic [2:0] stat_lock,
  input logic [2:0] stat_alarm,
  input logic       power_up
);

  logic started = 1'b0;
  logic reset_applied;
  logic [21:0] gold;
  logic [21:0] gate;

  // Start both copies from a reset, as the chip does, and compare from the first clock edge on,
  // when every clock gate's latch has been open once
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  assign reset_applied = reset_pin && started;

  output_slice #(.MUTANT(1'b0)) u_gold (
    .core_clk, .reset_pin (reset_applied), .channel_soft_reset, .input_soft_reset, .decoder_soft_reset,
    .byte_offered, .ob_data, .ob_tag, .ob_first, .ob_uncorr, .stat_lock, .stat_alarm, .power_up, .observed (gold)
  );

  output_slice #(.MUTANT(1'b1)) u_gate (
    .core_clk, .reset_pin (reset_applied), .channel_soft_reset, .input_soft_reset, .decoder_soft_reset,
    .byte_offered, .ob_data, .ob_tag, .ob_first, .ob_uncorr, .stat_lock, .stat_alarm, .power_up, .observed (gate)
  );

  always_comb begin
    outputs_match : assert (!started || gold == gate);
  end

endmodule
