// RS decoder: no byte offered in reset or before the first core edge after the release

module decoder_valid_check (
  input logic             clk,
  input logic             reset_pin,
  input logic [2:0]       ch_ready,
  input logic [2:0][31:0] ret_data,
  input logic [2:0][3:0]  ret_erase,
  input logic [2:0]       ret_valid,
  input logic             ob_ready
);

  logic started = 1'b0;
  logic rst_n;
  logic released;
  logic ob_valid;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = reset_pin && started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // The copy under test is the decoder itself, renamed by the proof script
  fec_rs_decoder_mutant u_rs (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .ch_ready, .ch_done (), .rs_rd_en (), .rs_addr (), .ret_data,
    .ret_erase, .ret_valid, .ob_valid, .ob_data (), .ob_tag (), .ob_first (), .ob_uncorr (), .ob_ready,
    .ev_codeword (), .ev_tag (), .ev_uncorr (), .ev_corrected (), .busy ()
  );

  always_comb begin
    no_byte_in_reset : assert (released || !ob_valid);
  end

endmodule
