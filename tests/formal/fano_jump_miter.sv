// Fano decoder against its mutant, outside the state that fano_jump_check rules out

module fano_jump_miter (
  input logic        clk,
  input logic        reset_pin,
  input logic        flush,
  input logic        rate,
  input logic [2:0]  cfg_thr_log2,
  input logic [11:0] cfg_timeout,
  input logic [11:0] arrival,
  input logic [11:0] target_next,
  input logic [7:0]  sym_ahead,
  input logic [7:0]  sym_behind3,
  input logic        ahead_ready,
  input logic        hard_here,
  input logic        bit_back,
  input logic        jump_done
);

  logic started = 1'b0;
  logic rst_n;
  logic [53:0] gold;
  logic [53:0] gate;
  logic gold_jumping_searching;
  logic gate_jumping_searching;

  // Start both copies from a reset, as the chip does, and compare from the first clock edge on,
  // when every clock gate's latch has been open once
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = reset_pin && started;

  fec_fano u_gold (
    .clk, .rst_n, .flush, .rate, .cfg_thr_log2, .cfg_timeout, .arrival, .target_next, .sym_ahead, .sym_behind3,
    .ahead_ready, .hard_here, .bit_back, .jump_done,
    .depth (gold[11:0]), .write_enable (gold[12]), .write_bit (gold[13]), .move_back (gold[14]),
    .tap_ready (gold[15]), .span_valid (gold[16]), .span_start (gold[28:17]), .span_end (gold[40:29]),
    .jump (gold[41]), .jump_depth (gold[53:42]),
    .jumping_searching (gold_jumping_searching)
  );

  fec_fano_mutant u_gate (
    .clk, .rst_n, .flush, .rate, .cfg_thr_log2, .cfg_timeout, .arrival, .target_next, .sym_ahead, .sym_behind3,
    .ahead_ready, .hard_here, .bit_back, .jump_done,
    .depth (gate[11:0]), .write_enable (gate[12]), .write_bit (gate[13]), .move_back (gate[14]),
    .tap_ready (gate[15]), .span_valid (gate[16]), .span_start (gate[28:17]), .span_end (gate[40:29]),
    .jump (gate[41]), .jump_depth (gate[53:42]),
    .jumping_searching (gate_jumping_searching)
  );

  always_comb begin
    outputs_match : assert (!started || gold == gate);
    // Take as given what fano_jump_check proves of the decoder
    jump_idle : assume (!gold_jumping_searching);
  end

endmodule
