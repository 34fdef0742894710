{
  "top": "hough_quadrant",
  "files": [
    "build/area_revision/src/rtl/tf_pkg.sv",
    "build/area_revision/src/rtl/sync_2ff.sv",
    "build/area_revision/src/rtl/reset_sync.sv",
    "build/area_revision/src/rtl/clock_gate.sv",
    "build/area_revision/src/rtl/sram_2p_256x32.sv",
    "build/area_revision/src/rtl/bc_rx.sv",
    "build/area_revision/src/rtl/fill_engine.sv",
    "build/area_revision/src/rtl/peak_scan.sv",
    "build/area_revision/src/rtl/peak_tx.sv",
    "build/area_revision/src/rtl/quad_clear.sv",
    "build/area_revision/src/rtl/hough_quadrant.sv"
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
      "build/area_revision/src/rtl/seg_input.sv",
      "build/area_revision/src/rtl/bcast.sv",
      "build/area_revision/src/rtl/event_ctl.sv",
      "build/area_revision/src/rtl/merge_quadrant.sv",
      "build/area_revision/src/rtl/peak_merge.sv",
      "build/area_revision/src/rtl/linker_slot.sv",
      "build/area_revision/src/rtl/linker.sv",
      "build/area_revision/src/rtl/fit_multiplier.sv",
      "build/area_revision/src/rtl/fit_divider.sv",
      "build/area_revision/src/rtl/fit_point.sv",
      "build/area_revision/src/rtl/fit_scale.sv",
      "build/area_revision/src/rtl/fitter.sv",
      "build/area_revision/src/rtl/trk_output.sv",
      "build/area_revision/src/rtl/cfg_register.sv",
      "build/area_revision/src/rtl/cfg_store.sv",
      "build/area_revision/src/rtl/ring_node.sv",
      "build/area_revision/src/rtl/cfg_xfer.sv",
      "build/area_revision/src/rtl/track_finder.sv",
      "build/area_revision/src/tb/track_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/area_revision/src/tests/cases"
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
  "model": "build/area_revision/src/model/track_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hough_quadrant/partition.mk",
    "sdc": [
      "constraints/hough_quadrant_rev2.sdc"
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
