Track finder specification
==========================

``track_finder`` is the level-2 trigger's drift-chamber track finder and
helix fitter. Segments come in from the segment receiver,
every axial segment votes into a curvature-azimuth Hough histogram, the
histogram's local maxima become track candidates, every stored segment is
linked to the candidates, and each track leaves for the track serializer with
a circle fit and a z fit. The block is built on IHP SG13G2 from the approved
cell list and runs at 137 MHz (7.299 ns). It holds four copies of one hardened
histogram partition (``hough_quadrant``) and the top's own logic, with 18
two-port 256x32 SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) in all. The
requirement is about 80,000 placed instances, and the signed-off block has
129,204 (see `Size`_).

The ports, word formats, register map, resets and the exact arithmetic are
given in *Track finder interfaces*. Sections of that document are cited here
by name and are not repeated.

Event pipeline
--------------

Events overlap. The block accepts one event every 512 core cycles (267,000 a
second) although one event takes roughly 1,000 cycles from its first segment
to its last track. Only the rate is specified, and latency is free. The rate
must hold with up to eight axial segments per superlayer whose azimuth lies
in each quadrant. A partition also fills the edge rows of its two
neighbours' segments, so one bank can receive 24 segments an event. Every stage below does at most 512 cycles of work an
event, but the stages from the first word to the linker's start run one
after another on one of the two segment stores, which must therefore be
free again 1,024 cycles after its event's first word. That chain, and the
peak link's one word a cycle, bound the peak words a quadrant may report
(*Track finder interfaces*, Throughput).

========  =================  ==============================================  ==================
stage     unit               worst-case work for one event                   cycles
========  =================  ==============================================  ==================
accept    ``seg_input``      256 segment words and the end-of-event word     257
fill      ``fill_engine``    32 rows, two groups a row, one read-modify-     256
                             write per word a group touches
scan      ``peak_scan``      4 words x 32 rows in all four banks at once     128 + pipeline
merge     ``peak_merge``     edge rule and slot loading, one candidate a     about 70
                             cycle, at most 4 x 16
link      ``linker``         every stored word once against every slot       256
fit       ``fitter``         circle and z fit, at most 64 cycles a slot      64 x ``TRACK_SLOTS``
send      ``trk_output``     one word a track and one trailer                ``TRACK_SLOTS`` + 1
========  =================  ==============================================  ==================

The fill figure comes from the row walk. A row takes the own group and one
neighbour group of up to eight segments each, and a group touches at most
four of the row's 32-bin words, so a row costs at most eight
read-modify-writes and 32 rows cost 256. The fit row sets the upper end of
``TRACK_SLOTS`` (6 planned, 4 to 8 accepted): eight slots at 64 cycles are
exactly 512. ``TRACK_SLOTS`` in ``tf_pkg`` also sets the linker's slots and
the tracks per event. It was set once, after the first synthesis, to bring
the block nearest 80,000 placed instances, and that synthesis set it to 4,
the smallest accepted count (see `Size`_).

The top accepts a new event only when a segment store is free and every
partition has a free histogram half. A half is busy from the first broadcast
word of its event until that partition's trailer for it. A store is released
when the linker starts its pass over it. The linker then reads one word every
cycle without stalling and the writer writes at most one, so every write of
the next event lands behind the read of its address. Releasing it only at the
end of the pass would run paced input at about 603 cycles an event.

Bank port budget
~~~~~~~~~~~~~~~~

In a partition the fills and scans share each bank's two ports. Since
release 2.2 the scan of a half follows that half's fill row by row, so a
fill shares the ports with its own event's scan as well as with the other
half's. The scan has priority. Per event the ports carry:

======  ======================  =====================  =============
port    fill                    scan                   busy of 512
======  ======================  =====================  =============
A       256 reads               128 reads              384
B       256 write-backs         128 clears             384
======  ======================  =====================  =============

The 128 spare cycles on each port absorb scan pauses while ``pk_ready`` is
low. When the pauses take more than that, the half stays busy and
``seg_ready`` falls, so the input slows down and nothing is lost.

Histogram partition
-------------------

Quadrant q (from the tied input ``quad_id``) owns global bins 128q to
128q + 127 in all 32 curvature rows. Its four banks ``u_bank0`` to
``u_bank3`` hold one axial superlayer each (bank k for superlayer 2k). Address
bit 7 is the event half, bits 6:2 the row and bits 1:0 the 32-bin word, so a
bank holds exactly two events. Port A only reads and port B only writes whole
words. The bit masks are tied high, the BIST pins inactive, and A_DLY and
B_DLY are tied to 1. Every partition port is registered next to its pin.

``bc_rx`` registers the broadcast, keeps the configuration items and queues
each axial segment by its home quadrant (own, lower or upper neighbour) as
"Bank queues" defines. The slope is at most 16 azimuth units a half row, or
4 bins a row, so a segment reaches its own quadrant and at most one
neighbour. A bank's queue has eight entries per class and event, two events
deep, 48 entries of 12 bits. A ninth segment in a class is dropped and flagged
in that event's trailer, because the broadcast has no back-pressure. The end
of an event is a flag per half outside the queues and is never dropped.

``fill_engine`` (``u_fill0`` to ``u_fill3``) waits for the event's end of
event and then walks rows 0 to 31. It steps the position by twice the slope
each row. Rows 0 to 15 take the own group and the lower neighbour's, rows 16
to 31 the own group and the upper neighbour's. Each group is evaluated in one
cycle and merged into at most four word masks. The read-modify-write loop is
four cycles:

1. the address register drives port A,
2. the read data is registered beside the SRAM pins,
3. the mask is ORed in and registered,
4. that register drives port B.

Up to three writes are in flight, and the SRAM gives no defined result when
one port reads the word that the other is writing. Every read address is
therefore compared with the three in-flight write addresses, and the youngest
match replaces the read data beside the pins. A word touched by both groups
of a row is read back to back with its own write-back in flight, so this path
is used in every busy event.

``peak_scan`` (``u_scan``) follows the fills of its half row by row. Each fill
engine reports how many leading rows of the half it has written back, and
the scan reads a row only once all four engines have written it. It reads the same address in all four banks, counts the four
bits of each bin, keeps the counts of the two previous rows and applies the
rule of "Local maxima" in three stages (bit count, neighbour compare, peak
encode). It clears each word three cycles after reading it. Interior bins
(1 to 126) give a peak word when they are a local maximum. Edge bins (0 and
127) give an edge entry whenever their count reaches the threshold, with the
count and a mark saying whether the bin is a local maximum inside the
quadrant. The merger needs the unmarked entries too, to judge the
neighbouring quadrant's candidates.

``peak_tx`` (``u_peak_tx``) queues the words, sends each whole on the 14-bit
``pk_data``, one word a cycle, and sends the trailer after the last clear of
the half. When its
queue cannot take another word's peaks, the scan pauses, read and clear
together, and the half stays busy.

After every core reset the partition writes zero to all 256 words of its
banks on port B (256 cycles) and then sends a ready word. This is needed
because the SRAMs power up with random contents and a core reset can leave a
half partly filled.

Top
---

``seg_input`` registers the east-edge stream and writes each accepted word
into ``u_store0`` or ``u_store1``, one store per event, alternately.
``bcast`` drives the axial segments and the end-of-event words onto the
broadcast bus through one register stage, which is placed at the channel's
mouth. ``event_ctl`` keeps the state of the halves and stores and holds
``seg_ready`` low after a core reset until all four ready words have arrived
and the first configuration load has been sent.

``peak_merge`` takes every word from every partition as it comes. It keeps a
candidate list of 16 entries and an edge table (32 rows by two sides) per
quadrant, as "Candidates" defines, so a quadrant with many peaks never holds
its own trailer back. Only after the fourth trailer of an event does it apply
the edge rule and load the slots, in quadrant order and then list order. The
result is therefore the same whichever partition finishes first. The edge
rule carries the local-maximum test across the quadrant edges, so the four
quadrants behave as one histogram of 512 bins that wraps from bin 511 to bin
0. The comparisons are given in "Edge rule".

The ``linker`` reads the event's store on port A, one word a cycle. Each slot
gets its predicted azimuth at every superlayer when it is loaded, so the work
per cycle is a subtraction, an absolute value and a window compare per slot,
and a keep-the-smallest update per slot and superlayer. The segment fields
fan out to every slot, so they are registered once and may be duplicated by
synthesis.

The ``fitter`` works on its own copy of each linked record, so the linker can
move on. The circle fit uses the axial residuals directly. The z fit
converts each stereo residual d to z with the superlayer's z scale,
z = (d * zscale) >> 4, where ``zscale`` is a ring register (0x31 to 0x37,
odd superlayers only). Both fits share one sequential divider for 1/det. The
16 x 16 multipliers are pipelined in three stages. ``trk_output`` sends each
event's tracks and then its trailer through a valid/ready skid buffer.

Register ring and configuration loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_node`` runs on ``ring_clk``, forwards every ring byte with one cycle
of latency and holds the staging and committed register sets. ``cfg_xfer``
moves the committed set into the core by a four-phase request and acknowledge
through two-flop synchronisers, as "Configuration loads" describes. A load is
applied only while the block is empty, so every event is processed with
exactly one configuration. Commits are rare run-control events, and the
event slots lost while the pipeline drains do not matter.

A ring reset during the copy clears the committed set while the core is
sampling it, and the core could take a mix of old and reset bits. The ring
reset also clears the acknowledge asynchronously, and the core's
synchroniser shows the fall within three core cycles (up to one cycle to the
next edge, then two flops). The core therefore keeps its request up for four
cycles after the copy and applies the copy only if the acknowledge stayed high
all that time. Otherwise it discards the copy and starts again.

Status (event count and drop counters) crosses the other way as a word
captured on a synchronised toggle, so the ring side never reads a torn word.
The held word has no reset, and the toggle and its echo run on the ring
reset, so a core reset never changes the word while the ring side takes
it.

Clocks, resets and modes
------------------------

============  ==================================  ==========  ==========  ===========  ==========
clock         source                              ``func``    ``shift``   setup        hold
                                                                          uncertainty  uncertainty
============  ==================================  ==========  ==========  ===========  ==========
``core_clk``  chip clock pad, southwest corner    7.299 ns    40 ns       0.22 ns      0.05 ns
``ring_clk``  north edge                          40 ns       40 ns       1.0 ns       0.05 ns
============  ==================================  ==========  ==========  ===========  ==========

The two clocks are asynchronous. Every crossing goes through ``sync_2ff``,
except the committed set and the status word, which are sampled only while
the handshake holds them stable. Crossings are bounded by a maximum delay
rather than cut.

========  =============  ===========  ==========================================
mode      ``test_mode``  ``scan_en``  use
========  =============  ===========  ==========================================
func      0              0            normal operation
shift     1              1            scan shift, both clocks at 25 MHz
========  =============  ===========  ==========================================

Full scan uses the kit's scan flops with reset (sg13g2_sdfrbpq_1 and
sg13g2_sdfrbp_1). In shift, ``test_mode`` takes every reset synchroniser and
the partitions' reset register out of the path, and ``scan_en`` drives the SCE pin of every clock
gate (sg13g2_slgcp_1 behind ``clock_gate``). There are four core chains and
one ring chain. Each core chain runs through the top and the four partitions
in turn (top, NE, NW, SW, SE, top), so each partition has four chain
segments. Chains never mix the two clocks, so no lock-up latch is needed, and
the approved list has none.

Both resets are asserted asynchronously and released through a two-flop
synchroniser in their own domain (``u_core_rst_sync`` and
``u_ring_rst_sync``). The top's synchronised core reset is registered once
more at each partition's pin, so the partitions leave reset one cycle after
the top's own units, and the top waits for their ready words. Minimum
lengths, what a reset of one domain does alone and the rule for leaving test
mode are in "Resets". Leaving test mode takes both
resets, overlapping, because scan shifting also fills the ring's register
set, which a core reset does not touch.

Approved cell list
------------------

The production run is qualified only for a subset of the library.
``flow/cells/approved_cells.tcl`` derives that subset from a Liberty file
given as its argument and writes the approved list and the don't-use list.
It classifies every cell from its Liberty description and removes the
following kinds:

* four-input gates (and4, nand4, nor4, or4, a22oi),
* 4:1 muxes (mux4),
* five-input AOIs (a221oi),
* tri-state cells and the bus keeper (ebufn, einvn, sighold),
* delay cells (dlygate4sd),
* latches other than clock gates (dlhq, dlhr, dlhrq, dllr, dllrq),
* drive-16 cells (buf_16, inv_16).

The script only removes cells. It never adds a name, so the list can never
hold a cell that the installed kit lacks, and a later kit's new cell of an
excluded kind is removed by its kind rather than by a name in a table. A cell
that it cannot classify stops it with an error instead of being guessed. On
the kit's slow Liberty it keeps 57 of 84 cells. The chip's other blocks reuse
the same script. Every synthesized, scan-inserted, routed and ECO netlist is
checked against the list.

Size
----

The planned size is now the measured one. With ``TRACK_SLOTS`` = 4 the
block has about 24,500 placed instances in each partition and 31,000 at the
top, against a first estimate of 16,000 a level. The top's count holds only
its own cells, with the four partitions and the two stores as macros.

==============  ==============  ===============  ==============================
level           first estimate  first synthesis  signed-off layout
==============  ==============  ===============  ==============================
each partition  16,000          17,356           24,539
top             16,000          23,207           31,048
block           80,000                           129,204 (4 x 24,539 + 31,048)
==============  ==============  ===============  ==============================

The synthesis figures are from the run record *First synthesis and the
track slot count*. The layout figures are the utilization lines of our own
checks in the ``make signoff`` run on commit ``a208849``, and the sign-off
placement reports give the same counts. The requirement stands as it was,
and the block is about 62% over it. The top held 34,097 instances before
its clock tree was rebuilt as one local tree, which took 3,068 hold buffers
out (*Top level: from the first full sign-off to SIGNOFF PASS*).

The estimate missed mostly in the partitions. The four fill engines came to
about 2,800 cells each and the broadcast queues to 2,304 flip-flops, so a
partition synthesizes at 17,356 cells and its trial placement already held
21,379 instances, about 34% over. The slot count cannot make up for that,
because each slot costs only about 800 cells at the top. The rest of the
growth from synthesis to the routed layout is the cells that the layout
flow adds: tie cells, the clock trees, repair buffers and hold buffers
(1,517 in a partition and 1,703 at the top). Nothing was cut or added to
move the figure.

Floorplan
---------

Partition
~~~~~~~~~

A partition is a 1,600 x 1,000 um rectangle with its port edge on the long
south side. The size follows from the banks and a cell estimate, with cell
areas from the kit's Liberty and the bank outline from the SRAM's LEF.

===================================  ================================  ============
item                                 estimate                          area (um2)
===================================  ================================  ============
banks                                4 x 702.83 x 136.97 um            385,000
scan flops with reset                5,000 x 64 um2                    320,000
other cells                          13,000 x 10 um2                   130,000
total                                                                  835,000
===================================  ================================  ============

Over 1.6 mm2 that gives 52%, counted as cells and macros over the core, as
the floorplan check measures it. The routed partition has 500,845 um2 of
cells against the 450,000 um2 estimated here, and with the banks it fills
56.1% of its core (own checks, commit ``a208849``), within the 62% that the
floorplan allows once placed. The queues alone are 2,304 of the flops
(48 entries x 12 bits x 4 banks). The other cells average about 10 um2
because most are two- and three-input gates of 7.3 to 9.1 um2, with some
XORs and muxes of 14.5 and 18.1 um2.

The banks form a 2x2 group. Two banks side by side take 1,405.7 of the
1,600 um, which leaves about 194 um for the gap between the inner pair and
the halos. The outer pair sits flush with the north edge in R0, pins facing
south (inward). The inner pair is MX, pins facing north across a middle band
that holds the four fill engines, bit-sliced along the pins, and the scan
unit in the middle. Between the inner pair and the port edge lies a strip
for ``bc_rx``, the queues and ``peak_tx``, reached through the gap between
the inner banks. The pins are grouped towards the east end of the port edge
(the top's side) in interface order, with ``core_clk`` at the edge's middle.

Block
~~~~~

The four partitions form a 2x2 array in the west inside a 20 um border,
which the top keeps for the clock and reset entry and its grid. The north row
is placed R0 and the south row MX, so every partition's port edge faces the
horizontal channel. Mirroring about the x axis leaves the x positions of the
partitions' vertical straps unchanged, which the grid relies on.

=============  ==========================================  ===========
direction      parts                                       um
=============  ==========================================  ===========
width          20 + 1,600 + 20 + 1,600 + 700 + 20          3,960
height         20 + 1,000 + 25 + 1,000 + 20                2,065
=============  ==========================================  ===========

The vertical channel between the columns is 20 um and the horizontal one
between the rows 25 um. The block is 8.2 mm2 with an aspect ratio of 1.9.

The top's region is the east 700 um (700 x 2,025 um inside the border). Its
two stores stand R270 along the east edge, each 137 um wide and 703 um tall,
with their pins facing west towards the linker. ``seg_input`` and
``trk_output`` sit at the east edge by their pins, ``peak_merge`` and the
``bcast`` register at the channel's mouth, the linker beside the store pins,
the fitter between the linker and the output, and ``ring_node`` and
``cfg_xfer`` at the north edge. The region was sized for the first
estimate of 16,000 instances, which with the partition's mix of flops and
gates take about 400,000 um2, and with the stores (193,000 um2) start the
region at about 42%. The routed top has about twice that count (see `Size`_),
with 670,791 um2 of cells, in the same outline.

=================================  =====================  ================================
port group                         side                   note
=================================  =====================  ================================
``core_clk``, ``core_rst_n``       southwest corner       chip clock pad
``seg_*``, ``trk_*``               east                   near ``seg_input``, ``trk_output``
``ring_*``                         north                  near ``ring_node``
``test_mode``, ``scan_*``          south
=================================  =====================  ================================

Horizontal channel
~~~~~~~~~~~~~~~~~~

The channel carries at most about 98 nets at any cut:

==========================  ======================================  ======
group                       nets                                    count
==========================  ======================================  ======
broadcast                   valid 1 + kind 2 + data 16              19
peak buses                  4 x (valid 1 + ready 1 + data 14)       64
scan chains                 in and out of four chains               8
control                     reset, ``test_mode``, ``scan_en``       3
partition number            ``quad_id`` ties of the west column     up to 4
total                                                               98
==========================  ======================================  ======

Metal3 and Metal5 both run horizontally at a pitch of 0.42 um (from the kit's
technology LEF), so 25 um holds 59 tracks on each, 118 in all. The clock
trunk on Metal5 at double width and spacing takes about three of them, and
every TopMetal1 via stack takes a few more where it lands. The top's global
routing keeps the full track count of Metal3 and Metal5 (it reserves 30%
only on the vertical layers), so the 98 nets fill about 85% of the tracks.
They all cross the cut at the east end of the east partitions' pin groups,
which is the block's tightest area (see `Release 2.3`_). Up to release 2.2
the peak buses had 7 data bits and the channel 70 nets. The channel holds no cell rows other than the clock
trunk's buffers at the taps.

The ``bcast`` output register and ``peak_merge`` sit at the channel's mouth
and the partitions' pins are grouped towards it, so no channel net is longer
than about 1.9 mm (from x = 3,240 um to the west column's pins near
x = 1,400 um). Such a net needs no repeater (see `Port budgets`_).

Clock tree
----------

The clock enters at the southwest corner, runs up the west border to the
horizontal channel and along it as a trunk on Metal5 at double width and
spacing. The trunk taps each column's two partitions at their ``core_clk``
pins and ends in one local tree in the top's region. The partitions'
latency comes from their timing views, and the top's tree is balanced
against it.

The insertion delay, from the ``core_clk`` port to every flop and SRAM clock
pin, is estimated at about 3.5 ns at the slow corner, within the limit of
5.1 ns. The estimate is built up as follows.

* Double-width Metal5 has about 0.34 ohm/um and 0.09 fF/um. A 500 um
  stage driven by sg13g2_buf_8 (45 fF of wire and 8 fF of input) takes
  about 0.17 ns at slow, or 0.34 ns a millimetre. The wire's own RC delay
  is only about 6 ps.
* The longest branch runs 1.03 mm up the border, 3.2 mm along the channel
  and up to 1.7 mm inside the top's region, about 6 mm in all, or 2.0 ns.
* A local tree of four levels adds about 0.8 ns, giving 2.8 ns.
* The partition branches are shorter (about 3.5 mm of trunk and 1.4 ns
  inside the partition, 2.6 ns) and are balanced up to the longest one.
* The 5% late derate and slew degradation on the long wires bring the total
  to about 3.5 ns.

The skew limit is 0.7 ns over every flop and SRAM clock pin, measured flat.
A tree of this size spreads by about 0.3 ns on its own, and the balance
between the trunk's taps and the four partition views costs up to about
0.2 ns, so about 0.2 ns is left. The SRAM clock pins are therefore balanced
with their registers. A deliberately early SRAM tap of 0.3 ns would use up
this margin and more, which is why the SRAM hold is repaired with buffers
instead (see `SRAM hold`_).

Power grid
----------

The block's supplies are vertical TopMetal1 straps at one pitch and offset
across the whole block. Each partition draws its TopMetal1 straps at the same
pitch and offset from its own origin, so the top's straps lie on the
partition's pins, and the chip's TopMetal2 grid lands on the top's straps.
The two partition columns start 1,620 um apart (1,600 um partition and
20 um channel). Straps at one pitch and offset meet both columns only if the
pitch divides 1,620 um, so we use 90 or 180 um. The block's offset is the
partition's plus the 20 um border. For example, with a 180 um pitch and a
partition offset of 50 um, the block's straps are at 70, 250, 430 um and so
on, and the east column's straps at 1,640 + 50 + 180n = 70 + 180 (n + 9) fall
on them.

Below TopMetal1, Metal5 straps run horizontally, over the partition SRAMs
too, where they cross the SRAMs' Metal4 VDD!, VDDARRAY! and VSS! pins. The
R270 stores have those stripes running east to west, parallel to Metal5, so
each store gets a macro grid of vertical straps across it, at least two over
its 137 um width.

The specification allows 3% static drop per rail. The partition's grid hangs
from the top's straps, so the two drops add. We split the limit as 1.5% in
each partition and 1.5% at the top.

Timing budgets
--------------

Every budget below is at the slow corner (1.08 V, 125 C) with 5% OCV and the
0.22 ns setup uncertainty, unless stated otherwise.

SRAM read
~~~~~~~~~

The read data of a bank goes straight into a register beside its pins, with
no logic in front of it. From the SRAM's slow Liberty, A_CLK to A_DOUT is
5.31 ns (rise, 0.11 ns clock slew, 5 fF load).

====================================================  ==========
item                                                  ns
====================================================  ==========
period                                                7.299
setup uncertainty                                     -0.22
clock to output with 5% late derate (5.31 x 1.05)     -5.58
capture register setup (sg13g2_sdfrbpq_1)             -0.32
slack before wire and local clock skew                1.18
====================================================  ==========

About 1.2 ns is left, enough for the short wire to the register and the
local skew between the SRAM clock pin and its register. Any logic in front
of the register would eat this quickly, so the forwarding mux sits after it.

SRAM hold
~~~~~~~~~

The SRAMs need long hold times on their inputs. The values below are from
the SRAM's Liberty at 0.11 ns clock and data slew.

===================  ============  ============  ============
pins                 slow (ns)     fast (ns)     setup, slow
===================  ============  ============  ============
A_ADDR, B_ADDR       0.85          0.34          -0.73
B_DIN                0.98          0.35          -0.86
MEN, REN, WEN        0.38          0.18          0.32
===================  ============  ============  ============

At the smallest slews in the table B_DIN needs 1.03 ns at slow, so we plan
for that. A launching flop gives about 0.32 ns of clock to output at slow
with the early derate. The shortfall is 1.03 + 0.05 - 0.32 = 0.76 ns, and an
sg13g2_buf_1 driving another adds about 0.09 ns, so each timed input needs
about nine buffers beside its pin. A bank has 52 timed inputs (8 + 8
address, 32 data, four enables). At nine buffers each, a partition gets
4 x 52 x 9 = 1,872 buffers of 7.26 um2, or 13,600 um2, about 3% of its cell
area against the 10% limit. The top's two stores add 936 buffers
(6,800 um2). The slow corner sets the count. At fast the same chain gives
about 0.5 ns against a need of at most 0.45 ns, and the negative setup times
leave room for the extra delay on these paths.

Port budgets
~~~~~~~~~~~~

Port budgets are counted from the mean clock arrival at the block's own
registers, and the chip's timing model of the block carries the insertion
delay. The insertion delay is therefore not spent out of the port budgets,
as long as the port registers sit near the mean arrival. An early clock
branch for the output registers would break that condition and is not used.

===========================  ==========  ==============  =========================
path                         outside     inside          design
===========================  ==========  ==============  =========================
segment input, block         2.9 ns      4.18 ns         register at the pin
track output, block          3.3 ns      3.78 ns         register at the pin
ring input and output        18 ns       21.0 ns         register at the pin
partition input and output   4.4 ns      2.68 ns         register at the pin
===========================  ==========  ==============  =========================

The inside figure is what is left of the period after the uncertainty and
the outside budget (for example 7.299 - 0.22 - 2.9 = 4.18 ns, and for the
ring 40 - 1.0 - 18 = 21.0 ns).

The partition's 4.4 ns is 60% of the period, left to the top for the
channel wires. On the top's side, a net of 1.9 mm needs about 0.35 ns of
clock to output, 0.35 ns for an sg13g2_buf_8 and 0.1 to 0.5 ns of wire RC
(Metal5 or Metal3), about 1.3 ns with derates. Adding the full 0.7 ns of skew
still leaves about 2.4 ns of the 4.4 ns, so no repeater is needed.

Pipeline stages
~~~~~~~~~~~~~~~

==========================  ======================================================
path                        budget
==========================  ======================================================
fill modify and forward     register to register beside the pins, two mux levels
                            and an OR
broadcast and peak buses    one cycle from a top register to a partition register
scan count and compare      three stages (bit count, neighbour compare, encode)
linker compare              two stages on precomputed predictions
fitter multiply             16 x 16 in three stages
==========================  ======================================================

Without four-input cells the counts and compares are deeper than usual, so
none of these stages can be merged. Placed timing at the slow corner, with scan
flops, clock gates, OCV and uncertainty, must come within 5% of the period
(a WNS no worse than -0.365 ns) before the trial netlist is done.

Levels and sign-off
-------------------

===============  ==================  ============================================  ===========
level            module              configuration                                 modes
===============  ==================  ============================================  ===========
partition        ``hough_quadrant``  ``signoff/hough_quadrant.toml``               func, shift
top              ``track_finder``    ``signoff/track_finder.toml``                 func, shift
top, ECO         ``track_finder``    ``signoff/track_finder_segment_count.toml``   func, shift
partition, 1.2   ``hough_quadrant``  ``signoff/hough_quadrant_spare_cells.toml``   func, shift
top, 1.2         ``track_finder``    ``signoff/track_finder_spare_cells.toml``     func, shift
top, 1.3         ``track_finder``    ``signoff/track_finder_config_flag.toml``     func, shift
===============  ==================  ============================================  ===========

The partition is hardened once and placed four times. Its signals route on
Metal1 to Metal5 and its grid uses Metal5 and TopMetal1. The top routes up to
TopMetal1, and TopMetal2 belongs to the chip.

Sign-off at both levels covers setup and hold at slow and fast with 5% OCV,
the port budgets, electrical limits, the grid and its static drop, DRC and
LVS. The top's bench prints ``FIGURE cycles_per_event N`` from its sustained
workload, which must not exceed 512. The project's own scripts measure what
sign-off does not: flat timing across the levels, insertion delay and skew
over every flop and SRAM clock pin, hold-buffer area at each level, the
approved cell list in every netlist, scan shift through every chain and the
four-state reset check.

The instance counts in `Size`_ and the partition's routed utilization are
measured. The other figures here that depend on a layout, such as the
insertion delay and skew and the hold-buffer count, are the plan's
estimates, derived as shown. The README's table of targets gives their
measured values.

Segment-count ECO
-----------------

Release 1.0 was handed to chip integration before the track serializer's
monitoring asked for each event's number of accepted segment words in the
trailer word. With that count, chamber occupancy can be watched event by
event without reading the register ring. The change is made as a functional
ECO on the released top's routed layout and gives release 1.1. The four
partitions stay exactly as released. The field is defined in *Track finder
interfaces* (Track and trailer words): bits 8:0 of the trailer carry the
segment words that were accepted and stored, 0 to 256.

The count exists already. ``seg_input`` counts the accepted words of each
event up to 256 and keeps the total beside each segment store
(``store_count``), because the linker needs it to read the store. The store
is handed back to the writer as soon as the linker starts its pass, so the
count must be copied then. The linker therefore takes ``store_count`` of the
store it reads into a new register, ``event_accepted``, in the same cycle as
the drop count, and the hand-off bank copies it into ``bank_accepted``
behind the bank's existing clock gate. The trailer word takes
``bank_accepted`` in bits 8:0, where it had zeros. In the fitter, the
record register's bits 8:0 now load that count in a trailer record instead
of zeros. The RTL change is a patch to ``linker.sv`` alone.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - change
   * - ``u_linker.event_accepted``
     - 9
     - new, loaded from the store's count when the pass starts
   * - ``u_linker.bank_accepted``
     - 9
     - new, on the hand-off bank's gated clock
   * - ``u_fitter.record_bits[8:0]``
     - 9
     - next state changed, since trailer records load the count

Nothing else changes. The ports, the pins and their order, the outline, the
partitions, the stores, the clock tree's structure, the constraints and the
ring's register map stay as released. Throughput and the latency of track
and trailer words do not change either. The count moves with the drop count,
at the same two moments (the start of the pass and the bank copy), and the
trailer leaves through the same registers as before.

The 18 new registers are scan flops. Each is stitched into the core chain
right after its nearest neighbour on the same clock net, so one core chain
grows by nine flops for each register group.

Size of the change
~~~~~~~~~~~~~~~~~~

The estimate below was made from the RTL before the layout, and the ECO's
own targets in its configuration are bounded from it.

- Cells added, about 60 and at most 90. The 18 registers come first. Each
  bit of ``event_accepted`` needs a 2:1 multiplexer to select the store and
  one to hold its value outside the pass start (18). ``bank_accepted`` needs
  no logic, since the bank's clock gate already enables it. Each record bit
  needs one multiplexer between the trailer's count and the track record
  (9). Cones are copied whole from the patched netlist, so the pass-start
  decode and its fanout buffers come again, about 15 cells. Hold repair may
  add up to one buffer at each of the 27 new data ends, which gives the
  bound of 90.
- Cells removed, about 10 and at most 20: the old next state of the nine
  record bits (a gate with the trailer flag each) and the buffers of that
  cone.
- Cells moved, none. Every cell of the released layout is locked while the
  new cells are placed.
- Nets rerouted, about 150 and at most 250. The new cells drive about 70
  nets. About 60 existing nets gain or lose pins: the two store counts,
  the pass controls, the linker's nine low ``fit_y`` bits and its trailer
  flag, the record bits' old inputs, the clock, reset and scan enable leaf
  nets that the new registers join, and the chain nets at the insertion
  points. Each of their wires is removed and routed again.


Spare cells
-----------

After the base layers are taped out, a fix to this block can only be made in
the metal layers. Release 1.2 therefore adds spare cells to both levels, as
ECOs on the routed layouts of release 1.1: the partition as released in 1.0
and the top after the segment-count ECO. The function, ports, pins, outline
and the place of every released cell stay as they were. A later metal-only
fix rewires spare cells and leaves every cell, place and fill cell alone.

Cluster mix
~~~~~~~~~~~

The mix follows the fixes that this logic would most likely need. The fill
engine, the peak scan and the linker are built from counters, compares and
their enables. A wrong count limit or compare takes XOR gates and an
AND-OR term or two, and a missing enable or select takes a 2:1 multiplexer.
The linker's and fitter's control and the ring's register decode are small
state machines, where a fix usually adds a register and a few NAND, NOR and
inverter gates. Each cluster therefore holds the twelve cells below, all from
the approved list, and the flops are the design's own scan flop so that a
new register behaves like its neighbours.

======================  =====  ==========================================
cell                    count  typical use in a fix
======================  =====  ==========================================
``sg13g2_sdfrbpq_1``    2      a new or retimed register, a state bit
``sg13g2_mux2_1``       1      a select or a hold path
``sg13g2_nand2_1``      2      decode and enable terms
``sg13g2_nor2_1``       1      decode and enable terms
``sg13g2_xor2_1``       1      a compare bit or a count bit
``sg13g2_inv_1``        2      polarity
``sg13g2_buf_2``        1      a load split or a delay on a short path
``sg13g2_a21oi_1``      1      AND-OR term (set or clear of a state bit)
``sg13g2_o21ai_1``      1      OR-AND term
======================  =====  ==========================================

Each cluster also holds twelve ``sg13g2_tielo`` cells, one for each spare,
and one ``sg13g2_tiehi`` for the flops' resets, 25 cells in all.

Count and grid
~~~~~~~~~~~~~~

About 2% of each level's placed cells are spares, and their area stays under
3% of the level's standard-cell area. Clusters sit on a regular grid over
the level's standard-cell region, one cluster at the centre of each grid
cell. The rule for the grid is that every register of the level lies within
150 um, straight-line and centre to centre, of a spare flop. The farthest
register from a grid-cell centre lies half a diagonal away, so the grid's
pitch is chosen with that half diagonal under about 140 um, which leaves
about 10 um for legalization. A grid point that falls on a macro, its halo or
a placement blockage moves straight out to the nearest free side. At the
partition the banks push eight points to their long edges. At the top the
two stores push the points of the east column to their west side.

=========  ========================  ==============  ========  ============  ==========
level      region                    grid            clusters  spare cells   farthest
                                                               (functional)  register
=========  ========================  ==============  ========  ============  ==========
partition  the core, 1,595 x 990 um  8 x 5,          40        1,000 (480)   135.3 um
                                     199 x 198 um
top        east of the partitions,   4 x 13,         52        1,300 (624)   121.4 um
           x 3,240 to 3,960 um       180 x 159 um
=========  ========================  ==============  ========  ============  ==========

At the partition the 480 functional spares are 1.96% of the 24,543 placed
cells of release 1.0, and the 1,000 spare cells take 12,556 um2, 2.51% of
its standard-cell area. At the top the 624 functional spares are 2.01% of
31,116 cells (the partitions and stores count as one each), and the 1,300
spare cells take 16,322 um2, 2.52%. The four partitions together hold 4,000
more. The
distances are measured by the spare-cell stage on the legalized layout and
held again by the project's own spare-cell check.

Connections
~~~~~~~~~~~

Every low input of a spare is tied through a tie cell of its own, placed in
the same cluster, so a fix that takes one spare rewires that spare's tie net
alone and leaves its neighbours' ties as they are. A first layout shared
four ties among a cluster's 26 low inputs, eight at most on one tie (the
fanout limit). Sign-off's extraction of the top's DEF then found one such
net with partial parasitics, although lvs passed, and nets of one or two
loads have not shown that. Every output is left open. Each spare flop has its reset held inactive through the
cluster's ``sg13g2_tiehi``, and its scan enable, scan input and data input
tied low, so no spare flop is in a scan chain and the chains stay as
released.

A spare flop's clock could be tied too, which would leave the clock tree
exactly as released, add no clock power and leave every clock leaf's load
alone. We tried it on the partition, and the timer then reports the flop's
clock pin as an unclocked register pin. Sign-off's constrained check asks
for a clean ``check_setup``, so that choice fails sign-off. The spare flops
are therefore joined to the clock tree in the base: each one joins the
nearest leaf of ``core_clk`` that is driven through buffers alone from the
clock port (no clock gate above it), still has fewer than eight sinks, and
clocks no macro. Leaves of a bank or store are left alone, because a later
clock there takes slack from the read paths into the linker and the fill
engine, which are the tightest paths of the block. In a first trial at the
top, three spare flops on the store's leaf took 77 ps from the worst setup
path.

This choice costs clock power. Each spare flop's clock pin and its branch
wire switch at 137 MHz, about 7 uW a flop at the typical corner. Sign-off's
power on the first layouts rose by 0.57 mW in each partition and by 3.1 mW
for the block, 2.7% of its power, for its 424 spare flops. The frozen
check's clock tree item excepts ``spare_*``, since the spare flops are new
sinks. A later metal-only fix then needs no clock
wire for a spare flop on ``core_clk``: it rewires the data input, the output
and, where the new register must reset, the reset pin. A register on a gated
clock or on ``ring_clk`` moves its clock pin to a leaf of that clock, which
is also a metal-only change.

Names and protection
~~~~~~~~~~~~~~~~~~~~

Spare instances are named ``spare_cNN_FUNCTIONi`` (for example
``spare_c07_flop1`` or ``spare_c07_tielo3``) and their tie nets
``spare_cNN_lowi`` and ``spare_cNN_high``. Scripts and the frozen check find
them by the pattern ``spare_*``. Every spare instance and tie net carries
``dont_touch`` in the database, so no later step of the flow resizes,
buffers or removes them.

Size of the change
~~~~~~~~~~~~~~~~~~

The spare-cell stage's own targets are bounded from the plan.

- Cells added: the clusters times 25, so 1,000 at the partition and 1,300
  at the top.
- Cells removed, moved and resized: none. Every released cell is locked
  while the spares are legalized, and fill cells are placed again around
  them.
- Nets rerouted: the new tie nets (13 a cluster, 520 and 676), plus the
  clock leaves that gain a spare flop (at most two a cluster, so at most 80
  and 104), 600 and 780 in all. The detailed router also moves existing
  nets that are in the way of the new wires. On the partition's first
  layout it moved 109 of them beside its 256 own nets, so half as many again
  is allowed, and the bounds are 900 at the partition and 1,200 at the top.


Configuration flag
------------------

A commit, a ring reset or a core reset loads new thresholds, radii and fit
weights between events, and before release 1.3 nothing in the output said
from which event the new set applies. Release 1.3 marks the first trailer
after every load in trailer bit 9, as defined in *Track finder interfaces*
(Track and trailer words, Configuration loads). Release 1.2's base layers
are taken as taped out, so the change is a metal-only ECO on release 1.2's
routed top, made from its spare cells and new wiring alone. The partition
stays as in release 1.2.

The linker keeps a new register, ``config_loaded``. It is set by
``cfg_applied``, the one-cycle pulse with which the core applies a loaded
set, and cleared when the fitter takes a trailer (``fit_valid``,
``fit_ready`` and ``fit_trailer`` together). A load is applied only while
the block is empty, and the input stays closed until it is applied, so the
register is stable while the first trailer after the load is offered. The
trailer word takes it in bit 9, where it had a zero, and the fitter's record
register loads that bit in a trailer record instead of the zero. The RTL
change is a patch to ``linker.sv`` and a port in ``track_finder.sv``.

.. list-table::
   :header-rows: 1

   * - register
     - change
   * - ``u_linker.config_loaded``
     - new, on ``core_clk`` with the core's synchronized reset
   * - ``u_fitter.record_bits[9]``
     - next state changed, since trailer records load the flag

Nothing else changes: ports, pins, outline, partitions, stores, the clock
tree, constraints, the ring's register map, throughput and latency stay as
in release 1.2.

Cone and spares
~~~~~~~~~~~~~~~

Synthesis of the patched RTL gives the new register's next state as one
AND-OR gate, ``config_loaded & !(record load & trailer) | cfg_applied``,
where the NAND term is new and the record register's load enable (the
fitter's clock-gate enable) and its trailer select exist already. The
record bit's next state is a 2:1 multiplexer between the track record's
bit and the flag, selected by the trailer select. No spare is an AND-OR
gate with a true output, so that gate is built as the cluster's
``sg13g2_a21oi_1`` followed by an inverter.

====================  =====  ==============================================
spare                 count  use
====================  =====  ==============================================
``sg13g2_sdfrbpq_1``  1      ``config_loaded``
``sg13g2_nand2_1``    1      ``!(record load & trailer)``
``sg13g2_a21oi_1``    1      the AND-OR term, inverted
``sg13g2_inv_1``      1      the term's output polarity
``sg13g2_mux2_1``     1      ``record_bits[9]`` in a trailer record
====================  =====  ==============================================

The flag's flop keeps its clock on the ungated ``core_clk`` leaf that the
spare stage joined it to. Its reset pin moves from the cluster's tie-high
to a leaf of the core domain's synchronized reset, and its scan pins join
the nearest core chain: its scan input takes the chain net of the nearest
register that feeds another flop's scan input directly, that next flop's
scan input takes the new flop's output, and its scan enable joins a nearby
scan-enable leaf. The chain grows by one flop.

Masks
~~~~~

The change keeps as many masks as it can. The new and changed nets are
routed on Metal1 to Metal3 while every other net's wires are held as fixed
shapes, so Via3 and every layer above keep release 1.2's shapes. A changed
net whose old wire reaches Metal4 or above keeps that wire, and each pin
that it gains is joined by a tap from the net's nearest cell pin, routed on
Metal1 to Metal3. Such a net must lose no pin, because its wire still
reaches the pin. A spare whose tie net is routed above Metal3 is therefore
never taken, and the scan stitch takes its chain net among those routed on
Metal1 to Metal3. The masks that differ are Metal1, Via1, Metal2, Via2 and
Metal3.

Size of the change
~~~~~~~~~~~~~~~~~~

The change's own targets in its configuration are bounded from this
estimate.

- Cells added, removed, moved and resized: none. Every new gate and flop is
  a spare of release 1.2, and fill stays.
- Nets rerouted, about 20 and at most 30. The five spares drive five new
  nets. About eight existing nets gain or lose pins: the load pulse, the
  record load enable, the trailer select, the record's track bit, the reset
  and scan-enable leaves that the flop joins, the chain net at the
  insertion point and the record bit's old input. The five spares leave
  six tie nets, five of their own tie cells and the cluster's tie-high.
  Other wires are held, so the router moves no neighbour, and half as many
  again is allowed for the taps' partners and for a different choice of
  spares.

The release run of 1.3 measured 19 nets rerouted and no cell added,
removed, moved or resized.


Release 2.0
-----------

Release 2.0 is a second base revision of both levels, ``hough_quadrant_rev2``
and ``track_finder_rev2``. It keeps release 1.3's function and ports (the
RTL with the segment-count and configuration-flag patches, unchanged), and
every mask is new. Its purpose is to recover the cell area and power that
the implementation of releases 1.0 to 1.3 spent, and to draw a smaller
outline.

Targets
~~~~~~~

The targets are measured against release 1.3's release run. The partition
of 1.3 is the spare-cell partition of 1.2.

=========================================  ==============  ==============
figure                                     partition       block (top)
=========================================  ==============  ==============
cell area with spares, ``cell_area_um2``   <= 487,700 um2  <= 631,700 um2
power at typical on the workload           <= 22.67 mW     <= 112.48 mW
placed instances, spares left out          <= 22,085       <= 27,999
=========================================  ==============  ==============

The area and power limits are 5% under 1.3's (513,401 and 664,965 um2,
23.86 and 118.40 mW) and the instance limits 10% under (24,539 and 31,110).
The block's power includes its four partitions. The partition is a
rectangle at 52% starting utilization of its own netlist, with its port
edge on a long side facing the channel. The top is about 2:1, with the 2x2
array in the west, channels of at most 25 um, the stores on the east edge
and the clock entering at the southwest corner. Every other target of this
specification holds as in release 1.3, and the spare cells follow the plan
in `Spare cells`_, placed with the base layers.

Where 1.3's area and power go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run record *Area and power of release 1.3* has the tables. The
partition's 25,539 placed instances are 17,352 synthesized cells and about
8,200 that the layout adds. By area its 5,179 scan flops with reset take
329,000 um2 (64%), which no layout measure can touch. Of the rest, the
buffer trees that placement builds for nets over Liberty's fanout limit of
8 take 25,500 um2 (the scan enable and the core reset alone 13,800), the
clock tree 19,500, the spares 12,600, the hold buffers 12,100 and the 1,016
tie cells 7,400. There is one tie for each constant pin of the banks (BIST
and mask pins), and three quarters of the hold buffers stand in chains in
front of the banks' ``B_DIN`` and address pins. The top is alike, with
2,297 clock cells of 47,100 um2 (1,207 of its leaves are ``buf_8``) and
1,703 hold buffers, most before flops' scan and data inputs.

Of the partition's 23.86 mW, the clock network with the flops' clock pins
takes 14.5 mW, the banks 3.7, the rest of the flops' power 3.8, the
combinational logic 1.3 and the spare flops with their branches 0.5. The
1,537 flops that no clock gate serves draw 8.5 mW at their clock pins, the
3,642 gated ones 1.2. The block's 118.40 mW is 95.5 in its four
partitions, 1.1 in the stores and 21.8 in the top's own logic, of which the
clock network takes 17.3.

Measures
~~~~~~~~

Each measure was judged at placement or global routing before it went into
the flow. The estimates are from those trials.

==========================================  ===========================================
measure                                     estimate
==========================================  ===========================================
ties shared by up to 8 pins within 60 um    partition 1,018 to 136 ties, -6,400 um2;
                                            top 526 to about 76, -3,300 um2
banks' clock taps 0.35 ns earlier           hold buffers at the partition's repair
                                            1,352 to about 800 (-4,000 um2)
hold repaired to 0.05 ns, no padding        about 130 fewer hold buffers a partition,
                                            more at the top
clock leaves up to 150 um across            about 300 fewer tree cells a partition
top's trees at 0.2 ns of leaf slew          top clock cells 47,100 to about 36,500 um2
buffers on the partition's outputs          +12 cells, for sign-off's port-buffer rule
longer mapping search in synthesis          -1% of synthesized area at both levels
constant and equal registers dropped (top)  37 registers
clock gates for register enables            56 gates for 250 bits, about -1.2 mW
                                            a partition
downsizing on positive slack                about -1,700 um2 a partition
spares placed before the clock tree         spare flop branches 73 to 37 um
                                            (partition) and 88 to 23 um (top) on
                                            average, at about 140 more tree cells
top region 640 um wide instead of 700       block outline 8.18 to 8.05 mm2
==========================================  ===========================================

The clock gates need ``test_mode`` timed: it bypasses the reset
synchronizers, and synthesis takes a register's clear for a reset only
where that path has a timing. The partition's constraints of 2.0 give
``test_mode`` an input delay, which times no path because case analysis
holds the port in both modes. Synthesis ties the gates' test enable low,
and the scan insertion moves it onto ``scan_en``.

The hold margin follows from the constraints. They already hold 50 ps of
hold uncertainty, so the flow's margin only covers the step from placement
estimates to extracted wires, and the timing ECO stage mends what
extraction shows below 20 ps.

The banks' early taps trade the flat skew budget for hold buffers. A bank
clocked 0.35 ns early loses that much on the paths into it (the address
paths have 5 ns to spare) and gains it on its read paths. The partition's
own skew grows to about 0.5 ns, and the block's flat skew must stay under
0.7 ns. The top balances its registers to the partition's registers rather
than to its earliest tree path, which is now a bank's.

Outline
~~~~~~~

Synthesis found no constant or equal register in the partition, and the
longer mapping search and the clock gates take 1% of its synthesized area.
At 52% starting utilization that gives the same outline as release 1.0's,
1,600 x 1,000 um, so the partition keeps it. The block is smaller because
its top's region east of the partitions is 640 um wide instead of 700:
3,900 x 2,065 um (1.89:1).

Release 2.1
-----------

Release 2.1 is release 2.0's second revision of both levels with fewer
registers. Release 2.0 missed its cell-area goals at both levels after four
layout measures each (12,639 um2 over at the partition and 9,284 um2 at the
top in the run record *Release 2.0 run*), and registers are 64% and 58% of
the two levels' cell area (*Area and power of release 1.3*). Every flop is already the smallest scan flop
with reset on the approved list (63.5 um2), so the remaining saving had to
come from the number of flops. The revision is one RTL patch, applied to a
copy after the segment-count and configuration-flag patches. Every port of
the block and of the partition behaves as in release 1.3, in every cycle,
and the targets and limits are 2.0's.

Register decisions
~~~~~~~~~~~~~~~~~~

Each large register group of the area record was held against this
specification and *Track finder interfaces*. Three can go with no change
at any port. The savings count scan flops at 63.5 um2 and clock gates at
31.8 um2, before the layout's buffers and clock tree.

====================================  ===============================================  ==========  ==========
group                                 decision                                         flops       um2
====================================  ===============================================  ==========  ==========
``u_bc_rx`` queue entries (2,304)     an entry keeps azimuth bits 9:0; bits 11:10      -386        -24,511
                                      are the home quadrant, which the class fixes
                                      (own ``quad``, lower ``quad - 1``, upper
                                      ``quad + 1``), and are rebuilt on the way
                                      out; the class register's bits 11:10 go too
``u_cfg_xfer`` applied set (235)      removed; the copy is the set in use from the     -235        -14,954
                                      moment it is taken (see below)                   and a gate
``u_linker`` hand-off select (95)     removed; the fitter's offset and compute steps   -95         -6,064
                                      read the selected slot through the hand-off      and a gate
                                      bank's multiplexer
``u_scan`` window and skid (960)      kept; the three rows of counts and the skid      0           0
                                      buffer are what the scan pipeline holds
fill engines (375 each)               kept; the read-modify-write loop's four stages   0           0
                                      and the three writes in flight
``u_bc_rx`` counts and flags          kept; the queue depth and overflow behaviour     0           0
``u_ring_node`` staging, committed    kept; reads return the staging set and the core  0           0
                                      must not see writes made after a commit
``u_peak_merge`` lists, edge tables   kept; sized by "Candidates" and "Edge rule"      0           0
``u_linker`` predictions, distances   kept; one per slot and superlayer                0           0
``u_fitter`` pipeline                 kept; the multiplier's and divider's stages      0           0
====================================  ===============================================  ==========  ==========

The partition loses 386 flops and the top 330 flops and two clock gates.
Neither level gains a clock gate, no flop leaves a scan chain, and the
spare plan, the hold margins, the goals and the limits are unchanged.

Why the ports keep their cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A queue entry is read only while its index is below its class's count,
and the counts are cleared with the half, so an entry never written since
the release of its half never reaches a bank. ``quad`` follows the tied
``quad_id``, which may change only in reset (*Track finder interfaces*,
partition ports). The fill engine's bin bits 9:3 come from the entry's low
ten bits alone, so its group registers take the same values as before.

The core's configuration set now changes at the copy, four cycles before
the apply, and after a discarded copy it holds that copy until the retry.
No unit reads it in between. The request rises only while the pipeline is
idle, ``load_wanted`` stays high until the apply and keeps the input closed
and every event out, and the broadcast sends the threshold and slopes to
the partitions only after ``cfg_applied``, as before. The trailer flag is
still set on ``cfg_applied``.

The hand-off bank loads only while the hand-off is idle, and the slot
index steps only when the fitter takes a slot, so the selected slot is
stable from the select step to the compute step, which are the only steps
that read it.

Layout
~~~~~~

Both levels keep release 2.0's settings, outlines and measures, with three
changes at the partition that 2.1's netlist needed:

- The inner banks stand 12.48 um in from the core's sides instead of
  8.16 um. The gap beside each inner bank carries the port strip's wires
  into the middle band, and 2.1's first global route left the east gap two
  tracks short on 20 gcell edges.
- Row pieces narrower than 10 um are cut. The wider inset left 4.5 um row
  pieces beside the banks' keep-outs, whose rails reached no TopMetal1
  strap. The grid builder gave them short straps of their own, and their
  vias failed the TopVia1 width and space rules.
- An early bank tap may go no earlier than 0.5 ns before the latest
  register clock pin. In one 2.1 tree a bank climbed past full nets to a
  level-3 net and took the partition's own skew to 0.78 ns, over the
  block's flat budget of 0.7 ns. In the final 2.1 tree no free net keeps
  that bound, so all four banks stay on their own leaves and hold repair
  puts more buffers before them (1,323 against 2.0's 1,189). Those buffers
  took one global-routing edge at the corridor's north end a track over,
  so Metal3 keeps 0.35 of its tracks instead of 0.4.

The partition keeps release 1.0's outline of 1,600 x 1,000 um. Its start
utilization is 50.2%, within the floorplan check's 52% +/- 2%. A
partition 975 um tall would take the start back to about 52%, but the gaps
and the corridor already needed the changes above at 1,000 um, and the
block would need its pins, straps and feed points drawn again, so neither
outline nor the ``die_area_um2`` goal moved.

Release 2.2
-----------

Release 2.2 is release 2.1 with three faults mended, each found against
*Track finder interfaces* after 2.1's development runs. The mends are one
set of patches under ``eco/fault_fix``, applied after 2.1's, with the bench
runs that show each fault. Both levels are built again with 2.1's settings.

Commit flag
~~~~~~~~~~~

Up to 2.1 the ring side announced a commit by flipping a toggle and
cleared the toggle in its own reset. A toggle that stood at 1 therefore
flipped in the reset, the core took that as a commit and closed the input
at the next event boundary, and the request then waited for an
acknowledge that the ring side could not give until its reset ended. The
flip after the release was a second commit, so a ring reset read as one
commit or two depending on how many had gone before.

The toggle is now a level. ``ring_node`` raises ``commit_flag`` with each
commit and in its first cycle after reset, and lowers it at the edge that
raises the acknowledge. A falling flag starts nothing, so only the release
starts a load. In the core, ``load_wanted`` is a flop that owes a load
after a core reset and after every copy (the copy replaces the set in use
since 2.1), the synchronised flag, or the request itself, so the input
stays closed once a handshake has begun. A request that no acknowledge has
answered is dropped when the flag has been low for two cycles and nothing
owes a load, which only a ring reset causes. The flag and the acknowledge
change on the same ring edge, and their synchronisers differ by one core
cycle at most, so a normal handshake never meets that condition. A ring
reset inside the four cycles between a copy and its apply still keeps the
input closed until the load after the release, because the copy has
already replaced the set.

The acknowledge's reset value only keeps the core waiting or aborts a
check, and the status echo now resets together with its toggle (below), so
no other ring-to-core signal reads a reset as an event.

Status word
~~~~~~~~~~~

Up to 2.1 a core reset cleared the held status word and the toggle, so a
core reset at the ring edge that loads the word could tear the ring's copy,
and the ring loaded again a few cycles later. The held word now has no
reset. The toggle and the core's copy of the echo run on the ring reset,
released on ``core_clk`` by ``u_status_rst_sync``, so a core reset never
flips the toggle. The toggle flips one cycle after each load of the word
(``status_loaded``), and a core reset in that cycle clears
``status_loaded``, so a word taken while ``status_core`` was being cleared is
never announced and the next load replaces it. The word is unknown after
power-up only until the first load, which comes before the first flip.

Scan behind the fills
~~~~~~~~~~~~~~~~~~~~~

Up to 2.1 the scan of a half started once every fill of its event had
written back, which put the whole fill (65 to 200 cycles) into the chain
that must end within 1,024 cycles of an event's first word. The scan now
follows the fills row by row, so only the first row's fill stays in the
chain. With input paced at one word every other cycle the chain is about
510 cycles of input, 31 to the first row and the scan pipeline, 2W for W
peak words on the link, 5 for the trailer, about 55 for the merge and 36
for the linker's predictions, which allows W of about 190. Even with the
merge and predictions at zero the bound would be 238 words, so 250 needs a
wider peak link, a third segment store or another split between the store
and the linker, none of which this release changes.

Each partition gains one flop (``rows_ready``), and the top three
(``status_loaded`` and the two stages of ``u_status_rst_sync``) and a tie
cell. No port, macro or limit changes.

Release 2.3
-----------

Release 2.3 is release 2.2 with a peak link that carries a whole peak word
each cycle, so that one event every 512 cycles holds with about 250 peak
and edge words in the busiest quadrant, paced and at full rate. The change
is one set of patches under ``eco/peak_link``, applied after 2.2's, with
the bench run that shows the rate. Both levels are built again with 2.2's
settings.

Peak link
~~~~~~~~~

Up to 2.2 ``pk_data`` was 7 bits wide and a word took two beats. For W words
in the busiest quadrant the link then needed 2W cycles, and two bounds
followed. With input paced at one word every other cycle, the chain from an
event's first word to the linker's start on its store is about 510 cycles
of input, 31 to the first row and the scan pipeline, 2W on the link, 5 for
the trailer, about 55 for the merge and 36 for the predictions, and it must
end within 1,024 cycles, so W was at most about 190. At full rate the
busiest link needs 2W cycles and about 60 idle cycles an event while the
merger clears its tables, so W was at most about 220.

``pk_data`` is now 14 bits and carries the peak word of *Track finder
interfaces* whole. ``peak_tx`` sends one word in each cycle that the
two-cycle ready rule allows, and ``pk_data`` is still 0 in cycles without a
word. The link then sends a word in every cycle in which the scan has one
ready. The scan reads one word a cycle and sends at most one peak word a
cycle, so a read whose 32 bins hold several maxima pauses the scan for the
extra cycles, and a row that its fill has not yet written holds it back.
With input paced at one word every other cycle, the chain from an event's
first word to the linker's start on its store is then about 520 cycles to
the end-of-event word, the busiest partition's fill and scan (its 128
reads, one cycle for each peak word after the first of a read, and the
rows that the fill still owes), about 40 cycles of pipeline and trailer,
and about 92 from that trailer through the merge and the predictions.
The fill costs at most six read-modify-writes a row, because a neighbour
group reaches at most 62 bins into the quadrant and so touches at most two
of its four words. The chain ends at 1,024 cycles with about 250 words, so
that figure is the rate's bound and not only the link's. Measured on the
bench (``make throughput-sweep`` and ``make throughput-probe``), 512 cycles
an event hold at 240 to 250 words in the ``peak_load`` run and at 255 words
in a set built for the largest fill that the load allows (five
read-modify-writes a row at slope 12) with 26 words in rows 30 and 31,
where the store is free about two cycles before it is needed. Above that
the rate slips, to 520 cycles an event at 260 words in a set built for the
longest scan. At full rate the busiest link needs W + 60 <= 512 cycles,
and 240 to 260 words run at 427 to 435 cycles an event. On 2.2 the same
sets give 563 to 590 cycles paced and 550 to 580 at full rate.

In the top, each quadrant's queue in ``peak_merge`` holds six 14-bit words
in place of eight 7-bit beats, and a word is decoded from the head of the
queue, since it no longer needs pairing. ``pk_ready`` still keeps four
entries free for the words that may follow it (two under the partition's
two-cycle rule and two in the registers on the way), so it is high while
the queue holds at most two words. A quadrant takes one word a cycle from
its queue, so a steady stream keeps one word queued and ``pk_ready`` stays
high. The trailer is taken in the cycle that it reaches the head, and the
quadrant reads nothing more until the walk has cleared its tables, as
before.

The other ways to reach 250 words were set aside. A third segment store
would be a 19th SRAM, and the requirements fix 18. Releasing a store before
the linker has loaded its slots would need the linker to start before the
merge ends, and the slots are what it compares with. A link of 14 bits costs
28 nets in the horizontal channel and 7 pins a partition. Narrower words,
with the row sent once a row, would save 16 of those nets but change the
word format on both sides.

Channel and pins
~~~~~~~~~~~~~~~~

The partition's pin group keeps its order, pitch (1.92 um) and east end,
and grows westward by seven pins. The channel's worst cut grows by 28 nets
(see `Horizontal channel`_), all of them at the east end of the east
partitions' pin groups. There the global router of the 2.3 top's
development build reports its tightest area, (3,168, 1,022) to (3,197,
1,051) um, at 116% of what the detailed router can fill, against 93% for
2.2 a gcell further east, with no overflow left. Detailed routing ended
with no violation after its repair passes, as it did for 2.2.

Each partition gains six flops (the seven new pin register bits, less the
beat flop) and the top 44. No macro or limit changes, and the partition's
outline and grid stay as they were.
