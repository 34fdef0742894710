Release 2.0 run
===============

Release 2.0 is the second base revision of both levels, ``hough_quadrant_rev2``
and ``track_finder_rev2``, with release 1.3's function and ports. Its job is
to win back cell area and power from the layout (``area_power.rst`` has
where 1.3 spent them, ``area_recovery.rst`` the measures). The release run
was made on commit ``f556154``, and it is **not signed off**: both 2.0
levels give ``SIGNOFF FAIL`` at the release bars on their cell-area goals
alone, which four measures at each level have missed. Every other check of
both levels passed, as did every own check, the metal-only stage's fix on
the 2.0 top, the kit's extra DRC rules at both levels and the hand-off.

On a clean clone of ``f556154`` with ``build/`` empty and an empty
``HOME``, one shell ran::

    make signoff RELEASE=1 SIGNOFF_CORES=7; make handoff test-handoff

The two commands are joined by ``;`` rather than ``&&``, since the first was
known to fail on the two open goals. ``make signoff`` runs releases 1.0 to
1.3 in one line and release 2.0 in a second line beside it, then 2.0's own
checks and the metal-only fix (``Makefile``, ``SIGNOFF_LINES``). The run
started at 04:13:39 UTC. ``make signoff`` ended at 06:39:42 (146 minutes,
exit status 2 from the two 2.0 sign-off runs) and the hand-off at
07:31:48 (52 minutes, exit status 0), 198 minutes in all. No other run shared the machine except the scratch layouts
and the extra DRC runs named below. The sign-off command was version 1.6d,
with its release bars at every level. The times below are those of each
sign-off folder's first and last file.

.. list-table::
   :header-rows: 1

   * - step
     - sign-off ran
     - result
   * - partition (1.0)
     - 04:16 to 04:29
     - **SIGNOFF PASS**, 30 checks
   * - partition (2.0): synthesis, layout, GDS, views, sign-off
     - 04:18 to 04:33
     - ``SIGNOFF FAIL``, 29 checks passed; ``goals`` failed on
       ``cell_area_um2`` alone
   * - released top (1.0)
     - 04:32 to 04:52
     - feed points match; **SIGNOFF PASS**, 31 checks
   * - top (2.0): synthesis, layout, GDS, feed points and their bad input,
       sign-off
     - 04:36 to 04:55
     - feed points match; ``SIGNOFF FAIL``, 29 checks passed, among them
       drc, lvs, electrical, power and ir; ``goals`` failed on
       ``cell_area_um2`` and ``levels`` on the partition's verdict
   * - segment-count ECO (1.1)
     - 04:54 to 05:13
     - **SIGNOFF PASS**, 32 checks
   * - spare cells on the partition (1.2)
     - 05:14 to 05:28
     - **SIGNOFF PASS**, 31 checks
   * - spare cells on the top (1.2)
     - 05:29 to 05:49
     - feed points match; **SIGNOFF PASS**, 32 checks
   * - configuration flag (1.3), then ``test-metal_eco``
     - 05:53 to 06:13
     - **SIGNOFF PASS**, 32 checks; the metal-only stage's test passed
   * - own checks on the 1.0, 1.1, 1.2 and 1.3 hierarchies, then on 2.0
     - to 06:36
     - every one PASS (``release_2_0_own_checks.txt``)
   * - metal-only stage's second fix on the 2.0 top
     - to 06:39
     - frozen (13 of 13) and equiv (6 of 6) pass
   * - ``make handoff``, ``make test-handoff``
     - 06:40 to 07:32
     - views of release 2.0, the spare list and the mask table written and
       read back, 0 faults; each of the twelve bad inputs rejected

The verdict lines::

    SIGNOFF PASS hough_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL hough_quadrant_rev2 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS track_finder: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL track_finder_rev2 (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS track_finder_segment_count: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS hough_quadrant_spare_cells: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS track_finder_spare_cells: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS track_finder_config_flag: 32 passed; not applicable: rebuilt, faults

The failed items::

    hough_quadrant_rev2  goals   cell_area_um2  5.0034e+05 (at most 4.877e+05)
    track_finder_rev2    goals   cell_area_um2  6.4098e+05 (at most 6.317e+05)
    track_finder_rev2    levels  hough_quadrant build/signoff/hough_quadrant_rev2/report.json says FAIL

Both goals are the specification's targets (Release 2.0) and stand in
``signoff/pending``. The release bars allow nothing open, so the two 2.0
levels fail where a run without them gives ``SIGNOFF OPEN``. The excerpts
are ``release_2_0_signoff_*.txt``, ``release_2_0_own_checks.txt``,
``release_2_0_worst_paths.txt``, ``release_2_0_extra_drc.txt`` and
``release_2_0_handoff_*.txt``.

Every earlier release rebuilt to its recorded DEF checksums
(``release_1_3.rst``), and the 2.0 partition equals the development build
of the record::

    9df810a85c290c75301675cdef7434013a74045af6efac187b59e963e2d79f16  hough_quadrant/final/hough_quadrant.def (1.0)
    6e969df1c2254eb8015d85a8a1be6de92dc474e4c6f4200a21e4192eb9843e07  track_finder/final/track_finder.def (1.0)
    cab906456cd509b972ec4e5f30d585394f58e2b61087fc57a8d7bdb3e14afc05  segment_count/final/track_finder.def (1.1)
    61e9bd4efd7cc1836cd04cbae6178b3b2b54b74523155b9ab07a839cbb6227b5  spare_cells/hough_quadrant/final/hough_quadrant.def (1.2)
    ba6e8b18550720f0e3ff1cdde8b088b8c6df85faaa93c0c93adef9f9fca5440d  spare_cells/track_finder/final/track_finder.def (1.2)
    41bde3f5e5c2673ba7f343f9537b3ad0570a206e19388d8a6dabf5ce78463b53  config_flag/final/track_finder.def (1.3)
    b0c8185f21af420e103d3bf2acf443ea1a8d69fe188b178ab043e778a44cb159  hough_quadrant_rev2/final/hough_quadrant.def (2.0)
    cf80edc52726897496bdca2e5d5d9ca2362459656e83737a7fba3d670c7d57e5  track_finder_rev2/final/track_finder.def (2.0)

What changed since the development record
-----------------------------------------

The development top of ``area_recovery.rst`` failed on three findings,
which commit ``b428f2c`` mended in the top's 2.0 settings. Releases 1.x set
none of the new settings and rebuilt as before.

- Five M2.b markers at the stores' pin edge. A shared tie joined
  neighbouring store pins by Metal2 jogs along the pin edge, which stands
  upright on the Metal2 tracks since the stores are turned, and the
  router's patches left notches there. Ties on macro pins are now kept one
  a pin (516 of them). The kit's DRC found no marker in this run, with the
  extra rules too.
- ``ring_in_data[0]`` without an input buffer. Setup repair had taken the
  port's buffer into a buffer tree. The place stage now buffers a port net
  again where repair left logic on it (``flow/lib/ports.tcl``); it
  buffered ``ring_in_data[0]`` and no other port, and ``electrical``
  passed. ``make test-port-buffers`` breaks an output port and an input
  port on the placed 2.0 top and sees each buffered again; it passed after
  the run, and it is not part of ``make ci``.
- Flat hold at fast missed by 0.001 ns on ``trk_data[8]``. Port budgets in
  flat timing count from every register's mean arrival, which lay 0.07 ns
  after the top's own at fast. The flow now repairs hold at the 66 track
  outputs to 0.1 ns more than the constraints ask, and the constraints are
  unchanged. The routed ECO then repaired 81 ends (70 buffers), and flat
  hold at fast is +0.018 ns. No track output is among the 15 worst hold
  ends of flat timing now. The worst five are bank address inputs inside
  the partitions, 0.010 ns below the partition's own run (+0.028 ns).

The synthesized top also differs from the development one. The
development top's netlist had been made against an earlier 2.0
partition's views, because the top's synthesis stamp did not name them
(22,866 cells against 22,696 from this clean build). Commit ``5227c1d``
adds them to the stamp. A clean build was never affected: after that
commit the working tree's top synthesized again to the release run's
netlist and placement, byte for byte.

Extra DRC rules
---------------

The release bars left out the kit's extra DRC rules at both 2.0 levels
(the reports' note: "the kit's extra rules were not run: this is a release
of over 10,000 cells"). They ran afterwards on the run's own files, drc
alone, in the same checkout (``release_2_0_extra_drc.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - command
     - ran
     - result
   * - top
     - ``make signoff-extra-drc-track_finder_rev2``
     - 05:14 to 05:49, 4 cores
     - drc PASS, 3 of 3 items, 2,100 s, with the partitions taken from
       their run and the stores from the kit
   * - partition
     - ``make signoff-extra-drc-hough_quadrant_rev2``
     - 06:10 to 06:35, 4 cores
     - drc PASS, 3 of 3 items, 1,487 s

Density was checked at neither level, since the block is delivered without
metal fill.

Release 1.3 against release 2.0
-------------------------------

The tables come from ``make release-2-0-figures``: sign-off's figures of
both release runs, ``scripts/area_power.py`` on each run's files (its class
and power tables) and the own checks. Release 1.3's partition is 1.2's
spare-cell partition, and its top is the configuration-flag top. Flat
timing, insertion and skew are over every flop and SRAM clock pin of the
flat block.

.. include:: release_2_0_figures.rst

The partition keeps release 1.0's outline: 52% starting utilization of its
own netlist gives the same 1,600 x 1,000 um, since synthesis saved only 1%.
The block is 60 um narrower (3,900 x 2,065 um). Power fell by 5.6% at the
partition and 5.6% at the block, mostly in the clock network of the
partition's clock gates and in the top's smaller trees. Cell area fell by
2.5% at the partition and 3.6% at the top, against the 5% that the
specification asks.

Targets
-------

Each figure is from this release run, in the check named.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - partition
     - top or block
     - met
     - check
   * - cell area, spares included
     - 487,700 and 631,700 um2
     - 500,339 um2
     - 640,984 um2
     - no (pending)
     - sign-off goals
   * - power at typical on the workload
     - 22.67 mW, block 112.48 mW
     - 22.53 mW
     - 111.74 mW
     - yes
     - sign-off goals
   * - placed instances, spares left out
     - 22,085 and 27,999
     - 22,798
     - 29,450
     - no
     - own utilization check
   * - outline
     - 52% start, about 2:1 with channels of at most 25 um
     - 1,600 x 1,000 um
     - 3,900 x 2,065 um (die area goal 8,053,500 um2)
     - yes; the partition not smaller
     - floorplan check, sign-off goals
   * - setup at slow, func
     - WNS >= 0 at 7.299 ns
     - +0.875 ns
     - +0.887 ns
     - yes
     - sign-off slack
   * - hold at slow and fast, both modes
     - WNS >= 0
     - +0.028 ns
     - +0.071 ns
     - yes
     - sign-off slack
   * - flat timing, both modes
     - WNS >= 0
     - in the block's figure
     - setup +0.577 ns, hold +0.018 ns
     - yes
     - own flat timing
   * - flat insertion and skew at slow
     - 5.1 and 0.7 ns
     - in the block's figure
     - 3.906 and 0.600 ns
     - yes
     - own clock check
   * - hold buffers
     - < 10% of cell area
     - 1.91%
     - 1.27%
     - yes
     - own hold-buffer check
   * - static IR drop
     - 1.5% a level
     - 0.041%
     - 0.091%
     - yes
     - sign-off ir
   * - approved cells in every netlist
     - every stage
     - pass
     - pass
     - yes
     - flow cell check, sign-off design
   * - throughput, mutants (all, control), coverage
     - 512 cycles; 85%, 70%; 90%
     - 367; 96.7%, 100%; 100%
     - 367; 93.3%, 100%; 100%
     - yes
     - sign-off bench, mutants, coverage
   * - spares: about 2% of cells, under 3% of area, 150 um reach
     - the plan
     - 480 functional, 2.51% of area, 140.7 um
     - 624 functional, 2.55% of area, 122.2 um
     - yes
     - own spare-cell check
   * - metal-only stage's scratch fix on the 2.0 top
     - passes frozen and equiv
     - not applicable
     - frozen 13 of 13, equiv 6 of 6
     - yes
     - ``make metal_eco-rev2-fix-signoff``

Worst paths
-----------

``release_2_0_worst_paths.txt`` gives the five worst setup and hold paths
of both 2.0 levels in func at slow and fast, from sign-off's reports. In
the partition the worst setup is ``u_fill3.group_class[1]`` into
``u_fill3.group_hit[3]`` (+0.875 ns at slow), and the worst hold is the
bank address ``u_fill3.a_addr[6]`` into ``u_bank3.u_macro`` (+0.028 ns at
fast), where every one of the five lies. At the top the worst setup is
``u_store0.u_macro`` into ``u_linker.capture[13]`` (+0.887 ns), as in 1.3
(store 1 there), and the worst hold is ``u_linker.p1_phi[2]`` into
``u_linker.bank_row[7]`` (+0.071 ns at fast).

Hand-off
--------

``make handoff`` wrote release 2.0 by default: the top's LEF, Liberty
models in func (slow, typical, fast) and shift (slow, fast), netlist,
SPEF at three corners, SDC of both modes and GDS with the partitions
merged in, the partition's LEF, Liberty and GDS, the spare list of both
levels and the mask table against release 1.3
(``release_2_0_handoff_contents.txt``). The read-back checks passed with
0 faults (``release_2_0_handoff_checks.txt``): 134 pins alike in every
view of the top, the outline of 3,900 x 2,065 um, the partition GDS with
the placements of its DEF, the 2,300 spares of both levels as the DEFs
place them, every one free, and the mask table. The mask table
(``release_2_0_masks.tsv``) has shapes that differ on 35 of 36 layers,
all but the TopMetal1 labels, and all 16 masks change: Activ, GatPoly,
Cont, NWell, pSD, Metal1 to Metal5, Via1 to Via4, TopVia1 and TopMetal1.
``make test-handoff`` then fed the check twelve bad inputs, among them a
LEF without a pin, an SDC with a port or clock that does not exist, the
typical SPEF in place of the slow one, a partition GDS with a cell fewer,
spare lists with a spare missing or moved, release 1.3's top GDS as the
new one, and a mask table that claims every layer alike, and it rejected
each. The integration notes (``doc/integration.rst``, Release 2.0) take
their pin places and model figures from these views.

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of ``8358d51`` with an empty ``HOME``,
from 07:34:34 to 07:48:55 with no other run on the machine. It passed
(rc 0) in 861 seconds (14 minutes 21 seconds), inside the 22-minute aim.
That commit carries the release commit's code and flow, with the
two-line ``make signoff``, the top synthesis stamp of ``5227c1d``, the
record's scripts and the integration notes after it.

Not run or left out
-------------------

- The two cell-area goals are missed, so neither 2.0 level is signed off,
  and the top's ``levels`` check fails with the partition's verdict. Four
  measures at each level are in ``area_recovery.rst``. The partition's
  flops take 329,000 um2 of its 500,339, and most of its 1,189 hold buffers
  (978 in 184 chains) stand before the banks' inputs, whose hold times at
  slow reach 0.9 ns; clocking the banks earlier than the present 0.35 ns
  would raise the flat skew (0.600 ns, the banks being the earliest sinks)
  past its 0.7 ns limit.
- The placed-instance targets of our own utilization check are missed at
  both levels.
- The kit's extra DRC rules ran only after the run, as above, and density
  was checked at no level.
- Each measure was judged on one placement seed.
