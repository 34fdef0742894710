{
  "top": "hough_quadrant",
  "files": [
    "build/peak_link/src/rtl/tf_pkg.sv",
    "build/peak_link/src/rtl/sync_2ff.sv",
    "build/peak_link/src/rtl/reset_sync.sv",
    "build/peak_link/src/rtl/clock_gate.sv",
    "build/peak_link/src/rtl/sram_2p_256x32.sv",
    "build/peak_link/src/rtl/bc_rx.sv",
    "build/peak_link/src/rtl/fill_engine.sv",
    "build/peak_link/src/rtl/peak_scan.sv",
    "build/peak_link/src/rtl/peak_tx.sv",
    "build/peak_link/src/rtl/quad_clear.sv",
    "build/peak_link/src/rtl/hough_quadrant.sv"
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
      "build/peak_link/src/rtl/seg_input.sv",
      "build/peak_link/src/rtl/bcast.sv",
      "build/peak_link/src/rtl/event_ctl.sv",
      "build/peak_link/src/rtl/merge_quadrant.sv",
      "build/peak_link/src/rtl/peak_merge.sv",
      "build/peak_link/src/rtl/linker_slot.sv",
      "build/peak_link/src/rtl/linker.sv",
      "build/peak_link/src/rtl/fit_multiplier.sv",
      "build/peak_link/src/rtl/fit_divider.sv",
      "build/peak_link/src/rtl/fit_point.sv",
      "build/peak_link/src/rtl/fit_scale.sv",
      "build/peak_link/src/rtl/fitter.sv",
      "build/peak_link/src/rtl/trk_output.sv",
      "build/peak_link/src/rtl/cfg_register.sv",
      "build/peak_link/src/rtl/cfg_store.sv",
      "build/peak_link/src/rtl/ring_node.sv",
      "build/peak_link/src/rtl/cfg_xfer.sv",
      "build/peak_link/src/rtl/track_finder.sv",
      "build/peak_link/src/tb/track_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/peak_link/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak_load",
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
    ],
    "instance": "dut.u_quad0"
  },
  "spec": "doc/specification.rst",
  "model": "build/peak_link/src/model/track_model.py",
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
