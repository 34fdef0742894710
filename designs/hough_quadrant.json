{
  "top": "hough_quadrant",
  "files": [
    "rtl/tf_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/bc_rx.sv",
    "rtl/fill_engine.sv",
    "rtl/peak_scan.sv",
    "rtl/peak_tx.sv",
    "rtl/quad_clear.sv",
    "rtl/hough_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "track_finder_tb",
    "files": [
      "rtl/seg_input.sv",
      "rtl/bcast.sv",
      "rtl/event_ctl.sv",
      "rtl/merge_quadrant.sv",
      "rtl/peak_merge.sv",
      "rtl/linker_slot.sv",
      "rtl/linker.sv",
      "rtl/fit_multiplier.sv",
      "rtl/fit_divider.sv",
      "rtl/fit_point.sv",
      "rtl/fit_scale.sv",
      "rtl/fitter.sv",
      "rtl/trk_output.sv",
      "rtl/cfg_register.sv",
      "rtl/cfg_store.sv",
      "rtl/ring_node.sv",
      "rtl/cfg_xfer.sv",
      "rtl/track_finder.sv",
      "tb/track_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=backpressure",
      "+test=stall",
      "+test=limits",
      "+test=edges",
      "+test=commit",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=test_exit"
    ],
    "instance": "dut.u_quad0"
  },
  "spec": "doc/specification.rst",
  "model": "model/track_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hough_quadrant/partition.mk",
    "sdc": [
      "constraints/hough_quadrant.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
