// Decoder and path window against the window's mutant

// Path memory as the macro wrapper drives it, in functional mode
// Whole words, a read on an enabled edge with the write pin low, the output held until the next
// read. Each copy has its own array, and both start from zeros.
module path_memory_array (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  logic [255:0][15:0] words;

  always_ff @(posedge clk) begin
    if (enable && write) begin
      words[address] <= write_data;
    end
    if (enable && !write) begin
      read_data <= words[address];
    end
  end

endmodule

module decoder_window_slice #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        rate,
  input  logic [2:0]  cfg_thr_log2,
  input  logic [11:0] cfg_timeout,
  input  logic [11:0] cfg_delay,
  input  logic [11:0] arrival,
  input  logic [31:0] bt_read_data,
  output logic [14:0] observed
);

  logic [11:0] depth;
  logic        decided_write;
  logic        decided_bit;
  logic        decided_back;
  logic        tap_ready;
  logic [7:0]  sym_ahead;
  logic [7:0]  sym_behind3;
  logic        ahead_ready;
  logic        hard_here;
  logic        bit_back;
  logic [11:0] target_next;
  logic        span_valid;
  logic [11:0] span_start;
  logic [11:0] span_end;
  logic        jump;
  logic [11:0] jump_depth;
  logic        jump_done;
  logic        bt_read;
  logic [9:0]  bt_read_address;
  logic        pm_enable;
  logic        pm_write;
  logic [7:0]  pm_address;
  logic [15:0] pm_write_data;
  logic [15:0] pm_read_data;
  logic        bit_valid;
  logic        bit_value;
  logic        bit_erased;

  fec_fano u_fano (
    .clk, .rst_n, .flush, .rate, .cfg_thr_log2, .cfg_timeout, .arrival, .target_next, .sym_ahead, .sym_behind3,
    .ahead_ready, .hard_here, .bit_back, .depth, .write_enable (decided_write), .write_bit (decided_bit),
    .move_back (decided_back), .tap_ready, .span_valid, .span_start, .span_end, .jump, .jump_depth, .jump_done
  );

  if (MUTANT) begin : g_mutant
    fec_path_window_mutant u_window (
      .clk, .rst_n, .flush, .cfg_delay, .arrival, .bt_read, .bt_read_address, .bt_read_data, .depth,
      .write_enable (decided_write), .write_bit (decided_bit), .move_back (decided_back), .tap_ready,
      .sym_ahead, .sym_behind3, .ahead_ready, .hard_here, .bit_back, .target_next, .span_valid, .span_start,
      .span_end, .jump, .jump_depth, .jump_done, .pm_enable, .pm_write, .pm_address, .pm_write_data,
      .pm_read_data, .bit_valid, .bit_value, .bit_erased
    );
  end else begin : g_gold
    fec_path_window u_window (
      .clk, .rst_n, .flush, .cfg_delay, .arrival, .bt_read, .bt_read_address, .bt_read_data, .depth,
      .write_enable (decided_write), .write_bit (decided_bit), .move_back (decided_back), .tap_ready,
      .sym_ahead, .sym_behind3, .ahead_ready, .hard_here, .bit_back, .target_next, .span_valid, .span_start,
      .span_end, .jump, .jump_depth, .jump_done, .pm_enable, .pm_write, .pm_address, .pm_write_data,
      .pm_read_data, .bit_valid, .bit_value, .bit_erased
    );
  end

  path_memory_array u_path_memory (
    .clk, .enable (pm_enable), .write (pm_write), .address (pm_address), .write_data (pm_write_data),
    .read_data (pm_read_data)
  );

  assign observed = {bt_read, bt_read_address, bit_valid, bit_value, bit_erased, span_valid};

endmodule

module decoder_window_miter (
  input logic        reset_pin,
  input logic        flush,
  input logic        rate,
  input logic [2:0]  cfg_thr_log2,
  input logic [11:0] cfg_timeout,
  input logic [11:0] cfg_delay,
  input logic [11:0] arrival,
  input logic [31:0] bt_read_data
);

  logic clk = 1'b0;
  logic started = 1'b0;
  logic rst_n;
  logic [14:0] gold;
  logic [14:0] gate;

  // Toggle the clock at every step
  always @($global_clock) begin
    clk <= !clk;
  end

  // Start both copies from a reset, as the chip does, and compare from the first clock edge on
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = reset_pin && started;

  decoder_window_slice #(.MUTANT(1'b0)) u_gold (
    .clk, .rst_n, .flush, .rate, .cfg_thr_log2, .cfg_timeout, .cfg_delay, .arrival, .bt_read_data,
    .observed (gold)
  );

  decoder_window_slice #(.MUTANT(1'b1)) u_gate (
    .clk, .rst_n, .flush, .rate, .cfg_thr_log2, .cfg_timeout, .cfg_delay, .arrival, .bt_read_data,
    .observed (gate)
  );

  always_comb begin
    outputs_match : assert (!started || gold == gate);
  end

endmodule
