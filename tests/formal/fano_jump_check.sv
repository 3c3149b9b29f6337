// Fano decoder: no search while a jump is pending

module fano_jump_check (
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
  logic jumping_searching;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = reset_pin && started;

  // The copy under test is the decoder with jumping && searching brought out, made by the proof script
  fec_fano_mutant u_fano (
    .clk, .rst_n, .flush, .rate, .cfg_thr_log2, .cfg_timeout, .arrival, .target_next, .sym_ahead, .sym_behind3,
    .ahead_ready, .hard_here, .bit_back, .jump_done, .depth (), .write_enable (), .write_bit (), .move_back (),
    .tap_ready (), .span_valid (), .span_start (), .span_end (), .jump (), .jump_depth (), .jumping_searching
  );

  always_comb begin
    never_both : assert (jumping_searching == 1'b0);
  end

endmodule
