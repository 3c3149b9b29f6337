{
  "top": "clarion_fec",
  "files": [
    "build/ahead_off/src/rtl/fec_pkg.sv",
    "build/ahead_off/src/rtl/fec_gf_pkg.sv",
    "build/ahead_off/src/rtl/clarion_fec.sv",
    "build/ahead_off/src/rtl/fec_channel.sv",
    "build/ahead_off/src/rtl/fec_channel_clock.sv",
    "build/ahead_off/src/rtl/fec_clock_gate.sv",
    "build/ahead_off/src/rtl/fec_clock_mux.sv",
    "build/ahead_off/src/rtl/fec_clock_reset.sv",
    "build/ahead_off/src/rtl/fec_control.sv",
    "build/ahead_off/src/rtl/fec_deinterleave.sv",
    "build/ahead_off/src/rtl/fec_depuncture.sv",
    "build/ahead_off/src/rtl/fec_fano.sv",
    "build/ahead_off/src/rtl/fec_frame_sync.sv",
    "build/ahead_off/src/rtl/fec_input.sv",
    "build/ahead_off/src/rtl/fec_io_ring.sv",
    "build/ahead_off/src/rtl/fec_output.sv",
    "build/ahead_off/src/rtl/fec_path_window.sv",
    "build/ahead_off/src/rtl/fec_pulse_sync.sv",
    "build/ahead_off/src/rtl/fec_reset_sync.sv",
    "build/ahead_off/src/rtl/fec_ring.sv",
    "build/ahead_off/src/rtl/fec_rs_decoder.sv",
    "build/ahead_off/src/rtl/fec_rs_return.sv",
    "build/ahead_off/src/rtl/fec_sram_bt.sv",
    "build/ahead_off/src/rtl/fec_sram_cw.sv",
    "build/ahead_off/src/rtl/fec_sram_path.sv",
    "build/ahead_off/src/rtl/fec_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "sym_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
      "build/ahead_off/src/tb/clarion_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ahead_off/src/tests/cases/chip_search_ch0.hex",
      "build/ahead_off/src/tests/cases/chip_search_ch1.hex",
      "build/ahead_off/src/tests/cases/chip_search_ch2.hex",
      "build/ahead_off/src/tests/cases/chip_search_ch3.hex",
      "build/ahead_off/src/tests/cases/erase_ahead_ch0.hex",
      "build/ahead_off/src/tests/cases/erase_ahead_ch1.hex",
      "build/ahead_off/src/tests/cases/erase_ahead_ch2.hex",
      "build/ahead_off/src/tests/cases/erase_ahead_ch3.hex",
      "build/ahead_off/src/tests/cases/ahead_off.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
      "+test=search",
      "+test=ahead_off"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fec_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fec_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/clarion_fec_quad_eco/config.mk",
    "sdc": [
      "flow/sdc/clarion_fec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "description": "release 2.0's chip with ECO 2 (AHEAD_OFF, bit 3 of CH_CFG_B), from the patches in eco/ahead_off applied to release 2.0's sources",
    "documents": []
  }
}
