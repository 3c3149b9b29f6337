// Depuncturer in its partition slice against its mutant

// The slice wires the partition's reset synchronizer, input register, clock unit, depuncturer and
// slip status register as fec_channel and fec_clock_reset do. Every other source of busy and
// pending is a free input.
module depuncture_slice #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        reset_pin,
  input  logic        soft_reset,
  input  logic        in_valid,
  input  logic [2:0]  in_i,
  input  logic [2:0]  in_q,
  input  logic        in_punct,
  input  logic        cfg_enable,
  input  logic        cfg_rate,
  input  logic        other_busy,
  input  logic        pending,
  input  logic        power_up,
  output logic [61:0] observed
);

  logic rst_n;
  logic stream_valid;
  logic [2:0] stream_i;
  logic [2:0] stream_q;
  logic stream_punct;
  logic gated_clk;
  logic carrier;
  logic carrier_lost;
  logic flush;
  logic accept;
  logic busy;
  logic bt_write;
  logic [9:0] bt_write_address;
  logic [31:0] bt_write_data;
  logic [11:0] arrival;
  logic rate;
  logic slip;
  logic depuncture_busy;
  logic stat_slip;

  // Channel reset in functional mode
  fec_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (reset_pin),
    .test_mode  (1'b0),
    .soft_reset (soft_reset),
    .rst_sync_n (rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_i <= '0;
      stream_q <= '0;
      stream_punct <= 1'b0;
    end else begin
      stream_valid <= in_valid;
      stream_i <= in_i;
      stream_q <= in_q;
      stream_punct <= in_punct;
    end
  end

  assign busy = depuncture_busy || slip || stat_slip || other_busy;

  fec_channel_clock u_clock (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .cfg_enable   (cfg_enable),
    .in_valid     (stream_valid),
    .busy         (busy),
    .pending      (pending),
    .gated_clk    (gated_clk),
    .carrier      (carrier),
    .carrier_lost (carrier_lost),
    .flush        (flush),
    .accept       (accept)
  );

  if (MUTANT) begin : g_mutant
    fec_depuncture_mutant u_depuncture (
      .slip_power_up    (power_up),
      .clk              (gated_clk),
      .rst_n            (rst_n),
      .flush            (flush),
      .cfg_rate         (cfg_rate),
      .in_valid         (stream_valid && accept),
      .in_i             (stream_i),
      .in_q             (stream_q),
      .in_punct         (stream_punct),
      .bt_write         (bt_write),
      .bt_write_address (bt_write_address),
      .bt_write_data    (bt_write_data),
      .arrival          (arrival),
      .rate             (rate),
      .slip             (slip),
      .busy             (depuncture_busy)
    );
  end else begin : g_gold
    fec_depuncture u_depuncture (
      .clk              (gated_clk),
      .rst_n            (rst_n),
      .flush            (flush),
      .cfg_rate         (cfg_rate),
      .in_valid         (stream_valid && accept),
      .in_i             (stream_i),
      .in_q             (stream_q),
      .in_punct         (stream_punct),
      .bt_write         (bt_write),
      .bt_write_address (bt_write_address),
      .bt_write_data    (bt_write_data),
      .arrival          (arrival),
      .rate             (rate),
      .slip             (slip),
      .busy             (depuncture_busy)
    );
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_slip <= 1'b0;
    end else begin
      stat_slip <= slip;
    end
  end

  // Observe what leaves the slice for the rest of the partition: slip and the depuncturer's busy
  // reach it only through the slip status register and the clock gate.
  assign observed = {gated_clk, carrier, carrier_lost, flush, accept, bt_write, bt_write_address, bt_write_data,
                     arrival, rate, stat_slip};

endmodule

module depuncture_miter (
  input logic       clk,
  input logic       reset_pin,
  input logic       soft_reset,
  input logic       in_valid,
  input logic [2:0] in_i,
  input logic [2:0] in_q,
  input logic       in_punct,
  input logic       cfg_enable,
  input logic       cfg_rate,
  input logic       other_busy,
  input logic       pending,
  input logic       power_up
);

  logic started = 1'b0;
  logic reset_applied;
  logic [61:0] gold;
  logic [61:0] gate;

  // Start both copies from a reset, as the chip does, and compare from the first clock edge on,
  // when every clock gate's latch has been open once
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_applied = reset_pin && started;

  depuncture_slice #(.MUTANT(1'b0)) u_gold (
    .clk, .reset_pin (reset_applied), .soft_reset, .in_valid, .in_i, .in_q, .in_punct, .cfg_enable, .cfg_rate,
    .other_busy, .pending, .power_up, .observed (gold)
  );

  depuncture_slice #(.MUTANT(1'b1)) u_gate (
    .clk, .reset_pin (reset_applied), .soft_reset, .in_valid, .in_i, .in_q, .in_punct, .cfg_enable, .cfg_rate,
    .other_busy, .pending, .power_up, .observed (gate)
  );

  always_comb begin
    outputs_match : assert (!started || gold == gate);
  end

endmodule
