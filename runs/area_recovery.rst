Release 2.0: area and power recovery
====================================

Release 2.0 builds both levels again on release 1.3's function with settings
of their own (``flow/hough_quadrant_rev2/settings``,
``flow/track_finder_rev2/settings``; ``make hough_quadrant_rev2-STAGE`` and
``make track_finder_rev2-STAGE``). The stage scripts are release 1.0's, and
each new step runs only where a revision's settings ask for it, so releases
1.0 to 1.3 rebuild to their recorded DEFs. This record gives each measure as
it was judged at placement or global routing, the measures that were tried
and dropped, and the figures of the development runs. The plan and the
targets are in the specification (Release 2.0), and where 1.3 spent its area
and power is in the record *Area and power of release 1.3*.

Measures taken
--------------

Each line was judged on a copy of the partition's or the top's database at
the stage named, against the same stage without the measure.

.. list-table::
   :header-rows: 1

   * - measure
     - judged at
     - gain
   * - ties shared by up to 8 pins within 60 um
     - partition placement
     - 1,018 to 136 ties (30 um gave 177); top 518 to 76
   * - hold repaired to 0.05 ns without padding (router hook)
     - partition repair, from 1.0's clock database
     - 1,387 to 1,259 hold cells, hold at fast +0.100 to +0.057 ns
   * - banks' clock buffers hung 0.35 ns higher in the tree
     - partition repair
     - 1,352 to 795 hold buffers at the first 2.0 layout; 0.5 ns gave 371 but
       a partition skew of 0.59 ns
   * - clock leaves up to 150 um across (100 before)
     - partition clock tree
     - 1,608 to 1,307 tree cells
   * - placement density 0.62 (kept), 0.66, 0.70, 0.56, 0.50
     - partition global routing
     - 0.66 the shortest wire with no overflow on the first netlist (1.91 m
       against 1.96 m); 0.70, 0.56 and 0.50 overflowed; 0.66 overflowed on the
       final netlist, so 0.62 stays
   * - longer mapping search in synthesis
     - synthesis
     - partition 17,352 to 16,935 cells (-1.0% area), top with registers merged
       23,286 to 22,634 (-1.3%)
   * - constant and equal registers dropped
     - synthesis
     - none in the partition; 37 at the top (14 constant, 23 equal)
   * - clock gates for register enables, test_mode timed
     - synthesis, then sign-off power
     - 56 gates for 250 bits; partition power 23.78 to 22.56 mW with
       downsizing
   * - downsizing on positive slack
     - partition repair
     - -98 cells, -1,750 um2; setup at repair +1.25 to +0.40 ns
   * - top's trees at 0.2 ns leaf slew, buf_2 and buf_4
     - top final stage
     - 650,441 to 638,498 um2, 29,768 to 29,167 instances
   * - corridor density cap 35% reaching 40 um into the middle band, layer
       adjustments 0.6, 0.4 and 0.1 on Metal2 to Metal4
     - partition global routing
     - the corridor's north end overflowed by one or two tracks with the
       high-effort, clock-gated netlist; none with these
   * - output port buffers
     - partition sign-off
     - ``electrical`` port_buffers passes again on pk_data
   * - spares placed before the clock tree
     - both levels' clock trees
     - branch to the leaf buffer 73 to 37 um (partition) and 88 to 23 um (top)
       on average, at about 140 more tree cells a level
   * - top's region 640 um wide (700 before)
     - top final stage
     - block 3,960 x 2,065 to 3,900 x 2,065 um

Tried and dropped
-----------------

- Buffer trees of the widest nets rebuilt at the fanout limit by location
  (reset, scan enable, queue write data; repair leaves about 3,700 buffers
  where full trees need 2,700). With ``buf_1`` leaves, repair put 563
  buffers back on the reset's new nets for crosstalk into reset pins. With
  ``buf_2`` leaves it kept them, but the placed partition gained 4,100 um2
  for 198 fewer cells.
- Global placement without the timing-driven mode: 159 fewer cells at
  repair, and global routing overflowed.
- The partition's tree without ``buf_8``: -1,100 um2 and about -0.15 mW,
  but 0.56 ns more insertion, which the block's 5.1 ns limit cannot take.
- The top's gated trees held at their sizes through repair: no change. Their
  ``buf_8`` come from the tree builder itself, whose second call balances the
  gated trees with them although neither its cell list nor its root names
  ``buf_8``; a trial on 20 of the gated nets alone built them from ``buf_2``
  and ``buf_4``.
- A wider keep-out on the banks' pin side (8 um): global routing overflowed
  at the east end of the port strip instead.
- The top's gated trees put back at the sizes of the tree builder's first
  call, after its second call (a fourth measure on the top's area, on the
  build of ``b428f2c`` in a scratch folder). The second call had turned all
  1,161 of their ``buf_2`` and ``buf_4`` into ``buf_8``. Put back, the
  gated registers came up to 0.4 ns later than the ungated ones, so the
  whole top arrived later, and the balance padded the partitions' taps in 14
  rounds to follow it. Insertion rose to 5.047 ns at the clock stage against
  the 5.1 ns limit. The final netlist lost 6,300 um2 (648,046 to 641,744 um2
  counted from the netlist, spares included) but gained 754 cells, and the
  top stays 10,000 um2 over its goal.
- The router's own settings that give slack beyond the target to area and
  lower the price of speed, in placement and in every repair (a fourth
  measure on the partition's area, in a scratch folder with a hook of its
  own, not committed). Setup at
  slow fell from +0.875 to +0.159 ns at the final stage, and the partition
  grew by 79 cells and 1,100 um2 (500,346 to 501,462 um2 counted from the
  netlist, spares included).

Development runs
----------------

The figures below are from whole sign-off runs (``signoff run ... --record``)
on the development builds of commit ``e2c418e`` and later commits that changed
only records and goals, against release 1.3's release run. They are not the
release run of 2.0, which is still to be made from a clean checkout.

Partition, 1.3 (release 1.2's spare-cell partition, release run of 1.3) against 2.0 (sign-off run
``--record`` of the development build):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 2.0
   * - placed instances, spares left out
     - 24,539
     - 22,798
   * - of them tie cells, hold buffers, clock cells
     - 1,016, 1,517, 1,608
     - 136, 1,189, 1,466
   * - of them placement repair buffers
     - 3,713
     - 3,684
   * - cell area with spares
     - 513,401 um2
     - 500,339 um2
   * - of it ties, hold buffers, clock cells
     - 7,374, 12,097, 19,463 um2
     - 987, 9,293, 18,186 um2
   * - power at typical on the workload
     - 23.86 mW
     - 22.53 mW
   * - of it sequential, clock, combinational, banks
     - 13.92, 4.88, 1.32, 3.74 mW
     - 12.73, 4.75, 1.31, 3.74 mW
   * - die area, utilization routed
     - 1,600,000 um2, 56.9%
     - 1,600,000 um2, 56.1%
   * - setup at slow, func
     - +1.119 ns
     - +0.875 ns
   * - hold at slow and at fast, func
     - +0.238, +0.082 ns
     - +0.155, +0.028 ns
   * - clock insertion (sign-off's latency) and skew
     - 1.390, 0.126 ns
     - 1.570, 0.232 ns
   * - IR drop
     - 0.039%
     - 0.041%
   * - wire length
     - 1,468,654 um
     - 1,498,068 um

The counts by class are ``scripts/area_power.py``'s classes for 1.3 and the
same rules applied to 2.0's netlists by name (ties, ``hold*``, ``clkbuf*`` and
the buffers that repair names). The signoff verdict of 2.0's partition run is
``SIGNOFF OPEN``: 28 checks passed, among them drc with the kit's extra rules,
lvs, power, ir, mutants and gatesim, and the cell-area goal is open.

Top, 1.3 (release run) against 2.0 (sign-off run ``--record`` of the development build):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 2.0
   * - placed instances, spares left out
     - 31,110
     - 29,137
   * - of them tie cells, hold buffers, clock cells
     - 524, 1,703, 2,297
     - 76, 786, 1,934
   * - cell area with spares
     - 664,965 um2
     - 641,423 um2
   * - of it hold buffers, clock cells
     - 13,018, 47,142 um2
     - 6,232, 35,519 um2
   * - power at typical on the workload, the four partitions included
     - 118.40 mW
     - 111.84 mW
   * - of it the top's own cells and stores
     - 22.94 mW
     - 21.70 mW
   * - die area, outline
     - 8,177,400 um2, 3,960 x 2,065 um
     - 8,053,500 um2, 3,900 x 2,065 um
   * - setup at slow, func
     - +0.900 ns
     - +1.023 ns
   * - hold at slow and at fast, func
     - +0.239, +0.082 ns
     - +0.244, +0.071 ns
   * - flat timing at slow (setup, hold) and hold at fast, func
     - +0.861, +0.062 ns at the worst corner
     - +0.577, +0.094 ns; hold at fast -0.001 ns
   * - core insertion and skew over every flop and SRAM, flat, slow
     - 4.184, 0.297 ns
     - 4.264, 0.573 ns
   * - IR drop
     - 0.144%
     - 0.091%
   * - wire length
     - 1,710,768 um
     - 1,720,293 um

The runs' check lists are in ``runs/rev2_dev_hough_quadrant_signoff.txt``
and ``runs/rev2_dev_track_finder_signoff.txt``.

.. image:: ../doc/images/track_finder_rev2.png
   :alt: Merged GDS of the 2.0 block: four partitions in the west, the stores on the east edge
   :width: 100%

.. image:: ../doc/images/hough_quadrant_rev2.png
   :alt: The routed 2.0 partition
   :width: 70%

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 2.0 figure
     - met
     - run
   * - partition cell area with spares
     - 487,700 um2
     - 500,339 um2
     - no (pending)
     - partition sign-off ``--record``
   * - block power, partitions included
     - 112.48 mW
     - 111.84 mW
     - yes
     - top sign-off ``--record``
   * - partition power
     - 22.67 mW
     - 22.53 mW
     - yes
     - partition sign-off ``--record``
   * - top cell area with spares
     - 631,700 um2
     - 641,423 um2
     - no (pending)
     - top sign-off ``--record``
   * - partition placed instances, spares left out
     - 22,085
     - 22,798
     - no
     - own utilization check
   * - top placed instances, spares left out
     - 27,999
     - 29,137
     - no
     - own utilization check
   * - outline, partition at 52% starting utilization
     - 52% within 2 points
     - 1,600 x 1,000 um, as release 1.0's
     - yes, not smaller
     - floorplan check
   * - outline, top about 2:1
     - channels at most 25 um
     - 3,900 x 2,065 um (1.89:1), channels 20 and 25 um
     - yes
     - top sign-off goals
   * - flat hold, every mode and corner
     - >= 0
     - -0.001 ns at fast (track outputs)
     - no
     - own flat timing
   * - flat insertion and skew
     - 5.1 and 0.7 ns
     - 4.264 and 0.573 ns
     - yes
     - own clock check
   * - hold buffers
     - < 10% of cell area
     - 1.91% and 1.00%
     - yes
     - own hold-buffer check

The partition's run gives ``SIGNOFF OPEN``: 28 checks passed and the
cell-area goal is open. The top's run gives ``SIGNOFF FAIL``: 26 checks
passed, among them lvs, power, ir, gatesim and mutants; the cell-area goal
and ``levels`` (which follows the partition's open goal) are open; and two
checks fail. The kit's DRC found five Metal2 spacing markers (M2.b, 0.21 um)
at x = 3,763 um, the segment stores' pin edge, which the router's own check
did not show; the stores moved 60 um west with the narrower region, so the
pin access there is new. Sign-off's port-buffer rule found
``ring_in_data[0]`` reaching two registers with no input buffer; the net
already has none at the place stage. Both are to be mended, and the top's
run made again, before the release run.

Two targets are missed and listed in ``signoff/pending``: the cell area of
both levels. The partition's 5,179 scan flops with reset take 329,000 um2 of
its 500,344, and the synthesized logic another 96,000, so the layout's own
cells (about 75,000 um2 with the spares) would have to lose a sixth. The top
is 1.7% over, and its tree builder keeps about 1,100 ``buf_8`` in the gated
nets' trees (27,000 um2) whatever cell list it is given. The placed-instance
targets are missed as well (our own utilization check): the buffer trees that
placement builds for nets over Liberty's fanout limit of 8 are the largest
class left, about 3,500 buffers in the partition and 4,000 at the top, over
900 of them on each of the partition's scan enable and core reset. Power is
met at both levels, by the clock gates of the partition's enables above all.

Flat hold is missed by 0.001 ns at fast, on two of the top's track outputs
(``trk_data[8]`` and one more), in our own flat timing on sign-off's
parasitics; on the flow's own extraction the same layout meets it by
0.001 ns. Port budgets in flat timing count from the register nearest the
mean arrival of the whole block, which is a partition register, and the top
is balanced to that mean at the slow corner only, so at fast its output
registers come about 0.2 ns before it. Aiming the balance 0.1 ns later left
the same layout, because the balance moves in steps of a tap buffer and
stops within 0.1 ns; aiming it 0.2 ns later with a 0.05 ns tolerance made
the balance overshoot in both directions, and the timing ECO then stopped on
an antenna violation. The next attempt is a finer balance step (a smaller
pad buffer) or hold margin for the top's output registers against the
block's mean, before the release run.

All three findings were mended in commit ``b428f2c``. Ties on macro pins
are kept one a pin, the place stage buffers a port net again where setup
repair left logic on it, and the flow repairs hold at the track outputs to
0.1 ns more than the constraints ask. In the release run of 2.0 the top's
drc and electrical checks passed and flat hold at fast is +0.018 ns. The
run's record is ``release_2_0.rst``, and its verdicts at both 2.0 levels
fail only on the cell-area goals (and the top's ``levels`` with them).

Candidates for a later derivative, which need RTL changes: clock gates on
the fill engines' pipeline registers (1,220 flops that no gate serves take
most of the partition's ungated clock power), and the broadcast queues
(2,304 scan flops, 147,000 um2) as a register file or latch array.

Not run or not checked
----------------------

- The kit's extra DRC rules ran in the partition's and the top's whole runs
  above; the release bars left them out at both levels in the release run,
  and they passed there afterwards, drc alone (``release_2_0.rst``).
- Flat timing and the clock check ran in ``make own-checks-rev2`` on these
  layouts (results below); the hand-off's read-back ran on the development
  builds.
- Each measure was judged on one placement; no measure was compared over
  several placement seeds.
