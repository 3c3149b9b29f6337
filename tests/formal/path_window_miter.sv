// Path window against its mutant

// Path memory port as the macro wrapper drives it
// The macro reads on an enabled edge with the write pin low and holds its output until the next
// read. A write leaves the output alone, because the wrapper ties the read pin to the inverted write
// pin. The model keeps no array: each read returns stored_word, a free input that the miter gives
// both copies. This stands for any contents, power-up state included, provided that both copies read
// the same word when they read the same address in the same cycle. The miter asserts that both
// copies drive the same address and write the same words at the same edges, so that holds.
module path_memory_port (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [15:0] stored_word,
  output logic [15:0] read_data
);

  always_ff @(posedge clk) begin
    if (enable && !test_mode && !write) begin
      read_data <= stored_word;
    end
  end

endmodule

module path_window_slice #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic [11:0] cfg_delay,
  input  logic [11:0] arrival,
  input  logic [31:0] bt_read_data,
  input  logic [11:0] depth,
  input  logic        write_enable,
  input  logic        write_bit,
  input  logic        move_back,
  input  logic        tap_ready,
  input  logic        span_valid,
  input  logic [11:0] span_start,
  input  logic [11:0] span_end,
  input  logic        jump,
  input  logic [11:0] jump_depth,
  input  logic [15:0] stored_word,
  output logic [47:0] observed,
  output logic [25:0] memory_pins
);

  logic        bt_read;
  logic [9:0]  bt_read_address;
  logic [7:0]  sym_ahead;
  logic [7:0]  sym_behind3;
  logic        ahead_ready;
  logic        hard_here;
  logic        bit_back;
  logic [11:0] target_next;
  logic        jump_done;
  logic        pm_enable;
  logic        pm_write;
  logic [7:0]  pm_address;
  logic [15:0] pm_write_data;
  logic [15:0] pm_read_data;
  logic        bit_valid;
  logic        bit_value;
  logic        bit_erased;

  if (MUTANT) begin : g_mutant
    fec_path_window_mutant u_window (
      .clk, .rst_n, .flush, .cfg_delay, .arrival, .bt_read, .bt_read_address, .bt_read_data, .depth,
      .write_enable, .write_bit, .move_back, .tap_ready, .sym_ahead, .sym_behind3, .ahead_ready, .hard_here,
      .bit_back, .target_next, .span_valid, .span_start, .span_end, .jump, .jump_depth, .jump_done,
      .pm_enable, .pm_write, .pm_address, .pm_write_data, .pm_read_data, .bit_valid, .bit_value, .bit_erased
    );
  end else begin : g_gold
    fec_path_window u_window (
      .clk, .rst_n, .flush, .cfg_delay, .arrival, .bt_read, .bt_read_address, .bt_read_data, .depth,
      .write_enable, .write_bit, .move_back, .tap_ready, .sym_ahead, .sym_behind3, .ahead_ready, .hard_here,
      .bit_back, .target_next, .span_valid, .span_start, .span_end, .jump, .jump_depth, .jump_done,
      .pm_enable, .pm_write, .pm_address, .pm_write_data, .pm_read_data, .bit_valid, .bit_value, .bit_erased
    );
  end

  path_memory_port u_path_memory (
    .clk, .test_mode, .enable (pm_enable), .write (pm_write), .stored_word, .read_data (pm_read_data)
  );

  assign observed = {bt_read, bt_read_address, sym_ahead, sym_behind3, ahead_ready, hard_here, bit_back,
                     target_next, jump_done, bit_valid, bit_value, bit_erased};

  // Writes count only on an enabled edge outside test mode
  assign memory_pins = {pm_enable && !test_mode && pm_write, pm_address,
                        (pm_enable && pm_write) ? pm_write_data : 16'd0};

endmodule

module path_window_compare #(
  parameter bit TEST_MODE = 1'b0
) (
  input logic        reset_pin,
  input logic        flush,
  input logic [11:0] cfg_delay,
  input logic [11:0] arrival,
  input logic [31:0] bt_read_data,
  input logic [11:0] depth,
  input logic        write_enable,
  input logic        write_bit,
  input logic        move_back,
  input logic        tap_ready,
  input logic        span_valid,
  input logic [11:0] span_start,
  input logic [11:0] span_end,
  input logic        jump,
  input logic [11:0] jump_depth,
  input logic [15:0] stored_word
);

  logic clk = 1'b0;
  logic test_mode;
  logic started = 1'b0;
  logic rst_n;
  logic [47:0] gold;
  logic [47:0] gate;
  logic [25:0] gold_memory;
  logic [25:0] gate_memory;

  // Toggle the clock at every step
  // A clock cycle then takes exactly two steps, so that induction over a few cycles needs no steps
  // without an edge. The reset pin stays free at every step and still acts between edges.
  always @($global_clock) begin
    clk <= !clk;
  end

  // Hold test_mode at one level for the whole run
  // The interface specification makes test_mode a static pin, and each level has a proof of its own.
  // Raised in mid-operation it holds the macro off, and a granted read then lands whatever the read
  // register last held, which in the mutant can be the word of an idle read.
  assign test_mode = TEST_MODE;

  // Start both copies from a reset, as the chip does, and compare from the first clock edge on
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = reset_pin && started;

  path_window_slice #(.MUTANT(1'b0)) u_gold (
    .clk, .rst_n, .test_mode, .flush, .cfg_delay, .arrival, .bt_read_data, .depth, .write_enable, .write_bit,
    .move_back, .tap_ready, .span_valid, .span_start, .span_end, .jump, .jump_depth, .stored_word,
    .observed (gold), .memory_pins (gold_memory)
  );

  path_window_slice #(.MUTANT(1'b1)) u_gate (
    .clk, .rst_n, .test_mode, .flush, .cfg_delay, .arrival, .bt_read_data, .depth, .write_enable, .write_bit,
    .move_back, .tap_ready, .span_valid, .span_start, .span_end, .jump, .jump_depth, .stored_word,
    .observed (gate), .memory_pins (gate_memory)
  );

  // Compare the window's pins outside the path memory, and the memory's address and writes, on which
  // the shared read word rests
  always_comb begin
    outputs_match : assert (!started || ((gold == gate) && (gold_memory == gate_memory)));
  end

endmodule

module path_window_miter (
  input logic        reset_pin,
  input logic        flush,
  input logic [11:0] cfg_delay,
  input logic [11:0] arrival,
  input logic [31:0] bt_read_data,
  input logic [11:0] depth,
  input logic        write_enable,
  input logic        write_bit,
  input logic        move_back,
  input logic        tap_ready,
  input logic        span_valid,
  input logic [11:0] span_start,
  input logic [11:0] span_end,
  input logic        jump,
  input logic [11:0] jump_depth,
  input logic [15:0] stored_word
);

  path_window_compare #(.TEST_MODE(1'b0)) u_functional (
    .reset_pin, .flush, .cfg_delay, .arrival, .bt_read_data, .depth, .write_enable, .write_bit, .move_back,
    .tap_ready, .span_valid, .span_start, .span_end, .jump, .jump_depth, .stored_word
  );

endmodule

module path_window_test_miter (
  input logic        reset_pin,
  input logic        flush,
  input logic [11:0] cfg_delay,
  input logic [11:0] arrival,
  input logic [31:0] bt_read_data,
  input logic [11:0] depth,
  input logic        write_enable,
  input logic        write_bit,
  input logic        move_back,
  input logic        tap_ready,
  input logic        span_valid,
  input logic [11:0] span_start,
  input logic [11:0] span_end,
  input logic        jump,
  input logic [11:0] jump_depth,
  input logic [15:0] stored_word
);

  path_window_compare #(.TEST_MODE(1'b1)) u_test (
    .reset_pin, .flush, .cfg_delay, .arrival, .bt_read_data, .depth, .write_enable, .write_bit, .move_back,
    .tap_ready, .span_valid, .span_start, .span_end, .jump, .jump_depth, .stored_word
  );

endmodule
