{
  "top": "fec_channel",
  "files": [
    "build/ahead_off/src/rtl/fec_pkg.sv",
    "build/ahead_off/src/rtl/fec_channel.sv",
    "build/ahead_off/src/rtl/fec_channel_clock.sv",
    "build/ahead_off/src/rtl/fec_depuncture.sv",
    "build/ahead_off/src/rtl/fec_fano.sv",
    "build/ahead_off/src/rtl/fec_path_window.sv",
    "build/ahead_off/src/rtl/fec_frame_sync.sv",
    "build/ahead_off/src/rtl/fec_deinterleave.sv",
    "build/ahead_off/src/rtl/fec_sram_bt.sv",
    "build/ahead_off/src/rtl/fec_sram_path.sv",
    "build/ahead_off/src/rtl/fec_sram_cw.sv",
    "build/ahead_off/src/rtl/fec_clock_gate.sv"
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
      "build/ahead_off/src/rtl/fec_gf_pkg.sv",
      "build/ahead_off/src/rtl/clarion_fec.sv",
      "build/ahead_off/src/rtl/fec_clock_mux.sv",
      "build/ahead_off/src/rtl/fec_clock_reset.sv",
      "build/ahead_off/src/rtl/fec_control.sv",
      "build/ahead_off/src/rtl/fec_input.sv",
      "build/ahead_off/src/rtl/fec_io_ring.sv",
      "build/ahead_off/src/rtl/fec_output.sv",
      "build/ahead_off/src/rtl/fec_pulse_sync.sv",
      "build/ahead_off/src/rtl/fec_reset_sync.sv",
      "build/ahead_off/src/rtl/fec_ring.sv",
      "build/ahead_off/src/rtl/fec_rs_decoder.sv",
      "build/ahead_off/src/rtl/fec_rs_return.sv",
      "build/ahead_off/src/rtl/fec_sync.sv",
      "build/ahead_off/src/tb/clarion_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ahead_off/src/tests/cases/erase_ahead_ch0.hex",
      "build/ahead_off/src/tests/cases/erase_ahead_ch1.hex",
      "build/ahead_off/src/tests/cases/erase_ahead_ch2.hex",
      "build/ahead_off/src/tests/cases/erase_ahead_ch3.hex",
      "build/ahead_off/src/tests/cases/ahead_off.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_channel[0].u_channel",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=noise",
      "+test=uncorrectable",
      "+test=resets",
      "+test=ring",
      "+test=slip",
      "+test=carrier",
      "+test=delay",
      "+test=decoder_reset",
      "+test=erase_ahead",
      "+test=ahead_off"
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
    "config": "flow/fec_channel_quad_eco/config.mk",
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
    "description": "release 2.0's partition with ECO 2 (AHEAD_OFF, bit 3 of CH_CFG_B), from the patches in eco/ahead_off applied to release 2.0's sources",
    "documents": []
  }
}
