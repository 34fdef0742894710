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
