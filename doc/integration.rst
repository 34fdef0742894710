Track finder integration notes
==============================

The chip sees the track finder as one hard block of about 3,960 x 2,065 um
with a single supply pair, two asynchronous clocks and two asynchronous
resets. It sits between the segment receiver on its east edge and the track
serializer on the same edge, and it is one node of the chip's register ring
on its north edge. Its ports and their behaviour are defined in *Track
finder interfaces*. The measured values below come from the sign-off runs
named in the README.

Deliverables
------------

The project's Makefile builds every view from a clean checkout.

=====================  ==================================================  ==========================
view                   contents                                            corners or modes
=====================  ==================================================  ==========================
GDS                    the block with the four partitions merged in
LEF                    outline, pins, TopMetal1 supply straps,
                       obstructions up to TopMetal1
Liberty                timing model of the block, clock latency included   slow, typical, fast
netlist                routed Verilog netlist, partitions as instances
SPEF                   extracted parasitics                                slow (max RC), typical,
                                                                           fast (min RC)
SDC                    the block's constraints                             func, shift
partition abstract     ``hough_quadrant`` LEF and Liberty                  slow, typical, fast
cell-list script       ``flow/cells/approved_cells.tcl`` and
                       ``flow/cells/check_netlist.tcl``
=====================  ==================================================  ==========================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). The kit has no SRAM view at -40 C, so the fast corner pairs
the cells' -40 C view with the SRAM's 1.32 V, -55 C view, the nearest that
the kit provides.

Outline and pins
----------------

===============================================  ===================  ====================================
ports                                            side                 note
===============================================  ===================  ====================================
``core_clk``, ``core_rst_n``                     southwest corner     from the chip's clock pad and reset
``seg_valid``, ``seg_ready``, ``seg_data``       east                 from the segment receiver
``trk_valid``, ``trk_ready``, ``trk_data``       east                 to the track serializer
``ring_*``                                       north                register ring
``test_mode``, ``scan_en``, ``scan_in``,         south                test control
``scan_out``
===============================================  ===================  ====================================

The outline is derived in "Floorplan" of *Track finder specification*. The
block's LEF (``make handoff``) gives the exact pin positions. The signal
pins on the east edge are on Metal3 and Metal5, ``core_clk`` and
``core_rst_n`` at the southwest corner on Metal3, and those on the north and
south edges on Metal4.

Sign-off assumes that the clocks are driven by sg13g2_buf_8, that every
other input is driven by sg13g2_buf_2, and that every output drives 15 fF.
A stronger load or a weaker driver on the chip must be timed again.

Supplies and grid
-----------------

The block has one supply pair, VDD and VSS. The SRAMs' array supply
(VDDARRAY!) is joined to VDD inside the block. The supplies are brought out
as vertical TopMetal1 straps across the whole block, at one pitch and offset.
The pitch divides 1,620 um (90 or 180 um), and the offset is the partition's
plus the 20 um border. The routed block has 4 um straps at a pitch of
90 um for each net, with VSS and VDD alternating every 45 um.

The block routes no signal on TopMetal2, which belongs to the chip. The
chip's horizontal TopMetal2 grid must cross the block's straps and be joined
to them at every crossing. The block's static drop limit is 3% per rail,
shared as 1.5% in each partition and 1.5% at the top, and is counted from
the points where the chip's grid feeds the straps. The drop in the chip's
own grid comes on top of that. Sign-off fed each rail over all of its
TopMetal1 strap pins (45 for VDD, 47 for VSS) and measured 0.09% at the top
and 0.04% in a partition. The real landing points of the chip's grid were
not modelled.

Clocks
------

``core_clk`` (137 MHz, 7.299 ns) enters at the southwest corner, and the
block's own tree distributes it from there. The block's Liberty model
carries the insertion delay from the ``core_clk`` pin to the block's
registers. Measured flat over every flop and SRAM clock pin, insertion
is 3.927 ns at the slow corner (limit 5.1 ns) and 1.643 ns at the fast one,
with 0.621 ns and 0.246 ns of skew. The mean arrival at the top's own
registers, which the port budgets count from, is 3.39 ns at slow.

The port budgets are counted from the mean clock arrival at the block's
registers, not from the pin. A segment word may arrive at the block's pins
up to 2.9 ns after that arrival, and a track word is valid at the pins
3.3 ns before the next such arrival. For example, if the model gives a latency of
3.5 ns and the chip's tree clocks the segment receiver's launching register
3.5 ns after the clock at the block's pin, the receiver has 2.9 ns of the
period for its clock to output and the wire. The chip's tree must balance
the neighbouring blocks against the model's latency for this to hold.

``ring_clk`` (25 MHz, 40 ns) enters on the north edge and is asynchronous to
``core_clk``. The ring ports allow 18 ns outside the block in each direction.

Resets and test mode
--------------------

Both resets are active low, asserted asynchronously and released through
synchronisers inside the block, so the chip needs no synchroniser of its
own. Each can be asserted alone. Their minimum lengths and what each does
are given in "Resets" of *Track finder interfaces*. After a core reset the
block clears its histogram banks for about 256 cycles and keeps
``seg_ready`` low until it has done so and loaded its configuration, so the
segment receiver must wait for ``seg_ready``.

Leaving test mode needs both resets. After ``test_mode`` falls, the chip's
reset controller must assert ``core_rst_n`` and ``ring_rst_n`` so that they
overlap in time, each for at least its minimum length. A core reset alone is
not enough, because scan shifting also fills the ring's register set.

The block has five scan chains: ``scan_in[3:0]`` and ``scan_out[3:0]`` on
``core_clk`` and bit 4 on ``ring_clk``, all shifted at 25 MHz with
``test_mode`` and ``scan_en`` high. The core chains hold 6,565, 6,564,
6,564 and 6,560 flops and the ring chain 534. The SRAMs' BIST pins are tied inactive inside the block,
which provides no memory test of its own. Memory test is the chip's.

Register ring
-------------

The block is one node of the chip's byte-wide register ring and passes
every byte on with one ``ring_clk`` cycle of latency. It is addressed by hop
count. The ring master puts into the header the number of nodes that lie
between itself and the block. Every node ahead of the block decreases the
count by one, and the block serves the frame that reaches it with a count of
0 and the served bit clear. For example, if the block is the third node
after the master, the master sends a hop count of 2. The frame formats,
register map and commit rules are in "Register ring" of *Track finder
interfaces*. A commit reaches the core only at an event boundary with the
pipeline empty, so the chip's run control should expect ``seg_ready`` to
fall briefly after each commit.

Reusing the cell list
---------------------

The approved list is the production run's qualified subset, and the chip's
other blocks should use the same script rather than a copy of its output.
``approved_cells.tcl LIBERTY OUTPUT_DIR`` writes ``approved_cells.txt``,
``dont_use_cells.txt`` and ``cell_kinds.tsv`` (every cell with its kind and
verdict). It only removes cells, and it stops with an error on a cell that
it cannot classify, so a new kit version must be run through it and its
table read before use. Run it on the Liberty of the kit version in use and
give the don't-use list to synthesis and to every repair step.
``check_netlist.tcl APPROVED_LIST NETLIST [MACRO_PATTERN ...]`` fails on any
instance that is neither on the list nor a named macro. It should be run on
every synthesized, scan-inserted, routed and ECO netlist of any block that
uses the list.
