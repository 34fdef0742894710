{
  "top": "track_finder",
  "files": [
    "build/fault_fix/src/rtl/tf_pkg.sv",
    "build/fault_fix/src/rtl/sync_2ff.sv",
    "build/fault_fix/src/rtl/reset_sync.sv",
    "build/fault_fix/src/rtl/clock_gate.sv",
    "build/fault_fix/src/rtl/sram_2p_256x32.sv",
    "build/fault_fix/src/rtl/bc_rx.sv",
    "build/fault_fix/src/rtl/fill_engine.sv",
    "build/fault_fix/src/rtl/peak_scan.sv",
    "build/fault_fix/src/rtl/peak_tx.sv",
    "build/fault_fix/src/rtl/quad_clear.sv",
    "build/fault_fix/src/rtl/hough_quadrant.sv",
    "build/fault_fix/src/rtl/seg_input.sv",
    "build/fault_fix/src/rtl/bcast.sv",
    "build/fault_fix/src/rtl/event_ctl.sv",
    "build/fault_fix/src/rtl/merge_quadrant.sv",
    "build/fault_fix/src/rtl/peak_merge.sv",
    "build/fault_fix/src/rtl/linker_slot.sv",
    "build/fault_fix/src/rtl/linker.sv",
    "build/fault_fix/src/rtl/fit_multiplier.sv",
    "build/fault_fix/src/rtl/fit_divider.sv",
    "build/fault_fix/src/rtl/fit_point.sv",
    "build/fault_fix/src/rtl/fit_scale.sv",
    "build/fault_fix/src/rtl/fitter.sv",
    "build/fault_fix/src/rtl/trk_output.sv",
    "build/fault_fix/src/rtl/cfg_register.sv",
    "build/fault_fix/src/rtl/cfg_store.sv",
    "build/fault_fix/src/rtl/ring_node.sv",
    "build/fault_fix/src/rtl/cfg_xfer.sv",
    "build/fault_fix/src/rtl/track_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "track_finder_tb",
    "files": [
      "build/fault_fix/src/tb/track_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fault_fix/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced_peaks",
      "+test=backpressure",
      "+test=stall",
      "+test=limits",
      "+test=edges",
      "+test=commit",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=loads",
      "+test=test_exit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fault_fix/src/model/track_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "hough_quadrant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/track_finder.mk",
    "sdc": [
      "constraints/track_finder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
