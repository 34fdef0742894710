Release 2.1: register-area revision
===================================

Release 2.0 missed its cell-area goals at both levels after four layout
measures each. Release 2.1 takes 386 flops out of the partition and 330
flops and two clock gates out of the top, in one RTL patch on release 1.3's
RTL (``eco/area_revision/rtl.patch``, ``make area_revision-sources``), and
builds both levels again with 2.0's settings. The decisions and the reasons
why every port keeps its cycles are in the specification (Release 2.1).
The plan went to a reviewer with no part in it before the patch was
written, and its eight findings are T1 to T8 of *Track finder design
review*. This record gives the development runs in ``build/`` on the
commits named below. The release run comes after it.

The RTL change
--------------

Registers by unit, from the synthesis register records (kept registers) of
2.0's release run and of 2.1's development build:

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - 2.0
     - 2.1
     - change
   * - partition
     - ``u_bc_rx``
     - 2,516
     - 2,130
     - -386 (queue entries 2,304 to 1,920, class register 12 to 10 bits)
   * - partition
     - ``u_scan``, ``u_fill0`` to ``u_fill3``, ``u_peak_tx``, ``u_clear``,
       ``u_reset``
     - 2,663
     - 2,663
     - 0
   * - partition
     - all
     - 5,179
     - 4,793
     - -386
   * - top
     - ``u_cfg_xfer``
     - 570
     - 335
     - -235 (the applied set)
   * - top
     - ``u_linker``
     - 1,874
     - 1,779
     - -95 (the hand-off select registers)
   * - top
     - ``u_peak_merge``, ``u_fitter``, ``u_ring_node``, ``u_trk_output``,
       ``u_seg_input``, ``u_event_ctl``, ``u_bcast``, reset synchronizers
     - 3,609
     - 3,609
     - 0
   * - top
     - all
     - 6,053
     - 5,723
     - -330

The locked bench passed on the revised RTL (sign-off ``bench``, 16 of 16
at the top, 367 cycles an event), and ``make port-compare`` found every
block and partition port equal to 1.3's in every cycle of 71 pairs of runs,
ring resets inside the four-cycle check among them (*Track finder
verification plan*, Release 2.1 port comparison).

Partition layout
----------------

The first run of 2.0's settings on the new netlist stopped at global
routing: 39 tracks of overflow on 20 gcell edges, nearly all two tracks
over in the rowless gap east of the east inner bank, which carries the port
strip's wires into the middle band::

    [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 39 tracks; all have free tracks.
    comment: capacity:24 usage:26 congestion:2
    bbox = (1591.2000, 208.8000) - (1600.0000, 216.0000) on Layer -

The runs that followed, each from the stage that changed:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - 2.0's settings
     - global routing overflow of 39 tracks, east gap
   * - 2
     - inner banks 12.48 um in from the core's sides (8.16 before)
     - no overflow; sign-off failed ``drc`` on TV1.a and TV1.b (three
       TopVia1 cuts at x = 3 to 5 um, y = 192.8 um). The wider gap left
       4.5 um row pieces whose rails reached no TopMetal1 strap, and the
       grid builder gave them short straps of their own.
   * - 3
     - back to 8.16 um, Metal2 kept at 0.55 and Metal3 at 0.35 in global
       routing
     - no overflow, but the partition's skew was 0.78 ns: bank 0's tap
       climbed past full nets to a level-3 net, 0.46 ns earlier, from a leaf
       that was early already
   * - 4
     - 12.48 um, rows narrower than 10 um cut, no bank tap earlier than
       0.5 ns before the latest register, Metal3 at 0.35
     - no overflow, no short strap, skew 0.29 ns; kept
   * - (tried)
     - a region cut for Metal2 in the gaps only
     - the router's region adjustment lowers capacity further (24 to 18
       tracks in the gap), so it cannot give a gap more room; dropped

In run 4's tree no free net keeps the bound, so all four banks stay on
their own leaves (macro clock pins 1.439 to 1.490 ns, latest register
1.727 ns at slow). Hold repair puts 1,323 buffers in the partition against
2.0's 1,189, and their wires before the east inner bank's first pins took
one corridor edge a track over a Metal3 cut of 0.4, with free tracks left,
so Metal3 keeps 0.35. Global routing's tightest area is at 89% of what
detailed routing can fill, and detailed routing ended clean. The same
shared stage scripts rebuilt release 1.0's partition to its recorded DEF
(``9df810a8...``), since each new step runs only where a revision's
settings ask for it.

The floorplan check passes at the grid stage with a start utilization of
50.2%, within 52% +/- 2%. At placement it fails on the 80 spare flops,
which the spare plan keeps off the scan chains and ``scan_en``
(``4793 of 4873 scan flops are on a chain``); the check predates spares
placed with the base layers and is not part of any release target.

Top layout
----------

The top ran 2.0's settings unchanged on the 2.1 netlist and the run 4
partition's views, with no overflow at global routing. Its feed-point list
still matches the routed top (``make feed-points-check-rev2``, VDD 500 and
VSS 456 points), and the top's floorplan check passes at placement.

Development sign-off
--------------------

Both levels were signed off in ``build/`` with ``--record`` (partition on
``312a616``, top right after it, the same sources), and ``runs/signoff.csv``
holds their figures for the release run's ``record`` check.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - cell area
     - power
     - setup, hold
     - mutants (all, control)
   * - ``hough_quadrant_rev2``
     - SIGNOFF PASS, 29 checks
     - 468,598 um2 (goal 487,700)
     - 21.91 mW (goal 22.67)
     - +0.675, +0.067 ns
     - 96.7%, 100%
   * - ``track_finder_rev2``
     - SIGNOFF PASS, 30 checks with ``levels``
     - 619,066 um2 (goal 631,700)
     - 108.99 mW (goal 112.48)
     - +0.875, +0.071 ns
     - 93.3%, 100%

The mutant survivors are 2.0's, the same three by name: ``u_scan``'s
window row 6 never reset (partition), and the linker slot's prediction
never reset and ``merge_quadrant``'s ready word inverted (top). No new
survivor came with the revision, and the bench is locked, so their better
tests wait for its next change (*Track finder verification plan*).

Our own checks on the 2.1 hierarchy (``make own-checks-rev2``) all passed.
The tables below are ``make release-2-1-figures`` on release 2.0's
release run and 2.1's development build, written to
``area_revision_figures_2_0.rst`` and ``area_revision_figures_1_3.rst``
beside this record. The area script ran again on 2.1's files (``make
area-power-rev2``).

.. include:: area_revision_figures_2_0.rst

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - partition
     - top or block
     - check
   * - cell area, spares in
     - 487,700 and 631,700 um2
     - 468,598 um2, met
     - 619,066 um2, met
     - sign-off goals
   * - power, typical, workload
     - 22.67 and 112.48 mW
     - 21.91 mW, met
     - 108.99 mW, met
     - sign-off goals
   * - placed instances, spares left out
     - 22,085 and 27,999
     - 21,404, met
     - 28,998, missed by 999
     - own utilization check
   * - setup and hold at slow and fast, both modes
     - >= 0
     - +0.675, +0.067 ns
     - +0.875, +0.071 ns
     - sign-off slack
   * - flat timing; flat insertion and skew at slow
     - >= 0; 5.1 and 0.7 ns
     - in the block's figure
     - setup +0.634, hold +0.037 ns; 4.219 and 0.409 ns
     - own flat timing and clock checks
   * - hold buffers
     - under 10%
     - 2.25%
     - 1.15%
     - own hold-buffer check
   * - spares
     - the plan
     - 1,000 (480 functional), reach 139.4 um
     - 1,300 (624 functional), reach 109.8 um
     - own spare-cell check
   * - the metal-only stage's scratch fix on the top
     - frozen and equiv pass
     -
     - frozen 13 of 13, equiv 6 of 6
     - ``make metal_eco-rev2-fix-signoff``
   * - outline
     - 52% start, channels at most 25 um
     - 1,600 x 1,000 um, 50.2% start
     - 3,900 x 2,065 um
     - floorplan check, sign-off goals

The kit's extra DRC rules passed at both levels on the development GDS
(``make signoff-extra-drc-hough_quadrant_rev2``, 1,602 s, and ``make
signoff-extra-drc-track_finder_rev2``, 1,920 s, at 3 cores each), and
``make test-port-buffers`` passed on the 2.1 top's placement. With this
checkout's stage scripts, release 1.0's partition and top rebuilt to their
recorded DEFs (``9df810a8...`` and ``6e969df1...``), and so did the ECO
releases on them: 1.1's top (``cab90645...``), 1.2's partition and top
(``61e9bd4e...``, ``ba6e8b18...``) and 1.3's top (``41bde3f5...``), on
``f208db8``. None of the 1.x levels was signed off again here.

The hand-off default was tried before any of this, on ``97bbc71`` in a
copy of release 2.0's release-run build: ``make handoff test-handoff``
without ``HANDOFF_RELEASE`` wrote release 1.3, its read-back passed and
each of the 13 bad inputs was rejected (``area_revision_handoff_default.txt``
beside this record).

What was not run or is open
---------------------------

- This is a development record. The release run from a clean checkout
  with ``build/`` empty, ``make signoff RELEASE=1`` and ``make handoff
  HANDOFF_RELEASE=2.1 test-handoff``, has not been made, so 2.1 is not
  released and the hand-off default stays 1.3.
- The top misses its placed-instance target by 999 instances. The revision
  took 330 flops, and the buffer trees and hold buffers of the top did not
  shrink by much more.
- The partition's banks are on their own leaves in 2.1's tree. The early
  taps of 2.0 saved hold buffers, and in this tree no free net kept the
  skew bound.
- Neither outline moved (specification, Release 2.1, Layout).
- Each figure comes from one placement. No second seed was run.
- The floorplan check at placement fails on the partition's spare flops,
  as noted above.
