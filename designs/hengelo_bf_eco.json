{
  "top": "hengelo_bf",
  "files": [
    "build/eco/sources/rtl/clock_gate.sv",
    "build/eco/sources/rtl/sync_2ff.sv",
    "build/eco/sources/rtl/reset_sync.sv",
    "build/eco/sources/rtl/sram_2p_256x32.sv",
    "build/eco/sources/rtl/sram_1p_64x64.sv",
    "build/eco/sources/rtl/sram_1p_256x32.sv",
    "build/eco/sources/rtl/band_input.sv",
    "build/eco/sources/rtl/element_queue.sv",
    "build/eco/sources/rtl/lane_sequencer.sv",
    "build/eco/sources/rtl/kernel_feed.sv",
    "build/eco/sources/rtl/cmac_lane.sv",
    "build/eco/sources/rtl/beam_detector.sv",
    "build/eco/sources/rtl/band_config.sv",
    "build/eco/sources/rtl/band_beamformer.sv",
    "build/eco/sources/rtl/sample_distributor.sv",
    "build/eco/sources/rtl/window_statistics.sv",
    "build/eco/sources/rtl/pixel_divider.sv",
    "build/eco/sources/rtl/compounder.sv",
    "build/eco/sources/rtl/top_registers.sv",
    "build/eco/sources/rtl/config_bridge.sv",
    "build/eco/sources/rtl/apb_slave.sv",
    "build/eco/sources/rtl/hengelo_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hengelo_bf_tb",
    "files": [
      "build/eco/sources/tb/hengelo_bf_ref_pkg.sv",
      "build/eco/sources/tb/clock_gate_monitor.sv",
      "build/eco/sources/tb/hengelo_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/sources/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=kernel_reload +seed=2",
      "+test=drain +seed=3",
      "+test=back_to_back +seed=4",
      "+test=swap +seed=5",
      "+test=resets +seed=6",
      "+test=ping_stop +seed=7",
      "+test=registers +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=pause_burst +seed=11",
      "+test=sustained +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/sources/model/hengelo_bf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "band_beamformer"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hengelo_bf/config.mk",
    "sdc": [
      "constraints/hengelo_bf.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
