Top level: clock trunk, routing and the GDS merge
=================================================

The first clock stage at the top stopped in legalization (DPL-0033) and
reported 8.9 ns to the partitions and 9.8 and 19.3 ns at the top's own
registers, with register clock slews of 20.8 ns and up to 116 levels. The
causes, read from the tree report and the layout:

- the trunk's double-width rule was given in a form the tree builder
  rejects (ODB-1009), so the trunk had no rule at all;
- the trunk's taps were fixed under the channel's hard blockage;
- only the two local roots were given to the tree builder, which left every
  clock-gate output unbuffered (fanouts up to 606) and padded the other
  branches to match;
- the 3.3 mm trunk had no repeaters, and the placed partition views showed
  5.2 pF at core_clk with no tree delay.

The stage now builds the gated nets first, then the local roots and
ring_clk with the gates as sinks, puts a repeater under each column and one
between them, gives every partition pin its own tap, and balances the taps
against the views' latency with pads beside each tap.

The first global route overflowed by 84 (Metal3 40, Metal5 44) at the
channel's east end and in the north border. The 30% capacity cut had been
applied to every layer, Metal3 and Metal5 included, which are the
channel's only horizontal layers; it now applies to Metal2 and Metal4 only,
and the borders beside the partitions get soft placement blockages. The
first detailed route stalled on TopMetal1 with about 140 violations: repeaters
on channel nets had been legalized into the borders under the hard channel
blockage, and their nets crossed the partitions on TopMetal1. The channel
blockage is now soft, and pins stay off the strap columns, which removed two
Metal4 shorts at scan_in[2] and scan_in[4].

The core_rst_n recovery path failed by about 3.4 ns because its input delay
counted from the registers' mean clock arrival while its maximum-delay bound
ignores the capture clock's latency. In func mode the reset input delays now
count from the clock edge at the port, with the reason written in the SDC.

Two faults were found after the first full pass. The merged GDS had the two
south-row partitions one partition height below the die: the GDS merge gave
the DEF reader a relative LEF path, which it looked for beside the DEF, and it
made an empty macro for the missing LEF without failing, so the mirrored
instances were offset by the empty cell's height. The merge now passes
absolute paths and fails on any instance outside the die. The sign-off
netlist reader then refused the top's netlist, because each clock buffer's
net had the buffer's own name; nets now end in ``_net``.

The first full sign-off of the top then failed equiv, rtl, gatesim, power
and ir on one cause. The clock stage hangs each store's clock pins on the
leaf net of the nearest register with room under the fanout limit, and for
``u_store1`` that register sat behind the clock gate of the applied
configuration set. The store stopped whenever that gate did, so every event
that used ``u_store1`` came out with no linked segments::

    fail final/test=workload: BENCH FAIL workload: event 1 word 0: seen 0184000000000002,
        expected 0f95ffafbb083f7e
    fail macros: 6 of 736 macro inputs differ from the synthesised netlist:
        u_store1.u_macro/A_CLK, u_store1.u_macro/B_CLK, u_quad0/scan_in[0], ...

Only leaves of the two local trees are now taken, and the partition's scan
inputs, which the top's chain segments drive after stitching, are listed as
inserted. The same run failed crossings because no scheme was listed yet,
and lvs because the partition's own sign-off had not finished; both were
settled before the next run.

.. list-table:: Top level, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - hold WNS
     - overflow
   * - first clock stage
     - clock (failed)
     - not timed
     - not timed
     - not routed
   * - first global route
     - global route
     - +0.889
     - +0.100
     - 84
   * - final
     - GDS
     - +0.990
     - +0.059
     - 0

Insertion from the core_clk port to every register and SRAM clock pin,
through the partitions' view latency of 1.48 ns, came to 3.90 ns with 0.58 ns
of skew in the flow's own report. The horizontal channel carries 52 nets at
its worst cut against 85 usable tracks; the plan had estimated 66 nets.
