Segment-count ECO: bring-up
===========================

These runs built the functional ECO of release 1.1 on release 1.0's routed
top and brought it to a passing sign-off. They ran in the working checkout
on commits ``7b2b323`` to ``23d6278``. The release run that gives 1.1's
figures is ``release_1_1.rst``.

The released databases were rebuilt first (``make hough_quadrant-gds
hough_quadrant-views track_finder-gds``, router at 4 threads). Release 1.0's
record holds no checksums of its DEFs, so these are the first on record::

    9df810a85c290c75301675cdef7434013a74045af6efac187b59e963e2d79f16  hough_quadrant/final/hough_quadrant.def
    6e969df1c2254eb8015d85a8a1be6de92dc474e4c6f4200a21e4192eb9843e07  track_finder/final/track_finder.def

The GDS files came out at 31,484,336 and 69,976,110 bytes, the sizes in
1.0's hand-off listing, and the top's final report gave 1.0's figures
(setup +0.844 ns, hold +0.072 ns at fast, on the flow's extraction).

What changed
------------

Synthesis of the patched RTL with the released settings gave 23,195 cells
against 23,207 for 1.0. The mapping differs far beyond the change (the
counts of most cell kinds moved), so gate and net names cannot be matched.
Registers keep their names. With the 18 new registers cut out to ports of
both netlists, the register-by-register comparison took 2.3 s and named
exactly the nine record bits::

    NOT-EQUIVALENT (mode strict)
      first difference: u_fitter.record_bits[0]$_DFF_PP0_:data in frame 1, differs-under-names
      diagnosis (unchecked): points that differ, with registers paired by name or behaviour (9): ...

The edit list copies the fan-in cones of the 27 registers from the patched
netlist: 53 gates (27 multiplexers, 13 buffers, 7 inverters and 6 other
gates of the pass-start decode), ending at 45 existing registers' outputs.
The sweep then removed the nine gates and one repair buffer that had
formed the record bits from the trailer's zeros.

First layout and sign-off
-------------------------

The first ``patch`` stage placed the 71 new cells with 30,862 others
locked, joined their clock and reset pins to a sibling's tree net, stitched
the new flops into the core chains and routed the 122 changed nets with 0
router violations in about 40 s. No end missed the repair margins. A
sign-off run without drc, lvs and the function checks then failed two
checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 5 pins over; worst rebuffer3079/X 17 (at most 8), rebuffer3931/X 17 (at most 8)
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 35 of 31088 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_244_clock_local_top_net, clknet_leaf_29__00477_, eco_sc_net_1, ...

All nine flops of a group had joined the same sibling's reset and clock
leaf, which already drove eight loads. The edit now joins each new pin to
the nearest sibling whose net still has room under the fanout limit of 8,
among up to 200 siblings. The parasitic fault came from the new
registers' names: the database keeps the brackets of a flattened name
escaped (``bank_accepted\[0\]``), and the new ones were created without,
so sign-off could not tie their pins to the extraction. New names are now
escaped the same way.

The next run passed parasitics but found one more fanout fault::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_linker.pass_store$_DFFE_PP0P_/Q 11 (at most 8)

The copied cones hang their multiplexer selects straight on the existing
register. Loads of the change on a released net now go through a new
buffer wherever the net would pass the limit. ``pass_store`` drives eight
loads since, four of them through one ``sg13g2_buf_2``.

.. list-table::
   :header-rows: 1

   * - run
     - cells added, removed
     - setup, slow
     - hold, fast
     - failed
   * - first layout
     - 71, 10
     - +0.916 ns
     - +0.086 ns
     - electrical, parasitics
   * - tree pins within the limit, escaped names
     - 71, 10
     - +0.907 ns
     - +0.082 ns
     - electrical (``pass_store``)
   * - loads on released nets within the limit
     - 72, 10
     - +0.904 ns
     - +0.082 ns
     - lvs, because it ran before the partition's own run had passed; stopped in drc

The last row is a run of every check of the ECO's configuration in the
working checkout, stopped during drc. Its lvs item
``inside/hough_quadrant`` found no passing run of the partition yet, since
that run was still going, and for the same reason its drc read the
partitions flat, which would have taken over an hour. ``make signoff`` runs the
levels in order, so the release run does not meet this. A clean checkout
of ``082d7ce`` then ran the whole ``make signoff RELEASE=1``: every check of
every level passed but the ECO's ``record``, since ``runs/signoff.csv`` had
no row for it yet. A run of the ECO's configuration with ``--record`` on
that checkout gave SIGNOFF PASS (31 checks) and wrote the rows that
``3c1d47e`` commits.

Hold repair and its padding
---------------------------

The repair stage lists every hold end under 0.1 ns with its worst path and
marks those that run through the change, counting the new registers' clock
leaves. The worst such end was 0.059 ns at fast on the flow's extraction
(``u_linker.bank_bank_overflow[1]/SCD``, a flop on a clock leaf that new
flops joined), above the ECO's margin of 0.03 ns, so nothing was repaired.
The new and changed registers' own ends all have more than 0.1 ns.

``make segment_count-hold-probe`` measured what the router's hold repair
would have done on this layout, each setting in a trial that was taken
back::

    [INFO RSZ-9495] 613 endpoints meet hold too narrowly for coupling and variation. ...
    probe: hold margin 0.03 ns, padded: 445 cells added, 432 nets lose their wires
    probe: hold margin 0.03 ns, ends under the margin only: 0 cells added, 0 nets lose their wires
    probe: hold margin 0.1 ns, padded: 3983 cells added, 2193 nets lose their wires
    probe: hold margin 0.1 ns, ends under the margin only: 304 cells added, 296 nets lose their wires

The padding of narrowly met ends is the router's default, and its option
to repair only the ends under the margin turns it off. The ECO's repair
hook uses that option and no cell moves. The 3,969 buffers of the earlier
forced ECO on the release layouts (``top_eco_exercise.rst``) are thus
mostly padding.

``make test-segment_count`` checks the stage's own guards and runs the
repair branch on scratch copies. At a hold margin of 0.08 ns two ends
outside the change miss and the stage stops::

    repair: 5 ends miss the margins, 2 of them outside the change (repair/ends.txt)
    Error: repair.tcl, 50 repair: ends outside the change miss the margins, which this ECO must not repair

At 0.07 ns only the two ends through the change miss. The branch added two
buffers, changed six nets and routed them with 0 router violations and no
antenna fault. That scratch layout was not signed off. The test also shows
the register comparison giving no answer when the one-sided registers are
left in.

Not done
--------

- The patch stage removed the wires of the 74 released nets whose pins
  changed and routed them with the new ones (sign-off counts 182 nets
  rerouted). The router may still move neighbouring wires of those nets. Sign-off's frozen
  check does not compare wires, only cells, pins and the clock tree.
- The change's own size came out inside the estimate, as the release run's
  frozen figures show. No spare cells were used, because release 1.0 has
  none, so the ECO changes the base layers.
