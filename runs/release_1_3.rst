Release 1.3
===========

Release 1.3 is commit ``08b884d``. It puts a configuration-loaded flag in
trailer bit 9, made as a metal-only ECO on release 1.2's routed top from
five of its spare cells and new wiring on Metal1 to Metal3. The partition is
release 1.2's. ``config_flag.rst`` has the bring-up. On a clean checkout of
that commit with ``build/`` empty and an empty ``HOME``, one command ran::

    make signoff RELEASE=1 SIGNOFF_CORES=12 && make handoff test-handoff

It started at 17:56:39 and ended at 20:09:58 (133 minutes), with no other
run on the machine until the extra DRC run below started in its last
minute. The sign-off command was version 1.6d, with its release
bars at every level. The step times below are those of each sign-off
report and result folder.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - partition (1.0): synthesis, layout, GDS, views, sign-off
     - 18:08
     - **SIGNOFF PASS**, 30 checks
   * - released top (1.0): layout, GDS, feed points, sign-off
     - 18:28
     - feed points match; **SIGNOFF PASS**, 31 checks
   * - segment-count ECO (1.1): stages, ``test-segment_count``, feed points,
       sign-off
     - 18:49
     - **SIGNOFF PASS**, 32 checks
   * - spare cells on the partition (1.2)
     - 18:59
     - **SIGNOFF PASS**, 31 checks
   * - spare cells on the top (1.2)
     - 19:16
     - feed points match; **SIGNOFF PASS**, 32 checks
   * - configuration flag (1.3): patched copy, synthesis, mapping,
       metal-only stage, final stage, GDS, feed points, sign-off
     - 19:39
     - 5 spares, 19 nets; feed points match; **SIGNOFF PASS**, 32 checks
   * - ``test-metal_eco``, with the second fix on the 1.3 top
     - 19:48
     - frozen and equiv pass on the top's scratch change and on the second
       fix, which took the next free spares; every bad input refused
   * - own checks on the 1.0, 1.1, 1.2 and 1.3 hierarchies
     - 19:59
     - every one PASS (``release_1_3_own_checks.txt``)
   * - ``make handoff``, ``make test-handoff``
     - 20:09
     - views of release 1.3, the spare list and the mask table written and
       read back, 0 faults; each of the thirteen bad inputs rejected

The verdict lines::

    SIGNOFF PASS hough_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS track_finder: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS track_finder_segment_count: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS hough_quadrant_spare_cells: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS track_finder_spare_cells: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS track_finder_config_flag: 32 passed; not applicable: rebuilt, faults

The 1.3 level includes ``frozen``, ``goals``, ``levels`` (on the 1.2
partition's run) and ``record``. The excerpts are
``release_1_3_signoff_*.txt``, ``release_1_3_own_checks.txt``,
``release_1_3_worst_paths.txt``, ``release_1_3_handoff_*.txt`` and
``release_1_3_masks.tsv``.

Every earlier release rebuilt to its recorded DEF checksums, and the 1.3
top's DEF equals that of the working tree's runs in ``config_flag.rst``::

    9df810a85c290c75301675cdef7434013a74045af6efac187b59e963e2d79f16  hough_quadrant/final/hough_quadrant.def (1.0)
    6e969df1c2254eb8015d85a8a1be6de92dc474e4c6f4200a21e4192eb9843e07  track_finder/final/track_finder.def (1.0)
    cab906456cd509b972ec4e5f30d585394f58e2b61087fc57a8d7bdb3e14afc05  segment_count/final/track_finder.def (1.1)
    61e9bd4efd7cc1836cd04cbae6178b3b2b54b74523155b9ab07a839cbb6227b5  spare_cells/hough_quadrant/final/hough_quadrant.def (1.2)
    ba6e8b18550720f0e3ff1cdde8b088b8c6df85faaa93c0c93adef9f9fca5440d  spare_cells/track_finder/final/track_finder.def (1.2)
    41bde3f5e5c2673ba7f343f9537b3ad0570a206e19388d8a6dabf5ce78463b53  config_flag/final/track_finder.def (1.3)

Extra DRC rules
---------------

The release bars leave out the kit's extra DRC rules for a block of over
10,000 cells, and they did so at the 1.3 top although its configuration
sets ``extra_rules = true`` (the report's note: "the kit's extra rules were
not run: this is a release of over 10,000 cells"; the deck ran 590 rules).
They ran after the release run on the run's own files, by ``make
signoff-extra-drc-track_finder_config_flag`` in the same checkout, drc
alone, from 20:09 to 20:50 at 8 cores. It ran 862 KLayout rules with no
marker (``release_1_3_extra_drc.txt``):

::

   PASS  drc          3 of 3 items passed, 2434 s
           note: black boxes, not checked inside: hough_quadrant (passed in build/signoff/hough_quadrant_spare_cells/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL track_finder_config_flag (not signed off): 1 passed; not run: lock, design, bench, ...

They also passed on release 1.2's delivered top (2,182 s,
``release_1_2_extra_drc.txt``) and in the whole working-tree run of the
1.3 configuration (2,518 s, ``config_flag.rst``).

Release 1.2 against release 1.3
-------------------------------

Both columns come from this run's sign-off of ``track_finder_spare_cells``
and ``track_finder_config_flag``, on sign-off's own extraction with 5% OCV.
Flat timing, insertion and skew come from the own checks over every flop
and SRAM clock pin of the flat block.

.. list-table::
   :header-rows: 1

   * - figure
     - top 1.2
     - top 1.3
   * - setup, func, slow / typ / fast (ns)
     - +0.901 / +2.421 / +3.041
     - +0.900 / +2.420 / +3.041
   * - hold, func, slow / typ / fast (ns)
     - +0.239 / +0.152 / +0.082
     - +0.239 / +0.152 / +0.082
   * - setup, shift, slow / typ / fast (ns)
     - +20.623 / +23.394 / +24.750
     - +20.623 / +23.393 / +24.747
   * - hold, shift, slow / typ / fast (ns)
     - +0.239 / +0.152 / +0.082
     - +0.239 / +0.152 / +0.082
   * - flat setup / hold, func, slow (ns)
     - +0.862 / +0.197
     - +0.861 / +0.197
   * - flat setup / hold, func, fast (ns)
     - +2.981 / +0.061
     - +2.985 / +0.062
   * - core insertion / skew at slow, flat (own check)
     - 4.184 / 0.297 ns over 26,731 pins
     - 4.184 / 0.297 ns over 26,731 pins
   * - sign-off's own registers: latency / skew at slow (ns)
     - 3.820 / 0.222
     - 3.821 / 0.222
   * - registers, placed cells
     - 6,089, 32,410
     - 6,090, 32,410
   * - wire length, vias
     - 1,709,119 um, 241,663
     - 1,710,768 um, 241,702
   * - power / clock power / leakage (mW, typical)
     - 118.40 / 7.22 / 0.0091
     - 118.40 / 7.22 / 0.0091
   * - static drop, worst rail
     - 0.144%
     - 0.144%
   * - frozen: cells added / removed / moved / resized
     - 1,300 / 0 / 0 / 0 (goals 1,300 / 0 / 0 / 0)
     - 0 / 0 / 0 / 0 (goals 0 / 0 / 0 / 0)
   * - frozen: nets rerouted
     - 951 (goal 1,200)
     - 19 (goal 30)
   * - frozen: layers kept
     - base layers
     - base layers, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
   * - masks that differ from 1.2 (``masks.tsv``)
     - not applicable
     - Metal1, Via1, Metal2, Via2, Metal3
   * - mutants caught, all / control
     - 93.3% / 100%
     - 93.3% / 100%

The change moved the worst figures by at most 4 ps. Hold at fast gained
0.7 ps and setup at slow lost 0.4 ps. The wire length grew by 1,649 um, of
which the three taps are 358 um.
No timing repair was needed or run.

The mask table compares the hand-off GDS of 1.3 with 1.2's top GDS layer
by layer. Shapes differ on Metal1 (2.2 um2 of XOR), Via1 (0.9 um2), Metal2
(273.5 um2), Via2 (3.1 um2) and Metal3 (168.9 um2). Every other layer,
including Via3 and all above, holds the same shapes, as sign-off's frozen
check also found. The LEF holds the same pins, shapes, outline and
obstructions as release 1.2's (compared pin by pin; the supply pins are
written in another order), and each Liberty model has the same 134 pins and
the same arcs (266 in func, 268 in shift) as 1.2's.

Scan
----

The flag's flop ``spare_c30_flop1`` stands at place 6,102 of core chain 1,
which grows from 6,573 to 6,574 flops. The own scan-shift check shifted all
five chains at their traced lengths. Its hops are 21.4 um in (from
``u_cfg_xfer.u_holding.window[13]``) and 38.2 um out (to ``window[54]``).
Sign-off's hold on the hop in is +0.093 ns at fast and +0.283 ns at slow,
in both modes, the third worst hold path of the top at fast. The stage's
own report reads the same hop at +0.188 ns at fast, on the flow's
extraction; the cause of the 95 ps between the two was not looked into.

Paths through the change
------------------------

The change's ends on the final stage's extraction
(``metal_eco.ends.func.rpt`` and ``metal_eco.ends.shift.rpt`` of the run),
slack in ns:

============================================  =====  =============  =============
end                                           mode   slow setup,    fast setup,
                                                     hold           hold
============================================  =====  =============  =============
``u_fitter.record_bits[9]/D``                 func   3.907, 1.372   5.865, 0.467
``u_fitter.record_bits[9]/D``                 shift  36.608, 1.372  38.566, 0.467
``spare_c30_flop1/D``                         func   2.950, 1.215   5.562, 0.415
``spare_c30_flop1/D``                         shift  35.651, 1.215  38.263, 0.415
``spare_c30_flop1/SCD``                       func   6.327, 0.548   6.784, 0.188
``spare_c30_flop1/SCD``                       shift  39.027, 0.548  39.485, 0.188
``u_cfg_xfer.u_holding.window[54]/SCD``       func   5.808, 0.985   6.628, 0.310
``u_cfg_xfer.u_holding.window[54]/SCD``       shift  38.509, 0.984  39.329, 0.310
============================================  =====  =============  =============

Of these, only the hop into ``spare_c30_flop1/SCD`` appears among the
paths that sign-off's reports list, as above.

Worst paths
-----------

``release_1_3_worst_paths.txt`` gives the five worst setup and hold paths
of the 1.2 and 1.3 tops in func at slow and fast, from sign-off's reports.
At 1.3 the worst setup is ``u_store1.u_macro`` into
``u_linker.capture[21]`` (+0.900 ns at slow), as in 1.2, and the worst
hold is ``u_linker.fit_y[28]`` into ``u_linker.bank_bank_overflow[1]``
(+0.082 ns at fast), as in 1.2. The new scan hop is third at fast
(+0.093 ns) and fourth at slow (+0.283 ns).

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of ``8944de4``, whose code is the
release commit's (the commit after it changes only ``config_flag.rst``),
with an empty ``HOME``, from 20:56:18 to 21:15:33 with no other run on the
machine. It passed (rc 0) in 19 minutes 15 seconds, inside the 20-minute
aim, against 17.5 minutes for release 1.2. The new step, ``lock``,
``design`` and ``bench`` of the 1.3 configuration on its patched copy,
passed with the bench's 12 runs (bench 16 of 16 items, 58 s).

Not run or left out
-------------------

- The release bars left out the kit's extra DRC rules at every level; they
  ran afterwards at the 1.3 top as above, and density was checked at no
  level, because the block is delivered without metal fill.
- The partition's scratch change of ``test-metal_eco`` can no longer be
  made on Metal1 to Metal3, so the metal-only stage has no passing layout
  case at the partition. The test expects that refusal.
- Two mutant survivors at seed 3 (the divider's ``iterate`` and bit 4 of
  the end word's data) and the two of the default seed are argued
  invisible at the ports, not proved (``doc/verification.rst``).
- No gate-level run covers the bench's new stimulus outside sign-off's own
  ``gatesim``, which passed 24 of 24 items in this run.
