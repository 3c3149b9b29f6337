{
  "top": "clarion_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_gf_pkg.sv",
    "rtl/clarion_fec.sv",
    "rtl/fec_channel.sv",
    "rtl/fec_channel_clock.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_clock_mux.sv",
    "rtl/fec_clock_reset.sv",
    "rtl/fec_control.sv",
    "rtl/fec_deinterleave.sv",
    "rtl/fec_depuncture.sv",
    "rtl/fec_fano.sv",
    "rtl/fec_frame_sync.sv",
    "rtl/fec_input.sv",
    "rtl/fec_io_ring.sv",
    "rtl/fec_output.sv",
    "rtl/fec_path_window.sv",
    "rtl/fec_pulse_sync.sv",
    "rtl/fec_reset_sync.sv",
    "rtl/fec_ring.sv",
    "rtl/fec_rs_decoder.sv",
    "rtl/fec_rs_return.sv",
    "rtl/fec_sram_bt.sv",
    "rtl/fec_sram_cw.sv",
    "rtl/fec_sram_path.sv",
    "rtl/fec_sync.sv"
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
      "tb/clarion_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/chip_search_ch0.hex",
      "tests/cases/chip_search_ch1.hex",
      "tests/cases/chip_search_ch2.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=rate_half",
      "+test=noise",
      "+test=uncorrectable",
      "+test=resets",
      "+test=ring",
      "+test=slip",
      "+test=carrier",
      "+test=delay",
      "+test=decoder_reset",
      "+test=search"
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
    "config": "flow/clarion_fec/config.mk",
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
    "documents": []
  }
}
