// Clarion-FEC chip testbench

`timescale 1ns/1ps

module clarion_fec_tb;

  // Code and frame constants
  localparam int NUM_CHANNELS = 3;
  localparam int FRAME_BRANCHES = 4032;
  localparam int FRAME_BYTES = 504;
  localparam int INFO_BYTES = 112;
  localparam int CODE_BYTES = 126;
  localparam int PARITY_BYTES = 14;
  localparam logic [35:0] GENERATOR = 36'o714461625313;
  localparam logic [7:0] UW_HIGH = 8'h1A;
  localparam logic [7:0] UW_LOW = 8'hCF;
  localparam int CARRIER_TIMEOUT = 16384;
  localparam real BRANCH_RATE = 9.612e6;
  localparam real SYM_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;
  localparam int CHAIN_BITS = 352;

  // Branches of the previous frame sent ahead of the first unique word, so
  // that the first unique word lies behind the 36 hard-decided start branches.
  localparam int PREROLL = 48;

  // Release counts of the interface specification.  An update committed at
  // ring edge T reaches the core at its third edge after T, which is taken
  // as E0, the edge that ends the cycle in which the event arrives.  After
  // rst_n the ring domain is released two of its edges after rst_n rises.
  localparam int E0_EDGE = 3;
  localparam int RING_RELEASE_EDGES = 2;

  // Ring word fields
  localparam int W_CTRL = 0;
  localparam int W_CFG_A = 1;
  localparam int W_CFG_B = 5;
  localparam int W_GLOBAL = 9;
  localparam int W_FLAGS = 10;
  localparam int W_CORR = 14;
  localparam int W_UNCORR = 18;
  localparam logic [15:0] MASK_CTRL = 16'h0377;
  localparam logic [15:0] MASK_CFG_A = 16'h1FFF;
  localparam logic [15:0] MASK_CFG_B = 16'hFFF7;
  localparam logic [15:0] RESET_CFG_A = 16'h1800;
  localparam logic [15:0] RESET_CFG_B = 16'h0803;

  // Run selection
  string test_name;
  int unsigned seed;
  int rate_ppm;
  real core_period_ns;
  realtime run_limit_ns;

  // Pins
  logic core_clk = 1'b0;
  // Start high, so that the first chip reset is an edge that every asynchronous reset sees
  logic rst_n = 1'b1;
  bit reset_seen = 1'b0;
  logic sym_clk = 1'b0;
  logic [2:0] sym_i = 3'd0;
  logic [2:0] sym_q = 3'd0;
  logic [1:0] sym_tag = 2'd0;
  logic sym_valid = 1'b0;
  logic sym_punct = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_din = 1'b0;
  logic ring_load = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] scan_in = 3'd0;

  wire core_clk_pin;
  wire rst_n_pin;
  wire sym_clk_pin;
  wire [2:0] sym_i_pin;
  wire [2:0] sym_q_pin;
  wire [1:0] sym_tag_pin;
  wire sym_valid_pin;
  wire sym_punct_pin;
  wire ring_clk_pin;
  wire ring_din_pin;
  wire ring_load_pin;
  wire test_mode_pin;
  wire scan_en_pin;
  wire [2:0] scan_in_pin;
  wire out_clk;
  wire [7:0] out_data;
  wire [1:0] out_tag;
  wire out_strobe;
  wire out_frame;
  wire out_uncorr;
  wire ring_dout;
  wire [3:0] lock;
  wire alarm;
  wire [2:0] scan_out;

  assign core_clk_pin = core_clk;
  assign rst_n_pin = rst_n;
  assign sym_clk_pin = sym_clk;
  assign sym_i_pin = sym_i;
  assign sym_q_pin = sym_q;
  assign sym_tag_pin = sym_tag;
  assign sym_valid_pin = sym_valid;
  assign sym_punct_pin = sym_punct;
  assign ring_clk_pin = ring_clk;
  assign ring_din_pin = ring_din;
  assign ring_load_pin = ring_load;
  assign test_mode_pin = test_mode;
  assign scan_en_pin = scan_en;
  assign scan_in_pin = scan_in;

  clarion_fec dut (
    .core_clk (core_clk_pin),
    .rst_n (rst_n_pin),
    .sym_clk (sym_clk_pin),
    .sym_i (sym_i_pin),
    .sym_q (sym_q_pin),
    .sym_tag (sym_tag_pin),
    .sym_valid (sym_valid_pin),
    .sym_punct (sym_punct_pin),
    .out_clk (out_clk),
    .out_data (out_data),
    .out_tag (out_tag),
    .out_strobe (out_strobe),
    .out_frame (out_frame),
    .out_uncorr (out_uncorr),
    .ring_clk (ring_clk_pin),
    .ring_din (ring_din_pin),
    .ring_load (ring_load_pin),
    .ring_dout (ring_dout),
    .lock (lock),
    .alarm (alarm),
    .test_mode (test_mode_pin),
    .scan_en (scan_en_pin),
    .scan_in (scan_in_pin),
    .scan_out (scan_out)
  );

  // Run verdict
  int error_count = 0;
  string first_error = "";
  bit run_over = 1'b0;
  bit stop_request = 1'b0;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void note(string text);
    if (run_over) begin
      return;
    end
    $display("[%9.2f us] %s", now_us(), text);
  endfunction

  function automatic void finish_run();
    if (run_over) begin
      return;
    end
    note($sformatf("carrier bits checked at snapshots: %0d present, %0d absent", carrier_checks[1],
                   carrier_checks[0]));
    note($sformatf("codewords good %0d %0d %0d, flagged %0d %0d %0d, cut short %0d", codewords_good[0],
                   codewords_good[1], codewords_good[2], codewords_flagged[0], codewords_flagged[1],
                   codewords_flagged[2], cut_short));
    if (error_count == 0) begin
      note($sformatf("run %s finished", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("run %s finished with %0d errors", test_name, error_count));
      $display("BENCH FAIL %s: %s", test_name, first_error);
    end
    run_over = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string text);
    if (run_over) begin
      return;
    end
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    $display("[%9.2f us] ERROR %s", now_us(), text);
    if (error_count >= 8) begin
      stop_request = 1'b1;
    end
  endfunction

  // End the run from one place, so that the verdict is printed once.
  initial begin
    wait (stop_request);
    finish_run();
  end

  task automatic abort_run();
    stop_request = 1'b1;
    wait (run_over);
  endtask

  // Clocks
  // The core clock can be held low for a while, so that the input FIFO fills.
  bit core_pause = 1'b0;

  initial begin
    core_period_ns = 9.708;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.5;
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk || !core_pause) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    #1.3;
    forever begin
      #(SYM_PERIOD / 2.0);
      sym_clk = ~sym_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  //--------------------------------------------------------------------------
  // GF(256) and RS(126,112)
  //--------------------------------------------------------------------------

  // Log and antilog tables of GF(256), alpha = 0x02, and the generator
  // coefficients (k-th = coefficient of x^k), filled once at time 0
  logic [7:0] gf_exp [0:510];
  logic [7:0] gf_log [0:255];
  logic [7:0] rs_generator [0:PARITY_BYTES];

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'd0 || b == 8'd0) begin
      return 8'd0;
    end
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  function automatic void build_gf_tables();
    logic [7:0] value;
    logic [7:0] next [0:PARITY_BYTES];
    value = 8'd1;
    for (int i = 0; i < 511; i++) begin
      gf_exp[i] = value;
      if (i < 255) begin
        gf_log[value] = 8'(i);
      end
      value = value[7] ? ((value << 1) ^ 8'h1D) : (value << 1);
    end
    for (int k = 0; k <= PARITY_BYTES; k++) begin
      rs_generator[k] = (k == 0) ? 8'd1 : 8'd0;
    end
    for (int i = 0; i < PARITY_BYTES; i++) begin
      for (int k = 0; k <= PARITY_BYTES; k++) begin
        next[k] = gf_mul(rs_generator[k], gf_exp[i]) ^ ((k > 0) ? rs_generator[k - 1] : 8'd0);
      end
      for (int k = 0; k <= PARITY_BYTES; k++) begin
        rs_generator[k] = next[k];
      end
    end
  endfunction

  // Byte j of a codeword sits at bits 8j+7..8j, c[0] first on the line.
  function automatic logic [8*CODE_BYTES-1:0] rs_encode(input logic [8*INFO_BYTES-1:0] info);
    logic [7:0] parity [0:PARITY_BYTES-1];
    logic [7:0] feedback;
    logic [8*CODE_BYTES-1:0] codeword;
    for (int k = 0; k < PARITY_BYTES; k++) begin
      parity[k] = 8'd0;
    end
    for (int j = 0; j < INFO_BYTES; j++) begin
      feedback = info[8*j +: 8] ^ parity[PARITY_BYTES - 1];
      for (int k = PARITY_BYTES - 1; k > 0; k--) begin
        parity[k] = parity[k - 1] ^ gf_mul(feedback, rs_generator[k]);
      end
      parity[0] = gf_mul(feedback, rs_generator[0]);
    end
    codeword = '0;
    codeword[8*INFO_BYTES-1:0] = info;
    for (int j = 0; j < PARITY_BYTES; j++) begin
      codeword[8*(INFO_BYTES + j) +: 8] = parity[PARITY_BYTES - 1 - j];
    end
    return codeword;
  endfunction

  function automatic bit rs_syndromes_zero(input logic [8*CODE_BYTES-1:0] codeword);
    logic [7:0] root;
    logic [7:0] syndrome;
    root = 8'd1;
    for (int i = 0; i < PARITY_BYTES; i++) begin
      syndrome = 8'd0;
      for (int j = 0; j < CODE_BYTES; j++) begin
        syndrome = gf_mul(syndrome, root) ^ codeword[8*j +: 8];
      end
      if (syndrome != 8'd0) begin
        return 1'b0;
      end
      root = gf_mul(root, 8'h02);
    end
    return 1'b1;
  endfunction

  //--------------------------------------------------------------------------
  // Payload
  //--------------------------------------------------------------------------

  // Sequence numbers are handled unwrapped; frame f carries 4f..4f+3.
  function automatic int seq_unwrap(input logic [15:0] seq16);
    return (seq16 >= 16'd60000) ? int'(seq16) - 65536 : int'(seq16);
  endfunction

  // Information bytes: UW in byte 0 of codewords 0 and 1, the sequence number
  // in bytes 1..2, the channel in byte 3, and PRBS-23 (x^23 + x^18 + 1)
  // bytes elsewhere, seeded from channel and sequence number.
  function automatic logic [8*INFO_BYTES-1:0] payload(input int channel, input int seq);
    logic [22:0] prbs;
    logic [7:0] value;
    logic [15:0] seq16;
    logic [8*INFO_BYTES-1:0] info;
    seq16 = 16'(seq);
    prbs = {5'h11, 2'(channel), seq16};
    for (int j = 0; j < INFO_BYTES; j++) begin
      for (int b = 0; b < 8; b++) begin
        prbs = {prbs[21:0], prbs[22] ^ prbs[17]};
        value[7 - b] = prbs[0];
      end
      if (j == 0 && seq16[1:0] == 2'd0) begin
        value = UW_HIGH;
      end
      if (j == 0 && seq16[1:0] == 2'd1) begin
        value = UW_LOW;
      end
      if (j == 1) begin
        value = seq16[15:8];
      end
      if (j == 2) begin
        value = seq16[7:0];
      end
      if (j == 3) begin
        value = 8'(channel);
      end
      info[8*j +: 8] = value;
    end
    return info;
  endfunction

  // Information bytes of the reference model's streams: UW in byte 0 of codewords 0 and 1 and 0
  // in byte 0 of the others, the sequence number in bytes 1..2, the channel in byte 3, and
  // PRBS-23 bytes from byte 4, seeded with {1, 0000, channel, sequence number}.
  function automatic logic [8*INFO_BYTES-1:0] model_payload(input int channel, input int seq);
    logic [22:0] prbs;
    logic [7:0] value;
    logic [15:0] seq16;
    logic [8*INFO_BYTES-1:0] info;
    seq16 = 16'(seq);
    prbs = {1'b1, 4'd0, 2'(channel), seq16};
    info = '0;
    info[7:0] = (seq16[1:0] == 2'd0) ? UW_HIGH : ((seq16[1:0] == 2'd1) ? UW_LOW : 8'd0);
    info[15:8] = seq16[15:8];
    info[23:16] = seq16[7:0];
    info[31:24] = 8'(channel);
    for (int j = 4; j < INFO_BYTES; j++) begin
      for (int b = 0; b < 8; b++) begin
        prbs = {prbs[21:0], prbs[22] ^ prbs[17]};
        value[7 - b] = prbs[0];
      end
      info[8*j +: 8] = value;
    end
    return info;
  endfunction

  // Codewords made uncorrectable before the convolutional encoder
  bit corrupt_enable = 1'b0;

  function automatic bit is_corrupted(input int channel, input int seq);
    if (!corrupt_enable || seq < 0) begin
      return 1'b0;
    end
    if (channel == 0) begin
      return (seq % 8) == 2;
    end
    if (channel == 1) begin
      return (seq % 12) == 5;
    end
    return 1'b0;
  endfunction

  // Twelve information bytes are changed, beyond the code's seven.
  function automatic logic [8*CODE_BYTES-1:0] corrupt(input logic [8*CODE_BYTES-1:0] codeword);
    logic [8*CODE_BYTES-1:0] damaged;
    damaged = codeword;
    for (int j = 20; j < 32; j++) begin
      damaged[8*j +: 8] = damaged[8*j +: 8] ^ (8'h5A + 8'(j));
    end
    return damaged;
  endfunction

  //--------------------------------------------------------------------------
  // Channel stimulus: frames, convolutional encoder, puncturing, noise
  //--------------------------------------------------------------------------

  bit frame_x [NUM_CHANNELS][FRAME_BRANCHES];
  bit frame_p [NUM_CHANNELS][FRAME_BRANCHES];
  int frame_no [NUM_CHANNELS];
  int branch_pos [NUM_CHANNELS];
  logic [34:0] encoder_state [NUM_CHANNELS];
  bit phase_b [NUM_CHANNELS];
  bit stim_rate34 [NUM_CHANNELS];
  longint branches_sent [NUM_CHANNELS];
  realtime last_transfer_time [NUM_CHANNELS];
  realtime frame_end_time [int];

  // Noise: 0 none, 1 light; bursts replace both symbols with random values.
  int noise_mode = 0;
  int burst_frame_mask [NUM_CHANNELS];
  int burst_start = 2000;
  int burst_length = 16;
  int bursts_sent [NUM_CHANNELS];

  function automatic int frame_key(input int channel, input int frame);
    return channel * 1000000 + frame;
  endfunction

  function automatic void build_frame(input int channel);
    logic [8*CODE_BYTES-1:0] codewords [4];
    logic [7:0] value;
    logic [35:0] window;
    int seq;
    int depth;
    for (int k = 0; k < 4; k++) begin
      seq = 4 * frame_no[channel] + k;
      codewords[k] = rs_encode(payload(channel, seq));
      if (is_corrupted(channel, seq)) begin
        codewords[k] = corrupt(codewords[k]);
      end
    end
    depth = 0;
    for (int s = 0; s < FRAME_BYTES; s++) begin
      value = codewords[s % 4][8*(s / 4) +: 8];
      for (int b = 7; b >= 0; b--) begin
        window = {value[b], encoder_state[channel]};
        frame_x[channel][depth] = value[b];
        frame_p[channel][depth] = ^(GENERATOR & window);
        encoder_state[channel] = {value[b], encoder_state[channel][34:1]};
        depth++;
      end
    end
  endfunction

  function automatic bit burst_here(input int channel, input int position);
    if (frame_no[channel] < 0 || frame_no[channel] > 30) begin
      return 1'b0;
    end
    if (!burst_frame_mask[channel][frame_no[channel]]) begin
      return 1'b0;
    end
    return position >= burst_start && position < burst_start + burst_length;
  endfunction

  // Steady noise per channel, -1 for the run's noise mode.  Heavy noise
  // (mode 2) makes the search move back many times a frame, across path
  // memory words, without overflowing: 0.4% of symbols strongly wrong and
  // 11.6% weak.
  localparam int HEAVY_STRONG = 4;
  localparam int HEAVY_WEAK = 120;
  int channel_noise [NUM_CHANNELS] = '{-1, -1, -1};

  // A channel with a nonzero seed draws its noise from its own xorshift generator, so that
  // adding noise to it leaves the draws of the other channels as they were.
  int unsigned noise_seed [NUM_CHANNELS] = '{0, 0, 0};

  function automatic int noise_draw(input int channel, input int unsigned count);
    int unsigned state;
    if (noise_seed[channel] == 0) begin
      return int'($urandom_range(0, count - 1));
    end
    state = noise_seed[channel];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    noise_seed[channel] = state;
    return int'(state % count);
  endfunction

  function automatic logic [2:0] soft_symbol(input int channel, input bit value, input bit burst);
    int draw;
    int level;
    int mode;
    if (burst) begin
      return 3'($urandom_range(0, 7));
    end
    level = 0;
    mode = (channel_noise[channel] >= 0) ? channel_noise[channel] : noise_mode;
    if (mode == 2) begin
      draw = noise_draw(channel, 1000);
      if (draw < HEAVY_STRONG) begin
        level = 4 + noise_draw(channel, 3);
      end else if (draw < HEAVY_WEAK) begin
        level = 1 + noise_draw(channel, 3);
      end
    end else if (mode == 1) begin
      draw = noise_draw(channel, 1000);
      if (draw < 3) begin
        level = 4 + noise_draw(channel, 3);
      end else if (draw < 90) begin
        level = 1 + noise_draw(channel, 3);
      end
    end
    return value ? 3'(7 - level) : 3'(level);
  endfunction

  function automatic void start_stream(input int channel, input bit rate34);
    encoder_state[channel] = 35'd0;
    frame_no[channel] = -1;
    build_frame(channel);
    branch_pos[channel] = FRAME_BRANCHES - PREROLL;
    phase_b[channel] = 1'b0;
    stim_rate34[channel] = rate34;
    branches_sent[channel] = 0;
    bursts_sent[channel] = 0;
  endfunction

  function automatic void advance_branches(input int channel, input int count);
    if (burst_here(channel, burst_start) && branch_pos[channel] <= burst_start
        && branch_pos[channel] + count > burst_start) begin
      bursts_sent[channel]++;
    end
    branch_pos[channel] += count;
    branches_sent[channel] += count;
    if (branch_pos[channel] >= FRAME_BRANCHES) begin
      frame_end_time[frame_key(channel, frame_no[channel])] = $realtime;
      frame_no[channel]++;
      build_frame(channel);
      branch_pos[channel] = 0;
    end
  endfunction

  // Streams replayed from the reference model's case files, nine data lines of expected
  // figures and settings ahead of the transfers
  localparam int CASE_LINES = 20000;
  localparam int CASE_HEADER = 9;
  logic [15:0] case_channel0 [CASE_LINES];
  logic [15:0] case_channel1 [CASE_LINES];
  logic [15:0] case_channel2 [CASE_LINES];
  bit case_stream [NUM_CHANNELS];
  int case_index [NUM_CHANNELS];
  bit case_payload [NUM_CHANNELS];
  int case_source [NUM_CHANNELS] = '{0, 1, 2};

  function automatic logic [15:0] case_line(input int channel, input int line);
    return (channel == 0) ? case_channel0[line] : ((channel == 1) ? case_channel1[line] : case_channel2[line]);
  endfunction

  // Sparse systematic symbols just across the decision level, away from the bursts.  The search
  // corrects them at little cost, but their hard decisions are wrong, so they show wherever the
  // path memory takes hard decisions outside an erased span.
  localparam int SPARSE_PERIOD = 96;
  localparam int SPARSE_CLEAR = 256;
  bit sparse_errors [NUM_CHANNELS];

  function automatic logic [2:0] systematic_symbol(input int channel, input int pos);
    bit value;
    value = frame_x[channel][pos];
    if (sparse_errors[channel] && (pos < burst_start - SPARSE_CLEAR || pos >= burst_start + burst_length + SPARSE_CLEAR)
        && noise_draw(channel, SPARSE_PERIOD) == 0) begin
      return value ? 3'd3 : 3'd4;
    end
    return soft_symbol(channel, value, burst_here(channel, pos));
  endfunction

  // A stream with no noise, burst, damaged codeword or replayed case
  function automatic bit clean_stream(input int channel);
    int mode;
    mode = (channel_noise[channel] >= 0) ? channel_noise[channel] : noise_mode;
    return mode == 0 && burst_frame_mask[channel] == 0 && !corrupt_enable && !case_stream[channel];
  endfunction

  function automatic void next_transfer(input int channel, output logic [2:0] value_i,
                                        output logic [2:0] value_q, output logic punct);
    int pos;
    logic [15:0] line;
    if (case_stream[channel]) begin
      line = case_line(channel, CASE_HEADER + case_index[channel]);
      value_i = line[5:3];
      value_q = line[2:0];
      punct = line[6];
      case_index[channel]++;
      last_transfer_time[channel] = $realtime;
      return;
    end
    pos = branch_pos[channel];
    if (!stim_rate34[channel]) begin
      value_i = systematic_symbol(channel, pos);
      value_q = soft_symbol(channel, frame_p[channel][pos], burst_here(channel, pos));
      punct = 1'b0;
      advance_branches(channel, 1);
    end else if (!phase_b[channel]) begin
      value_i = systematic_symbol(channel, pos);
      value_q = soft_symbol(channel, frame_p[channel][pos], burst_here(channel, pos));
      punct = 1'b1;
      phase_b[channel] = 1'b1;
    end else begin
      value_i = systematic_symbol(channel, pos + 1);
      value_q = systematic_symbol(channel, pos + 2);
      punct = 1'b0;
      phase_b[channel] = 1'b0;
      advance_branches(channel, 3);
    end
    last_transfer_time[channel] = $realtime;
  endfunction

  //--------------------------------------------------------------------------
  // Input bus scheduler
  //--------------------------------------------------------------------------

  bit ch_send [NUM_CHANNELS];
  bit start_req [NUM_CHANNELS];
  event start_taken;
  bit start_rate34 [NUM_CHANNELS];
  bit ch_hold [NUM_CHANNELS];
  bit ch_drop_b [NUM_CHANNELS];
  longint rate_acc [NUM_CHANNELS];
  longint rate_inc [NUM_CHANNELS];
  int due [NUM_CHANNELS];
  int rr_next = 0;
  bit junk_enable = 1'b0;
  bit bus_noise = 1'b1;
  bit probe_req = 1'b0;
  logic [1:0] probe_tag;
  logic probe_punct;
  realtime probe_time;

  function automatic void set_rate(input int channel, input bit rate34);
    real transfers_per_second;
    transfers_per_second = BRANCH_RATE * (1.0 + rate_ppm * 1.0e-6);
    if (rate34) begin
      transfers_per_second = transfers_per_second * 2.0 / 3.0;
    end
    rate_inc[channel] = longint'(transfers_per_second * SYM_PERIOD * 1.0e-9 * 4294967296.0);
    rate_acc[channel] = 0;
    due[channel] = 0;
  endfunction

  // A held channel stops at the next period boundary, so that it resumes with
  // transfer A.
  function automatic bit channel_ready(input int channel);
    if (!ch_send[channel] || due[channel] == 0) begin
      return 1'b0;
    end
    if (case_stream[channel] && case_index[channel] >= int'(case_line(channel, 0))) begin
      return 1'b0;
    end
    if (ch_hold[channel] && !phase_b[channel]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit channel_quiet(input int channel);
    return !ch_send[channel] || (ch_hold[channel] && !phase_b[channel]);
  endfunction

  always @(negedge sym_clk) begin
    logic [2:0] value_i;
    logic [2:0] value_q;
    logic punct;
    int channel;
    bit sent;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (start_req[c]) begin
        start_stream(c, start_rate34[c]);
        set_rate(c, start_rate34[c]);
        ch_send[c] = 1'b1;
        start_req[c] = 1'b0;
        -> start_taken;
      end
      if (ch_send[c]) begin
        rate_acc[c] += rate_inc[c];
        if (rate_acc[c] >= 64'h1_0000_0000) begin
          rate_acc[c] -= 64'h1_0000_0000;
          due[c]++;
        end
      end
    end
    sent = 1'b0;
    sym_valid <= 1'b0;

    // Drive random symbols, tag and flag with sym_valid low.
    if (bus_noise) begin
      sym_i <= 3'($urandom_range(0, 7));
      sym_q <= 3'($urandom_range(0, 7));
      sym_tag <= 2'($urandom_range(0, 3));
      sym_punct <= 1'($urandom_range(0, 1));
    end
    if (probe_req) begin
      probe_req = 1'b0;
      probe_time = $realtime;
      sym_valid <= 1'b1;
      sym_tag <= probe_tag;
      sym_punct <= probe_punct;
      sym_i <= 3'd3;
      sym_q <= 3'd4;
      sent = 1'b1;
    end
    for (int k = 0; k < NUM_CHANNELS && !sent; k++) begin
      channel = (rr_next + k) % NUM_CHANNELS;
      if (channel_ready(channel)) begin
        next_transfer(channel, value_i, value_q, punct);
        due[channel]--;
        rr_next = (channel + 1) % NUM_CHANNELS;
        sent = 1'b1;
        // Slip injection drops transfer B of the period.
        if (ch_drop_b[channel] && !punct && stim_rate34[channel]) begin
          ch_drop_b[channel] = 1'b0;
        end else begin
          sym_valid <= 1'b1;
          sym_tag <= 2'(channel);
          sym_i <= value_i;
          sym_q <= value_q;
          sym_punct <= punct;
        end
      end
    end
    if (!sent && junk_enable && $urandom_range(0, 31) == 0) begin
      sym_valid <= 1'b1;
      sym_tag <= 2'd3;
    end
  end

  //--------------------------------------------------------------------------
  // Ring host
  //--------------------------------------------------------------------------

  logic [15:0] cfg [0:8];
  logic [15:0] holding_model [0:8];
  logic [15:0] rb [0:21];
  bit rb_valid;
  longint ring_edges = 0;
  longint commit_edge = -10;
  realtime ring_rise_time = 0.0;
  realtime commit_time = 0.0;
  int commit_count = 0;
  int setup_timeout [NUM_CHANNELS] = '{128, 128, 128};
  int setup_delay [NUM_CHANNELS] = '{0, 0, 0};
  int setup_thr_log2 [NUM_CHANNELS] = '{3, 3, 3};
  int restart_frame [NUM_CHANNELS];
  int restart_pos [NUM_CHANNELS];
  logic [2:0] setup_start = 3'b111;
  realtime decoder_reset_time = -1.0e9;
  bit decoder_reset_hit_output = 1'b0;

  // Carrier model of CH_FLAGS bit 6, filled at commits and from the pins
  localparam real CARRIER_MARGIN = 2000.0;
  localparam real ACTIVITY_GAP = 1000.0;
  localparam int CARRIER_LIST = 512;
  realtime activity_first [NUM_CHANNELS][CARRIER_LIST];
  realtime activity_last [NUM_CHANNELS][CARRIER_LIST];
  int activity_count [NUM_CHANNELS];
  realtime traffic_first [NUM_CHANNELS][CARRIER_LIST];
  realtime traffic_last [NUM_CHANNELS][CARRIER_LIST];
  int traffic_count [NUM_CHANNELS];
  bit activity_break [NUM_CHANNELS];
  realtime carrier_disturbances [NUM_CHANNELS][CARRIER_LIST];
  int disturbance_count [NUM_CHANNELS];
  realtime carrier_resets [NUM_CHANNELS][CARRIER_LIST];
  int reset_count [NUM_CHANNELS];
  bit carrier_enable [NUM_CHANNELS];
  int carrier_checks [2];

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_rise_time = $realtime;
  end

  // Core edges counted from a commit: edge 1 is the first core edge after it.
  longint core_edges = 0;
  realtime core_rise_time = 0.0;
  longint commit_core_base = 0;

  always @(posedge core_clk) begin
    core_edges++;
    core_rise_time = $realtime;
  end

  function automatic void cfg_defaults();
    cfg[W_CTRL] = 16'h0000;
    for (int c = 0; c < 4; c++) begin
      cfg[W_CFG_A + c] = RESET_CFG_A;
      cfg[W_CFG_B + c] = RESET_CFG_B;
    end
  endfunction

  function automatic void holding_reset();
    holding_model[W_CTRL] = 16'h0000;
    for (int c = 0; c < 4; c++) begin
      holding_model[W_CFG_A + c] = RESET_CFG_A;
      holding_model[W_CFG_B + c] = RESET_CFG_B;
    end
  endfunction

  function automatic void set_channel_cfg(input int channel, input int delay, input bit rate34,
                                          input int thr_log2, input int timeout);
    cfg[W_CFG_A + channel] = {3'd0, rate34, 12'(delay)};
    cfg[W_CFG_B + channel] = {12'(timeout), 1'b0, 3'(thr_log2)};
  endfunction

  function automatic logic [15:0] ctrl_word(input logic [3:0] enable, input logic [3:0] channel_reset,
                                            input bit input_reset, input bit decoder_reset);
    return {6'd0, decoder_reset, input_reset, channel_reset, enable};
  endfunction

  // Shift the chain: bit 0 of word 0 goes first, and the bit read before each
  // shift edge is the chain's bit of the same index.
  task automatic ring_shift(input bit load_cfg);
    logic [CHAIN_BITS-1:0] din;
    logic [CHAIN_BITS-1:0] dout;
    din = '0;
    if (load_cfg) begin
      for (int w = 0; w < 9; w++) begin
        din[16*w +: 16] = cfg[w];
      end
    end
    @(negedge ring_clk);
    rb_valid = (ring_edges == commit_edge);
    for (int k = 0; k < CHAIN_BITS; k++) begin
      if (k > 0) begin
        @(negedge ring_clk);
      end
      dout[k] = ring_dout;
      ring_din = din[k];
    end
    for (int w = 0; w < 22; w++) begin
      rb[w] = dout[16*w +: 16];
    end
  endtask

  // Commit edge: the first rising edge that samples ring_load low.
  task automatic ring_commit_edge();
    @(posedge ring_clk);
    #1;
    commit_edge = ring_edges;
    commit_time = ring_rise_time;
    commit_core_base = core_edges - ((core_rise_time > commit_time) ? 1 : 0);
    commit_count++;
    commit_accepted = commit_time >= last_accept_time + 4.0 * RING_PERIOD - 1.0;
    if (commit_accepted) begin
      last_accept_time = commit_time;
      captures.push_back('{commit_time + 3.0 * RING_PERIOD, 1'b0});
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (cfg[W_CTRL][4 + c]) begin
          channel_reset_time[c] = commit_time;
          note_channel_reset(c);
        end
        if (cfg[W_CTRL][4 + c] || cfg[W_CTRL][8] || cfg[W_CTRL][c] != carrier_enable[c]) begin
          carrier_disturb(c, cfg[W_CTRL][4 + c]);
        end
        carrier_enable[c] = cfg[W_CTRL][c];
      end
    end
  endtask

  // A load pulse of high_clocks samples; the commit edge samples it low.
  task automatic ring_pulse(input int high_clocks);
    @(negedge ring_clk);
    ring_load = 1'b1;
    repeat (high_clocks) @(negedge ring_clk);
    ring_load = 1'b0;
    ring_commit_edge();
  endtask

  // Read the chain loaded by the commit just before.
  task automatic ring_read();
    ring_shift(1'b0);
    if (!rb_valid) begin
      fail("bench: ring read not directly after a commit");
    end
  endtask

  function automatic logic [15:0] expected_holding(input int w);
    if (w == W_CTRL) begin
      return holding_model[w] & MASK_CTRL;
    end
    if (w == W_CFG_A + 3 || w == W_CFG_B + 3) begin
      return 16'h0000;
    end
    if (w < W_CFG_B) begin
      return holding_model[w] & MASK_CFG_A;
    end
    return holding_model[w] & MASK_CFG_B;
  endfunction

  function automatic logic [15:0] word_mask(input int w);
    if (w == W_CTRL) begin
      return MASK_CTRL;
    end
    if (w < W_CFG_B) begin
      return MASK_CFG_A;
    end
    return MASK_CFG_B;
  endfunction

  function automatic void check_holding_readback(string where);
    for (int w = 0; w < 9; w++) begin
      if ((rb[w] & word_mask(w)) != expected_holding(w)) begin
        fail($sformatf("%s: ring word %0d reads %04h, expected %04h", where, w,
                       rb[w] & word_mask(w), expected_holding(w)));
      end
    end
  endfunction

  // Status read back after each commit.  The chain returns the snapshot of
  // the accepted commit before the current one, so every read is checked
  // against the count of accepted commits, and flags and counters are
  // accumulated from a chosen commit onwards.
  logic [15:0] status [9:21];
  int accepted = 0;
  int seq_base = -1;
  bit status_cleared = 1'b0;
  int accum_from = 0;
  bit seen_lock [NUM_CHANNELS];
  bit seen_alarm [NUM_CHANNELS];
  bit seen_lock_change [NUM_CHANNELS];
  bit seen_slip [NUM_CHANNELS];
  bit seen_overflow [NUM_CHANNELS];
  bit seen_overrun [NUM_CHANNELS];
  int sum_overflow [NUM_CHANNELS];
  int sum_corrected [NUM_CHANNELS];
  int sum_uncorrectable [NUM_CHANNELS];
  bit last_refused = 1'b0;

  // Ring sticky bits.  Every lock change and alarm event is taken from the
  // pins with the window of ring edges at which it can reach the ring, and
  // every acknowledge, ring reset and chip reset closes a status capture.
  localparam int FLAG_ALARM = 1;
  localparam int FLAG_LOCK_CHANGE = 2;

  typedef struct {
    int channel;
    int kind;
    realtime pin_time;
    realtime first;
    realtime last;
    int candidates;
    bit reported;
  } ring_event_t;

  typedef struct {
    realtime edge_time;
    bit clear;
  } capture_t;

  ring_event_t ring_events [$];
  capture_t captures [$];
  realtime sender_first [3][NUM_CHANNELS];
  realtime sender_last [3][NUM_CHANNELS];
  realtime last_accept_time = -1.0e9;
  realtime channel_reset_time [NUM_CHANNELS];
  bit commit_accepted = 1'b0;

  // Carrier at the snapshot (CH_FLAGS bit 6).  Transfers to an enabled
  // channel are kept as intervals of activity from the pins.  The snapshot
  // falls between a commit and its acknowledge, and the carrier is expected
  // only where no transfer, reset or enable change lies within the margin of
  // an edge that could move it.

  function automatic void carrier_list_full();
    fail("bench: carrier history full");
  endfunction

  // Note a reset or enable change of a channel for the carrier model.
  function automatic void carrier_disturb(input int channel, input bit clears);
    if (disturbance_count[channel] == CARRIER_LIST || reset_count[channel] == CARRIER_LIST) begin
      carrier_list_full();
      return;
    end
    carrier_disturbances[channel][disturbance_count[channel]++] = $realtime;
    if (clears) begin
      carrier_resets[channel][reset_count[channel]++] = $realtime;
    end
    activity_break[channel] = 1'b1;
  endfunction

  // Record every transfer on the bus, and apart from that the transfers to
  // an enabled channel, started afresh at each reset or enable change.
  always @(posedge sym_clk) begin
    int channel;
    int last;
    if (sym_valid === 1'b1 && sym_tag < NUM_CHANNELS) begin
      channel = int'(sym_tag);
      last = traffic_count[channel] - 1;
      if (last >= 0 && $realtime - traffic_last[channel][last] <= ACTIVITY_GAP) begin
        traffic_last[channel][last] = $realtime;
      end else if (last + 1 < CARRIER_LIST) begin
        traffic_first[channel][last + 1] = $realtime;
        traffic_last[channel][last + 1] = $realtime;
        traffic_count[channel]++;
      end else begin
        carrier_list_full();
      end
      if (rst_n === 1'b1 && reset_seen && carrier_enable[channel]) begin
        last = activity_count[channel] - 1;
        if (last >= 0 && !activity_break[channel] && $realtime - activity_last[channel][last] <= ACTIVITY_GAP) begin
          activity_last[channel][last] = $realtime;
        end else if (last + 1 < CARRIER_LIST) begin
          activity_first[channel][last + 1] = $realtime;
          activity_last[channel][last + 1] = $realtime;
          activity_count[channel]++;
        end else begin
          carrier_list_full();
        end
        activity_break[channel] = 1'b0;
      end
    end
  end

  // Expected carrier in the window: 1 present, 0 absent, -1 either.
  function automatic int expected_carrier(input int channel, input realtime window_first,
                                          input realtime window_last);
    realtime timeout;
    realtime latest_end;
    bit present;
    bit possible;
    timeout = CARRIER_TIMEOUT * core_period_ns;
    present = 1'b0;
    possible = 1'b0;
    latest_end = -1.0e12;
    for (int k = 0; k < traffic_count[channel]; k++) begin
      if (traffic_first[channel][k] <= window_last + CARRIER_MARGIN) begin
        if (traffic_last[channel][k] > latest_end) begin
          latest_end = traffic_last[channel][k];
        end
        if (traffic_last[channel][k] + timeout + CARRIER_MARGIN > window_first) begin
          possible = 1'b1;
        end
      end
    end
    for (int k = 0; k < activity_count[channel]; k++) begin
      if (activity_first[channel][k] <= window_last + CARRIER_MARGIN) begin
        if (activity_first[channel][k] + CARRIER_MARGIN <= window_first
            && activity_last[channel][k] + timeout - CARRIER_MARGIN >= window_last) begin
          present = 1'b1;
          for (int d = 0; d < disturbance_count[channel]; d++) begin
            if (carrier_disturbances[channel][d] >= activity_first[channel][k] - CARRIER_MARGIN
                && carrier_disturbances[channel][d] <= window_last + CARRIER_MARGIN) begin
              present = 1'b0;
            end
          end
          if (present) begin
            return 1;
          end
        end
      end
    end

    // A reset after the last transfer and well before the window clears the carrier.
    for (int d = 0; d < reset_count[channel]; d++) begin
      if (carrier_resets[channel][d] >= latest_end + CARRIER_MARGIN
          && carrier_resets[channel][d] + CARRIER_MARGIN <= window_first) begin
        possible = 1'b0;
      end
    end
    return possible ? -1 : 0;
  endfunction

  // Check bit 6 of CH_FLAGS against the snapshot of the capture that this readback shows.
  function automatic void check_carrier(string where);
    int last_index;
    int expected;
    realtime window_first;
    realtime window_last;
    last_index = -1;
    for (int k = 0; k < captures.size(); k++) begin
      if (captures[k].edge_time < commit_time - 1.0) begin
        last_index = k;
      end
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (last_index < 0 || captures[last_index].clear) begin
        expected = 0;
      end else begin
        window_last = captures[last_index].edge_time;
        window_first = window_last - 3.0 * RING_PERIOD;
        expected = expected_carrier(c, window_first, window_last);
      end
      if (expected >= 0) begin
        carrier_checks[expected]++;
        if (status[W_FLAGS + c][6] != expected[0]) begin
          fail($sformatf("%s: CH_FLAGS[%0d] shows carrier %0d, the snapshot before %0.2f us expects %0d", where, c,
                         status[W_FLAGS + c][6], (last_index >= 0) ? captures[last_index].edge_time / 1000.0 : 0.0,
                         expected));
        end
      end
    end
  endfunction

  // Start the model again at a chip reset, which clears toggles and captures.
  function automatic void ring_events_reset();
    for (int k = 1; k < 3; k++) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        sender_first[k][c] = -1.0e9;
        sender_last[k][c] = -1.0e9;
      end
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      channel_reset_time[c] = -1.0e9;
    end
    last_accept_time = -1.0e9;
    captures.push_back('{$realtime, 1'b1});
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      carrier_enable[c] = 1'b0;
      carrier_disturb(c, 1'b1);
    end
  endfunction

  // The pin changes four to seven core periods after the channel's status
  // register, whose change toggles the sender one period later, or 64 core
  // periods after the sender's last toggle if that comes later.  An event
  // before a held toggle merges into it.  The ring takes the event at its
  // third edge after the toggle.
  function automatic void add_ring_event(input int channel, input int kind);
    ring_event_t entry;
    realtime toggle_first;
    realtime toggle_last;
    toggle_first = $realtime - 7.0 * core_period_ns;
    toggle_last = $realtime - core_period_ns;
    if (channel >= 0) begin
      if (toggle_last <= sender_last[kind][channel]) begin
        toggle_first = sender_first[kind][channel];
        toggle_last = sender_last[kind][channel];
      end else begin
        if (toggle_first < sender_first[kind][channel] + 64.0 * core_period_ns) begin
          toggle_first = sender_first[kind][channel] + 64.0 * core_period_ns;
        end
        if (toggle_last < sender_last[kind][channel] + 64.0 * core_period_ns) begin
          toggle_last = sender_last[kind][channel] + 64.0 * core_period_ns;
        end
        sender_first[kind][channel] = toggle_first;
        sender_last[kind][channel] = toggle_last;
      end
    end
    entry.channel = channel;
    entry.kind = kind;
    entry.pin_time = $realtime;
    entry.first = toggle_first + 2.0 * RING_PERIOD;
    entry.last = toggle_last + 3.0 * RING_PERIOD;
    entry.candidates = 0;
    entry.reported = 1'b0;
    ring_events.push_back(entry);
  endfunction

  // Lock changes, lock losses other than by a channel or chip reset, and an
  // alarm rise that no lock loss explains (a channel not told by the pins)
  // Start from the reset levels only once the pins are checked, because the port registers take
  // their reset at the first out_phase edge after the release when the reset made no edge there.
  // A pin still high at that point counts as an event.
  bit check_pins = 1'b0;
  logic [3:0] pin_lock = 4'd0;
  logic pin_alarm = 1'b0;

  always @(lock or alarm or rst_n or check_pins) begin
    bit explained;
    if (rst_n !== 1'b1 || !reset_seen || !check_pins) begin
      pin_lock = 4'd0;
      pin_alarm = 1'b0;
    end else begin
      explained = 1'b0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (lock[c] !== pin_lock[c]) begin
          add_ring_event(c, FLAG_LOCK_CHANGE);
          if (!lock[c] && $realtime - channel_reset_time[c] > 1000.0) begin
            add_ring_event(c, FLAG_ALARM);
            explained = 1'b1;
          end
        end
      end
      if (alarm === 1'b1 && !pin_alarm && !explained) begin
        add_ring_event(-1, FLAG_ALARM);
        note("alarm event of a channel that the pins do not show");
      end
      pin_lock = lock;
      pin_alarm = alarm;
    end
  end

  // Bits 1 and 2 of CH_FLAGS in the readback of the commit just before: the
  // capture of the last acknowledge before the commit, which holds the
  // events that reached the ring after the acknowledge before it.
  function automatic void check_ring_events(string where);
    int last_index;
    realtime open_time;
    realtime close_time;
    bit open_clear;
    bit in_interval;
    bit off_interval;
    bit definite;
    bit possible;
    bit seen;
    last_index = -1;
    for (int k = 0; k < captures.size(); k++) begin
      if (captures[k].edge_time < commit_time - 1.0) begin
        last_index = k;
      end
    end
    if (commit_accepted == status[W_GLOBAL][0]) begin
      fail($sformatf("%s: load %s, expected %s", where, status[W_GLOBAL][0] ? "refused" : "taken",
                     commit_accepted ? "taken" : "refused"));
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int kind = 1; kind < 3; kind++) begin
        definite = 1'b0;
        possible = 1'b0;
        if (last_index >= 0 && !captures[last_index].clear) begin
          close_time = captures[last_index].edge_time;
          open_time = (last_index > 0) ? captures[last_index - 1].edge_time : -1.0e9;
          open_clear = (last_index > 0) ? captures[last_index - 1].clear : 1'b1;
          foreach (ring_events[e]) begin
            if (ring_events[e].kind == kind && (ring_events[e].channel == c || ring_events[e].channel < 0)) begin
              // The event reaches the ring at an edge after first and no later than last.
              if (open_clear) begin
                in_interval = ring_events[e].first >= open_time - RING_PERIOD + 1.0;
                off_interval = ring_events[e].last < open_time;
              end else begin
                in_interval = ring_events[e].first >= open_time;
                off_interval = ring_events[e].last < open_time + RING_PERIOD - 1.0;
              end
              in_interval &= ring_events[e].last < close_time + RING_PERIOD - 1.0;
              off_interval |= ring_events[e].first >= close_time;
              if (in_interval && ring_events[e].channel == c) begin
                definite = 1'b1;
              end
              if (!off_interval) begin
                possible = 1'b1;
                if (!in_interval || ring_events[e].channel < 0) begin
                  note($sformatf("%s: %s event of channel %0d at the pins at %0.2f us may fall either side of an acknowledge",
                                 where, kind == FLAG_ALARM ? "alarm" : "lock change", c,
                                 ring_events[e].pin_time / 1000.0));
                end
                ring_events[e].candidates++;
                ring_events[e].reported |= status[W_FLAGS + c][kind];
              end

              // An event near an acknowledge must show in one of its two readbacks.
              if (ring_events[e].channel == c && ring_events[e].candidates > 0 && !ring_events[e].reported
                  && ring_events[e].last < open_time) begin
                fail($sformatf("%s: %s event of channel %0d at the pins at %0.2f us reported in neither readback",
                               where, kind == FLAG_ALARM ? "alarm" : "lock change", c,
                               ring_events[e].pin_time / 1000.0));
                ring_events[e].reported = 1'b1;
              end
            end
          end
        end
        seen = status[W_FLAGS + c][kind];
        if (definite && !seen) begin
          fail($sformatf("%s: %s event of channel %0d not reported in the readback that the acknowledge before this load captured",
                         where, kind == FLAG_ALARM ? "alarm" : "lock change", c));
        end
        if (!possible && seen) begin
          fail($sformatf("%s: %s event of channel %0d reported with no such event in the interval of this readback",
                         where, kind == FLAG_ALARM ? "alarm" : "lock change", c));
        end
      end
    end
  endfunction

  function automatic void clear_accum();
    accum_from = accepted;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      seen_lock[c] = 1'b0;
      seen_alarm[c] = 1'b0;
      seen_lock_change[c] = 1'b0;
      seen_slip[c] = 1'b0;
      seen_overflow[c] = 1'b0;
      seen_overrun[c] = 1'b0;
      sum_overflow[c] = 0;
      sum_corrected[c] = 0;
      sum_uncorrectable[c] = 0;
    end
  endfunction

  function automatic void take_status(string where);
    int revealed;
    bit all_zero;
    for (int w = 9; w < 22; w++) begin
      status[w] = rb[w];
    end
    last_refused = status[W_GLOBAL][0];
    if (!last_refused) begin
      accepted++;
    end
    revealed = accepted - 1;
    note($sformatf("%s: ring %s, seq %0d lock %b flags %04h %04h %04h corr %0d %0d %0d uncorr %0d %0d %0d",
                   where, last_refused ? "load refused" : "load taken", status[W_GLOBAL][15:8],
                   status[W_GLOBAL][7:4], status[W_FLAGS], status[W_FLAGS + 1], status[W_FLAGS + 2],
                   status[W_CORR], status[W_CORR + 1], status[W_CORR + 2], status[W_UNCORR],
                   status[W_UNCORR + 1], status[W_UNCORR + 2]));
    if (status[W_FLAGS + 3] != 16'h0000 || status[W_CORR + 3] != 16'h0000 || status[W_UNCORR + 3] != 16'h0000) begin
      fail($sformatf("%s: status words of channel slot 3 are not zero", where));
    end
    if (status[W_GLOBAL][3:1] != 3'd0 || status[W_GLOBAL][7] != 1'b0) begin
      fail($sformatf("%s: GLOBAL reads %04h with reserved or slot 3 bits set", where, status[W_GLOBAL]));
    end
    check_ring_events(where);
    check_carrier(where);
    all_zero = 1'b1;
    for (int w = 9; w < 22; w++) begin
      if (w == W_GLOBAL ? (status[w] & 16'hFFFE) != 16'h0 : status[w] != 16'h0) begin
        all_zero = 1'b0;
      end
    end
    if (status_cleared) begin
      status_cleared = 1'b0;
      if (!all_zero) begin
        fail($sformatf("%s: status capture not clear after the ring reset (GLOBAL %04h, flags %04h %04h %04h)",
                       where, status[W_GLOBAL], status[W_FLAGS], status[W_FLAGS + 1], status[W_FLAGS + 2]));
      end
      return;
    end
    if (revealed <= 0) begin
      return;
    end
    if (seq_base < 0) begin
      seq_base = (int'(status[W_GLOBAL][15:8]) - revealed + 256) % 256;
      if (status[W_GLOBAL][15:8] != 8'(revealed)) begin
        fail($sformatf("%s: snapshot sequence number %0d, expected %0d after %0d accepted updates since reset",
                       where, status[W_GLOBAL][15:8], revealed, accepted));
      end
    end else if (status[W_GLOBAL][15:8] != 8'((revealed + seq_base) % 256)) begin
      fail($sformatf("%s: snapshot sequence number %0d, expected %0d after %0d accepted updates", where,
                     status[W_GLOBAL][15:8], (revealed + seq_base) % 256, accepted));
    end
    if (revealed <= accum_from) begin
      return;
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      seen_lock[c] |= status[W_FLAGS + c][0];
      seen_alarm[c] |= status[W_FLAGS + c][1];
      seen_lock_change[c] |= status[W_FLAGS + c][2];
      seen_slip[c] |= status[W_FLAGS + c][3];
      seen_overflow[c] |= status[W_FLAGS + c][4];
      seen_overrun[c] |= status[W_FLAGS + c][5];
      sum_overflow[c] += int'(status[W_FLAGS + c][15:8]);
      sum_corrected[c] += int'(status[W_CORR + c]);
      sum_uncorrectable[c] += int'(status[W_UNCORR + c]);
      if (status[W_FLAGS + c][0] != status[W_GLOBAL][4 + c]) begin
        fail($sformatf("%s: lock of channel %0d differs between GLOBAL and CH_FLAGS", where, c));
      end
      if (status[W_FLAGS + c][7] != 1'b0) begin
        fail($sformatf("%s: reserved bits of CH_FLAGS[%0d] set", where, c));
      end
    end
  endfunction

  // Ring operations run in one process, and the runs post requests to it.
  localparam int OP_UPDATE = 0;
  localparam int OP_DECODER_RESET = 1;
  localparam int OP_RING_RESET = 2;
  localparam int OP_BACK_TO_BACK = 3;
  localparam int OP_LOCK_RACE = 4;
  localparam int OP_LOAD_AT_RELEASE = 5;
  localparam int OP_FLUSH = 6;
  bit ring_req = 1'b0;
  int ring_op;
  int ring_phase;
  string ring_where;

  task automatic ring_request(input int op, input string where, input int phase);
    ring_op = op;
    ring_where = where;
    ring_phase = phase;
    ring_req = 1'b1;
    wait (!ring_req);
  endtask

  // Commit cfg and read the chain back at once.
  task automatic ring_update(input string where);
    ring_request(OP_UPDATE, where, -1);
  endtask

  // The CTRL word in cfg asks for a decoder reset; the checker then accepts
  // a cut codeword and repeats.  A phase of 0..3 places the commit edge in
  // that core phase of out_clk.
  task automatic ring_update_decoder_reset(input string where, input int phase);
    ring_request(OP_DECODER_RESET, where, phase);
  endtask

  // Ring reset of 20 clocks, then an access from the first shifting edge
  // after the edge that ends it.
  task automatic ring_reset_then_update(input string where);
    ring_request(OP_RING_RESET, where, -1);
  endtask

  // The load is held high until the board sees lock[channel] rise, and
  // commits two ring clocks later, so that a channel reset in it follows
  // the lock event within 64 core cycles and the held lock fall reaches the
  // ring after the acknowledge of this load.
  task automatic ring_update_lock_race(input string where, input int channel);
    ring_request(OP_LOCK_RACE, where, channel);
  endtask

  // A load pulse whose one high sample is the first ring edge after the
  // release of a chip reset, so it commits the cleared chain.
  task automatic ring_load_at_release(input string where);
    ring_request(OP_LOAD_AT_RELEASE, where, -1);
  endtask

  // Two commits back to back; the second must be refused.
  task automatic ring_back_to_back(input string where);
    ring_request(OP_BACK_TO_BACK, where, -1);
  endtask

  initial begin : ring_server
    int chosen;
    forever begin
      wait (ring_req);
      chosen = -1;
      if (ring_op == OP_RING_RESET) begin
        @(negedge ring_clk);
        ring_load = 1'b1;
        for (int k = 1; k <= 20; k++) begin
          @(negedge ring_clk);
          if (k == 16) begin
            captures.push_back('{ring_rise_time, 1'b1});
          end
        end
        note($sformatf("%s: ring reset of 20 clocks ends", ring_where));
        ring_load = 1'b0;
        ring_shift(1'b1);
        ring_pulse(1);
        status_cleared = 1'b1;
      end else if (ring_op == OP_LOCK_RACE) begin
        ring_shift(1'b1);
        @(negedge ring_clk);
        ring_load = 1'b1;
        chosen = -1;
        for (int k = 1; k <= 14; k++) begin
          @(negedge ring_clk);
          if (chosen < 0 && board_lock[ring_phase]) begin
            chosen = k;
          end
          if (chosen >= 0 && k >= chosen + 2) begin
            break;
          end
        end
        ring_load = 1'b0;
        ring_commit_edge();
        if (chosen < 0) begin
          fail($sformatf("bench: lock[%0d] did not rise while the load was held", ring_phase));
        end
        note($sformatf("%s: commit two ring clocks after the board saw lock[%0d] rise", ring_where, ring_phase));
      end else if (ring_op == OP_LOAD_AT_RELEASE) begin
        ring_pulse(1);
      end else if (ring_op == OP_FLUSH) begin
        // Shift the same configuration in again while the first readback comes out
        ring_shift(1'b1);
        ring_pulse(1);
        ring_shift(1'b1);
        if (!rb_valid) begin
          fail("bench: ring readback not directly after a commit");
        end
        take_status(ring_where);
        if (!last_refused) begin
          for (int w = 0; w < 9; w++) begin
            holding_model[w] = cfg[w];
          end
        end
        check_holding_readback(ring_where);
        ring_pulse(1);
      end else begin
        ring_shift(1'b1);
        if (ring_op == OP_DECODER_RESET && ring_phase >= 0) begin
          ring_pulse_phase(ring_phase, chosen);
        end else begin
          ring_pulse(1);
        end
      end
      if (ring_op == OP_DECODER_RESET) begin
        decoder_reset_time = commit_time;
        decoder_reset_hit_output = cw_active;
        note_decoder_reset();
        note($sformatf("%s: decoder reset committed at core phase %0d of out_clk, output %s", ring_where,
                       chosen, cw_active ? "busy" : "idle"));
      end
      if (ring_op == OP_BACK_TO_BACK) begin
        accepted++;
        for (int w = 0; w < 9; w++) begin
          holding_model[w] = cfg[w];
        end
        ring_pulse(1);
      end
      ring_read();
      take_status(ring_where);
      if (ring_op == OP_BACK_TO_BACK && !last_refused) begin
        fail("second of two back-to-back updates was not refused");
      end
      if (!last_refused) begin
        for (int w = 0; w < 9; w++) begin
          holding_model[w] = cfg[w];
        end
      end
      check_holding_readback(ring_where);
      ring_req = 1'b0;
    end
  end

  // Two more updates, so that the snapshot of the first one is read.
  task automatic ring_flush(input string where);
    ring_request(OP_FLUSH, where, -1);
  endtask

  //--------------------------------------------------------------------------
  // Board model: every output is captured on out_clk rising edges only
  //--------------------------------------------------------------------------

  logic [3:0] board_lock = 4'd0;
  logic board_alarm = 1'b0;
  realtime board_lock_rise [NUM_CHANNELS];
  realtime board_lock_fall [NUM_CHANNELS];
  realtime board_alarm_rise = 0.0;
  int alarm_rises = 0;
  bit lock_hold [NUM_CHANNELS];
  bit lock_ever [NUM_CHANNELS];
  bit alarm_quiet = 1'b0;
  longint out_edges = 0;
  longint last_strobe_edge = -1000;
  longint last_status_change_edge = -1000;
  longint alarm_rise_edge = 0;

  // Codeword in progress on the output
  bit cw_active = 1'b0;
  int cw_tag;
  int cw_len;
  bit cw_uncorr;
  bit cw_flag_mixed;
  bit cw_decoder_reset;
  bit cw_channel_reset;
  int cw_reset_bytes;
  int cw_seq;
  realtime cw_start;
  logic [8*INFO_BYTES-1:0] cw_bytes;
  realtime last_byte_time = 0.0;
  int bytes_seen = 0;
  realtime burst_t0 = 0.0;
  realtime burst_period = 0.0;
  int burst_codewords = 0;

  // Per-channel stream checks
  int last_seq [NUM_CHANNELS];
  bit continuity [NUM_CHANNELS];
  bit rearm [NUM_CHANNELS];
  bit repeat_allowed [NUM_CHANNELS];
  int repeat_floor [NUM_CHANNELS];
  int forbid_low [NUM_CHANNELS];
  int forbid_high [NUM_CHANNELS];
  int seq_limit [NUM_CHANNELS];
  int codewords_good [NUM_CHANNELS];
  int codewords_flagged [NUM_CHANNELS];
  int codewords_repeated [NUM_CHANNELS];
  int frames_seen [NUM_CHANNELS];
  realtime frame_out_time [int];
  realtime codeword_out_time [NUM_CHANNELS][4];
  int codeword_out_seq [NUM_CHANNELS][4];
  bit flag_allowed = 1'b0;
  bit expect_flag_data = 1'b0;
  int cut_short = 0;

  // Throughput over whole codewords
  bit throughput_armed = 1'b0;
  bit throughput_started = 1'b0;
  bit throughput_done = 1'b0;
  int throughput_frames = 2;
  int throughput_channel;
  int throughput_stop_seq;
  realtime throughput_t0;
  realtime throughput_t1;
  int throughput_codewords;

  function automatic void reset_checker();
    cw_active = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      last_seq[c] = -1000;
      continuity[c] = 1'b0;
      rearm[c] = 1'b1;
      repeat_allowed[c] = 1'b0;
      forbid_low[c] = 0;
      forbid_high[c] = 0;
      seq_limit[c] = 1 << 30;
      lock_hold[c] = 1'b0;
      lock_ever[c] = 1'b0;
    end
  endfunction

  function automatic void note_decoder_reset();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      repeat_allowed[c] = 1'b1;
      repeat_floor[c] = (last_seq[c] >= 0) ? (last_seq[c] / 4) * 4 : last_seq[c];
    end
    if (cw_active) begin
      cw_decoder_reset = 1'b1;
    end
  endfunction

  // A channel reset that lands while a codeword of that channel leaves.  Bytes that the decoder
  // read before the reset may still leave unflagged, but only as the corrected bytes; the output
  // FIFO, the decoder's queue and its port register hold at most 22 of them, so every byte from
  // RESET_UNFLAGGED_BYTES after the one on the pins at the commit must leave flagged.
  localparam int RESET_UNFLAGGED_BYTES = 24;
  int channel_reset_cut = 0;

  // A reset channel returns 0 on every read, so once the reads in flight at the reset have left,
  // a clean stream's flagged bytes leave as 0.  Up to eight flagged bytes may still carry what the
  // decoder read before the reset or kept from its last valid read.
  localparam int RESET_STALE_BYTES = 8;
  int cw_first_flagged;
  int reset_zero_bytes = 0;

  function automatic void note_channel_reset(input int channel);
    if (!cw_active || cw_tag != channel || cw_decoder_reset) begin
      return;
    end
    cw_channel_reset = 1'b1;
    cw_reset_bytes = cw_len;
    cw_first_flagged = cw_uncorr ? CODE_BYTES : -1;
    cw_seq = (cw_len >= 3) ? seq_unwrap({cw_bytes[15:8], cw_bytes[23:16]}) : -1;
    channel_reset_cut++;
  endfunction

  // Check one byte of the codeword that a channel reset cut, as it leaves.
  function automatic void check_reset_byte(input logic [7:0] data, input bit uncorr);
    logic [8*INFO_BYTES-1:0] expected;
    if (cw_len >= 3) begin
      cw_seq = seq_unwrap({cw_bytes[15:8], cw_bytes[23:16]});
    end
    if (uncorr) begin
      if (cw_first_flagged < 0) begin
        cw_first_flagged = cw_len;
      end
      if (clean_stream(cw_tag) && cw_len >= cw_first_flagged + RESET_STALE_BYTES) begin
        reset_zero_bytes++;
        if (data != 8'd0) begin
          fail($sformatf("channel %0d codeword %0d byte %0d leaves flagged as %02h %0d bytes after the first flagged one, but a reset channel returns 0",
                         cw_tag, cw_seq, cw_len, data, cw_len - cw_first_flagged));
        end
      end
      return;
    end
    if (cw_uncorr || cw_flag_mixed) begin
      fail($sformatf("channel %0d codeword %0d byte %0d leaves unflagged after a flagged byte of the codeword that the channel reset cut",
                     cw_tag, cw_seq, cw_len));
      return;
    end
    if (cw_len >= RESET_UNFLAGGED_BYTES + cw_reset_bytes) begin
      fail($sformatf("channel %0d codeword %0d byte %0d leaves unflagged %0d bytes after the channel reset",
                     cw_tag, cw_seq, cw_len, cw_len - cw_reset_bytes));
    end
    if (cw_len >= 3) begin
      expected = case_payload[cw_tag] ? model_payload(case_source[cw_tag], cw_seq) : payload(cw_tag, cw_seq);
      if (data != expected[8*cw_len +: 8]) begin
        fail($sformatf("channel %0d codeword %0d byte %0d leaves unflagged as %02h after the channel reset, the corrected byte is %02h",
                       cw_tag, cw_seq, cw_len, data, expected[8*cw_len +: 8]));
      end
    end
  endfunction

  function automatic string hex_prefix(input logic [8*INFO_BYTES-1:0] data, input int count);
    string text;
    text = "";
    for (int j = 0; j < count && j < 8; j++) begin
      text = {text, $sformatf("%02h ", data[8*j +: 8])};
    end
    return text;
  endfunction

  // Compare the first count bytes of a delivered codeword with what was sent.
  function automatic bit data_matches(input int channel, input int seq, input int count, input bit flagged,
                                      output int first_bad, output logic [7:0] seen, output logic [7:0] sent);
    logic [8*INFO_BYTES-1:0] expected;
    logic [8*CODE_BYTES-1:0] damaged;
    expected = case_payload[channel] ? model_payload(case_source[channel], seq) : payload(channel, seq);
    if (flagged && is_corrupted(channel, seq)) begin
      damaged = corrupt(rs_encode(expected));
      expected = damaged[8*INFO_BYTES-1:0];
    end
    for (int j = 0; j < count; j++) begin
      if (cw_bytes[8*j +: 8] != expected[8*j +: 8]) begin
        first_bad = j;
        seen = cw_bytes[8*j +: 8];
        sent = expected[8*j +: 8];
        return 1'b0;
      end
    end
    first_bad = -1;
    seen = 8'd0;
    sent = 8'd0;
    return 1'b1;
  endfunction

  // A codeword cut short by a decoder reset: its bytes must still match.
  function automatic void check_partial();
    int seq;
    int first_bad;
    logic [7:0] seen;
    logic [7:0] sent;
    cut_short++;
    if (cw_len >= 3 && !cw_uncorr) begin
      seq = seq_unwrap({cw_bytes[15:8], cw_bytes[23:16]});
      if (!data_matches(cw_tag, seq, cw_len, 1'b0, first_bad, seen, sent)) begin
        fail($sformatf("channel %0d codeword %0d cut short at %0d bytes: byte %0d is %02h, sent %02h",
                       cw_tag, seq, cw_len, first_bad, seen, sent));
      end
    end
    note($sformatf("channel %0d codeword cut short by the decoder reset after %0d bytes", cw_tag, cw_len));
  endfunction

  function automatic void complete_codeword();
    int channel;
    int seq;
    int first_bad;
    logic [7:0] seen;
    logic [7:0] sent;
    bit plausible;
    channel = cw_tag;
    seq = seq_unwrap({cw_bytes[15:8], cw_bytes[23:16]});

    // The codeword cut by a channel reset was checked byte by byte as it left.
    if (cw_channel_reset) begin
      note($sformatf("channel %0d codeword %0d cut by the channel reset after %0d bytes leaves whole, %s", channel,
                     seq, cw_reset_bytes, cw_uncorr ? "flagged" : (cw_flag_mixed ? "flagged from the reset on" : "unflagged")));
      if (seq <= last_seq[channel]) begin
        fail($sformatf("channel %0d codeword %0d out of order (last %0d)", channel, seq, last_seq[channel]));
      end
      last_seq[channel] = seq;
      return;
    end
    if (cw_flag_mixed) begin
      fail($sformatf("channel %0d codeword %0d: out_uncorr is not the same on every byte", channel, seq));
    end
    if (channel >= NUM_CHANNELS) begin
      fail($sformatf("codeword with out_tag %0d", channel));
      return;
    end
    if (cw_uncorr) begin
      codewords_flagged[channel]++;
      plausible = (cw_bytes[31:24] == 8'(case_payload[channel] ? case_source[channel] : channel)) && (last_seq[channel] < 0 || (seq > last_seq[channel] - 4 && seq <= last_seq[channel] + 8));
      note($sformatf("channel %0d codeword %0d flagged uncorrectable", channel, seq));
      if (expect_flag_data && plausible) begin
        if (!is_corrupted(channel, seq)) begin
          fail($sformatf("channel %0d codeword %0d flagged but sent correctable", channel, seq));
        end else if (!data_matches(channel, seq, INFO_BYTES, 1'b1, first_bad, seen, sent)) begin
          fail($sformatf("channel %0d flagged codeword %0d byte %0d is %02h, received as %02h",
                         channel, seq, first_bad, seen, sent));
        end
      end else if (!flag_allowed) begin
        fail($sformatf("channel %0d codeword %0d flagged uncorrectable (none expected)", channel, seq));
      end
      if (!plausible) begin
        return;
      end
    end else begin
      if (!data_matches(channel, seq, INFO_BYTES, 1'b0, first_bad, seen, sent)) begin
        fail($sformatf("channel %0d codeword %0d byte %0d is %02h, sent %02h (first bytes %s)",
                       channel, seq, first_bad, seen, sent, hex_prefix(cw_bytes, 8)));
        return;
      end
      if (is_corrupted(channel, seq)) begin
        fail($sformatf("channel %0d codeword %0d was sent uncorrectable but is not flagged", channel, seq));
      end
      codewords_good[channel]++;
    end

    // Order, repeats, gaps and limits
    if (seq >= forbid_low[channel] && seq < forbid_high[channel]) begin
      fail($sformatf("channel %0d codeword %0d is stale: it left after the gap or reset that cut its frame", channel, seq));
    end
    if (seq > seq_limit[channel]) begin
      fail($sformatf("channel %0d codeword %0d left after the channel was disabled (last allowed %0d)",
                     channel, seq, seq_limit[channel]));
    end
    if (seq <= last_seq[channel]) begin
      if (repeat_allowed[channel] && seq >= repeat_floor[channel]) begin
        codewords_repeated[channel]++;
        note($sformatf("channel %0d codeword %0d repeated after the decoder reset", channel, seq));
      end else begin
        fail($sformatf("channel %0d codeword %0d out of order (last %0d)", channel, seq, last_seq[channel]));
      end
      return;
    end
    if (continuity[channel] && seq != last_seq[channel] + 1) begin
      fail($sformatf("channel %0d codewords %0d..%0d missing", channel, last_seq[channel] + 1, seq - 1));
    end
    if (rearm[channel]) begin
      rearm[channel] = 1'b0;
      continuity[channel] = 1'b1;
    end
    repeat_allowed[channel] = 1'b0;
    last_seq[channel] = seq;
    if (seq % 4 == 0) begin
      frame_out_time[frame_key(channel, seq / 4)] = cw_start;
    end
    codeword_out_time[channel][seq % 4] = cw_start;
    codeword_out_seq[channel][seq % 4] = seq;
    if (seq % 4 == 3) begin
      frames_seen[channel]++;
      note($sformatf("channel %0d frame %0d delivered (codewords %0d..%0d)", channel, seq / 4, seq - 3, seq));
    end

    // Throughput
    if (throughput_started && !throughput_done) begin
      throughput_codewords++;
    end
  endfunction

  function automatic void board_byte(input logic [7:0] data, input int tag, input bit frame, input bit uncorr);
    int seq;
    bytes_seen++;
    if (frame) begin
      if ($realtime - last_byte_time > 20000.0) begin
        burst_t0 = $realtime;
        burst_codewords = 0;
      end else begin
        burst_codewords++;
        if (burst_codewords == 1) begin
          burst_period = $realtime - burst_t0;
        end
      end
    end
    last_byte_time = $realtime;
    if (frame) begin
      if (cw_active && cw_len < INFO_BYTES) begin
        if (cw_decoder_reset || (cw_start > decoder_reset_time && cw_start < decoder_reset_time + 2000.0)) begin
          check_partial();
        end else begin
          fail($sformatf("channel %0d codeword cut short after %0d bytes", cw_tag, cw_len));
        end
      end
      // Frames are handed on only once lock is declared, so nothing leaves before the first lock
      if (tag < NUM_CHANNELS && !lock_ever[tag]) begin
        fail($sformatf("channel %0d codeword leaves before lock[%0d] first rose", tag, tag));
      end
      cw_active = 1'b1;
      cw_tag = tag;
      cw_len = 0;
      cw_uncorr = uncorr;
      cw_flag_mixed = 1'b0;
      cw_decoder_reset = 1'b0;
      cw_channel_reset = 1'b0;
      cw_start = $realtime;
      cw_bytes = '0;
    end else if (!cw_active) begin
      fail($sformatf("byte %02h on channel %0d without out_frame", data, tag));
      return;
    end
    if (tag != cw_tag) begin
      fail($sformatf("out_tag changes from %0d to %0d inside a codeword", cw_tag, tag));
    end
    if (cw_channel_reset) begin
      check_reset_byte(data, uncorr);
    end
    if (uncorr != cw_uncorr) begin
      cw_flag_mixed = 1'b1;
    end
    cw_bytes[8*cw_len +: 8] = data;
    cw_len++;

    // Throughput boundaries are codeword starts.
    if (frame && throughput_armed && !throughput_started) begin
      throughput_started = 1'b1;
      throughput_t0 = $realtime;
      throughput_codewords = 0;
      throughput_channel = tag;
      throughput_stop_seq = -1;
    end
    if (cw_len == 3 && throughput_started && !throughput_done) begin
      seq = seq_unwrap({cw_bytes[15:8], cw_bytes[23:16]});
      if (throughput_stop_seq < 0 && tag == throughput_channel) begin
        throughput_stop_seq = seq + 4 * throughput_frames;
      end else if (tag == throughput_channel && seq == throughput_stop_seq) begin
        throughput_done = 1'b1;
        throughput_t1 = cw_start;
      end
    end

    if (cw_len == INFO_BYTES) begin
      complete_codeword();
      cw_active = 1'b0;
    end
  endfunction

  always @(posedge out_clk) begin
    if (rst_n && reset_seen) begin
      out_edges++;
      if (out_strobe === 1'b1) begin
        last_strobe_edge = out_edges;
        board_byte(out_data, int'(out_tag), out_frame, out_uncorr);
      end
      if (lock !== board_lock || alarm !== board_alarm) begin
        last_status_change_edge = out_edges;
      end
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (lock[c] && !board_lock[c]) begin
          board_lock_rise[c] = $realtime;
          lock_ever[c] = 1'b1;
          note($sformatf("lock[%0d] rises", c));
        end
        if (!lock[c] && board_lock[c]) begin
          board_lock_fall[c] = $realtime;
          note($sformatf("lock[%0d] falls", c));
          if (lock_hold[c]) begin
            fail($sformatf("lock[%0d] fell while it had to stay high", c));
          end
        end
      end
      if (lock[3] !== 1'b0) begin
        fail("lock[3] of the missing channel slot is not low");
      end
      if (alarm && !board_alarm) begin
        board_alarm_rise = $realtime;
        alarm_rise_edge = out_edges;
        alarm_rises++;
        note("alarm rises");
        if (alarm_quiet) begin
          fail("alarm rose with no alarm event");
        end
      end
      if (!alarm && board_alarm) begin
        note($sformatf("alarm falls after %0d out_clk periods", out_edges - alarm_rise_edge));
        if (out_edges - alarm_rise_edge < 32) begin
          fail($sformatf("alarm high for %0d out_clk periods, fewer than 32", out_edges - alarm_rise_edge));
        end
      end
      board_lock = lock;
      board_alarm = alarm;
    end
  end

  //--------------------------------------------------------------------------
  // Output pin protocol: forwarded clock shape, launch phase, clock activity
  //--------------------------------------------------------------------------

  realtime out_rise_time = 0.0;
  realtime out_fall_time = 0.0;
  bit out_ref_valid = 1'b0;
  bit out_clk_stopped = 1'b1;
  longint out_rises_total = 0;
  int status_lag = 0;

  always @(posedge out_clk) begin
    if (check_pins && out_ref_valid && !out_clk_stopped) begin
      if ($realtime - out_fall_time < 2.0 * core_period_ns - 0.05) begin
        fail($sformatf("out_clk low phase of %0.3f ns", $realtime - out_fall_time));
      end
    end
    out_rise_time = $realtime;
    out_ref_valid = rst_n && reset_seen;
    out_clk_stopped = 1'b0;
    out_rises_total++;
  end

  always @(negedge out_clk) begin
    if (check_pins && out_ref_valid) begin
      if ($realtime - out_rise_time < 2.0 * core_period_ns - 0.05 || $realtime - out_rise_time > 2.0 * core_period_ns + 0.05) begin
        fail($sformatf("out_clk high phase of %0.3f ns", $realtime - out_rise_time));
      end
    end
    out_fall_time = $realtime;
  end

  // Check where out_clk stops: exactly 16 edges after the last byte's
  // capture edge or 32 after the capture of a lock or alarm change,
  // whichever is later.
  always @(posedge core_clk) begin
    if (!out_clk_stopped && out_clk === 1'b0 && out_ref_valid && $realtime - out_rise_time > 4.0 * core_period_ns + 0.05) begin
      out_clk_stopped = 1'b1;
      // The last byte's capture edge is followed by exactly 16 edges, and the
      // capture edge of a lock or alarm change by exactly 32.
      if (check_pins && out_edges != last_strobe_edge + 16 && out_edges != last_status_change_edge + 32) begin
        fail($sformatf("out_clk stopped %0d edges after the last byte and %0d after the last lock or alarm change",
                       out_edges - last_strobe_edge, out_edges - last_status_change_edge));
      end
      if (check_pins && (out_edges < last_strobe_edge + 16 || out_edges < last_status_change_edge + 32)) begin
        fail($sformatf("out_clk stopped early, %0d edges after the last byte and %0d after a lock or alarm change",
                       out_edges - last_strobe_edge, out_edges - last_status_change_edge));
      end
    end
    if (check_pins && rst_n && (lock !== board_lock || alarm !== board_alarm)) begin
      status_lag++;
      if (status_lag == 16) begin
        fail($sformatf("lock %b alarm %b at the pins not captured on out_clk edges within 16 core periods",
                       lock, alarm));
      end
    end else begin
      status_lag = 0;
    end
  end

  // Check the reset levels of the output pins at every core edge from the eighth one in a chip
  // reset until the pin checks start after the release, whatever the registers held before.
  // The first reset is checked from the fifth core edge after its release. The port registers'
  // clock comes from the output divider, which is held while the core domain is in reset, so they
  // see no clock edge during a reset and are held by their asynchronous clear alone. A simulation
  // that starts from a random state models that clear on its falling edge: where the output
  // domain's reset synchronizer comes up low, its output never falls, and the port registers keep
  // their power-up values until the first edge of their clock, at the fourth core edge after the
  // release (gate-level runs of the partition configuration at seed 2). The pins are undefined
  // until then (integration guide, Power-up and reset).
  int reset_edges = 0;
  int release_edges = 0;
  int releases = 0;
  always @(negedge rst_n) reset_edges = 0;
  always @(posedge rst_n) begin
    if (reset_seen) begin
      releases = releases + 1;
    end
    release_edges = 0;
  end
  always @(posedge core_clk) begin
    string phase;
    if (!rst_n) begin
      reset_edges = reset_edges + 1;
    end else begin
      release_edges = release_edges + 1;
    end
    if (reset_seen && !check_pins
        && (rst_n ? (releases > 1 || release_edges >= 5) : (releases > 0 && reset_edges >= 8)) && (out_strobe !== 1'b0 || out_data !== 8'd0 || out_tag !== 2'd0
        || out_frame !== 1'b0 || out_uncorr !== 1'b0 || lock !== 4'd0 || alarm !== 1'b0 || scan_out !== 3'd0)) begin
      phase = rst_n ? "just after" : "during";
      fail($sformatf("output pins not at their reset levels %s the chip reset: strobe %b data %02h tag %0d frame %b uncorr %b lock %b alarm %b scan %b",
                     phase, out_strobe, out_data, out_tag, out_frame, out_uncorr, lock, alarm,
                     scan_out));
    end
  end

  function automatic int launch_phase();
    real periods;
    periods = ($realtime - out_rise_time) / core_period_ns;
    return int'($floor(periods + 0.5)) % 4;
  endfunction

  always @(out_strobe) begin
    if (check_pins && out_ref_valid && rst_n) begin
      if ($realtime - out_rise_time < core_period_ns - 0.05 || $realtime - out_rise_time > core_period_ns + 0.05) begin
        fail($sformatf("out_strobe changes %0.3f ns after the out_clk edge (expected one core period)",
                       $realtime - out_rise_time));
      end
    end
  end

  always @(out_data or out_tag or out_frame or out_uncorr or lock or alarm) begin
    if (check_pins && out_ref_valid && rst_n && launch_phase() != 1) begin
      fail($sformatf("output pins change %0.3f ns after the out_clk edge (phase %0d)",
                     $realtime - out_rise_time, launch_phase()));
    end
  end

  //--------------------------------------------------------------------------
  // Sequencing tasks
  //--------------------------------------------------------------------------

  // Wait out long spans with one delay and wake on the last edges alone, because resuming the
  // run's process at every core edge costs a tenth of the simulation time.
  task automatic core_cycles(input int count);
    if (count > 2 && !core_pause) begin
      @(posedge core_clk);
      #((count - 1.5) * core_period_ns);
    end else begin
      repeat (count - 1) @(posedge core_clk);
    end
    @(posedge core_clk);
  endtask

  // Stop at the first core edge at or after a time.
  task automatic core_edge_at(input realtime when);
    if (when - $realtime > 2.0 * core_period_ns && !core_pause) begin
      #(when - $realtime - core_period_ns);
    end
    while ($realtime < when) begin
      @(posedge core_clk);
    end
  endtask

  // Stop at the first sym_clk edge at or after a time.
  task automatic sym_edge_at(input realtime when);
    if (when - $realtime > 2.0 * SYM_PERIOD) begin
      #(when - $realtime - SYM_PERIOD);
    end
    while ($realtime < when) begin
      @(posedge sym_clk);
    end
  endtask

  task automatic chip_reset();
    if ($time == 0) begin
      #1.0;
    end
    rst_n = 1'b0;
    reset_seen = 1'b1;
    check_pins = 1'b0;
    out_ref_valid = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ch_send[c] = 1'b0;
      ch_hold[c] = 1'b0;
      ch_drop_b[c] = 1'b0;
    end
    #(20.0 * core_period_ns + 3.1);
    board_lock = 4'd0;
    board_alarm = 1'b0;
    reset_checker();
    holding_reset();
    accepted = 0;
    seq_base = -1;
    rst_n = 1'b1;
    // A rise of out_clk before the first reset, from the power-up state of
    // the divider and its gate, is no traffic: the reset has stopped the
    // clock, so the idle checks start from the pin's level at release.
    out_clk_stopped = out_clk === 1'b0;
    ring_events_reset();
    note("chip reset released");
    core_cycles(8);
    check_pins = 1'b1;
  endtask

  // The scheduler starts the stream at its next edge, so that the frame
  // builder is instantiated in one process only.
  task automatic start_channel(input int channel, input bit rate34);
    start_rate34[channel] = rate34;
    start_req[channel] = 1'b1;
    while (start_req[channel]) begin
      @(start_taken);
    end
  endtask

  // Reset, configure every enabled channel with one ring update that also
  // resets those channels (rate and delay are taken at reset), start traffic.
  task automatic setup(input logic [2:0] enable, input logic [2:0] rate34, input int delay);
    void'($value$plusargs("noise=%d", noise_mode));
    chip_reset();
    repeat (4) @(posedge ring_clk);
    cfg_defaults();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      set_channel_cfg(c, (setup_delay[c] > 0) ? setup_delay[c] : delay, rate34[c], setup_thr_log2[c],
                      setup_timeout[c]);
    end
    cfg[W_CTRL] = ctrl_word({1'b0, enable}, {1'b0, enable}, 1'b0, 1'b0);
    ring_update("configuration");
    cfg[W_CTRL] = ctrl_word({1'b0, enable}, 4'd0, 1'b0, 1'b0);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (enable[c] && setup_start[c]) begin
        start_channel(c, rate34[c]);
      end
    end
    note($sformatf("traffic on channels %b, rate 3/4 %b, decode delay %0d", enable, rate34, delay));
  endtask

  task automatic wait_lock(input logic [2:0] mask, input int max_frames);
    realtime limit;
    limit = $realtime + max_frames * FRAME_BRANCHES * 1.0e9 / BRANCH_RATE;
    while (($realtime < limit) && ((board_lock[2:0] & mask) != mask)) begin
      core_cycles(64);
    end
    if ((board_lock[2:0] & mask) != mask) begin
      fail($sformatf("lock %b not reached on channels %b within %0d frames", board_lock[2:0], mask, max_frames));
      abort_run();
    end
  endtask

  task automatic wait_frames(input int channel, input int count);
    int target;
    realtime limit;
    target = frames_seen[channel] + count;
    limit = $realtime + (count + 2) * FRAME_BRANCHES * 1.0e9 / BRANCH_RATE;
    while ($realtime < limit && frames_seen[channel] < target) begin
      core_cycles(64);
    end
    if (frames_seen[channel] < target) begin
      fail($sformatf("channel %0d delivered %0d of %0d frames in time", channel,
                     count - (target - frames_seen[channel]), count));
      abort_run();
    end
  endtask

  // Wait for count more frames on every channel of the mask, counted from now on each.
  task automatic wait_frames_all(input logic [2:0] mask, input int count);
    int target [NUM_CHANNELS];
    bit done;
    realtime limit;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      target[c] = frames_seen[c] + count;
    end
    limit = $realtime + (count + 2) * FRAME_BRANCHES * 1.0e9 / BRANCH_RATE;
    done = 1'b0;
    while ($realtime < limit && !done) begin
      core_cycles(64);
      done = 1'b1;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        done &= !mask[c] || frames_seen[c] >= target[c];
      end
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (mask[c] && frames_seen[c] < target[c]) begin
        fail($sformatf("channel %0d delivered %0d of %0d frames in time", c, count - (target[c] - frames_seen[c]),
                       count));
        abort_run();
      end
    end
  endtask

  task automatic wait_seq(input int channel, input int seq);
    realtime limit;
    limit = $realtime + 6.0 * FRAME_BRANCHES * 1.0e9 / BRANCH_RATE;
    while ($realtime < limit && last_seq[channel] < seq) begin
      core_cycles(64);
    end
    if (last_seq[channel] < seq) begin
      fail($sformatf("channel %0d: codeword %0d not delivered in time (last %0d)", channel, seq, last_seq[channel]));
      abort_run();
    end
  endtask

  task automatic wait_output_idle(input real microseconds);
    realtime limit;
    limit = $realtime + 2.0 * FRAME_BRANCHES * 1.0e9 / BRANCH_RATE;
    while (($realtime - last_byte_time < microseconds * 1000.0 || (cw_active && !cw_decoder_reset))
           && $realtime < limit) begin
      core_cycles(32);
    end
    if ($realtime >= limit) begin
      fail($sformatf("output not idle for %0.0f us within two frame periods", microseconds));
      abort_run();
    end
  endtask

  task automatic hold_channel(input int channel);
    ch_hold[channel] = 1'b1;
    while (!channel_quiet(channel)) begin
      @(posedge sym_clk);
    end
    #400;
  endtask

  task automatic hold_all();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ch_hold[c] = 1'b1;
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      while (!channel_quiet(c)) begin
        @(posedge sym_clk);
      end
    end
    #400;
  endtask

  // Release at a given time: the scheduler drives the bus at the next
  // falling edge of sym_clk, so the transfer is captured one half period later.
  task automatic release_at(input realtime when, input logic [2:0] mask);
    while ($realtime + SYM_PERIOD < when) begin
      @(posedge sym_clk);
    end
    @(posedge sym_clk);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (mask[c]) begin
        ch_hold[c] = 1'b0;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  function automatic logic [3:0] enabled_mask();
    return holding_model[W_CTRL][3:0];
  endfunction

  task automatic hold_locks(input logic [2:0] mask);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      lock_hold[c] = mask[c];
    end
  endtask

  task automatic acquire(input logic [2:0] mask);
    wait_lock(mask, 6);
    hold_locks(mask);
    note($sformatf("channels %b locked", mask));
  endtask

  // Wait for the first codeword of an output burst.
  task automatic wait_burst_start();
    realtime limit;
    wait_output_idle(50.0);
    limit = $realtime + 2.0 * FRAME_BRANCHES * 1.0e9 / BRANCH_RATE;
    while (!cw_active && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (!cw_active) begin
      fail("no output burst within two frame periods");
      abort_run();
    end
  endtask

  // Hold ring_load high until the commit edge falls in the wanted core phase
  // of out_clk (counted from its rising edge, the divider runs on when the
  // pin is held low).
  task automatic ring_pulse_phase(input int phase, output int chosen);
    realtime edge_time;
    int edge_phase;
    @(negedge ring_clk);
    ring_load = 1'b1;
    chosen = -1;
    for (int k = 0; k < 14 && chosen < 0; k++) begin
      @(negedge ring_clk);
      edge_time = ring_rise_time + RING_PERIOD;
      edge_phase = int'($ceil((edge_time - out_rise_time) / core_period_ns - 0.01)) % 4;
      if (edge_phase == phase) begin
        chosen = edge_phase;
      end
    end
    ring_load = 1'b0;
    ring_commit_edge();
    if (chosen < 0) begin
      fail($sformatf("bench: no ring edge found in core phase %0d", phase));
    end
  endtask

  task automatic wait_core_edge(input int count);
    while (core_edges < commit_core_base + count) begin
      @(posedge core_clk);
      #0.1;
    end
  endtask

  task automatic wait_commit(input int commits_before);
    while (commit_count == commits_before) begin
      @(posedge sym_clk);
    end
  endtask

  // Input soft reset release.  The symbol side leaves reset two sym_clk
  // edges after E5 and sees the ready level two edges later, so the transfer
  // sampled at the fourth edge is dropped and the one at the fifth is taken.
  // A lone transfer B is sent at the fourth edge to channel 2, whose last
  // transfer was a B, so taking it would count a slip.  The paused streams
  // resume with transfer A at the fifth edge.
  task automatic input_reset_release(input int commits_before);
    wait_commit(commits_before);
    wait_core_edge(E0_EDGE + 5);
    repeat (3) @(posedge sym_clk);
    probe_tag = 2'd2;
    probe_punct = 1'b0;
    probe_req = 1'b1;
    @(posedge sym_clk);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ch_hold[c] = 1'b0;
    end
    note($sformatf("input reset: probe sampled at %0.1f ns, streams resume at the next sym_clk edge",
                   probe_time + SYM_PERIOD / 2.0));
  endtask

  // Channel soft reset release: the channel's input registers take a
  // transfer from E8, and the paused stream resumes with transfer A at the
  // first sym_clk edge after it.
  task automatic channel_reset_release(input int commits_before, input int channel);
    wait_commit(commits_before);
    wait_core_edge(E0_EDGE + 8);
    restart_frame[channel] = frame_no[channel];
    restart_pos[channel] = branch_pos[channel];
    ch_hold[channel] = 1'b0;
    note($sformatf("channel %0d resumes from E8", channel));
  endtask

  // Lock after a channel reset comes with the third unique word that lies
  // behind the 36 hard-decided start branches, once it has passed the decode
  // delay, and not a frame later.
  task automatic check_relock(input int channel, input int delay);
    int first_frame;
    realtime deadline;
    first_frame = restart_frame[channel] + ((FRAME_BRANCHES - restart_pos[channel] >= 36) ? 1 : 2);
    if (!frame_end_time.exists(frame_key(channel, first_frame + 1))) begin
      fail($sformatf("channel %0d locked before its third unique word after the reset was sent", channel));
      return;
    end
    deadline = frame_end_time[frame_key(channel, first_frame + 1)]
             + (delay + 16 + 200) * 1.0e9 / (BRANCH_RATE * (1.0 + rate_ppm * 1.0e-6));
    note($sformatf("channel %0d relocked at %0.2f us, deadline %0.2f us (unique words from frame %0d)", channel,
                   board_lock_rise[channel] / 1000.0, deadline / 1000.0, first_frame));
    if (board_lock_rise[channel] > deadline) begin
      fail($sformatf("channel %0d: lock after the reset missed the third unique word of the new stream", channel));
    end
  endtask

  // Decoder soft reset while a codeword leaves.  Codewords of a burst start
  // at a steady period, measured on an earlier burst, so the update is
  // shifted in early enough that its commit falls into the output of a
  // codeword about 38 us into the next burst.  In the same burst, the
  // count starts from the next codeword instead, which after an earlier
  // reset puts the commit into the frame of the next channel.
  task automatic decoder_reset_in_output(input string where, input int phase, input bit same_burst = 1'b0);
    int k;
    realtime target;
    realtime reference;
    realtime limit;
    if (burst_period < 1000.0) begin
      fail("bench: no codeword period measured before the decoder reset");
      abort_run();
    end
    if (same_burst) begin
      reference = cw_start;
      limit = $realtime + 2.0 * burst_period;
      while (cw_start == reference && $realtime < limit) begin
        @(posedge core_clk);
      end
      if (cw_start == reference) begin
        fail($sformatf("bench: no codeword started within two codeword periods before %s", where));
        abort_run();
      end
      reference = cw_start;
    end else begin
      wait_burst_start();
      reference = burst_t0;
    end
    k = int'($ceil(38000.0 / burst_period));
    target = reference + k * burst_period + 1000.0;
    core_edge_at(target - 36000.0);
    cfg[W_CTRL] = ctrl_word(enabled_mask(), 4'b0000, 1'b0, 1'b1);
    ring_update_decoder_reset(where, phase);
    cfg[W_CTRL] = ctrl_word(enabled_mask(), 4'b0000, 1'b0, 1'b0);
    if (!decoder_reset_hit_output) begin
      fail($sformatf("bench: %s did not fall into a codeword's output", where));
    end
  endtask

  // Sustained workload: three channels at rate 3/4, throughput
  task automatic run_workload();
    realtime window_start;
    noise_mode = 1;
    junk_enable = 1'b1;
    setup(3'b111, 3'b111, 1024);
    acquire(3'b111);
    alarm_quiet = 1'b1;
    wait_output_idle(50.0);

    // Heavy noise once locked, with a threshold spacing of 16 on channel 0;
    // every channel must follow without an overflow or a decoding error.
    channel_noise = '{2, 2, 2};
    set_channel_cfg(0, 1024, 1'b1, 4, 128);
    ring_update("after lock");
    clear_accum();
    wait_output_idle(5.0);
    throughput_armed = 1'b1;
    window_start = $realtime;
    note("throughput window armed");
    while (!throughput_done) begin
      core_cycles(256);
      if ($realtime - window_start > (throughput_frames + 2) * FRAME_BRANCHES * 1.0e9 / BRANCH_RATE) begin
        fail("throughput window did not close");
        abort_run();
      end
    end
    $display("FIGURE throughput_mbps %0.3f",
             throughput_codewords * INFO_BYTES * 8 * 1000.0 / (throughput_t1 - throughput_t0));
    $display("FIGURE workload_from_ns %0.0f", throughput_t0);
    $display("FIGURE workload_to_ns %0.0f", throughput_t1);
    note($sformatf("throughput over %0d whole codewords from %0.1f to %0.1f us", throughput_codewords,
                   throughput_t0 / 1000.0, throughput_t1 / 1000.0));
    if (throughput_codewords != 12 * throughput_frames) begin
      fail($sformatf("%0d codewords in %0d frame periods of three channels", throughput_codewords, throughput_frames));
    end
    wait_output_idle(50.0);
    ring_flush("end of workload");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!seen_lock[c]) begin
        fail($sformatf("ring status shows channel %0d unlocked", c));
      end
      if (seen_overrun[c] || seen_slip[c] || sum_uncorrectable[c] != 0) begin
        fail($sformatf("channel %0d: overrun, slip or uncorrectable codeword in the workload", c));
      end
      if (seen_overflow[c] || sum_corrected[c] != 0) begin
        fail($sformatf("channel %0d: %0d overflows and %0d corrected bytes under heavy noise", c, sum_overflow[c],
                       sum_corrected[c]));
      end
    end
  endtask

  // Idle: no carrier, ring clock running
  task automatic run_idle();
    realtime idle_start;
    longint rises_before;
    bus_noise = 1'b0;
    chip_reset();
    repeat (4) @(posedge ring_clk);
    cfg_defaults();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      set_channel_cfg(c, 1024, 1'b1, 3, 128);
    end
    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0111, 1'b0, 1'b0);
    ring_update("idle configuration");
    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b0, 1'b0);
    ring_update("idle configuration");
    ring_din = 1'b0;
    alarm_quiet = 1'b1;
    core_cycles(2000);
    idle_start = $realtime;
    if (!out_clk_stopped || out_clk !== 1'b0) begin
      fail("out_clk still running 2000 core cycles after the last ring update with no traffic");
    end
    $display("FIGURE idle_from_ns %0.0f", idle_start);
    note("idle window starts");
    rises_before = out_rises_total;
    core_cycles(40000);
    if (out_rises_total != rises_before) begin
      fail($sformatf("out_clk made %0d edges while idle", out_rises_total - rises_before));
    end
    $display("FIGURE idle_to_ns %0.0f", $realtime);
    note("idle window ends");
    if (bytes_seen != 0 || board_lock != 4'd0 || board_alarm) begin
      fail("bytes, lock or alarm while no carrier is present");
    end
    clear_accum();
    ring_flush("idle");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (seen_lock[c] || seen_alarm[c] || seen_slip[c] || seen_overflow[c] || seen_overrun[c]) begin
        fail($sformatf("channel %0d flags set while idle", c));
      end
    end
  endtask

  // Rate 1/2 on three channels
  task automatic run_rate_half();
    noise_mode = 1;
    setup(3'b111, 3'b000, 1024);
    acquire(3'b111);
    alarm_quiet = 1'b1;
    wait_output_idle(50.0);
    ring_update("locked at rate 1/2");
    clear_accum();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      wait_frames(c, 1);
    end
    wait_output_idle(50.0);
    ring_flush("rate 1/2");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (seen_overrun[c] || seen_slip[c] || sum_uncorrectable[c] != 0 || !seen_lock[c]) begin
        fail($sformatf("channel %0d: overrun, slip, lock loss or uncorrectable codeword at rate 1/2", c));
      end
      if (seen_overflow[c] || sum_corrected[c] != 0) begin
        fail($sformatf("channel %0d: %0d overflows and %0d corrected bytes under light noise at rate 1/2", c,
                       sum_overflow[c], sum_corrected[c]));
      end
    end

    // Disable channel 0 while its transfers go on; it drops lock, and no
    // frame after the ones complete at the disable leaves.
    alarm_quiet = 1'b0;
    lock_hold[0] = 1'b0;
    continuity[0] = 1'b0;
    seq_limit[0] = 4 * frame_no[0] - 1;
    cfg[W_CTRL] = ctrl_word(4'b0110, 4'b0000, 1'b0, 1'b0);
    ring_update("disable channel 0");
    core_cycles(500);
    if (board_lock[0]) begin
      fail("lock[0] still high after channel 0 was disabled");
    end
    wait_output_idle(50.0);
  endtask

  // Noise bursts: Fano overflow, erased spans, RS erasure decoding
  // Channel 1 runs at the longest decode delay, which uses the whole path
  // memory.  Channel 2 keeps the default timeout, so its overflows still come
  // from the timeout and not from the guard.  Channel 0 times out after 128
  // moves, so that its spans in a burst are too short for a jump, and its
  // stream carries sparse wrong hard decisions that only the search corrects.
  // It may overflow more than once in a burst.
  task automatic run_noise();
    int first_burst;
    setup_timeout = '{8, 48, 128};
    setup_delay[1] = 3584;
    setup(3'b111, 3'b111, 1024);
    acquire(3'b111);
    alarm_quiet = 1'b1;
    wait_output_idle(50.0);
    ring_update("before bursts");
    clear_accum();
    first_burst = (branch_pos[0] < burst_start - 200) ? frame_no[0] : frame_no[0] + 1;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      burst_frame_mask[c] = 3 << (first_burst + frame_no[c] - frame_no[0]);
    end
    noise_seed[0] = 32'h5EED_0002;
    sparse_errors[0] = 1'b1;
    note($sformatf("bursts of %0d random branches at frame position %0d in frames %0d and %0d, timeouts %0d %0d %0d",
                   burst_length, burst_start, first_burst, first_burst + 1, setup_timeout[0], setup_timeout[1],
                   setup_timeout[2]));
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      wait_seq(c, 4 * (first_burst + frame_no[c] - frame_no[0]) + 7);
    end
    wait_output_idle(50.0);
    ring_flush("after bursts");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      note($sformatf("channel %0d: %0d bursts, %0d overflows, %0d bytes corrected, %0d uncorrectable", c,
                     bursts_sent[c], sum_overflow[c], sum_corrected[c], sum_uncorrectable[c]));
      if (bursts_sent[c] < 2) begin
        fail($sformatf("bench: channel %0d sent %0d bursts", c, bursts_sent[c]));
      end
      // A short timeout may overflow more than once in a burst
      if (!seen_overflow[c] || sum_overflow[c] < bursts_sent[c]
          || (setup_timeout[c] >= 16 && sum_overflow[c] != bursts_sent[c])) begin
        fail($sformatf("channel %0d: %0d overflows counted for %0d bursts", c, sum_overflow[c], bursts_sent[c]));
      end
      if (sum_corrected[c] == 0) begin
        fail($sformatf("channel %0d: no corrected byte counted after the bursts", c));
      end

      // The span is filled with hard decisions of clean symbols outside the
      // burst, so only the three bytes that a burst can touch may be wrong.
      if (sum_corrected[c] > 3 * bursts_sent[c]) begin
        fail($sformatf("channel %0d: %0d bytes corrected for %0d bursts of %0d branches", c, sum_corrected[c],
                       bursts_sent[c], burst_length));
      end
      if (sum_uncorrectable[c] != 0) begin
        fail($sformatf("channel %0d: %0d uncorrectable codewords counted", c, sum_uncorrectable[c]));
      end
    end
  endtask

  // Uncorrectable codewords: flagged on every byte, delivered as received
  task automatic run_uncorrectable();
    int flagged_before [2];
    corrupt_enable = 1'b1;
    expect_flag_data = 1'b1;

    // Heavy noise on both channels, channel 1's from its own generator so
    // that channel 0 keeps the draws it had alone
    channel_noise = '{2, 2, -1};
    noise_seed[1] = 32'h5EED_0001;
    setup(3'b011, 3'b011, 1024);
    acquire(3'b011);
    alarm_quiet = 1'b1;
    wait_output_idle(50.0);

    // Widen the threshold spacing of channel 0 to 32 under heavy noise; the
    // search must still follow every frame, with no overflow and no error.
    set_channel_cfg(0, 1024, 1'b1, 5, setup_timeout[0]);
    ring_update("before counting");
    clear_accum();
    for (int c = 0; c < 2; c++) begin
      flagged_before[c] = codewords_flagged[c];
    end
    wait_frames_all(3'b011, 3);
    wait_output_idle(50.0);
    ring_flush("after counting");
    for (int c = 0; c < 2; c++) begin
      note($sformatf("channel %0d: %0d codewords flagged, ring counts %0d uncorrectable and %0d corrected bytes",
                     c, codewords_flagged[c] - flagged_before[c], sum_uncorrectable[c], sum_corrected[c]));
      if (codewords_flagged[c] - flagged_before[c] == 0) begin
        fail($sformatf("channel %0d: no uncorrectable codeword seen", c));
      end
      if (sum_uncorrectable[c] != codewords_flagged[c] - flagged_before[c]) begin
        fail($sformatf("channel %0d: ring counts %0d uncorrectable codewords, %0d flagged on the output", c,
                       sum_uncorrectable[c], codewords_flagged[c] - flagged_before[c]));
      end
      if (sum_corrected[c] != 0) begin
        fail($sformatf("channel %0d: %0d corrected bytes counted without channel errors", c, sum_corrected[c]));
      end
      if (seen_overflow[c] || sum_overflow[c] != 0) begin
        fail($sformatf("channel %0d: %0d decoder overflows under noise that the search must follow", c,
                       sum_overflow[c]));
      end
    end
  endtask

  task automatic run_ring();
    int alarms_before;
    realtime lock_time;
    setup_start = 3'b011;
    setup(3'b111, 3'b111, 1024);
    #45000;
    start_channel(2, 1'b1);
    note("channel 2 starts 45 us after the others");

    // Every configuration word reads back; slot 3 reads zero.
    set_channel_cfg(2, 4000, 1'b1, 7, 700);
    cfg[W_CFG_A + 3] = 16'h1ABC;
    cfg[W_CFG_B + 3] = 16'h5675;
    cfg[W_CFG_B] = {12'd200, 1'b0, 3'd4};
    ring_update("write all words");
    ring_update("read all words");

    // Two updates back to back: the second is refused.
    ring_back_to_back("second of two back-to-back updates");
    ring_update("after the refused update");

    // Channel 2 locks 45 us after channel 0 and is reset right after it,
    // so its lock fall comes sooner than 64 core cycles after its lock rise
    // and is held.  The rise reaches the ring before the acknowledge of the
    // reset's load and is read after the next load; the held fall reaches it
    // after that acknowledge and is read one load later.
    acquire(3'b011);
    alarm_quiet = 1'b1;
    lock_time = board_lock_rise[0] + 45000.0;
    core_edge_at(lock_time - 36500.0);
    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0100, 1'b0, 1'b0);
    ring_update_lock_race("channel 2 reset at its lock", 2);
    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b0, 1'b0);
    if (status[W_FLAGS + 2][2]) begin
      fail("lock rise of channel 2 reported before the acknowledge that captures it");
    end
    ring_update("after the channel 2 reset");
    if (!status[W_FLAGS + 2][2]) begin
      fail("lock rise of channel 2 not reported in the readback after the next load");
    end
    ring_update("held lock fall of channel 2");
    if (!status[W_FLAGS + 2][2]) begin
      fail("lock fall of channel 2, held for the 64-cycle spacing, not reported one load after its rise");
    end
    if (status[W_FLAGS][2] || status[W_FLAGS + 1][2]) begin
      fail("lock change of channel 0 or 1 reported twice");
    end
    if (board_lock[2]) begin
      fail("lock[2] still high after the channel reset");
    end

    // Lock shows in the status words.
    wait_output_idle(50.0);
    ring_update("locked");
    clear_accum();
    ring_flush("locked");
    if (!seen_lock[0] || !seen_lock[1]) begin
      fail("lock bits in the status words do not match the pins");
    end

    // An odd number of updates, the last one with a decoder reset, while
    // the output is quiet; then a ring reset alone in an output burst.
    if (accepted % 2 == 0) begin
      ring_update("even count made odd");
    end
    wait_output_idle(50.0);
    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b0, 1'b1);
    ring_update_decoder_reset("odd update", -1);
    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b0, 1'b0);
    note($sformatf("%0d updates accepted before the ring reset", accepted));
    wait_burst_start();
    core_cycles(500);
    ring_reset_then_update("ring reset in mid-traffic");
    ring_update("after the ring reset");
    for (int c = 0; c < 2; c++) begin
      if (status[W_FLAGS + c][2:1] != 2'b00) begin
        fail($sformatf("channel %0d: lock or alarm event recorded after a ring reset alone", c));
      end
    end
    ring_update("after the ring reset");
    for (int c = 0; c < 2; c++) begin
      if (status[W_FLAGS + c][2:1] != 2'b00) begin
        fail($sformatf("channel %0d: lock or alarm event recorded after a ring reset alone", c));
      end
    end

    // Carrier loss on channel 1 gives an alarm event and a lock change at once.
    wait_output_idle(50.0);
    clear_accum();
    alarms_before = alarm_rises;
    alarm_quiet = 1'b0;
    lock_hold[1] = 1'b0;
    continuity[1] = 1'b0;
    ch_send[1] = 1'b0;
    note("channel 1 transfers stop");
    while (board_lock[1]) begin
      core_cycles(64);
    end
    core_cycles(2000);
    ring_flush("after the carrier loss of channel 1");
    if (!seen_alarm[1] || !seen_lock_change[1]) begin
      fail("carrier loss of channel 1: alarm or lock change event not recorded in the ring");
    end
    if (seen_alarm[0] || seen_lock_change[0]) begin
      fail("carrier loss of channel 1 recorded an event for channel 0");
    end
    if (alarm_rises == alarms_before) begin
      fail("alarm not seen rising after the carrier loss");
    end
  endtask

  // Channel soft reset in mid-traffic, first transfer after the release
  task automatic channel_soft_reset(input int channel);
    int commits_before;
    wait_output_idle(50.0);
    lock_hold[channel] = 1'b0;
    continuity[channel] = 1'b0;
    rearm[channel] = 1'b0;
    forbid_low[channel] = last_seq[channel] + 1;
    forbid_high[channel] = 4 * (frame_no[channel] + 1);
    hold_channel(channel);
    cfg[W_CTRL] = ctrl_word(enabled_mask(), 4'(1 << channel), 1'b0, 1'b0);
    commits_before = commit_count;
    fork
      ring_update($sformatf("channel %0d soft reset", channel));
      channel_reset_release(commits_before, channel);
    join
    cfg[W_CTRL] = ctrl_word(enabled_mask(), 4'b0000, 1'b0, 1'b0);
  endtask

  // Channel soft reset while the RS decoder sends a codeword of that channel.  The codeword
  // times of the channel's last frame on the pins, one frame period on, give codeword 1 of a
  // later frame, and the update is shifted in so that its commit falls about 24 bytes into it,
  // while the decoder still reads that codeword for its second pass.  The channel's input is
  // held only just before the commit, because a pause earlier would hold back the frame.
  localparam real RESET_LEAD_NS = 354.5 * RING_PERIOD;

  task automatic channel_reset_in_output(input int channel);
    int commits_before;
    int seq;
    realtime frame_period;
    realtime target;
    frame_period = FRAME_BRANCHES * 1.0e9 / (BRANCH_RATE * (1.0 + rate_ppm * 1.0e-6));
    seq = codeword_out_seq[channel][1];
    target = codeword_out_time[channel][1] + 24.0 * 4.0 * core_period_ns;
    while (target < $realtime + RESET_LEAD_NS + 2.0 * RING_PERIOD) begin
      target += frame_period;
      seq += 4;
    end
    note($sformatf("channel %0d soft reset aimed at byte 24 of codeword %0d at %0.2f us", channel, seq,
                   target / 1000.0));
    core_edge_at(target - RESET_LEAD_NS);
    lock_hold[channel] = 1'b0;
    continuity[channel] = 1'b0;
    rearm[channel] = 1'b0;
    forbid_low[channel] = seq + 1;
    cfg[W_CTRL] = ctrl_word(enabled_mask(), 4'(1 << channel), 1'b0, 1'b0);
    commits_before = commit_count;
    fork
      ring_update($sformatf("channel %0d soft reset in its output", channel));
      begin
        sym_edge_at(target - 1500.0);
        hold_channel(channel);
        forbid_high[channel] = 4 * (frame_no[channel] + 1);
        channel_reset_release(commits_before, channel);
      end
    join
    cfg[W_CTRL] = ctrl_word(enabled_mask(), 4'b0000, 1'b0, 1'b0);
    if (channel_reset_cut == 0 || cw_seq != seq || cw_reset_bytes < 4 || cw_reset_bytes > 80) begin
      fail($sformatf("bench: the channel %0d reset did not fall into bytes 4 to 80 of codeword %0d (%0d cut, codeword %0d byte %0d)",
                     channel, seq, channel_reset_cut, cw_seq, cw_reset_bytes));
    end
    wait_output_idle(50.0);
    if (last_seq[channel] != seq) begin
      fail($sformatf("channel %0d codeword %0d cut by the channel reset did not leave whole (last codeword %0d)", channel,
                     seq, last_seq[channel]));
    end
    note($sformatf("channel %0d: %0d flagged bytes after the reset checked as 0", channel, reset_zero_bytes));
    if (clean_stream(channel) && reset_zero_bytes < 40) begin
      fail($sformatf("bench: only %0d flagged bytes of the cut codeword checked as 0", reset_zero_bytes));
    end
  endtask

  task automatic run_resets();
    int commits_before;
    setup(3'b111, 3'b111, 1024);
    acquire(3'b111);
    alarm_quiet = 1'b1;
    wait_output_idle(50.0);
    ring_update("locked");
    clear_accum();

    // Input soft reset with the bus paused; the first transfer follows the release.
    hold_all();
    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b1, 1'b0);
    commits_before = commit_count;
    fork
      ring_update("input soft reset");
      input_reset_release(commits_before);
    join
    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b0, 1'b0);
    ring_update("after the input soft reset");

    // Decoder soft reset while a codeword of the burst after channel 0's frame leaves, and a ring
    // access right after.
    wait_frames(0, 1);
    decoder_reset_in_output("decoder soft reset", -1, 1'b1);
    ring_update("after the decoder soft reset");

    // Ring reset alone in an output burst, access from its first edge.
    if (!cw_active) begin
      wait_burst_start();
    end
    ring_reset_then_update("ring reset");
    ring_update("after the ring reset");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      wait_frames(c, 1);
    end

    // Channel 0 reset while its codeword leaves, then each channel soft reset alone; channels re-acquire.
    channel_reset_in_output(0);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      channel_soft_reset(c);
    end
    wait_lock(3'b111, 6);
    hold_locks(3'b111);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      rearm[c] = 1'b1;
      check_relock(c, 1024);
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      wait_frames(c, 1);
    end
    wait_output_idle(50.0);
    ring_flush("after the channel resets");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (seen_slip[c]) begin
        fail($sformatf("channel %0d: slip after a reset, so a transfer after a release was lost", c));
      end
      if (seen_overrun[c]) begin
        fail($sformatf("channel %0d: overrun", c));
      end
    end

    // Chip reset in mid-traffic; ring access in the first cycle after release.
    note("chip reset in mid-traffic");
    check_pins = 1'b0;
    hold_locks(3'b000);
    rst_n = 1'b0;
    #(20.0 * core_period_ns);
    reset_checker();
    holding_reset();
    board_lock = 4'd0;
    board_alarm = 1'b0;
    accepted = 0;
    seq_base = -1;
    @(negedge ring_clk);
    #7.0;
    rst_n = 1'b1;
    out_clk_stopped = out_clk === 1'b0;
    ring_events_reset();
    note("chip reset released");
    repeat (RING_RELEASE_EDGES) @(posedge ring_clk);
    check_pins = 1'b1;
    cfg_defaults();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      set_channel_cfg(c, 1024, 1'b1, 3, 128);
    end
    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0111, 1'b0, 1'b0);
    ring_update("first access after the chip reset");
    if (board_lock != 4'd0) begin
      fail("lock pins high after the chip reset");
    end
    core_cycles(3000);

    // Second chip reset; a load from the first ring edge after the release
    // writes the cleared chain, so the holding registers read 0, and its
    // snapshot shows in the sequence number of the next readback.
    note("chip reset with a load at the first ring edge after release");
    check_pins = 1'b0;
    rst_n = 1'b0;
    #(20.0 * core_period_ns);
    reset_checker();
    holding_reset();
    accepted = 0;
    seq_base = -1;
    @(negedge ring_clk);
    #7.0;
    rst_n = 1'b1;
    out_clk_stopped = out_clk === 1'b0;
    ring_events_reset();
    repeat (RING_RELEASE_EDGES) @(posedge ring_clk);
    check_pins = 1'b1;
    for (int w = 0; w < 9; w++) begin
      cfg[w] = 16'h0000;
    end
    ring_load_at_release("load at the first ring edge after the chip reset");
    cfg_defaults();
    ring_update("after the load at release");
    if (status[W_GLOBAL][15:8] != 8'd1) begin
      fail("the load at the first ring edge after the chip reset was not taken");
    end
  endtask

  // Puncture slip: frame sync loss and re-acquisition
  task automatic run_slip();
    realtime limit;
    flag_allowed = 1'b1;
    setup(3'b001, 3'b001, 1024);
    acquire(3'b001);
    wait_output_idle(50.0);
    ring_update("locked");
    clear_accum();
    while (branch_pos[0] < FRAME_BRANCHES - 200) begin
      core_cycles(16);
    end
    while (branch_pos[0] < FRAME_BRANCHES - 60) begin
      @(posedge sym_clk);
    end
    lock_hold[0] = 1'b0;
    continuity[0] = 1'b0;
    rearm[0] = 1'b0;
    ch_drop_b[0] = 1'b1;
    note($sformatf("transfer B dropped on channel 0 before frame %0d", frame_no[0] + 1));
    limit = $realtime + 6.0 * FRAME_BRANCHES * 1.0e9 / BRANCH_RATE;
    while (board_lock[0] && $realtime < limit) begin
      core_cycles(64);
    end
    if (board_lock[0]) begin
      fail("lock[0] did not fall after the slip");
      abort_run();
    end
    if (!board_alarm) begin
      core_cycles(64);
      if (!board_alarm) begin
        fail("alarm did not rise with the frame lock loss");
      end
    end
    wait_lock(3'b001, 6);
    rearm[0] = 1'b1;
    wait_frames(0, 1);
    wait_output_idle(50.0);
    ring_flush("after re-acquisition");
    if (!seen_slip[0] || !seen_alarm[0] || !seen_lock_change[0]) begin
      fail("slip, alarm or lock change of channel 0 not recorded in the ring");
    end

    // Stop the core clock and send five periods, of which the FIFO keeps the first four
    hold_channel(0);
    wait_output_idle(5.0);
    if (!out_clk_stopped) begin
      core_cycles(400);
    end
    if (!out_clk_stopped) begin
      fail("bench: out_clk still running before the core clock is stopped");
    end
    clear_accum();
    core_pause = 1'b1;
    wait (!core_clk);
    for (int k = 0; k < 10; k++) begin
      probe_tag = 2'd0;
      probe_punct = (k % 2 == 0);
      probe_req = 1'b1;
      wait (!probe_req);
    end
    repeat (4) @(posedge sym_clk);
    core_pause = 1'b0;
    note("ten transfers sent to channel 0 with the core clock stopped");

    // Close with one more period, whose A shows a period left open by the FIFO
    core_cycles(32);
    for (int k = 0; k < 2; k++) begin
      probe_tag = 2'd0;
      probe_punct = (k == 0);
      probe_req = 1'b1;
      wait (!probe_req);
    end
    ring_flush("after the full input FIFO");
    if (seen_slip[0]) begin
      fail("the input FIFO did not keep exactly eight of the ten transfers (slip seen on channel 0)");
    end
  endtask

  // Loss of carrier (R3) and disable with a pending frame
  task automatic run_carrier();
    int stop_frame;
    longint stopped_at;
    realtime stop_time;
    real fall_cycles;
    int victim_frame;
    longint frame_done_at;
    setup(3'b111, 3'b111, 1024);
    ch_send[2] = 1'b0;
    #10400;
    ch_send[2] = 1'b1;
    acquire(3'b111);
    wait_output_idle(50.0);
    ring_update("locked");
    clear_accum();

    // Stop channel 1 in mid-frame past the carrier timeout, once a frame
    // has been handed over, so that the frame before the gap is complete.
    wait_frames(1, 1);
    while (branch_pos[1] < 1900 || branch_pos[1] > 2100) begin
      core_cycles(16);
    end
    while (branch_pos[1] < 2000 || branch_pos[1] > 2100 || phase_b[1]) begin
      @(posedge sym_clk);
    end
    ch_send[1] = 1'b0;
    stop_time = last_transfer_time[1];
    stop_frame = frame_no[1];
    lock_hold[1] = 1'b0;
    continuity[1] = 1'b0;
    rearm[1] = 1'b0;
    forbid_low[1] = 4 * stop_frame;
    forbid_high[1] = 4 * stop_frame + 4;
    note($sformatf("channel 1 transfers stop at position %0d of frame %0d", branch_pos[1], stop_frame));
    while (board_lock[1] && $realtime - stop_time < (CARRIER_TIMEOUT - 200) * core_period_ns) begin
      core_cycles(64);
    end
    while (board_lock[1] && $realtime - stop_time < (CARRIER_TIMEOUT + 4000) * core_period_ns) begin
      @(posedge core_clk);
    end
    fall_cycles = (board_lock_fall[1] - stop_time) / core_period_ns;
    if (board_lock[1]) begin
      fail("lock[1] still high 4000 core cycles past the carrier timeout");
      abort_run();
    end
    note($sformatf("lock[1] seen low %0.0f core cycles after the last transfer", fall_cycles));
    if (fall_cycles < CARRIER_TIMEOUT || fall_cycles > CARRIER_TIMEOUT + 1000) begin
      fail($sformatf("lock[1] fell %0.0f core cycles after the last transfer, carrier timeout is %0d",
                     fall_cycles, CARRIER_TIMEOUT));
    end
    core_cycles(8);
    if (!board_alarm || board_alarm_rise < board_lock_fall[1] - 8.0 * core_period_ns) begin
      fail("alarm not seen rising with the carrier loss");
    end
    if (last_seq[1] != 4 * stop_frame - 1) begin
      fail($sformatf("channel 1 frame %0d, complete before the gap, not delivered (last codeword %0d)",
                     stop_frame - 1, last_seq[1]));
    end
    // Take a snapshot in the gap; the next readback shows it.
    ring_update("carrier of channel 1 lost");
    ch_send[1] = 1'b1;
    note("channel 1 transfers restart");

    // Disable channel 2 while its next frame is pending.
    victim_frame = frame_no[2];
    frame_done_at = PREROLL + longint'(FRAME_BRANCHES) * (victim_frame + 1) + 1024 + 50;
    while (branches_sent[2] < frame_done_at - 340) begin
      core_cycles(16);
    end
    lock_hold[2] = 1'b0;
    cfg[W_CTRL] = ctrl_word(4'b0011, 4'b0000, 1'b0, 1'b0);
    seq_limit[2] = 4 * victim_frame + 3;
    ring_update("disable channel 2");
    if (status[W_FLAGS + 1][6]) begin
      fail("CH_FLAGS[1] shows the carrier present at the snapshot taken in its gap");
    end
    if (!status[W_FLAGS][6] || !status[W_FLAGS + 2][6]) begin
      fail("CH_FLAGS of channel 0 or 2 shows no carrier at the snapshot taken in the gap of channel 1");
    end
    note($sformatf("channel 2 disabled %0d branches after frame %0d left the decoder", branches_sent[2] - (frame_done_at - 50), victim_frame));
    wait_output_idle(50.0);
    if (last_seq[2] != 4 * victim_frame + 3) begin
      fail($sformatf("channel 2 frame %0d pending at the disable not delivered (last codeword %0d)",
                     victim_frame, last_seq[2]));
    end

    // Channel 1 re-acquires with nothing from before the gap.
    wait_lock(3'b011, 6);
    lock_hold[1] = 1'b1;
    wait_frames_all(3'b011, 1);
    if (last_seq[1] < 4 * (stop_frame + 1)) begin
      fail("channel 1 delivered a frame begun before the gap");
    end
    if (board_lock[2]) begin
      fail("lock[2] high on a disabled channel");
    end
    wait_output_idle(50.0);
    ring_flush("after carrier tests");
    if (!seen_alarm[1]) begin
      fail("carrier loss of channel 1 not recorded as an alarm event");
    end
  endtask

  // Decode delay written in mid-traffic (R6)
  function automatic real frame_latency(input int channel, input int frame);
    int key;
    key = frame_key(channel, frame);
    if (!frame_out_time.exists(key) || !frame_end_time.exists(key)) begin
      return -1.0;
    end
    return (frame_out_time[key] - frame_end_time[key]) / 1000.0;
  endfunction

  task automatic run_delay();
    real base;
    real now_latency;
    real step_us;
    setup(3'b001, 3'b001, 1536);
    acquire(3'b001);

    // Heavy noise while locked, and none from the reset on, so that the
    // restart from hard decisions is clean.
    channel_noise[0] = 2;
    alarm_quiet = 1'b1;
    wait_frames(0, 1);
    base = frame_latency(0, last_seq[0] / 4);
    note($sformatf("latency %0.2f us at decode delay 1536", base));

    set_channel_cfg(0, 2048, 1'b1, 3, 128);
    wait_output_idle(50.0);
    ring_update("decode delay 2048 without reset");
    wait_frames(0, 1);
    now_latency = frame_latency(0, last_seq[0] / 4);
    note($sformatf("latency %0.2f us", now_latency));
    if (now_latency < base - 1.0 || now_latency > base + 1.0) begin
      fail($sformatf("latency moved from %0.2f to %0.2f us before the channel reset", base, now_latency));
    end
    set_channel_cfg(0, 1024, 1'b1, 3, 128);
    ring_update("decode delay 1024 without reset");
    wait_frames(0, 1);
    now_latency = frame_latency(0, last_seq[0] / 4);
    note($sformatf("latency %0.2f us", now_latency));
    if (now_latency < base - 1.0 || now_latency > base + 1.0) begin
      fail($sformatf("latency moved from %0.2f to %0.2f us before the channel reset", base, now_latency));
    end

    // Write a decode delay below the legal range, which the reset clamps to 1024.
    set_channel_cfg(0, 600, 1'b1, 3, 128);
    channel_noise[0] = 0;
    channel_soft_reset(0);
    wait_lock(3'b001, 6);
    check_relock(0, 1024);
    lock_hold[0] = 1'b1;
    rearm[0] = 1'b1;
    wait_frames(0, 1);
    now_latency = frame_latency(0, last_seq[0] / 4);
    step_us = 512.0 / (BRANCH_RATE * (1.0 + rate_ppm * 1.0e-6)) * 1.0e6;
    note($sformatf("latency %0.2f us after the reset with decode delay 600, expected %0.2f", now_latency,
                   base - step_us));
    if (now_latency < base - step_us - 1.5 || now_latency > base - step_us + 1.5) begin
      fail($sformatf("latency %0.2f us after the channel reset, expected %0.2f for decode delay 600 clamped to 1024",
                     now_latency, base - step_us));
    end
    wait_output_idle(50.0);
    ring_flush("end of the delay run");
    note($sformatf("channel 0: %0d overflows, %0d bytes corrected, %0d uncorrectable", sum_overflow[0],
                   sum_corrected[0], sum_uncorrectable[0]));
    if (seen_overflow[0] || sum_corrected[0] != 0 || sum_uncorrectable[0] != 0) begin
      fail("channel 0: overflow or decoding error under noise that the search must follow");
    end
  endtask

  // Decoder soft reset at each core phase of out_clk in mid-traffic (R7)
  task automatic run_decoder_reset();
    setup(3'b111, 3'b111, 1024);
    acquire(3'b111);
    alarm_quiet = 1'b1;
    wait_frames(0, 1);
    // Two resets in each output burst: one into the first channel's frame, one into the next
    for (int phase = 0; phase < 4; phase++) begin
      decoder_reset_in_output($sformatf("decoder reset %0d", phase), phase, phase % 2 == 1);
    end
    ring_update("after the decoder resets");
    clear_accum();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      wait_frames(c, 1);
    end
    wait_output_idle(50.0);
    ring_flush("end");
    note($sformatf("%0d codewords cut short, repeats %0d %0d %0d", cut_short, codewords_repeated[0],
                   codewords_repeated[1], codewords_repeated[2]));
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (seen_overrun[c] || seen_slip[c]) begin
        fail($sformatf("channel %0d: overrun or slip around the decoder resets", c));
      end
    end
  endtask

  // Fano search against the reference model: every channel replays a model stream whose clusters
  // of wrong parity symbols stall the search close to its timeout, so that every overflow rests
  // on the exact order of the moves.  The stream made for channel 2 runs clean for more than 4,096
  // branches past its last restart, and a last cluster makes the search back up across
  // origin + 4,096, where a 12-bit depth meets the origin again.  Channels 0 and 2 swap streams,
  // so that this case runs in channel 0, the instance that stands for the partition; the payload
  // is still checked against the stream's own channel number.  Every overflow, corrected byte and
  // uncorrectable codeword counted in the ring must match the model's figures.
  task automatic run_search();
    int last;
    $readmemh("tests/cases/chip_search_ch2.hex", case_channel0);
    $readmemh("tests/cases/chip_search_ch1.hex", case_channel1);
    $readmemh("tests/cases/chip_search_ch0.hex", case_channel2);
    case_source = '{2, 1, 0};
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      case_stream[c] = 1'b1;
      case_payload[c] = 1'b1;
      case_index[c] = 0;
      if (case_line(c, 0) == 16'd0 || int'(case_line(c, 0)) > CASE_LINES - CASE_HEADER) begin
        fail($sformatf("bench: case file of channel %0d missing or unreadable", c));
        abort_run();
      end
      setup_timeout[c] = int'(case_line(c, 6));
      setup_delay[c] = int'(case_line(c, 7));
      setup_thr_log2[c] = int'(case_line(c, 8));
    end
    setup(3'b111, 3'b000, 1024);
    clear_accum();
    alarm_quiet = 1'b1;
    acquire(3'b111);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      wait_seq(c, int'(case_line(c, 5)));
    end
    wait_output_idle(50.0);
    ring_flush("after the model streams");

    // Compare with the model
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      last = int'(case_line(c, 5));
      note($sformatf("channel %0d: %0d overflows, %0d bytes corrected, %0d uncorrectable, model %0d, %0d, %0d", c,
                     sum_overflow[c], sum_corrected[c], sum_uncorrectable[c], case_line(c, 1), case_line(c, 2),
                     case_line(c, 3)));
      if (sum_overflow[c] != int'(case_line(c, 1))) begin
        fail($sformatf("channel %0d: %0d overflows counted, the model makes %0d", c, sum_overflow[c],
                       case_line(c, 1)));
      end
      if (sum_corrected[c] != int'(case_line(c, 2)) || sum_uncorrectable[c] != int'(case_line(c, 3))) begin
        fail($sformatf("channel %0d: %0d bytes corrected and %0d codewords uncorrectable, the model gives %0d and %0d",
                       c, sum_corrected[c], sum_uncorrectable[c], case_line(c, 2), case_line(c, 3)));
      end
      if (last_seq[c] != last || codewords_good[c] != last - int'(case_line(c, 4)) + 1) begin
        fail($sformatf("channel %0d: %0d good codewords up to %0d, the model delivers %0d to %0d", c,
                       codewords_good[c], last_seq[c], case_line(c, 4), last));
      end
    end
  endtask

  initial begin
    int dummy;
    logic [8*CODE_BYTES-1:0] codeword;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rate_ppm = 500;
    void'($value$plusargs("rate_ppm=%d", rate_ppm));
    dummy = $urandom(seed);
    build_gf_tables();
    codeword = rs_encode(payload(1, 5));
    if (!rs_syndromes_zero(codeword)) begin
      fail("bench: RS encoder self-test");
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ch_send[c] = 1'b0;
      start_req[c] = 1'b0;
      ch_hold[c] = 1'b0;
      ch_drop_b[c] = 1'b0;
      burst_frame_mask[c] = 0;
      frames_seen[c] = 0;
      codewords_good[c] = 0;
      codewords_flagged[c] = 0;
      codewords_repeated[c] = 0;
    end
    reset_checker();
    cfg_defaults();
    holding_reset();
    clear_accum();
    ring_events_reset();
    note($sformatf("run %s, seed %0d, core period %0.3f ns, rate +%0d ppm", test_name, seed, core_period_ns, rate_ppm));
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "rate_half": run_rate_half();
      "noise": run_noise();
      "uncorrectable": run_uncorrectable();
      "resets": run_resets();
      "ring": run_ring();
      "slip": run_slip();
      "carrier": run_carrier();
      "delay": run_delay();
      "decoder_reset": run_decoder_reset();
      "search": run_search();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    abort_run();
  end

  // Watchdog
  initial begin
    run_limit_ns = 8.0e6;
    #(run_limit_ns);
    fail("watchdog: run did not finish");
    abort_run();
  end

endmodule
