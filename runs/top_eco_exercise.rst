Top ECO branches on a scratch copy
==================================

The top's ECO stage repairs only where extracted timing at some corner
falls below its margins (setup 0.0 ns, hold 0.02 ns). The release layouts
meet both, so the stage passes the routed database on unchanged, and its
repair branch had never run at the top. This run made it run. It is an
exercise of the flow and not a layout of the release.

What was run
------------

- A clean checkout of commit ``2969c8b`` with a copy of the build of the
  release run on ``77a85a3`` (``runs/release.rst``), whose layouts are
  byte-identical to the release's.
- The ECO margins were raised in the checkout only, never committed:
  ``eco_setup_margin`` 1.0 ns and ``eco_hold_margin`` 0.12 ns. The repair
  itself aims at the route settings' margins (setup 0.0 ns, hold 0.1 ns).
- ``make track_finder-gds`` then redid the top's ``eco`` and ``final``
  stages and the GDS merge.
- The sign-off command ran with ``--only structure,placement,routing,
  antenna,equiv,lvs,drc,slack,corners,electrical,clocks,ir`` and ``-j 4``
  into its own folder.

What the ECO did
----------------

Its log began::

    eco_before: slow setup wns 0.844 ns tns 0.000 ns, hold wns 0.283 ns tns 0.000 ns
    eco_before: fast setup wns 2.962 ns tns 0.000 ns, hold wns 0.072 ns tns 0.000 ns
    eco: repairing setup at slow, hold at fast

- Setup repair worked on 25 endpoints under 1.0 ns, upsized 15 cells and
  stopped short of the margin with a warning that it could not repair
  all, as a margin above the design's slack must.
- Hold repair found 284 endpoints under 0.1 ns at fast (the first and the
  last it named are scan data pins; the rest were not listed), and inserted 3,969 hold buffers (one cell resized). Fast hold rose
  from +0.072 to +0.125 ns.
- The incremental global route and detailed route rewired the changed
  nets: 1,202 router markers after the first pass, 2 after the second, 0
  after the third. Antennas 0; both supplies connected; placement legal.
- The stage took 16 s and the final stage 7 s.

Sign-off on the repaired top
----------------------------

.. list-table::
   :header-rows: 1

   * - figure or check
     - release layout (``2969c8b``)
     - after the forced ECO
   * - setup WNS, slow
     - +0.919 ns
     - +0.918 ns
   * - hold WNS
     - +0.094 ns
     - +0.138 ns
   * - placed cells
     - 31,048
     - 35,017
   * - cell area
     - 646,855 um2
     - 675,781 um2 (+4.5%)
   * - structure, placement, routing, antenna, equiv, slack, corners,
       electrical, clocks, ir, drc
     - PASS
     - PASS (router markers 0, DRC markers 0)
   * - lvs
     - PASS
     - FAIL on one item: ``inside/hough_quadrant`` (below); the other 11
       items, the top's own netlist among them, passed

The verdict was SIGNOFF FAIL with lvs failed, and the rest of the checks
were not run. The failed lvs item is a fault of this scratch set-up, not
of the ECO: the copied build's partition GDS was merged again in the new
checkout, because its merge script is newer there, and no partition run
had judged the new file. For the same reason the top's drc read the
partitions flat and took 79 minutes. The own checks (hold buffers, flat
timing, scan shift) were not run on the repaired top.

What this shows, and what it leaves
-----------------------------------

The top's repair branch runs to a routed, clean database that the sign-off
command's timing, routing, equivalence, drc and lvs of the top's own
netlist accept. Two points remain:

- 3,969 buffers for 284 endpoints that were short by at most 0.028 ns is
  far more than the shortfall asks. A probe on the same routed database
  (the ECO's session up to the hold repair, at three margins) found part
  of the cause. At 0.05 ns, where no endpoint missed, the router's hold
  repair said that it padded 1,404 endpoints that meet hold narrowly, up
  to a share of the area, and inserted 1,172 buffers. At 0.08 ns (5
  endpoints under the margin) it inserted 2,263 and at 0.1 ns (284) 3,970,
  and printed no padding line; that it padded there too is an inference
  from the counts, not shown. One scan path went from +0.072 to +0.18 ns
  at fast with three buffers where one would have met the margin, and the
  chain into a segment store's write data grew to 13 buffers (+0.26 ns
  against the bank's 0.39 ns hold time). The tool binding's README quotes
  the lines. A real hold ECO at the top should read these paths first and
  weigh the buffers against area and the rewiring they cause. The hold
  repairs of the flow's own stages print no padding line, so whether the
  release's hold buffers (2.42% and 2.01% of cell area) include padding is
  not known.
- The partition's ECO branch was not run again here.
