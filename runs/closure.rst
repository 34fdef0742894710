Closure: one make signoff at both levels
========================================

``make signoff RECORD=1`` ran as one command on a clean checkout of commit
``a208849`` with ``build/`` empty, on 15 cores with the default thread
counts (sign-off ``-j 8``, router 4 threads). It rebuilt both levels from
synthesis to GDS, ran the sign-off command on the partition and then on the
top, and ran our own checks across the hierarchy. Every step passed at the
first attempt, so nothing failed on the way in this run. ``RECORD=1`` wrote
both levels' figures into ``runs/signoff.csv``, which is committed with this
record, so the record check of later runs compares against this run.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - partition layout, synthesis to GDS, and its views
     - 1 min 2 s
     - every netlist on the approved list
   * - partition sign-off (extra DRC rules included)
     - 23 min 34 s
     - SIGNOFF PASS, 29 checks
   * - top layout, synthesis to GDS
     - 2 min 27 s
     - every netlist on the approved list
   * - feed-point list against the routed top, and its bad input
     - 3 s
     - pass, and the stale list rejected
   * - top sign-off
     - 20 min 17 s
     - SIGNOFF PASS, 30 checks, ``levels`` included
   * - own checks
     - 2 min 4 s
     - every check passes
   * - whole command
     - 49 min 31 s
     - exit 0

The record check reads ``N/A`` in a recording run, because its figures are
written rather than compared. The release run on the next commit compares
them (``release.rst``).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS, slow
     - +1.114 ns
     - +0.919 ns
   * - hold WNS, every corner and mode
     - +0.080 ns
     - +0.094 ns
   * - placed cells
     - 24,539
     - 31,048
   * - cell area
     - 500,845 um2
     - 646,855 um2
   * - power (workload)
     - 23.29 mW
     - 115.27 mW
   * - static drop, worst rail
     - 0.04%
     - 0.145% (VSS), 0.066% (VDD)
   * - flat timing, func and shift, slow and fast
     - in the block's figure
     - setup +0.881 ns, hold +0.062 ns
   * - flat insertion and skew, slow
     - in the block's figure
     - 4.172 ns and 0.284 ns
   * - hold buffers
     - 2.42% of cell area
     - 2.01% of cell area

Own checks, from ``runs/own_checks.txt``::

    clock core_clk func slow: PASS, insertion 4.172 ns (at most 5.1), skew 0.284 ns (at most 0.7), 26289 sinks, 36 of them SRAM pins
    flat timing func fast: PASS, setup 2.984 ns, hold 0.062 ns
    flat timing func slow: PASS, setup 0.881 ns, hold 0.181 ns
    hold buffers track_finder: PASS, 1703 buffers of 13018 um2, 2.01% of 646855 um2 of standard cells (under 10%)
    scan chains: PASS track_finder, 5 chains of 6565, 6564, 6564, 6560, 534 flops
    reset_xcheck netlist: PASS, seeds 1 2 3

What changed since the last sign-off
------------------------------------

Three changes moved the top's figures. The clock tree is now one local
tree, balanced on global-route arrivals (``top_signoff.rst``, "One local
tree"). Both levels extract with the kit's via resistances, so the
partition's views and the top's reports time on the same wires as sign-off.
The top's drop run is fed at the chip's TopMetal2 crossings.

The drop moved little, because the TopMetal2 straps cross every TopMetal1
strap every 180 um, which is close to feeding the straps over their length.

.. list-table:: Static drop at the top
   :header-rows: 1

   * - feeding
     - VDD
     - VSS
     - run
   * - every TopMetal1 strap pin over its length (45 VDD, 47 VSS)
     - 0.060%
     - 0.087%
     - ``c7b29a8``
   * - the chip's TopMetal2 crossings (508 VDD, 461 VSS points)
     - 0.066%
     - 0.145%
     - ``a208849``

The worst VSS point moved from the clock root in the southwest corner to a
repair buffer in the top's region (3817, 975), between the stores, where
the east VDD and VSS straps are cut around the stores. The TopMetal2 grid
itself, its resistance and its TopVia2 arrays are not modelled, and its
own drop (about 6 mV at the middle of a strap fed from both edges) comes on
top.

Not run or not judged
---------------------

* The top's sign-off leaves out the kit's extra DRC rules, which take over
  an hour on this die and which a release of over 10,000 cells leaves out
  too. The partition's run includes them.
* Density was checked at neither level, because the block is delivered
  without metal fill.
* The partition's own flow reports its tree at 1.55 ns of insertion against
  the flow's own aim of 1.5 ns. This aim is not a limit: the partition's
  latency is carried by its views, and the flat insertion over the whole
  block is 4.172 ns against 5.1 ns.
