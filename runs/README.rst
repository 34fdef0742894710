Runs
====

One row for each run that decided something, failed ones included. Setup
WNS is at the slow corner with 5% OCV and 0.22 ns uncertainty, hold WNS the
worst of slow and fast. Area is standard-cell area without fill. The
records beside this table give causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - both
     - synthesis
     - +0.02 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 364,827 (partition)
     - first_synthesis.rst
   * - trial placement
     - partition
     - placement
     - +1.093
     - 0
     - -0.576 (before the tree)
     - not routed
     - not run
     - 439,500 with scan
     - first_synthesis.rst
   * - trial placement, six slots
     - top
     - placement
     - +0.804
     - 0
     - -0.553 (before the tree)
     - not routed
     - not run
     - 620,777 movable
     - top_route.rst
   * - banks flush
     - partition
     - global route (stopped)
     - +1.088
     - 0
     - +0.030
     - 19 edges
     - not run
     -
     - partition_route.rst
   * - banks inset
     - partition
     - GDS, full sign-off
     - +1.114
     - 0
     - +0.080
     - 0
     - clean
     - 500,845
     - partition_route.rst
   * - full sign-off on the final bench
     - partition
     - GDS, SIGNOFF PASS
     - +1.114
     - 0
     - +0.080
     - 0
     - clean
     - 500,845
     - signoff_hough_quadrant.txt
   * - first clock stage
     - top
     - clock (failed, DPL-0033)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     -
     - top_route.rst
   * - first global route
     - top
     - global route
     - +0.889
     - 0
     - +0.100
     - 84
     - not run
     -
     - top_route.rst
   * - full sign-off, run 2
     - top
     - GDS, full sign-off (FAIL)
     - not kept
     - not kept
     - not kept
     - 0
     - stopped
     -
     - top_signoff.rst
   * - full sign-off, run 3
     - top
     - GDS, full sign-off (FAIL)
     - +0.956
     - 0
     - +0.104
     - 0
     - 188 (NW.b1)
     - 652,590
     - top_signoff.rst
   * - full sign-off, run 4
     - top
     - GDS, SIGNOFF PASS
     - +0.984
     - 0
     - +0.082
     - 0
     - 0
     - 671,324
     - top_signoff.rst
   * - full sign-off, run 5
     - top
     - GDS, SIGNOFF PASS
     - +0.910
     - 0
     - +0.083
     - 0
     - 0
     - 670,791
     - top_signoff.rst
   * - one local tree, placement estimate (flow only)
     - top
     - GDS, flat clock check on the flow's parasitics
     - +0.788
     - 0
     - +0.041 (flat)
     - 0
     - not run
     - not kept
     - top_signoff.rst
   * - one local tree, balance on global route (flow only)
     - top
     - GDS, sign-off timing only, flat clock check
     - +0.838
     - 0
     - +0.044
     - 0
     - not run
     - not kept
     - top_signoff.rst
   * - drop at the chip's TopMetal2 crossings (ir only)
     - top
     - run 5's layout, ir check (PASS)
     - not run
     - not run
     - not run
     - 0
     - not run
     - 670,791
     - closure.rst
   * - one make signoff, ``a208849``
     - both
     - GDS, SIGNOFF PASS at both levels, own checks pass
     - +1.114, +0.919
     - 0
     - +0.080, +0.094
     - 0
     - 0
     - 500,845, 646,855
     - closure.rst
   * - release run, ``faf8f2e``
     - both
     - GDS, partition SIGNOFF PASS, top SIGNOFF FAIL (levels, lvs, record)
     - +1.114, +0.919
     - 0
     - +0.080, +0.094
     - 0
     - 0
     - 500,845, 646,855
     - release.rst
   * - release run, ``77a85a3``
     - both
     - GDS, SIGNOFF PASS at both levels (release bars), own checks pass;
       ``make handoff`` stopped on a missing folder
     - +1.114, +0.919
     - 0
     - +0.080, +0.094
     - 0
     - 0
     - 500,845, 646,855
     - release.rst
   * - release 1.0, ``2969c8b``
     - both
     - GDS, SIGNOFF PASS at both levels (release bars), own checks pass,
       hand-off written and read back
     - +1.114, +0.919
     - 0
     - +0.080, +0.094
     - 0
     - 0
     - 500,845, 646,855
     - release.rst
   * - forced top ECO on the release layouts (scratch margins)
     - top
     - ECO and GDS; sign-off subset, lvs FAIL on the scratch's partition GDS only
     - +0.918
     - 0
     - +0.138
     - 0
     - 0
     - 675,781
     - top_eco_exercise.rst
   * - extra DRC rules on the release GDS, drc alone
     - both
     - drc PASS at both levels (SIGNOFF PARTIAL, drc only)
     - not run
     - not run
     - not run
     - 0
     - 0
     - 500,845, 646,855
     - release.rst
   * - segment-count ECO, first layout (``3efa1e8``)
     - top, ECO
     - ECO and GDS; sign-off subset FAIL on fanout and parasitics
     - +0.916
     - 0
     - +0.086
     - 0
     - not run
     - 648,633
     - segment_count_eco.rst
   * - segment-count ECO, tree pins within the fanout limit (``bdba217``)
     - top, ECO
     - sign-off subset FAIL on one fanout (``pass_store``)
     - +0.907
     - 0
     - +0.082
     - 0
     - not run
     - not measured
     - segment_count_eco.rst
   * - segment-count ECO, recording run (``082d7ce``, clean checkout)
     - top, ECO
     - GDS, SIGNOFF PASS, 31 checks, figures recorded
     - +0.904
     - 0
     - +0.082
     - 0
     - 0
     - 648,643
     - segment_count_eco.rst
   * - release 1.1, ``6cffc29``
     - all three
     - GDS, SIGNOFF PASS at every level (release bars), own checks pass,
       hand-off of 1.1 written and read back
     - +1.114, +0.919, +0.904
     - 0
     - +0.080, +0.094, +0.082
     - 0
     - 0
     - 500,845, 646,855, 648,643
     - release_1_1.rst

   * - spare cells, first layouts (``47c0b43``)
     - partition and top, 1.2
     - GDS; SIGNOFF FAIL on nets rerouted (both), levels and one tie net's
       parasitics (top)
     - +1.119, +0.899
     - 0
     - +0.082, +0.082
     - 0
     - 0
     - 511,078, 661,950
     - spare_cells.rst
   * - spare cells, a tie cell for each spare, recording runs (``9984e68``)
     - partition and top, 1.2
     - GDS, SIGNOFF PASS at both levels (30 and 31 checks), figures recorded
     - +1.119, +0.901
     - 0
     - +0.082, +0.082
     - 0
     - 0
     - 513,401, 664,965
     - spare_cells.rst
   * - release 1.2, ``c6dc788``
     - all five
     - GDS, SIGNOFF PASS at every level (release bars), metal-only ECO test,
       own checks pass, hand-off of 1.2 written and read back
     - +1.114, +0.919, +0.904, +1.119, +0.901
     - 0
     - +0.080, +0.094, +0.082, +0.082, +0.082
     - 0
     - 0
     - 500,845, 646,855, 648,643, 513,401, 664,965
     - release_1_2.rst
   * - configuration flag, first layout (``18e3115``)
     - top 1.3
     - metal-only ECO to GDS; sign-off frozen, equiv and antenna pass,
       routing fails on 4 markers at two tap anchors
     - +0.839
     - 0
     - +0.060
     - 0
     - 4
     - not measured
     - config_flag.rst
   * - configuration flag, taps through the old Via1 (``bc83f10``)
     - top 1.3
     - metal-only ECO to GDS; the stage's router check finds no marker,
       sign-off frozen, routing and antenna pass (partial run)
     - +0.839
     - 0
     - +0.060
     - 0
     - 0 (stage check)
     - not measured
     - config_flag.rst
   * - extra DRC rules on release 1.2's top GDS, drc alone
     - top 1.2
     - drc stopped by sign-off's 180-minute limit on KLayout
     - not timed
     - not timed
     - not timed
     - not routed
     - not finished
     - 664,965
     - config_flag.rst
   * - extra DRC rules on release 1.2's top GDS, on the release run's files
     - top 1.2
     - drc PASS with the partitions as black boxes, 2,182 s
     - not timed
     - not timed
     - not timed
     - not routed
     - 0
     - 664,965
     - release_1_2_extra_drc.txt
   * - whole run of the 1.3 configuration with ``--record`` (working tree)
     - top 1.3
     - 29 checks pass, drc with the extra rules included; mutants and
       gatesim fail on vectors rewritten mid-run, then pass alone
     - +0.900
     - 0
     - +0.082
     - 0
     - 0
     - 664,965
     - config_flag.rst
   * - release run of 1.3 (``08b884d``)
     - all six levels
     - SIGNOFF PASS at every level against the release bars, every own
       check passes, hand-off of 1.3 written and read back
     - +1.114, +0.919, +0.904, +1.119, +0.901, +0.900
     - 0
     - +0.080, +0.094, +0.082, +0.082, +0.082, +0.082
     - 0
     - 0
     - 500,845, 646,855, 648,643, 513,401, 664,965, 664,965
     - release_1_3.rst
   * - release run of 2.0 (``f556154``)
     - both second-revision levels
     - SIGNOFF FAIL at the release bars on the cell-area goals alone; every
       other check, own check and the hand-off pass
     - +0.875, +0.887
     - 0
     - +0.028, +0.071
     - 0
     - 0
     - 500,339, 640,984
     - release_2_0.rst
   * - development run of 2.1 (``312a616``)
     - both second-revision levels
     - SIGNOFF PASS at both levels with the 2.0 goals, own checks pass
     - +0.675, +0.875
     - 0
     - +0.067, +0.071
     - 0
     - 0
     - 468,598, 619,066
     - area_revision.rst
   * - development run of 2.2 (``31ecdc5``)
     - both second-revision levels
     - SIGNOFF PASS at both levels with the 2.0 goals, own checks pass
     - +0.690, +0.902
     - 0
     - +0.060, +0.069
     - 0
     - 0
     - 468,875, 625,164
     - fault_fix.rst
   * - development run of 2.3 (working tree before ``9a5e4c4``), first sign-off
     - partition 2.3
     - bench, coverage, mutants and gatesim fail on ``peak_load``: the
       bench's default vector folder named 2.2's copy
     - +0.643
     - 0
     - +0.069
     - 0
     - 0
     - 471,517
     - peak_link.rst
   * - development run of 2.3 (``c7d4b96``, recorded on ``6270c05``)
     - both second-revision levels
     - SIGNOFF PASS at both levels; the top's ``record`` first failed on
       the wire length (3% over 2.2's), then both were signed off with
       ``--record``
     - +0.643, +0.861
     - 0
     - +0.069, +0.066
     - 0
     - 0
     - 471,517, 623,083
     - peak_link.rst
   * - release run of 2.3 (``6270c05``)
     - all eight levels
     - SIGNOFF PASS at every level against the release bars, every own
       check passes, hand-off of 2.3 written and read back; ``make
       signoff`` ends on the metal-only stage's refused scratch fix
     - +1.114, +0.919, +0.904, +1.119, +0.901, +0.900, +0.643, +0.861
     - 0
     - +0.080, +0.094, +0.082, +0.082, +0.082, +0.082, +0.069, +0.066
     - 0
     - 0
     - 500,845, 646,855, 648,643, 513,401, 664,965, 664,965, 471,517,
       623,083
     - release_2_3.rst
