Top level: from the first full sign-off to SIGNOFF PASS
=======================================================

Five full sign-off runs of the top were made, each from a clean checkout
with the layouts that the flow built from the same commit. The partition's
own run (SIGNOFF PASS on commit ``1e7933a``) stood behind each of them.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - what failed
     - cause and fix
   * - 1
     - stopped
     - equiv, rtl: the netlist reader refused the final netlist
     - clock buffers and their nets shared names; nets now end in ``_net``
   * - 2
     - FAIL
     - equiv, rtl, gatesim, power, ir; crossings; lvs
     - ``u_store1`` was clocked from a gated leaf (see ``top_route.rst``);
       no crossing schemes were listed yet; the partition's run had not
       finished, so lvs had no evidence for its GDS
   * - 3
     - FAIL
     - rtl, equiv: an inserted port named a partition pin; ir 74.7% on VDD;
       drc 188 markers of NW.b1
     - the partition's scan inputs are held at 0 instead; the block grid
       had no TopMetal1 pins and was fed over 27 Metal5 edge shapes, and now
       makes its straps pins; rows came within 2 um of the stores, and the
       halo is now 4 um
   * - 4
     - PASS
     -
     - our flat clock check then read 0.871 ns of skew at slow (limit 0.7)
   * - 5
     - PASS
     -
     - after the tap balance below; every own check passes

Run 3's drop and DRC lines::

    fail drop/VDD: 74.674 % (at most 1.5), 896 mV at clock_root (8.117, 3.327)
        note: static, with ideal supplies: VDD over its 27 pin shapes on Metal5
    fail rule/NW.b1: 188 of '5.1.NW.b1 : Min. PWell width between NWell regions
        (different net) is 1.8 um' at (3821.92, 1749.22) in track_finder, ...

After the fix, run 4 read 0.09% of drop and no DRC marker.

The flat skew came from two offsets that the mean balance of the clock stage
could not see. Grouped by where the sinks sit, at the slow corner:

.. list-table:: Late clock arrival at slow (ns), before and after the tap balance
   :header-rows: 1

   * - sinks
     - run 4, earliest
     - run 4, latest
     - run 5, earliest
     - run 5, latest
   * - top registers and stores
     - 3.299
     - 3.912
     - 3.306
     - 3.912
   * - u_quad1, u_quad2 (west column)
     - 3.505
     - 3.672
     - 3.760
     - 3.927
   * - u_quad0, u_quad3 (east column)
     - 4.001
     - 4.170
     - 3.614
     - 3.786

The east column's taps sit further along the trunk, and the top's gated and
ungated registers arrive about 0.5 ns apart. Each tap is now padded up to
the latest partition before the top is balanced, on the middle of its range
rather than its mean. Flat skew fell from 0.871 to 0.621 ns, and insertion
from 4.170 to 3.927 ns. Setup at slow fell from +0.984 to +0.910 ns through
the views and is +0.613 ns flat.

Not run at the top: the kit's extra DRC rules and the density rules.

One local tree
--------------

Run 5 left 0.08 ns of the 0.7 ns skew limit. Grouping the sinks by where
their clock comes from showed that the spread was not between gated and
ungated registers but between the two local trees, split at the channel:

.. list-table:: Late clock arrival (ns), run 5 (``c7b29a8``) and the closure run (``a208849``)
   :header-rows: 1

   * - sinks
     - slow, run 5
     - slow, closure
     - fast, run 5
     - fast, closure
   * - top, gated, north tree
     - 3.744 to 3.912
     - (one tree)
     - 1.569 to 1.643
     - (one tree)
   * - top, gated, south tree
     - 3.306 to 3.454
     - (one tree)
     - 1.397 to 1.461
     - (one tree)
   * - top, ungated, north tree
     - 3.785 to 3.864
     - (one tree)
     - 1.569 to 1.620
     - (one tree)
   * - top, ungated, south tree
     - 3.330 to 3.429
     - (one tree)
     - 1.409 to 1.449
     - (one tree)
   * - top, gated (3,725)
     - 3.306 to 3.912
     - 3.951 to 4.141
     - 1.397 to 1.643
     - 1.652 to 1.731
   * - top, ungated (1,812)
     - 3.330 to 3.864
     - 3.941 to 4.088
     - 1.409 to 1.620
     - 1.647 to 1.705
   * - stores (4 pins)
     - 3.349 to 3.837
     - 4.052 to 4.060
     - 1.411 to 1.588
     - 1.683 to 1.699
   * - ``u_quad0``
     - 3.614 to 3.781
     - 4.004 to 4.172
     - 1.490 to 1.574
     - 1.655 to 1.738
   * - ``u_quad1``
     - 3.760 to 3.927
     - 3.887 to 4.055
     - 1.556 to 1.639
     - 1.610 to 1.693
   * - ``u_quad2``
     - 3.760 to 3.927
     - 3.888 to 4.055
     - 1.556 to 1.639
     - 1.610 to 1.693
   * - ``u_quad3``
     - 3.619 to 3.786
     - 4.003 to 4.171
     - 1.494 to 1.578
     - 1.654 to 1.738
   * - flat insertion
     - 3.927
     - 4.172
     - 1.643
     - 1.738
   * - flat skew
     - 0.621
     - 0.284
     - 0.246
     - 0.129

The run 5 groups were read from our flat clock check's sink list with a
trace of each register's clock net through the layout. The closure run's
come from the same check, which now prints them. Setup WNS went from
+0.910 to +0.919 ns through the views and from +0.613 to +0.881 ns flat,
hold WNS from +0.083 to +0.094 ns through the views and stayed at +0.062 ns
flat. Hold buffers at the top fell from 4,771 to 1,703 (5.40% to 2.01% of
cell area).

Each local tree was balanced by the tree builder only to its own deepest
gated branch. The linker straddles the channel, and its 416-register bank
gate, eight buffer levels deep, sat in the north tree, so the north tree
came out about 0.45 ns later than the south one, and registers of one
module were clocked 0.45 ns apart. The fix, in the clock stage:

1. One local root at the centroid of all the top's sinks, so that the tree
   builder balances the gated and ungated registers of the whole top in one
   tree. At placement this took the top's own spread from 0.555 to 0.204 ns.
2. The balance of the taps and of the top against the partitions now reads
   arrivals from a global route of the top. Routed flat, the first attempt
   with only step 1 still read 0.619 ns of skew: the placement estimate had
   put the taps about 0.8 ns and the top's registers about 1.1 ns later than
   extraction did, and the east taps later than the west ones, where the
   routed trunk has them earlier, so the partitions were padded too far.
   The global route's arrivals came within about 0.05 ns of extraction.
3. The top's range is centred on the partitions' range, from the earliest
   tap through the view's shortest tree path to the latest tap through its
   longest, instead of the top's mean on the partitions' latest register.

A third attempt, a tap tolerance of half a pad buffer (0.065 ns instead of
0.1 ns), gave a byte-identical layout and was taken back. What limits the
skew now is the two partition columns, 0.12 ns apart: each pad adds about
0.13 ns, and the global route's estimate of the taps is off by about that
much after routing. The top's own tree and the partitions are each within
about 0.2 ns.

Insertion rose from 3.927 to 4.172 ns, under the 5.1 ns limit. The top's
tree runs about 17 buffer levels from its root to the deepest gated
register, which the partitions' taps match with 10 to 13 pad buffers each.
