{
  "top": "hengelo_bf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/band_input.sv",
    "rtl/element_queue.sv",
    "rtl/lane_sequencer.sv",
    "rtl/kernel_feed.sv",
    "rtl/cmac_lane.sv",
    "rtl/beam_detector.sv",
    "rtl/band_config.sv",
    "rtl/band_beamformer.sv",
    "rtl/sample_distributor.sv",
    "rtl/window_statistics.sv",
    "rtl/pixel_divider.sv",
    "rtl/compounder.sv",
    "rtl/top_registers.sv",
    "rtl/config_bridge.sv",
    "rtl/apb_slave.sv",
    "rtl/hengelo_bf.sv"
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
      "tb/hengelo_bf_ref_pkg.sv",
      "tb/clock_gate_monitor.sv",
      "tb/hengelo_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/hengelo_bf_model.py",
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