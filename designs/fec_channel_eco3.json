{
  "top": "fec_channel",
  "files": [
    "build/restart_alarm/src/rtl/fec_pkg.sv",
    "build/restart_alarm/src/rtl/fec_channel.sv",
    "build/restart_alarm/src/rtl/fec_channel_clock.sv",
    "build/restart_alarm/src/rtl/fec_depuncture.sv",
    "build/restart_alarm/src/rtl/fec_fano.sv",
    "build/restart_alarm/src/rtl/fec_path_window.sv",
    "build/restart_alarm/src/rtl/fec_frame_sync.sv",
    "build/restart_alarm/src/rtl/fec_deinterleave.sv",
    "build/restart_alarm/src/rtl/fec_sram_bt.sv",
    "build/restart_alarm/src/rtl/fec_sram_path.sv",
    "build/restart_alarm/src/rtl/fec_sram_cw.sv",
    "build/restart_alarm/src/rtl/fec_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "clarion_fec_tb",
    "files": [
      "build/restart_alarm/src/rtl/fec_gf_pkg.sv",
      "build/restart_alarm/src/rtl/clarion_fec.sv",
      "build/restart_alarm/src/rtl/fec_clock_mux.sv",
      "build/restart_alarm/src/rtl/fec_clock_reset.sv",
      "build/restart_alarm/src/rtl/fec_control.sv",
      "build/restart_alarm/src/rtl/fec_input.sv",
      "build/restart_alarm/src/rtl/fec_io_ring.sv",
      "build/restart_alarm/src/rtl/fec_output.sv",
      "build/restart_alarm/src/rtl/fec_pulse_sync.sv",
      "build/restart_alarm/src/rtl/fec_reset_sync.sv",
      "build/restart_alarm/src/rtl/fec_ring.sv",
      "build/restart_alarm/src/rtl/fec_rs_decoder.sv",
      "build/restart_alarm/src/rtl/fec_rs_return.sv",
      "build/restart_alarm/src/rtl/fec_sync.sv",
      "build/restart_alarm/src/tb/clarion_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/restart_alarm/src/tests/cases/erase_ahead_ch0.hex",
      "build/restart_alarm/src/tests/cases/erase_ahead_ch1.hex",
      "build/restart_alarm/src/tests/cases/erase_ahead_ch2.hex",
      "build/restart_alarm/src/tests/cases/restart_span_ch0.hex",
      "build/restart_alarm/src/tests/cases/restart_span_ch1.hex",
      "build/restart_alarm/src/tests/cases/restart_span_ch2.hex",
      "build/restart_alarm/src/tests/cases/restart_back_ch0.hex",
      "build/restart_alarm/src/tests/cases/restart_back_ch1.hex",
      "build/restart_alarm/src/tests/cases/restart_back_ch2.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_channel[0].u_channel",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=rate_half +then=restart_back",
      "+test=noise +then=restart_span",
      "+test=uncorrectable",
      "+test=resets",
      "+test=ring",
      "+test=slip",
      "+test=carrier +then=disabled_loss",
      "+test=delay",
      "+test=decoder_reset",
      "+test=erase_ahead"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fec_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fec_channel/config.mk",
    "sdc": [
      "flow/sdc/fec_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "description": "release 1.1's partition with ECO 3, the restart state after a short span and the alarm at a disabled channel's carrier loss, from the patches in eco/restart_alarm applied to release 1.1's sources",
    "documents": []
  }
}
