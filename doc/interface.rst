Track finder interfaces
=======================

This document gives everything that can be seen at the ports of the block
(``track_finder``) and of its histogram partition (``hough_quadrant``), and
what a reader or a testbench needs to predict it. The algorithm itself is
written out in `Processing`_ so that the reference model, the RTL and the
testbench all follow the same arithmetic.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - southwest corner
     - core clock, 137 MHz (7.299 ns)
   * - ``core_rst_n``
     - in
     - 1
     - southwest corner
     - core reset, asserted low, asynchronous assertion
   * - ``seg_valid``, ``seg_ready``, ``seg_data``
     - in, out, in
     - 1, 1, 32
     - east
     - segment stream
   * - ``trk_valid``, ``trk_ready``, ``trk_data``
     - out, in, out
     - 1, 1, 64
     - east
     - track stream
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, asserted low, asynchronous assertion
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - north
     - ring bytes in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - north
     - ring bytes out
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - south
     - test control, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - south
     - scan chains, bits 0 to 3 on ``core_clk``, bit 4 on ``ring_clk``

Both streams use the usual valid and ready rule. A word moves on a rising
edge of ``core_clk`` at which valid and ready are both high. Once
``trk_valid`` is high it stays high, with ``trk_data`` unchanged, until the
word has moved. ``seg_ready`` and ``trk_valid`` come straight from
registers.

Segment word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 31
     - end of event
     - 1 marks the end of an event; the word carries no segment and its
       other bits are ignored
   * - 30:28
     - superlayer
     - 0 to 7; even superlayers are axial, odd ones stereo
   * - 27:16
     - azimuth
     - 4,096 units to a turn
   * - 15:8
     - crossing angle
     - two's complement; stored, not used by the algorithm
   * - 7:4
     - quality
     - 0 marks an unusable hit, which is stored but neither filled nor
       linked
   * - 3:0
     - reserved
     - stored, not used

An event is zero or more segment words followed by one end-of-event word.
An empty event is a lone end-of-event word and produces a trailer with no
tracks. Only the first 256 segment words of an event are accepted; later
ones are taken from the stream, discarded and counted in the trailer. Once
the first word of an event has moved, ``seg_ready`` stays high until the
event's end-of-event word has moved, so an event is never stalled in the
middle. Between events ``seg_ready`` is low while no segment store is free,
while a partition has no free histogram half, while a configuration load is
pending, and while the core is in reset or still clearing after it.

Track and trailer words
-----------------------

Each event gives one track word for every loaded track slot, in slot order,
followed by one trailer word. Events leave in the order in which they
arrived.

.. list-table:: Track word
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 0
   * - 62:60
     - slot index
   * - 59:48
     - ``phi0``, azimuth at radius 0, 4,096 units to a turn
   * - 47:36
     - ``kappa``, azimuth units per radius unit, two's complement with 8
       fraction bits
   * - 35:24
     - ``z0``, two's complement, z units
   * - 23:12
     - ``cot_theta``, z units per radius unit, two's complement with 8
       fraction bits
   * - 11:4
     - linked mask, bit ``i`` set when superlayer ``i`` has a linked segment
   * - 3
     - circle fit valid
   * - 2
     - z fit valid
   * - 1
     - the track's peak had a count of 4
   * - 0
     - 0

.. list-table:: Trailer word
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1
   * - 62:47
     - event number, 0 for the first event after a core reset, wrapping
   * - 46:43
     - number of track words of this event
   * - 42:35
     - segment words beyond the 256th, saturating at 255
   * - 34:31
     - bank queue overflow, bit ``31 + q`` for quadrant ``q``
   * - 30:27
     - candidate list overflow in the merger, bit ``27 + q`` for quadrant
       ``q``
   * - 26:19
     - candidates that got no slot, saturating at 255
   * - 18:11
     - edge candidates removed by the edge rule, saturating at 255
   * - 10
     - 0
   * - 9
     - configuration flag, 1 in the first trailer after a configuration
       load (release 1.3 on; releases before 1.3 give 0)
   * - 8:0
     - segment words of this event that were accepted and stored, 0 to
       256 (release 1.1 on; release 1.0 gives 0)

The accepted count in bits 8:0 includes quality-0 words, since they are
stored, and leaves out the end-of-event word and every word beyond the
256th, which bits 42:35 count instead. An event of 300 segment words
therefore gives 256 there and 44 in bits 42:35, and an empty event gives 0
in both.

Register ring
-------------

The ring is a daisy chain of byte-wide nodes on ``ring_clk``. The block is
one node. Every byte that arrives with ``ring_in_valid`` high leaves on
``ring_out_*`` exactly one ``ring_clk`` cycle later, changed only as
described below. ``ring_out_data`` is free while ``ring_out_valid`` is
low. A frame is three bytes in consecutive cycles: header, address and
data. The byte counter goes back to the header after the third
byte and in every cycle in which ``ring_in_valid`` is low.

.. list-table:: Header byte
   :header-rows: 1

   * - bits
     - field
   * - 7
     - served, set by the node that served the frame
   * - 6
     - 0 read, 1 write
   * - 5:0
     - hop count

A header with the served bit set passes unchanged. A header with the served
bit clear and a hop count above 0 leaves with the count decreased by one. A
header with the served bit clear and a hop count of 0 is served by this
node. It leaves with the served bit set, the address byte passes unchanged,
and the data byte is replaced by the register's value for a read, or passes
unchanged and is written for a write. Reads of unmapped addresses return 0,
and bits above a register's field read 0. Writes to unmapped addresses or
to status registers are ignored.

Configuration registers are written into a staging set. A write to the
commit address copies the staging set into the committed set, which the
core uses. Reads of configuration registers return the staging value.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - bits
     - reset value
     - function
   * - 0x00
     - ``threshold``
     - 2:0
     - 3
     - least count for a peak; a value below 3 acts as 3, and a value above
       4 reports no peaks
   * - 0x10 + i
     - ``radius[i]``
     - 7:0
     - 24 (i + 1)
     - radius of superlayer ``i``, in radius units
   * - 0x18 + i
     - ``slope[i]``
     - 4:0
     - 2 (i + 1)
     - Hough slope of superlayer ``i``, in azimuth units per half row; a
       written byte above 16 stores 16
   * - 0x20 + i
     - ``window[i]``
     - 7:0
     - 24 for even ``i``, 160 for odd ``i``
     - link window of superlayer ``i``, in azimuth units
   * - 0x28 + i
     - ``weight[i]``
     - 3:0
     - 8
     - fit weight of superlayer ``i``
   * - 0x31, 0x33, 0x35, 0x37
     - ``zscale[i]``
     - 7:0
     - 16
     - z scale of stereo superlayer ``i``, two's complement, z units per
       16 azimuth units
   * - 0x40
     - ``commit``
     - write only, reads 0
     -
     - copies the staging set into the committed set
   * - 0x50, 0x51
     - ``events``
     - 7:0 each
     - 0
     - trailers that have moved on ``trk_*`` since the last core reset,
       low byte then high byte
   * - 0x52
     - ``dropped_segments``
     - 7:0
     - 0
     - segment words beyond the 256th of an event, since the last core
       reset, saturating at 255
   * - 0x53
     - ``dropped_peaks``
     - 7:0
     - 0
     - candidates that got no slot, since the last core reset, saturating
       at 255
   * - 0x54
     - ``overflow_events``
     - 7:0
     - 0
     - trailers with any bank queue or candidate list overflow, since the
       last core reset, saturating at 255

The status registers (0x50 to 0x54) are copied from the core continuously.
A read returns a value that the core held, at most 2 us old, also across a
core reset. They read 0 after a ring
reset until the first copy arrives. The two bytes of ``events`` are read
separately and neither is held, so a count that changes between the two
reads can read mixed.

Configuration loads
-------------------

The committed set reaches the core in a load. A load happens after every
core reset and after every commit. The ring side raises a commit flag after
each commit and in its first cycle after its own reset, and lowers it when
it sees the core's request. A ring reset clears the flag, and a falling flag
starts nothing, so a ring reset alone reads as exactly one commit of the
reset values, after its release. Releases up to 2.1 differ here (see
"Errata").

A load is applied only while the block is empty. The input closes at the
next event boundary (``seg_ready`` falls once the current event's
end-of-event word has moved), the core waits until the last trailer has
left on ``trk_*`` and every partition has sent its trailers, copies the
committed set, sends it to the partitions and opens the input again. Every
event is therefore processed with exactly one configuration: the events
that arrived before the input closed use the old set and all later events
use the new one. An event whose first word moves more than six
``core_clk`` cycles after the ``ring_clk`` edge that takes a commit's data
byte uses the new set, unless the commit is held or a ring reset comes
before its load is applied.

Bit 9 of the trailer marks the first event that uses a newly loaded set.
The linker sets the flag when a load is applied and clears it when the next
trailer is taken by the fitter, so that trailer alone carries it. Two loads
with no event between them therefore give one flagged trailer, and after a
core reset or a ring reset the first trailer is flagged even if the set has
not changed. An event that is in flight when a commit arrives keeps the flag
at 0, and the flag goes to the first event behind the load.

The copy is a four-phase request and acknowledge between the clocks, each
direction through a two-flop synchroniser. The core raises its request only
after it has seen the acknowledge low. The acknowledge synchroniser in the
core resets to 1, so a core reset in the middle of a handshake never starts
a copy against a stale acknowledge. A commit that arrives while the request
is high is held and applied after the request falls, so the committed set
is stable whenever the core copies it. After the copy the core keeps the
request high for four more cycles and applies the copy only if the
acknowledge stayed high throughout. If it fell, which a ring reset during
the copy causes, the copy is discarded and the load starts again. A request
that no acknowledge has answered, with the flag gone and no load owed, is
dropped, because only a ring reset causes that, and the input opens again
with the set in use.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - every ``core_clk`` register of the top and the partitions; events in
       flight are lost
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node, the staging and committed sets (back to their reset
       values), the status copies, the ring side of the load handshake and
       the status handshake's toggle on both sides

Both resets are asserted asynchronously and released through a two-flop
synchroniser in their own domain. The top's synchronised core reset is
registered once more at each partition's pin, so the partitions leave reset
one cycle after the top's own units, and the top waits for their ready
words. The minimum lengths cover these
stages with one cycle to spare. The load handshake needs no longer reset,
because after a core reset the request stays low until the core has seen
the acknowledge low, so the ring side always sees the request fall.

After a core reset alone, ``seg_ready`` and ``trk_valid`` are low. Each
partition writes zero to all 256 words of its four banks (256 cycles), then
sends a ready word, because the SRAMs power up with random contents and a
reset can leave a half partly filled. The top waits for the four ready
words, loads the committed set from the ring side (which a core reset does
not touch), sends it to the partitions and raises ``seg_ready``. The first
event after a core reset has event number 0.

After a ring reset alone, ``ring_out_valid`` is low while the node is in
reset and bytes that arrive then are lost. The node takes bytes from the
first ``ring_clk`` edge at which its synchronised reset has been released,
which is the third rising edge after ``ring_rst_n`` rises. The core keeps
processing with its current set, and then loads the reset values at the
next event boundary, because the ring raises its commit flag once after
its reset. Events go on being accepted with the current set while the ring
is in reset, unless the reset falls in the four ``core_clk`` cycles between
a load's copy and its apply, which keeps the input closed until the load
after its release.

Leaving test mode needs both resets. After ``test_mode`` falls, both
``core_rst_n`` and ``ring_rst_n`` must be asserted, overlapping in time,
each for at least its minimum length. The block then starts as from power
up, with reset values in the register set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - fill read of a word whose fill write is still in flight
     - the read takes the youngest in-flight write's data beside the SRAM
       pins; every set bit survives, as if the accesses were serial
   * - scan and fill on the same bank port
     - the scan wins and the fill waits; they never touch the same word,
       because they work on different halves (address bit 7)
   * - store write against linker read of the same store
     - a store is released to the writer only when the linker starts its
       pass over it; the linker reads one word a cycle and the writer
       writes at most one, so each word is read before it is overwritten
   * - ring access during a pending load
     - reads and writes of the staging set proceed; a commit is held until
       the core's request has fallen
   * - commit during traffic
     - the events that arrived before the input closed use the old set,
       the rest use the new one; no event mixes the two
   * - two commits before a load
     - the load copies the committed set as it stands, so the second
       commit wins
   * - register writes after a held commit
     - a held commit copies the staging set as it stands when the commit
       is applied, so writes that arrive before then are included
   * - peak words against a full merger
     - ``pk_ready`` falls and the partition's scan pauses with its half
       busy, so ``seg_ready`` falls; no peak is lost

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, and the top's synchronised reset
   * - ``quad_id``
     - in
     - 2
     - quadrant number, tied at the top; it may change only while
       ``core_rst_n`` is asserted
   * - ``bc_valid``, ``bc_kind``, ``bc_data``
     - in
     - 1, 2, 16
     - broadcast word
   * - ``pk_valid``, ``pk_ready``, ``pk_data``
     - out, in, out
     - 1, 1, 14
     - peak words, one a beat
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chain segments

Every partition input and output is registered next to its pin.

.. list-table:: Broadcast word
   :header-rows: 1

   * - ``bc_kind``
     - meaning
     - ``bc_data``
   * - 0
     - axial segment
     - 15:14 bank ``k`` (superlayer ``2k``), 13:12 zero, 11:0 azimuth
   * - 1
     - configuration item
     - 15:12 item (0 to 3 slope of bank ``k`` in 4:0, 4 threshold in 2:0),
       other bits zero
   * - 2
     - end of event
     - zero
   * - 3
     - not used
     -

Only axial segments of quality above 0 among the first 256 of an event are
broadcast, in arrival order. Configuration items are sent only while no
event is in flight, all five at every load. The first event after a reset
uses histogram half 0, and each partition alternates halves from then on,
as the top does.

A peak word has 14 bits and crosses whole on ``pk_data`` in one beat.
Releases up to 2.2 had a 7-bit ``pk_data`` and sent each word as two beats,
bits 13:7 first.

.. list-table:: Peak word
   :header-rows: 1

   * - bits 13:11
     - kind
     - other bits
   * - 0xx
     - interior peak
     - 12:8 row ``c``, 7:1 bin ``b`` (1 to 126), 0 count is 4
   * - 100
     - trailer
     - 3:0 bank queue overflow, bit ``k`` for bank ``k``; 10:4 zero
   * - 101
     - ready word
     - zero
   * - 110
     - edge entry
     - 10:6 row ``c``, 5 side (0 for bin 0, 1 for bin 127), 4 count is 4,
       3 local maximum, 2:0 zero
   * - 111
     - not used
     -

``pk_valid`` is high for every word. The top takes every word. The
partition drives a word in a cycle only if ``pk_ready`` was high two cycles
earlier, and the top lowers ``pk_ready`` while it has room for fewer than
four words. A partition sends a ready word once after each reset, once its
banks are clear, and then for each event its peak and edge words in scan
order followed by one trailer. The trailer leaves after the last clear
write of that event's half.
The half is free again once its trailer has been sent, and the top sends
a new event to that half only after it has received the trailer.
``pk_data`` is 0 in cycles without a word. Configuration items are taken
at any time, and items 5 to 15 are ignored. The top sends nothing before a
partition's ready word.

Processing
----------

The reference model implements this section exactly. Integer division and
shifts round towards minus infinity, and ``mod`` gives a result in
``[0, m)``.

Accepted segments
  The first 256 segment words of an event, in arrival order, numbered 0 to
  255.

Bank queues
  Quadrant ``q`` owns global bins ``128q`` to ``128q + 127``. For an axial
  segment of bank ``k`` with azimuth ``a`` and slope ``s = slope[2k]``, the
  home quadrant is ``a >> 10``. It is offered to quadrant ``q`` in class
  *own* if the home quadrant is ``q``, in class *lower* if the home quadrant
  is ``(q - 1) mod 4`` and ``((a + 31 s) mod 4096) >> 10 = q``, and in class
  *upper* if the home quadrant is ``(q + 1) mod 4`` and
  ``((a - 31 s) mod 4096) >> 10 = q``. In each event, bank and class, the
  first eight segments offered are kept and later ones are dropped, which
  sets the bank's overflow bit in that partition's trailer.

Histogram
  For every segment kept by quadrant ``q`` in bank ``k`` and every row
  ``c`` from 0 to 31, ``p = (a - (2c - 31) s) mod 4096`` and the global bin
  is ``g = p >> 3``. If ``g >> 7 = q``, bit ``H[k][c][g]`` is set. The count
  ``C[c][g]`` is the number of banks with the bit set, 0 to 4.

Local maxima
  Let ``T = max(threshold, 3)``. In quadrant ``q``, with bins outside the
  quadrant and rows outside 0 to 31 read as count 0, bin ``(c, b)`` is a
  local maximum if ``C >= T``, ``C`` is greater than the counts at
  ``(c-1, b-1)``, ``(c-1, b)``, ``(c-1, b+1)`` and ``(c, b-1)``, and ``C``
  is at least the counts at ``(c, b+1)``, ``(c+1, b-1)``, ``(c+1, b)`` and
  ``(c+1, b+1)``. The partition sends, in order of row and then bin, an
  interior peak word for each local maximum with ``b`` from 1 to 126, and
  an edge entry for each bin with ``b`` of 0 or 127 and ``C >= T``, marked
  as a local maximum or not.

Candidates
  For each quadrant the merger keeps a candidate list of at most 16
  entries: every interior peak and every edge entry marked as a local
  maximum, in the order sent. Later ones are dropped and set that
  quadrant's list overflow bit. Every edge entry, kept or not, also enters
  that quadrant's edge table ``E[q][side][c]``, which holds the entry's
  count (3 or 4) and 0 where no entry came.

Edge rule
  This applies the local-maximum rule across quadrant edges, so that the
  four quadrants together behave as one histogram of 512 bins that wraps
  from bin 511 to bin 0. The comparisons follow scan order, exactly as in
  `Local maxima`. A candidate at bin 0 of quadrant ``q`` with count ``C``
  is removed if, with ``E' = E[(q-1) mod 4][1]``, ``E'[c-1] >= C``,
  ``E'[c] >= C`` or ``E'[c+1] > C``. A candidate at bin 127 of quadrant
  ``q`` is removed if, with ``E' = E[(q+1) mod 4][0]``, ``E'[c-1] >= C``,
  ``E'[c] > C`` or ``E'[c+1] > C``. Rows outside 0 to 31 are skipped. Each
  removal is counted in the trailer.

Slots
  The surviving candidates are taken in quadrant order 0 to 3 and in list
  order within a quadrant. While fewer than ``TRACK_SLOTS`` slots are
  loaded, the next candidate takes the next slot. Once all are loaded, a
  candidate of count 4 replaces the lowest-numbered slot holding count 3
  and keeps that slot's index, and the replaced candidate is counted as
  having no slot. Any other candidate is counted as having no slot.

Predictions
  A slot with peak row ``c`` and global bin ``g`` has ``phi_ref = 8g + 4``
  and, for every superlayer ``i``, ``off[i] = (2c - 31) slope[i]`` and
  ``pred[i] = (phi_ref + off[i]) mod 4096``.

Linking
  Every accepted segment of quality above 0, in store order, is compared
  with every loaded slot. For superlayer ``i`` and azimuth ``a``,
  ``d = ((a - pred[i] + 2048) mod 4096) - 2048``. The segment is a link
  candidate if ``|d| <= window[i]``. Each slot keeps, for each superlayer,
  the candidate with the smallest ``|d|``, and on a tie the earlier one.

Fits
  The circle fit takes the linked axial superlayers with
  ``r = radius[i]``, ``w = weight[i]`` and ``y = off[i] + d[i]``. The z fit
  takes the linked stereo superlayers with ``r = radius[i]``,
  ``w = weight[i]`` and ``y = (d[i] * zscale[i]) >> 4``. Each fit forms
  ``S = sum(w)``, ``Sr = sum(w r)``, ``Srr = sum(w r r)``, ``Sy = sum(w y)``,
  ``Sry = sum(w r y)`` and ``det = S Srr - Sr Sr``. It is valid when it has
  at least two points and ``det > 0``. Then, with ``L`` the bit length of
  ``det`` (``2^(L-1) <= det < 2^L``), ``inv = 2^(L+15) div det``,
  ``a = ((Srr Sy - Sr Sry) inv) >> (L + 15)`` and
  ``b = ((S Sry - Sr Sy) inv) >> (L + 7)``. An invalid fit gives
  ``a = b = 0``. Both are then saturated to the range -2048 to 2047.

Track fields
  ``phi0 = (phi_ref + a_circle) mod 4096``, ``kappa = b_circle``,
  ``z0 = a_z`` and ``cot_theta = b_z``.

Throughput
----------

The block accepts one event every 512 cycles of ``core_clk`` when each
superlayer has up to eight axial segments in each quadrant, or 267,000
events a second at 137 MHz. It takes one segment word in every cycle
within an event. Input paced at one word every other cycle also holds the
rate when an event has 256 words in all, its end-of-event word included
(255 segments), because such an event then arrives in exactly 512 cycles.

The peak words limit the rate too. Each peak or edge word takes one cycle
on the peak link, and a segment store holds its event from the first word
until the linker starts on it, after the last partition's trailer and the
merge. With input paced at one word every other cycle the event's own
arrival takes half of the 1,024 cycles that each of the two stores allows.
The rate holds, paced and at full rate, while each quadrant reports at most
about 250 words an event. The figure is from the bench's ``peak_load``
run, which repeats eight azimuths on all four axial superlayers near the
quadrant edges and gives 240 to 250 words in the busiest quadrant, and
from events built for the longest fill and scan that the load allows,
which hold the rate at 255 words and run at 520 cycles an event at 260.
Segments within the load above can make more when many of their lines
coincide (a search within the load found events with 400 words a
quadrant). The rate is not stated for such events. If
they slow the input, nothing is lost, because the scan pauses and the half
stays busy until its words have left.

Errata
------

Releases 1.0 to 2.2 differ from this document in the places below, and
release 2.3 mends them all. Release 1.3 has all four.

.. list-table::
   :header-rows: 1

   * - case
     - releases
   * - ring reset alone after an even number of commits (none included)
     - 1.0 to 2.1: the reset clears a commit toggle that stood at 1, which the core
       takes as a commit, so ``seg_ready`` stays low from the next event
       boundary until about 40 ``core_clk`` cycles after the release, and
       the reset values are then loaded. After an odd number of commits
       events go on as described.
   * - input paced at one word every other cycle
     - 1.0 to 2.1: the scan waits for every fill of its event, so the rate
       holds up to about 130 to 140 peak words a quadrant
   * - peak words an event, paced and at full rate
     - 1.0 to 2.2: each word takes two beats on the peak link, so the rate
       holds up to about 190 words a quadrant paced (130 to 140 up to 2.1)
       and 220 at full rate, instead of 250
   * - core reset while the ring side takes the status word
     - 1.0 to 2.1: the core reset clears the held word and the toggle, so a read between
       that capture and the next can return a count that the core never
       held
