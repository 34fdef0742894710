Release 1.2
===========

Release 1.2 is commit ``c6dc788``. It adds spare cells to the released
partition and to release 1.1's top, as ECOs on their routed databases, and
a metal-only ECO stage that maps a later fix onto them. The function is
release 1.1's. ``spare_cells.rst`` and ``metal_eco.rst`` have the bring-up.
On a clean checkout of that commit with ``build/`` empty and an empty
``HOME``, one command ran::

    make signoff RELEASE=1 SIGNOFF_CORES=12 && make handoff test-handoff

It started at 05:16:32 and ended at 06:56:22 (5,990 s in all), with no other
run on the machine. The sign-off command was version 1.6d, with its release
bars at every level.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - result
   * - partition (1.0): synthesis, layout, GDS, views, sign-off
     - 05:16
     - **SIGNOFF PASS**, 30 checks
   * - released top (1.0): layout, GDS, feed points, sign-off
     - 05:28
     - feed points match; **SIGNOFF PASS**, 31 checks
   * - segment-count ECO (1.1): stages, ``test-segment_count``, feed points,
       sign-off
     - 05:50
     - **SIGNOFF PASS**, 32 checks
   * - spare cells on the partition (1.2): spare stage, final stage, GDS,
       views, sign-off
     - 06:09
     - 40 clusters, 1,000 cells; LEF equal to 1.0's; **SIGNOFF PASS**, 31
       checks
   * - spare cells on the top (1.2): spare stage, final stage, GDS, feed
       points, sign-off
     - 06:21
     - 52 clusters, 1,300 cells; feed points match; **SIGNOFF PASS**, 32
       checks
   * - ``test-metal_eco``
     - 06:40
     - frozen (base layers) and equiv pass on both scratch changes; both
       bad inputs refused
   * - own checks on the 1.0, 1.1 and 1.2 hierarchies
     - 06:46
     - every one PASS (``release_1_2_own_checks.txt``)
   * - ``make handoff``, ``make test-handoff``
     - 06:54
     - views of release 1.2 and the spare list written and read back, 0
       faults; each of the ten bad inputs rejected

The verdict lines::

    SIGNOFF PASS hough_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS track_finder: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS track_finder_segment_count: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS hough_quadrant_spare_cells: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS track_finder_spare_cells: 32 passed; not applicable: rebuilt, faults

The 1.2 levels include ``frozen``, ``goals`` and ``record``, and the top
``levels`` on the 1.2 partition's run. The excerpts are
``release_1_2_signoff_*.txt``, ``release_1_2_own_checks.txt``,
``release_1_2_worst_paths.txt`` and ``release_1_2_handoff_*.txt``.

Releases 1.0 and 1.1 rebuilt
----------------------------

``make signoff`` rebuilds releases 1.0 and 1.1 before the spare stages run.
All three final DEFs have their recorded checksums, and both 1.2 DEFs equal
those of the recording runs in the working checkout
(``spare_cells.rst``), so the spare stages repeat exactly::

    9df810a85c290c75301675cdef7434013a74045af6efac187b59e963e2d79f16  hough_quadrant/final/hough_quadrant.def (1.0)
    6e969df1c2254eb8015d85a8a1be6de92dc474e4c6f4200a21e4192eb9843e07  track_finder/final/track_finder.def (1.0)
    cab906456cd509b972ec4e5f30d585394f58e2b61087fc57a8d7bdb3e14afc05  segment_count/final/track_finder.def (1.1)
    61e9bd4efd7cc1836cd04cbae6178b3b2b54b74523155b9ab07a839cbb6227b5  spare_cells/hough_quadrant/final/hough_quadrant.def (1.2)
    ba6e8b18550720f0e3ff1cdde8b088b8c6df85faaa93c0c93adef9f9fca5440d  spare_cells/track_finder/final/track_finder.def (1.2)

The partition's LEF of 1.2 is byte-identical to 1.0's, and the top's to
1.1's, so chip integration's floorplan does not change.

Before and after
----------------

Release 1.1's figures are this run's sign-off of the partition (as
released in 1.0) and of the segment-count top. Slack is sign-off's, on its
own extraction with 5% OCV. Insertion, skew and hold buffers come from the
own checks, over every flop and SRAM clock pin of the flat block.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - setup, func, slow / typ / fast (ns)
     - +1.114 / +1.794 / +2.093
     - +1.119 / +1.823 / +2.110
     - +0.904 / +2.422 / +3.041
     - +0.901 / +2.421 / +3.041
   * - hold, func, slow / typ / fast (ns)
     - +0.218 / +0.194 / +0.080
     - +0.238 / +0.195 / +0.082
     - +0.286 / +0.161 / +0.082
     - +0.239 / +0.152 / +0.082
   * - setup, shift, slow / fast (ns)
     - +21.991 / +25.464
     - +21.997 / +25.474
     - +20.576 / +24.750
     - +20.623 / +24.750
   * - hold, shift, slow / fast (ns)
     - +0.218 / +0.080
     - +0.238 / +0.082
     - +0.286 / +0.082
     - +0.239 / +0.082
   * - flat setup / hold across the partitions, func (ns)
     - in the block's figure
     - in the block's figure
     - +0.866 / +0.061
     - +0.862 / +0.061
   * - core insertion / skew at slow, flat (own check)
     - in the block's figure
     - in the block's figure
     - 4.172 / 0.284 ns over 26,307 pins
     - 4.184 / 0.297 ns over 26,731 pins
   * - sign-off's own registers: latency / skew at slow (ns)
     - 1.388 / 0.140
     - 1.390 / 0.126
     - 3.818 / 0.189
     - 3.820 / 0.222
   * - placed cells, of them spares
     - 24,539, none
     - 25,539, 1,000 (480 functional)
     - 31,110, none
     - 32,410, 1,300 (624 functional)
   * - standard-cell area, of it spares (um2)
     - 500,845
     - 513,401, 12,556 (2.51%)
     - 648,643
     - 664,965, 16,322 (2.52%)
   * - utilization, without spares
     - 56.1%
     - 56.9%, 56.1%
     - 88.6%
     - 88.8%, 88.6%
   * - hold buffers (own check, spares left out)
     - 2.42%
     - 2.42%
     - 2.01%
     - 2.01%
   * - power / clock power / leakage (mW, typical)
     - 23.29 / 4.76 / 0.0068
     - 23.86 / 4.88 / 0.0069
     - 115.33 / 7.05 / 0.0089
     - 118.40 / 7.22 / 0.0091
   * - static drop, worst rail
     - 0.038%
     - 0.039%
     - 0.144%
     - 0.144%
   * - frozen: cells added / removed / resized / moved
     - not applicable
     - 1,000 / 0 / 0 / 0 (goals 1,000 / 0 / 0 / 0)
     - 72 / 10 / 0 / 0 (1.1's ECO)
     - 1,300 / 0 / 0 / 0 (goals 1,300 / 0 / 0 / 0)
   * - frozen: nets rerouted
     - not applicable
     - 711 (goal 900)
     - 182 (1.1's ECO)
     - 951 (goal 1,200)
   * - mutants caught, all / control
     - 96.7% / 100%
     - 96.7% / 100%
     - 93.3% / 100%
     - 93.3% / 100%

The top's power counts each partition copy with its own run's power, so
the block's 3.06 mW more is four times the partition's 0.57 mW and 0.77 mW
of the top's own. Nearly all of it is the spare flops' clock pins and their
branch wires (clock power rises by 0.12 mW a partition and 0.16 mW at the
top) and the internal power that each clocked flop draws. Leakage grows by
the spare cells' own, under 2%.

Setup at slow moved by +5 ps at the partition and -3 ps at the top. The
partition's setup at typical and fast gained 29 and 17 ps, since the
router's moves changed a few wires of its read paths. Hold at fast moved by
2 ps at most.
Hold at slow at the top fell from +0.286 to +0.239 ns, on
``u_linker.bank_mask[23]`` into ``u_linker.keep_layer_hot[5]``. The capture
flop sits on ``clknet_leaf_279``, which four spare flops of clusters 24 and
28 joined, so its clock comes a little later. At fast the same path is the
third worst, at +0.093 ns. The skew over the top's own registers rises
from 0.189 to 0.222 ns because the spare flops themselves are sinks at the
end of branches up to 250 um long. Flat, insertion rises by 12 ps and skew
by 13 ps, with the latest pin now ``spare_c00_flop1/CLK`` at fast. No timing
repair was needed or run.

The own flat timing notes 3,150 drivers without parasitics, against 606 in
1.1. The 2,544 more are the spare gates' open outputs (480 in each of four
partitions and 624 at the top).

Worst paths
-----------

``release_1_2_worst_paths.txt`` gives the five worst paths of each 1.2
level in func at slow and fast, from the sign-off reports of this run. The
first of each:

=========================  ======  ==========================================================================
level, check               slack   path
=========================  ======  ==========================================================================
partition, setup slow      +1.119  ``u_bank1.u_macro`` to ``u_fill1.read_word[0]``
partition, hold fast       +0.082  ``u_fill0.wr_data[12]`` to ``u_bank0.u_macro``
partition, setup fast      +2.111  ``core_rst_n`` to ``u_reset.chain`` (recovery)
partition, hold slow       +0.238  ``u_fill0.wr_data[12]`` to ``u_bank0.u_macro``
top, setup slow            +0.901  ``u_store1.u_macro`` to ``u_linker.capture[21]``
top, hold fast             +0.082  ``u_linker.fit_y[28]`` to ``u_linker.bank_bank_overflow[1]``
top, setup fast            +3.041  ``trk_ready`` to ``u_trk_output.trk_data[16]``
top, hold slow             +0.239  ``u_linker.bank_mask[23]`` to ``u_linker.keep_layer_hot[5]``
=========================  ======  ==========================================================================

What would be tried next, for each:

- Partition, setup at slow: the banks' read data into the fill engines'
  ``read_word``, as in 1.0. Nothing is needed. With a faster clock, the
  wire from each bank's pins to its fill engine's register is the first
  thing to look at, since the SRAM's access time is fixed.
- Partition, hold at fast and at slow: write data into the banks, as in
  1.0. A hold repair of those pins alone at 0.1 ns would add a few buffers.
- Partition, setup at fast: the reset's recovery and the broadcast inputs.
  Nothing would be tried.
- Top, setup at slow: the stores' read data into ``u_linker.capture``.
  Placing the capture flops nearer the stores' pins would be next.
- Top, hold at fast: the hand-off bank's scan and data inputs, unchanged
  from 1.1. One buffer on those paths, or moving 1.1's new flops to leaves
  with fewer loads, would win the margin back.
- Top, hold at slow: the path that lost 47 ps to the spare flops on its
  capture leaf. A metal-only fix could move those spare flops' clock pins
  to a leaf with fewer sinks if that margin were ever wanted.
- Top, setup at fast: ``trk_ready`` into the output register. Nothing would
  be tried.

Continuous integration
----------------------

After the release run, with the machine otherwise idle, ``.ci/run`` ran on
a clean checkout of ``c6dc788`` with an empty ``HOME`` (``env -i`` with
``PATH`` alone). It passed in 1,054 s (17 min 34 s, from 06:58:03 to 07:15:37),
within the 20-minute aim. The last earlier
measurement, 22 min 53 s, shared the machine with another run.

Commits after the release
-------------------------

``13b1b53`` folds the routed-database load and the checked detailed route
of the spare-cell stage and the metal-only ECO into two procs of
``flow/lib/functional_eco.tcl``, and drops three procs of
``flow/lib/spare_cells.tcl`` that repeated ones of that file. Rebuilt on
that commit, the 1.1 top and both 1.2 levels gave the final DEFs above
(``cab90645...``, ``61e9bd4e...``, ``ba6e8b18...``), and ``make
test-metal_eco``, ``make test-segment_count`` and ``make
test-own-spare-cells`` passed. No sign-off run was repeated on it. The
other later commits add only records and documents.

Not run or left out
-------------------

- The release bars leave out the kit's extra DRC rules at every level, as
  for 1.0 and 1.1. The 1.2 partition's recording run in the working
  checkout ran them on the same layout and passed (``spare_cells.rst``).
  At the 1.2 top they were not run, since the top's configuration leaves
  them out for time (``make signoff-top-extra-drc`` covers only 1.0's top).
  Density is checked at no level, since the block is delivered without
  fill.
- Sign-off's frozen check compares cells, pins, placement, the clock tree
  and the logic with ``spare_*`` excepted, not the wires of nets that the
  spare stages did not touch.
- The metal-only ECO ran only on scratch changes and was judged by frozen
  and equiv alone (``metal_eco.rst``).
- The surviving mutants are those of 1.0 and 1.1, argued but not proved
  invisible at the ports (``doc/verification.rst``).
