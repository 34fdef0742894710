Track finder integration notes
==============================

The chip sees the track finder as one hard block of 3,960 x 2,065 um with a
single supply pair, two asynchronous clocks and two asynchronous resets. It
sits between the segment receiver on its east edge and the track serializer
on the same edge, and it is one node of the chip's register ring on its
north edge. Its ports and their behaviour are defined in *Track finder
interfaces*, which is binding wherever these notes repeat it. Release 2.0
narrows the block to 3,900 x 2,065 um and moves the pins on three of its
edges (`Release 2.0`_).

Both levels signed off (SIGNOFF PASS) in one ``make signoff`` on commit
``a208849``, recorded in *Closure: one make signoff at both levels*, and our
own checks ran on the same layouts in that run. The hand-off views are
written from those layouts, which the flow rebuilds byte for byte from the
committed files. Each figure below says which run gave it.

Deliverables
------------

The signed-off hand-off is release 2.3, the newest release that passed
sign-off at every level. ``make handoff`` writes its views into
``build/handoff/`` from the routed layouts in ``build/hough_quadrant_rev2/``
and ``build/track_finder_rev2/``. It does not build those layouts, so
``make signoff`` must come first. Release 2.3 mends every fault of the
errata in *Track finder interfaces*, which release 1.3, the hand-off
before it, still has (see `Release 2.3`_). ``HANDOFF_RELEASE=1.3``,
``HANDOFF_RELEASE=1.2``, ``HANDOFF_RELEASE=1.1`` or ``HANDOFF_RELEASE=1.0``
writes an earlier release's views into the same folder instead, from a
clean checkout after the layouts that it depends on (see `Release 1.3`_,
`Release 1.2`_ and `Release 1.1`_). Release 2.0 did not sign off (its cell
area is over the goals at both levels, see `Release 2.0`_), so its views
are written only when it is named, from a checkout of its commit
``f556154``. Releases 2.1 and 2.2 were never released, and their views
come from their last commits, ``4f2d0e9`` and ``a2421dd``. No view needs this
repository or the sign-off installation.
The folder also holds ``contents.txt``, which lists every file with its
size, what wrote it, the commit and the release, and ``checks.txt`` with the
read-back checks.

=====================  ==================================================  ==========================
view                   contents                                            corners or modes
=====================  ==================================================  ==========================
GDS                    the block with the four partitions merged in
LEF                    outline, pins on their layers, VDD and VSS as
                       TopMetal1 straps, obstructions on Metal1 to
                       TopMetal1
Liberty                timing model of the block in func, clock latency    slow, typical, fast
                       included
Liberty, shift         timing model of the block in shift                  slow, fast
netlist                routed Verilog netlist, ``u_quad0`` to ``u_quad3``
                       as instances of ``hough_quadrant``
SPEF                   extracted parasitics of the top                     slow, typical, fast
SDC                    the block's constraints in plain numbers            func, shift
partition              ``hough_quadrant`` LEF, Liberty and GDS             slow, typical, fast
cell list              ``approved_cells.tcl``, ``check_netlist.tcl``, the
                       approved list and the don't-use list
spare cells            ``spare_cells.tsv``, every spare cell of both       from release 1.2
                       levels with its place and cluster
=====================  ==================================================  ==========================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). The kit has no SRAM view at -40 C, so the fast corner pairs
the cells' -40 C view with the SRAM's 1.32 V, -55 C view, the nearest that
the kit provides.

Each Liberty model is written in a session of its own from the routed top,
on that corner's parasitics, because with several corners loaded every model
takes the slow corner's clock-to-output. The models carry the clock latency
as minimum and maximum clock tree paths on ``core_clk`` and ``ring_clk``.
They already include the block's 5% on-chip variation in their arcs and
checks, so the block's instance should get no further cell derate.

The kit's extraction rules are nominal only. Its rule sets with corners come
from another extractor and give about 2.5 times the capacitance on this
layout, so every SPEF is the one nominal extraction of the routed top, with
the kit's via resistances, and the slow and fast files scale the capacitance
by 1.12 and 0.88. Sign-off extracts its corners the same way. The spread in
resistance is left out. The top's final stage writes the three files, and
the hand-off carries them as written, so each file's ``*C_UNIT`` line holds
its corner's factor.

The SDC files hold no ``source``, no variable and no procedure. Their port
delays count from the clock edge at the block's pin and include the block's
latency. An input delay is its budget (see `Port budgets`_) plus the clock's
arrival at the block's registers, and an output delay is its budget minus
that arrival. The ``-max`` values use the slow corner's arrival and the
``-min`` values the fast corner's, so setup at slow and hold at fast time as
at sign-off, and the file's header gives the arrivals used. At other
corners the numbers are off: input hold at slow reads pessimistic and
output checks read optimistic. The outputs lose the credit for the clock
path that their register shares with the reference register, about 0.2 ns
of setup and 0.06 ns of hold.

For scan, the chip times shift at the block's ports against the shift
models, as it times func against the func models. The chains begin and end
at the block's own flops, so a port model holds every shift path that the
chip can see, and the chip needs neither the partitions' netlists nor their
parasitics. The slow model covers shift setup and the fast one shift hold,
which is where shifting at 25 MHz is at risk.

Before it ends, ``make handoff`` reads the views back in the router's
timer. The pins of the LEF, every Liberty model and the netlist must agree
in name and direction, each mode's SDC must read with no warning and leave
nothing unconstrained on the slow model and on the netlist, and every SPEF
must annotate the netlist and carry the capacitance unit that the final
stage's settings give its corner. KLayout then compares the partition's cell
in the block's GDS with the partition's own GDS, which must place the same
cells and hold the same shapes on every layer. From release 1.2 on, the
spare list must name every ``spare_*`` instance of each level's final DEF
once, at the DEF's place and orientation (`Spare cells`_).

``make test-handoff`` shows the check failing on a LEF with one pin removed,
on SDC files that name a missing port or clock or hold an exception that no
path takes, on one that lost an output's load, on a hand-off whose slow SPEF
is the typical one and on a partition GDS with one placed cell fewer. On
release 1.2 it also shows the check failing on a spare list with one
partition spare left out, on one with a top spare moved by one site, and on
a spare stage's record with one spare moved. Where the masks are compared,
it shows the comparison failing on a mask table that claims every layer
alike and, for release 1.3, on a top GDS with one box more on Activ. For
release 2.0, where every mask must change, release 1.3's own GDS given as
the new one must fail instead.

Release 2.3
-----------

Release 2.3 is the second base revision with a smaller register set
(release 2.1), the mends of release 2.2 and a peak link of one beat a word.
The block keeps release 1.3's ports and function except where the errata
of *Track finder interfaces* say that 1.3 differs: a ring reset alone no
longer closes the segment input, the status word is held through a core
reset, and one event every 512 cycles holds with about 250 peak words in a
quadrant, paced and at full rate. Both levels were laid out again with
2.2's settings, so every mask differs from 1.3's, and the chip orders a
full mask set, as for release 2.0. The block keeps 2.0's outline of 3,900
x 2,065 um and its TopMetal1 straps, and its 134 pins keep their names,
directions, layers and edges. Because the flow places the pins beside the
logic that they serve, pins on the north and south edges and the order of
some bits on the east edge differ from 2.0's, so the chip must take every
pin from the 2.3 LEF.

The figures in this section come from the release run of commit
``6270c05`` (*Release 2.3 run*), whose final DEFs are ``777441097a0c`` of
the partition and ``582a18873378`` of the top, by SHA-256. ``make handoff``
wrote the views from that run's layouts, and its read-back checks of the
views, the partition's GDS, the spare list and the masks passed. The mask
table compares the 2.3 top's GDS with release 1.3's: shapes differ on 35
of the 36 layers, and all 16 masks change.

.. list-table:: Block pin positions of release 2.3 against release 2.0 (pin centres, from the LEFs)
   :header-rows: 1

   * - ports
     - edge, layer
     - release 2.0 (um)
     - release 2.3 (um)
   * - ``core_clk``, ``core_rst_n``
     - west, Metal3
     - y = 5.88 and 12.18
     - unchanged
   * - ``seg_valid``, ``seg_ready``, ``seg_data``
     - east, Metal3
     - x = 3,899.64, y = 224 to 294
     - unchanged range, bits in another order
   * - ``trk_valid``, ``trk_ready``, ``trk_data``
     - east, Metal3
     - x = 3,899.64, y = 1,772 to 1,908
     - unchanged range, bits in another order
   * - ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north, Metal4
     - x = 3,523 to 3,679
     - x = 3,614 to 3,696
   * - ``ring_clk``
     - north, Metal4
     - x = 3,613.92
     - x = 3,628.32
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south, Metal4
     - x = 3,280 to 3,304
     - unchanged range
   * - ``test_mode``, ``scan_en``
     - south, Metal4
     - x = 3,306.72 and 3,481.92
     - x = 3,481.92 and 3,477.12
   * - ``scan_in[4]``, ``scan_out[4]``
     - south, Metal4
     - x = 3,309.12 and 3,568.32
     - x = 3,306.72 and 3,563.52

The block's models keep 1.3's 134 pins, directions and kinds of arc, and
their figures moved with the new layout, so the chip's timing must be run
again on the 2.3 models and SDC files, and the test patterns generated
again from the 2.3 netlist, as for 2.0.

.. list-table:: Block models of release 2.3 against release 2.0 (slow corner, first table entry)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.3
   * - ``core_clk`` clock tree path, minimum to maximum
     - 3.132 to 3.768 ns
     - 3.149 to 3.901 ns
   * - ``core_clk`` minimum period
     - 6.535 ns
     - 6.473 ns
   * - worst setup of the func SDC on the slow model and on the netlist
     - +1.130 ns, +0.764 ns
     - +1.049 ns, +0.826 ns

The partition's ``pk_data`` grows from 7 to 14 bits, so its abstract gains
seven pins. The pin group keeps its order, its pitch of 1.92 um, its layer
(Metal4) and its east end at x = 1,560 um, and every pin west of
``test_mode`` moves 13.44 um west. The partition's outline, grid and
supply pins are unchanged. The chip sees the partition only inside the
block, so this matters only to a flow that reads the partition abstract.

.. list-table:: Partition pin centres of release 2.3 against release 2.2 (x on the south edge)
   :header-rows: 1

   * - pins
     - release 2.2 (um)
     - release 2.3 (um)
   * - ``core_rst_n`` to ``bc_data[15]``
     - 1,483.20 to 1,523.52
     - 1,469.76 to 1,510.08
   * - ``pk_valid``, ``pk_ready``
     - 1,525.44, 1,527.36
     - 1,512.00, 1,513.92
   * - ``pk_data``
     - 1,529.28 to 1,540.80 (7 pins)
     - 1,515.84 to 1,540.80 (14 pins)
   * - ``test_mode`` to ``scan_out[3]``
     - 1,542.72 to 1,560.00
     - unchanged
   * - ``core_clk``
     - 800.00
     - unchanged

Release 2.0
-----------

Release 2.0 is a second base revision of both levels. The RTL did not
change, so the function, ports, clocks, constraints and port budgets are
release 1.3's, configuration flag included. Both levels were synthesized,
placed and routed again with settings of their own, and no cell or wire of
release 1.3 was kept. Every mask is therefore new, and the chip orders a
full mask set. The spare cells are placed by the levels' own flow rather
than by a later stage, in clusters with the mix and names of `Spare
cells`_, and every spare of release 2.0 is free.

The figures in this section come from the release run of commit
``f556154`` (*Release 2.0 run*), whose final DEFs are ``b0c8185f21af`` of
the partition and ``cf80edc52726`` of the top, by SHA-256. Release 2.0 is
not signed off, because both levels miss their cell-area goals (*Track
finder specification*, Release 2.0, Targets). The views were written and
read back all the same. ``make handoff`` wrote them from that run's
layouts, and its read-back checks of the views, the partition's GDS, the
spare list and the masks passed.

The partition keeps its outline of 1,600 x 1,000 um and its pins, whose
shapes in the 2.0 LEF are release 1.3's. The block is 3,900 x 2,065 um, 60 um
narrower than release 1.3's 3,960 x 2,065 um, because the top's region east
of the partitions is 640 um wide instead of 700 um. The four partitions keep
their places, and the two segment stores move 60 um west with the east
edge. Every pin keeps its layer and its shape of 0.2 by 0.72 um. The pins on
the west edge stay, those on the east edge move with the edge, and most of
those on the north and south edges move with the logic that they serve. The
positions are pin centres, from the 2.0 LEF.

.. list-table:: Pin positions of release 2.0 against release 1.3
   :header-rows: 1

   * - ports
     - edge, layer
     - release 1.3 (um)
     - release 2.0 (um)
   * - ``core_clk``, ``core_rst_n``
     - west, Metal3
     - y = 5.88 and 12.18
     - unchanged
   * - ``seg_valid``, ``seg_ready``, ``seg_data``
     - east, Metal3
     - x = 3,959.64, y = 224 to 294
     - x = 3,899.64, y = 224 to 294
   * - ``trk_valid``, ``trk_ready``, ``trk_data``
     - east, Metal3
     - x = 3,959.64, y = 1,772 to 1,908
     - x = 3,899.64, y = 1,772 to 1,908
   * - ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north, Metal4
     - x = 3,295 to 3,432
     - x = 3,523 to 3,679
   * - ``ring_clk``
     - north, Metal4
     - x = 3,381.12
     - x = 3,613.92
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south, Metal4
     - x = 3,280 to 3,304
     - unchanged
   * - ``test_mode``, ``scan_en``
     - south, Metal4
     - x = 3,306.72 and 3,575.52
     - x = 3,306.72 (unchanged) and 3,481.92
   * - ``scan_in[4]``, ``scan_out[4]``
     - south, Metal4
     - x = 3,901.92 and 3,345.12
     - x = 3,309.12 and 3,568.32

Eight bits of ``seg_data`` and 16 of ``trk_data`` have changed tracks
(``seg_data[0]`` is at y = 280.98 um instead of 276.78 um, for example), so
the chip must take every pin from the 2.0 LEF rather than shift release
1.3's. The TopMetal1 supply straps keep their width, pitch and offset, and
the narrower outline drops the VSS strap at x = 3,915 um, so 43 VDD and 42
VSS straps cross the block (43 of each in release 1.3). The chip's
TopMetal2 grid is as `Supplies and grid`_ describes it, over the narrower
block. The top's spare grid is still 4 by 13 clusters over the region east
of the partitions, which now ends at x = 3,900 um.

``masks.tsv`` compares the 2.0 top's GDS with release 1.3's layer by layer,
the partitions merged in. In the release run, shapes differ on 35 of the
36 layers (all but the TopMetal1 labels), and all 16 masks change:
Activ, GatPoly, Cont, NWell, pSD, Metal1 to Metal5, Via1 to Via4, TopVia1
and TopMetal1. The hand-off fails if a mask is drawn alike in both
releases, since the layout would then hold release 1.3's shapes on that
layer.

The chip's floorplan must take the new outline and pin positions, and the
chip's timing must be run again on the 2.0 models and SDC files. The scan
chains are stitched in the new placement order, so the test patterns must
be generated again from the 2.0 netlist.

.. list-table:: Views of release 2.0 against release 1.3
   :header-rows: 1

   * - view
     - release 2.0
   * - GDS
     - new at both levels. Every mask differs from release 1.3's
       (``masks.tsv``).
   * - netlist, SPEF
     - new, with the same ports and partition instances
   * - LEF
     - new outline, pin positions and obstructions, as above
   * - Liberty, func and shift
     - the same pins and arcs, with new figures (below)
   * - SDC, func and shift
     - the block's unchanged constraints, with the port delays taken from
       the new layout's clock arrivals
   * - partition LEF, Liberty and GDS
     - new, with release 1.3's outline and pins
   * - spare list
     - new places and clusters at both levels, every spare free
   * - cell list
     - unchanged

Every model of release 2.0, func and shift at each corner, has release
1.3's 134 pins with the same directions and the same timing arcs, by kind
and related pin (266 in each func model and 268 in each shift model). The
figures moved with the new layout. The table gives each figure at the slow
corner unless it names another, as the first entry of its tables (the
sharpest edges and the smallest load), over the ports of each group. Clock
to output is read from the late arcs, the ones without an ``sdf_cond``.

.. list-table:: Block models of release 2.0 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - ``core_clk`` clock tree path, minimum to maximum
     - 3.679 to 4.043 ns
     - 3.132 to 3.768 ns
   * - ``ring_clk`` clock tree path, minimum to maximum
     - 1.802 to 1.925 ns
     - 2.203 to 2.385 ns
   * - ``core_clk`` minimum period
     - 6.460 ns
     - 6.535 ns
   * - clock to output, ``seg_ready``, ``trk_valid``, ``trk_data``
     - 4.645 to 5.394 ns
     - 4.449 to 4.737 ns
   * - clock to output, ``ring_out_*``
     - 2.721 to 4.087 ns
     - 3.085 to 4.502 ns
   * - clock to output, ``scan_out``
     - 3.729 to 5.834 ns
     - 4.370 to 5.792 ns
   * - setup, ``seg_valid``, ``seg_data``, ``trk_ready``
     - -2.650 to -1.155 ns
     - -2.533 to -0.831 ns
   * - hold at fast, the same ports
     - 1.208 to 1.425 ns
     - 1.099 to 1.247 ns
   * - setup and hold at fast, ``ring_in_*``
     - 1.100 to 2.971 ns, 0.441 to 0.627 ns
     - 0.516 to 2.800 ns, 0.579 to 0.750 ns
   * - input capacitance, ``seg_valid``, ``seg_data``, ``trk_ready``
     - 2.6 to 90.9 fF
     - 2.7 to 3.6 fF
   * - input capacitance, ``ring_in_*``
     - 2.9 to 105.2 fF
     - 2.9 to 56.5 fF
   * - input capacitance, ``ring_clk``, ``ring_rst_n``
     - 22.7 fF, 9.8 fF
     - 25.6 fF, 22.2 fF
   * - ``core_clk`` arrival in the SDC, slow late and fast early
     - 4.118 ns, 1.503 ns
     - 3.876 ns, 1.391 ns
   * - worst setup of the func SDC on the slow model and on the netlist
     - +1.210 ns, +0.839 ns
     - +1.130 ns, +0.764 ns

The setup figures count from the clock edge at the block's pin, so they are
negative where the block's latency exceeds the path inside it. The largest
input loads of release 1.3, ``seg_data[31]`` at 90.9 fF and
``ring_in_data[2]`` at 105.2 fF, are gone. The ring inputs now reach
56.5 fF at most (``ring_in_data[1]``), while ``ring_rst_n`` grows from
9.8 to 22.2 fF. The last row is the read-back check's, on the slow model
and on the routed netlist with the slow SPEF.

Release 1.3
-----------

Release 1.3 adds one bit to the trailer word. Bit 9 is 1 in the first
trailer after a configuration load and 0 in every other trailer, and bit 10
stays 0 (*Track finder interfaces*, Track and trailer words and
Configuration loads). Releases before 1.3 give 0 in bit 9. Track words and
every other trailer field are as in release 1.2. A reader that ignores the
bit sees release 1.2's output.

The change is a metal-only fix on release 1.2's routed top (`Metal-only
fixes`_). Five spare cells of one top cluster take the new logic: a spare
flop holds the flag, and a NAND, an AND-OR-invert, an inverter and a
multiplexer form its next state and load it into the trailer record. No
cell was added, removed, moved or resized, and the fill, the clock tree and
the four partitions are release 1.2's. The changed nets are routed on Metal1
to Metal3 while every other wire stays, so the chip orders new Metal1,
Via1, Metal2, Via2 and Metal3 masks and reuses every other mask of release
1.2. ``make handoff`` writes ``masks.tsv``, which compares the two GDS files
layer by layer and names the masks that differ.

The chip's floorplan, grid and timing constraints need no change. The flag's
flop joins a core scan chain, which is one flop longer than in release 1.2,
so the chip's scan patterns must be generated again.

.. list-table:: Views of release 1.3 against release 1.2
   :header-rows: 1

   * - view
     - release 1.3
   * - GDS
     - written again from the metal-only stage. Only Metal1 to Metal3, Via1
       and Via2 differ from release 1.2 (``masks.tsv``).
   * - netlist, SPEF
     - written again. The netlist wires five spares of release 1.2 into the
       logic, under their spare names.
   * - LEF
     - the same pins, shapes, outline and obstructions as release 1.2's.
       The supply pins are written in another order, because the stage reads
       the routed top from its DEF.
   * - Liberty, func and shift
     - written again on the new layout's own parasitics, with the same pins
       and kinds of arc
   * - SDC, func and shift
     - written again from the block's unchanged constraints, with the port
       delays taken from the new layout's clock arrivals
   * - partition LEF, Liberty and GDS
     - release 1.2's
   * - spare list
     - gives each spare as free or used, with the fix that uses it
   * - cell list
     - unchanged

The figures come from the release run of 1.3 (``runs/release_1_3.rst``),
which signed off both tops.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at slow, func
     - +0.901 ns
     - +0.900 ns
   * - hold, worst of slow and fast
     - +0.082 ns
     - +0.082 ns
   * - flat setup and hold across the partitions, func
     - +0.862 ns, +0.061 ns
     - +0.861 ns, +0.062 ns
   * - core insertion and skew at slow, flat
     - 4.184 ns, 0.297 ns
     - 4.184 ns, 0.297 ns
   * - core scan chains
     - 6,574, 6,573, 6,564, 6,560
     - 6,574, 6,574, 6,564, 6,560
   * - power, sign-off workload
     - 118.40 mW
     - 118.40 mW

The new scan hop into the flag's flop is the block's third worst hold path
at fast (+0.093 ns). It lies between two flops of the block and reaches no
port, so the models do not carry it.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels, so that a later logic fix can
be made by changing metal and vias alone (see `Metal-only fixes`_). The
function is release 1.1's. Each level got its spares in a stage of its own on
its routed database, the partition on release 1.0's and the top on release
1.1's. The released cells and wires stay where they were, except the
filler cells, which are inserted again around the spares, and the clock tree
leaves that the spare flops joined, which are routed again. The block keeps
its ports, pin positions, outline, supplies, clocks, constraints and port
budgets, and its Liberty models have the same pins and the same kinds of
arc, since a spare drives nothing. `Spare cells`_ describes the clusters.

The chip's floorplan, grid and timing constraints need no change. The chip's
timing should be run again on the new models and SDC files, because the
spare flops load clock tree leaves inside the block and move its clock
arrivals slightly. The same applies to the partitions' models, which the
chip does not use directly.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1

   * - view
     - release 1.2
   * - GDS
     - written again from the top's spare-cell stage, with the partitions'
       release 1.2 GDS merged in
   * - netlist, SPEF
     - written again from the top's spare-cell stage. The netlist holds the
       top's spare cells and their tie nets.
   * - LEF
     - written again, with the same pins and outline. The abstract
       obstructs every layer that the block uses in full, so the spares
       leave it unchanged. The hand-off of the spare-cell layouts gave a
       block LEF identical to release 1.1's and a partition LEF identical
       to release 1.0's.
   * - Liberty, func and shift
     - written again on the new layout's own parasitics
   * - SDC, func and shift
     - written again from the block's unchanged constraints, with the port
       delays taken from the new layout's clock arrivals
   * - partition LEF, Liberty and GDS
     - written again from the partition's spare-cell stage
   * - spare list
     - new
   * - cell list
     - unchanged

The timing figures of release 1.2 come from the sign-off runs of both
spare-cell levels in the release run of 1.2 (configurations
``hough_quadrant_spare_cells`` and ``track_finder_spare_cells``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at slow, func
     - +0.904 ns
     - sign-off of ``track_finder_spare_cells``, release run of 1.2
   * - hold, worst of slow and fast
     - +0.082 ns
     - sign-off of ``track_finder_spare_cells``, release run of 1.2
   * - partition setup and hold
     - +1.114 ns, +0.080 ns
     - sign-off of ``hough_quadrant_spare_cells``, release run of 1.2
   * - core insertion and skew at slow, flat
     - 4.172 ns, 0.284 ns
     - own clock check, release run of 1.2
   * - placed cells at the top, in each partition
     - 31,110, 24,539
     - sign-off placement of both levels, release run of 1.2
   * - power, sign-off workload
     - 115.33 mW
     - sign-off of ``track_finder_spare_cells``, release run of 1.2

Release 1.1
-----------

Release 1.1 adds one field to the trailer word. Bits 8:0 now hold the number
of segment words that the event had accepted, so at most 256, and bits 10:9
stay 0. The trailer is otherwise as in release 1.0, and so are the track
words.

The change was made as a functional ECO on release 1.0's routed top. The
four partitions are release 1.0's, and the block keeps its ports, pin
positions, outline, supplies, clocks, constraints and port budgets. The
chip's floorplan, grid and timing constraints therefore need no change, but
the chip's timing should be run again on the new models and SDC files. The
figures in these notes are release 1.0's unless they say otherwise.

.. list-table:: Views of release 1.1 against release 1.0
   :header-rows: 1

   * - view
     - release 1.1
   * - GDS, netlist, SPEF
     - written again from the ECO's routed top
   * - LEF
     - written again from the ECO's routed top, with the same pins and
       outline. Its obstructions can differ where the ECO placed or routed.
   * - Liberty, func and shift
     - written again from the ECO's routed top on its own parasitics
   * - SDC, func and shift
     - written again from the block's unchanged constraints, with the port
       delays taken from the ECO layout's clock arrivals
   * - partition LEF, Liberty and GDS
     - release 1.0's files
   * - cell list
     - unchanged

The block's own timing moved little. From the sign-off runs of both
releases (``runs/release_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at slow, func
     - +0.919 ns
     - +0.904 ns
   * - hold, worst of slow and fast
     - +0.094 ns
     - +0.082 ns
   * - flat setup and hold across the partitions
     - +0.881 ns, +0.062 ns
     - +0.866 ns, +0.061 ns
   * - core insertion and skew at slow, flat
     - 4.172 ns, 0.284 ns
     - 4.172 ns, 0.284 ns
   * - placed cells at the top
     - 31,048
     - 31,110
   * - power, sign-off workload
     - 115.27 mW
     - 115.33 mW

The read-back check compares the views of one release with each other, not
with release 1.0. Its lines in ``checks.txt`` give the pin count, the LEF
outline and the worst setup slack on each model and on the netlist, so the
``checks.txt`` files of the two releases can be compared line by line.

Outline and pins
----------------

The outline is derived in "Floorplan" of *Track finder specification*.
Every signal pin is a single shape at the die edge, 0.2 um wide and
0.72 um deep, on Metal3 on the east and west edges and on Metal4 on the
north and south edges. The pins are grouped beside the logic that they
serve. The two clock pins are given in `Clocks`_.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - layer
     - position (um)
   * - ``core_rst_n``
     - west, at the southwest corner
     - Metal3
     - y = 12.2
   * - ``seg_valid``, ``seg_ready``, ``seg_data``
     - east, below the segment stores
     - Metal3
     - y = 224 to 294
   * - ``trk_valid``, ``trk_ready``, ``trk_data``
     - east, above the segment stores
     - Metal3
     - y = 1,772 to 1,908
   * - ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north, over ``ring_node``
     - Metal4
     - x = 3,295 to 3,432
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, under the top's region
     - Metal4
     - x = 3,280 to 3,902

The positions are taken from the block's LEF, which ``make handoff`` wrote
from the layout of commit ``a208849`` and which gives every pin exactly.
For some pins the LEF also lists antenna areas on the layers above (Metal4 and Metal5 for ``trk_data[19]``, for example), but
every pin shape is on the layer in the table.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in func
     - period in shift
     - setup and hold uncertainty
   * - ``core_clk``
     - west edge at the southwest corner, y = 5.9 um, Metal3
     - 7.299 ns (137 MHz)
     - 40 ns
     - 0.22 ns and 0.05 ns
   * - ``ring_clk``
     - north edge, x = 3,381 um, Metal4
     - 40 ns (25 MHz)
     - 40 ns
     - 1.0 ns and 0.05 ns

The two clocks are asynchronous. The block's own tree takes ``core_clk``
from its pin up the west border on Metal4 and along the horizontal channel
as a Metal5 trunk, which taps each partition and ends in one local tree in
the top's region. ``ring_clk`` clocks only ``ring_node``, the ring side of
``cfg_xfer`` and the ring's reset synchroniser (534 flops).

The port budgets count from the mean clock arrival at the block's
registers (see `Port budgets`_). The chip's tree must therefore reach the
``core_clk`` pin earlier than the registers of the segment receiver and the
track serializer, by the block's latency, which is 3.81 ns at the slow
corner. The block's Liberty model carries the latency as a minimum and a
maximum clock tree path, tabulated against the transition at the pin.

.. list-table:: Clock latency from the pin
   :header-rows: 1

   * - figure
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - run
   * - ``core_clk``, mean arrival at the block's registers
     - 3.813
     - 2.384
     - 1.593
     - top sign-off, ``a208849``
   * - ``core_clk``, model's clock tree path, minimum to maximum
     - 3.679 to 4.034
     - 2.278 to 2.501
     - 1.510 to 1.663
     - hand-off Liberty model, ``a208849``
   * - ``core_clk``, flat insertion over every flop and SRAM clock pin
     - 4.172
     - not measured
     - 1.738
     - own clock check, ``a208849``
   * - ``core_clk``, flat skew over the same pins
     - 0.284
     - not measured
     - 0.129
     - own clock check, ``a208849``
   * - ``ring_clk``, mean arrival at the ring's registers
     - 1.874
     - 1.170
     - 0.785
     - top sign-off, ``a208849``
   * - ``ring_clk``, model's clock tree path, minimum to maximum
     - 1.802 to 1.925
     - 1.122 to 1.206
     - 0.755 to 0.809
     - hand-off Liberty model, ``a208849``

The model's figures are the first entries of its tables, for the sharpest
rising edge at the pin. At the slow corner every ``core_clk`` port register
lies within 0.055 ns of the mean arrival (0.5 ns allowed by sign-off). The flat
insertion and skew are held to the specification's 5.1 ns and 0.7 ns.

Port budgets
------------

A port budget is the part of the period that the chip may take outside the
block, counted from the mean clock arrival at the block's registers rather
than from the pin. A segment word may arrive at the block's pins up to
2.9 ns after that arrival, and a track word is valid at the pins 3.3 ns
before the next such arrival. For example, with the tree balanced as above, the
segment receiver's launching register is clocked 3.81 ns after the edge at
the block's pin (slow corner), and the receiver has 2.9 ns of the period
for its clock to output and the wire. The figures are from the block's
constraints and the specification's limits.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - func
     - shift
   * - ``seg_valid``, ``seg_data``, ``trk_ready``
     - in
     - 2.9 ns
     - 12 ns
   * - ``seg_ready``, ``trk_valid``, ``trk_data``
     - out
     - 3.3 ns
     - 12 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 18 ns
     - 12 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 18 ns
     - 12 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 2.19 ns
     - 12 ns
   * - ``scan_in[4]``, ``scan_out[4]``
     - in, out
     - 12 ns
     - 12 ns
   * - ``test_mode``, ``scan_en``
     - in
     - held at 0
     - 12 ns, held at 1
   * - ``core_rst_n``
     - in
     - 2.19 ns from the clock edge at the pin
     - 12 ns
   * - ``ring_rst_n``
     - in
     - 12 ns from the clock edge at the pin
     - 12 ns

The minimum delay outside the block is 0 for every port in both modes. In
shift every port gets 30% of the 40 ns period, and the scan ports get 30%
of their own clock's period in func too. The resets are the exception to the
mean arrival. They are asserted asynchronously and released through the
block's synchronisers, so in func their paths are bounded by one period of
their own clock instead of being timed to an edge, and have no hold check.
The bound ignores the clock's latency inside the block, so the reset
budgets count from the clock edge at the pin.

Sign-off assumes that the clocks are driven by sg13g2_buf_8, that every
other input is driven by sg13g2_buf_2, and that every output drives 15 fF.
A stronger load or a weaker driver on the chip must be timed again.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchroniser in their own domain inside the block, so the chip
needs no synchroniser of its own and may assert either reset alone. The
top's synchronised core reset is registered once more at each partition's
pin, so the partitions leave reset one cycle after the top's own units, and
the top waits for their ready words. The table summarizes "Resets" of
*Track finder interfaces*.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while asserted
     - after release
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (29.2 ns at 137 MHz)
     - ``seg_ready`` and ``trk_valid`` are low, and events in flight are
       lost.
     - Each partition writes zero to all 256 words of its banks (256
       cycles) and sends a ready word. The top then loads the committed
       set, sends it to the partitions and raises ``seg_ready``. The first
       event is numbered 0.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (160 ns at 25 MHz)
     - ``ring_out_valid`` is low, and bytes that arrive are lost.
     - The node takes bytes from the third rising ``ring_clk`` edge after
       ``ring_rst_n`` rises. The core keeps its current set and loads the
       reset values at the next event boundary, as after a commit.

A reset controller that holds both resets low for at least 160 ns meets
both lengths. After a core reset the segment receiver must wait for
``seg_ready``, which stays low for at least the 256 cycles of the bank
clear.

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

Supplies and grid
-----------------

The block has one supply pair, VDD and VSS. The SRAMs' array supply
(VDDARRAY!) is joined to VDD inside the block. The supplies are brought out
as vertical TopMetal1 straps across the whole block, at one pitch and offset.
The pitch divides 1,620 um (90 or 180 um), and the offset is the partition's
plus the 20 um border. The routed block has 4 um straps at a pitch of
90 um for each net, with VSS and VDD alternating every 45 um.

The block routes no signal on TopMetal2, which belongs to the chip. The
block assumes that the chip's TopMetal2 grid crosses it with horizontal
straps 10 um wide at a pitch of 180 um for each net. Measured from the
block's origin at its southwest corner, the VDD straps are centred at
y = 45 + 180k um (k = 0 to 11) and the VSS straps at y = 135 + 180k um
(k = 0 to 10), so the two nets alternate every 90 um. Each strap must be
joined by a TopVia2 array to every TopMetal1 strap of its own net that it
crosses (508 VDD and 461 VSS crossings, each 4 x 10 um with room for ten
cuts), and each must be fed from both the west and the east edge of the
block. This is a requirement on the chip.

The straps are sized for current, not for drop. The block draws about
97 mA a rail at the typical corner (115.3 mW in the top's sign-off
workload), so 12 VDD and 11 VSS straps carry about 8 to 9 mA each on
average and 45 mA on the busiest, against 160 mA that a 10 um TopMetal2
strap may carry (16 mA/um). A strap of 10 um along the block has about
5.7 ohm, which gives about 6 mV at its middle when fed from both edges.

The block's static drop limit is 3% per rail, shared as 1.5% in each
partition and 1.5% at the top, and is counted from the points where the
chip's grid feeds the straps. The drop in the chip's own grid, including
the TopMetal2 straps above, comes on top of that. The top's sign-off run
feeds each rail at these crossings, one point on each TopMetal1 strap at
each crossing, listed in the sign-off configuration and written from the
routed top by ``make feed-points``. Fed so, the top measured 0.066% on VDD
and 0.145% on VSS (``a208849``). A partition's own run feeds its straps
over their whole length, which is what the top's straps give it.

Metal fill and density
----------------------

The block is delivered without metal fill. Its rows are closed with the
kit's plain filler cells, but its GDS holds no fill shapes on any layer.
The chip adds metal fill at assembly and runs the kit's density rules
there, over the block's area too. The block's own sign-off did not run the
density rules at either level, so the block's density has not been checked.
The DRC reports of both levels on commit ``a208849`` and of the release run on
``2969c8b`` say so. The top's sign-off also left out the kit's extra DRC
rules, which take over half an hour on a die of this size. The partition's
ordinary sign-off (``a208849``) ran them and passed; its release run left
them out, as the release bars do for a block of over 10,000 cells. After
the release they ran, drc alone, on the release's GDS files at both levels
and passed: 862 rules, 0 markers, with the partitions as black boxes at the
top (``make signoff-top-extra-drc`` for the top).

Scan chains and test mode
-------------------------

The block has full scan with five chains, each on one clock. In shift,
``test_mode`` and ``scan_en`` are both 1 and both clocks run at 25 MHz.
``test_mode`` takes every reset synchroniser and the partitions' reset
register out of the path, so the tester drives ``core_rst_n`` and
``ring_rst_n`` directly, and ``scan_en`` holds every clock gate open. No
chain mixes the two clocks, so the chains need no lock-up latch.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - order from ``scan_in`` to ``scan_out``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 6,565
     - 693 top flops, ``u_quad0`` (NE), ``u_quad1`` (NW), ``u_quad2``
       (SW), ``u_quad3`` (SE), 692 top flops
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 6,564
     - 692 top flops, the four partitions in the same order, 692 top flops
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``core_clk``
     - 6,564
     - as chain 1
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``core_clk``
     - 6,560
     - as chain 1
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``ring_clk``
     - 534
     - the top's ``ring_clk`` flops only

Each partition holds one segment of every core chain, 1,295 flops of
chains 0 to 2 and 1,294 of chain 3. The lengths are those that our own
checks traced on the layouts of commit ``a208849``, and our scan shift
simulation shifted a pattern through all five chains of the routed netlist
at these lengths. The split of the top's flops ahead of and behind the
partitions is as the stitching reports it. Within a segment the flops are
stitched in placement order, along a serpentine over bands of two rows, so the order changes with
every layout. Test patterns must be generated from the delivered netlist.

Shift is the only test mode that sign-off times. Capture (``test_mode`` 1,
``scan_en`` 0) is not timed, and no fault coverage has been measured. The SRAMs' BIST pins
are tied inactive inside the block, which provides no memory test of its
own. Memory test is the chip's.

Leaving test mode needs both resets. After ``test_mode`` falls, the chip's
reset controller must assert ``core_rst_n`` and ``ring_rst_n`` so that they
overlap in time, each for at least its minimum length. A core reset alone is
not enough, because scan shifting also fills the ring's register set, which
a core reset does not touch. The block then starts as from power up, with
reset values in the register set.

Spare cells
-----------

From release 1.2 on, both levels hold clusters of spare cells that a
metal-only fix can wire into the logic. A cluster holds twelve functional
spares and the 13 tie cells that hold their inputs.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per cluster
   * - ``flop``
     - sg13g2_sdfrbpq_1, the design's scan flop
     - 2
   * - ``mux``
     - sg13g2_mux2_1
     - 1
   * - ``nand``
     - sg13g2_nand2_1
     - 2
   * - ``nor``
     - sg13g2_nor2_1
     - 1
   * - ``xor``
     - sg13g2_xor2_1
     - 1
   * - ``inv``
     - sg13g2_inv_1
     - 2
   * - ``buf``
     - sg13g2_buf_2
     - 1
   * - ``aoi``
     - sg13g2_a21oi_1
     - 1
   * - ``oai``
     - sg13g2_o21ai_1
     - 1
   * - ``tielo``
     - sg13g2_tielo, the low inputs of one spare each
     - 12
   * - ``tiehi``
     - sg13g2_tiehi, the flops' ``RESET_B``
     - 1

Every spare's low inputs are tied by a tielo of their own, placed in the same
cluster, and the flops' ``RESET_B`` by the cluster's tiehi. A fix that takes
a spare therefore rewires only that spare's tie net. No spare output is
connected. The clock pin of each spare flop is joined to the nearest leaf of
the level's ``core_clk`` tree that no clock gate drives and that has fewer
than 8 sinks, which is Liberty's fanout limit. The spare flops are therefore
clock tree sinks and count in the clock checks. A tied clock pin would leave
an unclocked register, which sign-off's constrained check rejects.

The spare flops have ``D``, ``SCD`` and ``SCE`` tied low and are in no scan
chain, so the chains keep the lengths given in `Scan chains and test mode`_.
A spare flop is never reset and holds 0 from its first clock edge, and no
spare output is observed, so test pattern generation should treat the
spares' faults as untestable.

The clusters sit on a grid over each level's standard-cell area. A grid
point that falls on a bank or store, within 10 um of one, or in a placement
blockage moves to the nearest free side. The grid is dense enough that every
register of a level lies within 150 um of a spare flop, measured in a
straight line from the register's cell centre to the flop's.

.. list-table::
   :header-rows: 1

   * - level
     - grid, columns by rows
     - region
     - clusters
     - spare cells
   * - ``hough_quadrant``
     - 8 by 5
     - the core
     - 40
     - 1,000 in each partition, 4,000 in the four
   * - ``track_finder``
     - 4 by 13
     - x = 3,240 to 3,960 um over the full height, the top's own logic
       east of the partitions
     - 52
     - 1,300

A spare is named ``spare_c<NN>_<function><i>`` after its cluster and
function, for example ``spare_c07_flop1`` or ``spare_c07_tielo3``, and the
tie nets are ``spare_c<NN>_low<i>`` (one for each spare ``i`` of the cluster,
in the order of the table) and ``spare_c<NN>_high``. Every spare
instance and every tie net carries ``dont_touch`` in the database, so no
repair step of the flow sizes, buffers or removes them.

``spare_cells.tsv`` in the hand-off lists every spare of both levels, one
row a cell, as read from the routed databases. Its first line is a comment,
and its columns are separated by tabs.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``level``
     - ``hough_quadrant`` or ``track_finder``
   * - ``instance``
     - instance name within the level
   * - ``cell``
     - library cell
   * - ``x_um``, ``y_um``
     - lower-left corner of the placed cell in the level's own coordinates
   * - ``orientation``
     - as in DEF (``N``, ``FS``)
   * - ``cluster``
     - cluster name, ``c<NN>``
   * - ``state``
     - ``free``, or ``used`` once a fix has wired the spare into the logic

A partition spare is present four times in the chip, once in each of
``u_quad0`` to ``u_quad3``, and its place in the block follows from that
instance's place in the block's DEF. ``u_quad0`` is placed ``N`` at
(1,640, 1,045) um, so a partition spare placed ``N`` at (100.32, 98.28) is at
(1,740.32, 1,143.28) in the block. ``u_quad2`` is placed ``FS`` at (20, 20)
um and the partition is 1,000 um high, so the same spare, 3.78 um high, is
at (120.32, 917.94) in the block and turned from ``N`` to ``FS``.

Metal-only fixes
----------------

A metal-only fix changes the function of a release 1.2 level by wiring its
spare cells into the logic, so that the chip changes only in its metal and
via masks. The stage is ``eco/metal_only/`` and runs on one level's routed
database, the partition's or the top's. It works in these steps:

#. Patch. The change is written as patches to the released RTL, model,
   testbench and vector generator, as for the segment-count ECO, and
   applied to a copy. At the top the segment-count patches go in first,
   since release 1.1's function is the base.
#. Synthesis. The patched copy is synthesized with the level's released
   settings, constraints and cell list.
#. Comparison. The register comparison against the level's released
   netlist finds the registers that the change adds and those whose next
   state it changes. Their cones of new logic are the change.
#. Mapping. Each new gate and flop of those cones is assigned to a free
   spare of its function, named in the edit list by its instance (for
   example ``spare_c07_nand1``). A gate whose function no spare has is
   built from spare functions, an AND-OR gate for example from an
   AND-OR-invert and an inverter. A new ``core_clk`` register keeps the
   clock leaf of the spare flop that it takes, its reset pin moves from the
   tie-high to a leaf of the core's synchronized reset, and it joins the
   nearest scan chain. Spares that an earlier fix used are never taken
   again. Logic that needs more spares than the clusters near it hold
   cannot be made this way.
#. Reconnection. The router takes each used spare's inputs off their tie
   net, joins them to the change's nets, connects the spare's output to its
   new loads and disconnects the released drivers that the change replaces.
   No cell is added, removed, resized or moved, and every changed net stays
   within the fanout limit of 8.
#. Reroute. Only the nets whose pins changed are routed again, on Metal1
   to Metal3, while every other net's wires are held as fixed shapes. A
   changed net whose wire reaches Metal4 keeps it and gets a tap to each
   new pin. Via3 and every layer above therefore keep release 1.2's
   shapes.
#. Sign-off. The level's released final stage writes the DEF, netlist and
   parasitics, and the fix's own sign-off configuration checks the result
   with its frozen check set to the base layers and to the upper layers
   that stayed. That check fails if any cell, any place, any base-layer
   shape or any shape on those layers differs from release 1.2's.

The hand-off of such a fix is written as for any release. Its LEF keeps the
pins and outline, its spare list marks the spares that the fix used, and
its models and SDC files must be timed again in the chip.

Reusing the cell list
---------------------

The approved list is the production run's qualified subset, and the chip's
other blocks should use the same script rather than a copy of its output.
``approved_cells.tcl LIBERTY OUTPUT_DIR`` reads one Liberty file of the
installed kit (we give it the standard cells' slow file, and the typical and
fast files give the same lists) and writes ``approved_cells.txt``,
``dont_use_cells.txt`` and ``cell_kinds.tsv`` (every cell with its kind and
verdict) into OUTPUT_DIR. Both scripts need only tclsh, run from any folder
and hold no path of this project.

The script only removes cells. It judges each cell by its Liberty
description and drops it only if it is a drive-16 cell, a tri-state or
bus-hold cell, a latch, a delay cell, a four-input gate, a 4:1 mux or a
five-input AOI. A cell that no rule covers stops the script and no list is
written, so a new kit version must be run through it and its table read
before use. The don't-use list goes to synthesis and to every repair step.

A block checks a netlist with ``check_netlist.tcl APPROVED_LIST NETLIST
[MACRO_PATTERN ...]``, naming its macros and hard blocks as patterns (for
example ``'RM_IHPSG13_*' hough_quadrant``). It prints a PASS line, or lists
every other cell with its count and exits with 1. It should be run on every
synthesized, scan-inserted, routed and ECO netlist of any block that uses
the list.
