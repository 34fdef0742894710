Track finder design review
==========================

The plan was reviewed before design work. The review worked concrete cases
through it: area and pin counts against the floorplan, budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. The
first set (R1 to R11) was found against the plan. The second set (S1 to S7)
was found against the revised design. Every fix is part of the
specification and of *Track finder interfaces*. The third set (T1 to T8)
was found against the plan of release 2.1's register-area revision
(specification, *Release 2.1*), before its patch was written, by a reviewer
with no part in the plan. That reviewer wrote both changes into a scratch
copy of 1.3's RTL and compared every port of the block and of each partition
with 1.3's in every cycle of the bench's tests. The fourth set (U1 to U3) was found
against the plan of release 2.3's peak link (specification, *Release 2.3*)
by a reviewer with no part in it, who had only the requirements and the
specification and worked the cases on paper. That reviewer also found sound
the ready round trip (a queue of six words, full at exactly six, never
over), a steady stream keeping ``pk_ready`` high, the full-rate bound, the
14 new channel nets against the 4.4 ns port budget, and the resets.

The review also confirmed, without a finding, the SRAM read path (about 1.1
to 1.6 ns of slack at slow), a forwarding depth of three writes, that port B
is never booked twice, the use of address bit 7 to separate fill and scan,
single-clock scan chains without lock-up latches, the five reset copies
releasing on one cycle, the 4.4 ns channel budget, and about 3 to 3.5 ns of
clock insertion against 5.1 ns.

Bench runs are named by their ``+test=`` argument on the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With a slope of one bin a row and eight segments of one superlayer in
       each of quadrants 0, 1 and 2, quadrant 1 gets 24 segments and needs
       512 read-modify-writes (640 port slots with the scan) in 512 cycles,
       behind a 16-entry queue.
     - high
     - Queues split by home quadrant (own, lower, upper, eight each per
       event, 48 entries). Each row is walked as two groups merged into word
       masks, one read-modify-write per touched word, at most 256 an event.
       Slope limited to 4 bins a row.
     - workload (no drop flag, cycles per event at most 512), limits (a
       ninth segment in one class)
   * - R2
     - A full queue drops the end-of-event entry. That fill never starts, no
       trailer comes, the half is never freed and ``seg_ready`` stays low.
     - high
     - The end of event is a flag per half outside the queues and is never
       dropped.
     - limits (over-limit event, then ordinary events that must complete)
   * - R3
     - With ``trk_ready`` low for about 3,000 cycles the fitter and linker
       stall, and the next events' peaks overflow the merger because the
       peak bus has no back-pressure, while their trailers still free the
       halves.
     - high
     - ``pk_ready`` per partition. The scan pauses when ``peak_tx`` is full
       and the half stays busy, so ``seg_ready`` falls. Peaks go as two
       7-bit beats to keep the channel narrow.
     - stall
   * - R4
     - The banks power up random and only the scan clears words, so the first
       two events after a core reset OR their hits onto old contents (about
       1,300 of 4,096 bins per quadrant pass the threshold) and ``pk_valid``
       is unknown in simulation.
     - high
     - Each partition writes zero to all 256 words after every core reset and
       then sends a ready word. ``seg_ready`` stays low until all four have
       arrived.
     - core_reset, both_resets, gate-level runs from random starts, the
       four-state reset check
   * - R5
     - Full events arriving at one word every other cycle keep the store of
       event N busy until about cycle 1,207 while event N+2 needs it at
       1,024, so the block runs at about 603 cycles an event.
     - high
     - A store is released when the linker starts its pass. The linker never
       stalls within a pass and the writer writes at most one word a cycle,
       so every write lands behind the read of its address.
     - paced
   * - R6
     - A load at the next event boundary changes the slopes during event N's
       fill and the windows, radii and weights during event N-1's link and
       fit, so neither event has one configuration.
     - high
     - A load is applied only with the pipeline empty: input closed, last
       trailer sent, partitions loaded, input reopened.
     - commit
   * - R7
     - A ring reset after an even number of commits leaves the toggle
       unchanged, so the core keeps the old set while the ring reads back
       defaults. A short core reset during a handshake lets the core copy
       against a stale acknowledge while the ring applies a held commit.
     - high
     - The ring flips the toggle once after its own reset. The core's
       acknowledge synchroniser resets to 1 and a request rises only after
       a real low. Minimum reset lengths follow the handshake's stages.
     - ring_reset, core_reset, both_resets
   * - R8
     - Metal3 and Metal5 give 118 tracks in the 25 um channel, and the
       trunk, repeater rows and via stacks leave 91 to 100, against about 90
       nets at the channel's east end.
     - high
     - Narrower buses (broadcast 19, peaks 9 each, about 66 nets). The
       ``bcast`` register sits at the channel's mouth so no net needs a
       repeater, and the channel has no cell rows except the trunk's
       buffers.
     - top global route (no overflow in the channel), the floorplan check
       (channel net count)
   * - R9
     - R90 stores face their pins east, away from the linker, and any
       quarter turn runs their Metal4 supply stripes east to west, parallel
       to the Metal5 straps, so the grid misses them.
     - medium
     - Stores placed R270, with a macro grid of vertical straps over each.
     - the floorplan check (orientation), sign-off's grid check at the top
   * - R10
     - The columns start 1,620 um apart, so with a TopMetal1 pitch of 100,
       150 or 200 um the top's straps miss the east column's pins by 20 to
       140 um, and no layer is left to bridge them.
     - medium
     - A pitch that divides 1,620 um (90 or 180 um), and the block's offset
       equal to the partition's plus the 20 um border.
     - the floorplan check on both columns, sign-off's grid check at the
       top
   * - R11
     - A deliberate 0.3 ns early SRAM clock tap leaves about 0.1 ns of the
       0.7 ns skew limit for the tree's own spread (about 0.3 ns at this
       size) and the balance against four partition views.
     - medium
     - SRAM clock pins balanced with their registers. SRAM hold (up to
       1.03 ns at slow) repaired with about nine sg13g2_buf_1 per timed
       input beside the pins, about 3% of a partition's cell area.
     - the flat insertion and skew script, the hold-buffer area script at
       each level
   * - S1
     - One quadrant sends more peaks than the merger's small queue holds and
       its trailer stays queued behind them, so the merge can hang. Loading
       slots on arrival also makes the result depend on which partition
       finishes first.
     - high
     - The merger drains every beat into per-quadrant candidate lists of 16
       and edge tables, and loads slots only after the fourth trailer, in
       quadrant and list order.
     - edges (eight tracks in one quadrant)
   * - S2
     - Claim: the clock insertion delay leaves no time for the track outputs
       within 3.3 ns.
     - none
     - Not a fault. The port budgets count from the mean clock arrival at
       the block's registers, and the chip's timing model of the block
       carries the latency, so insertion is not spent out of the 3.3 ns. An
       early branch for the output registers would break the rule that port
       registers sit near the mean arrival, so none is used.
     - sign-off's clocks check (port skew of the port registers against
       their mean arrival) and slack check on the routed top: PASS in the
       release run on ``2969c8b``, core_clk port skew 0.055 ns at slow
       against 0.5 ns (``runs/release.rst``)
   * - S3
     - The z fit had no conversion from a stereo azimuth residual to z, so
       its fields could not be produced.
     - high
     - Z scale registers per stereo superlayer (0x31 to 0x37), with
       z = (d * zscale) >> 4 and d the stereo residual from the slot's
       prediction.
     - commit (non-default z scale), and the z fields of every run
   * - S4
     - A ridge that crosses a quadrant edge is a local maximum on both sides
       and is reported as two tracks.
     - medium
     - Partitions send every edge bin at or above the threshold as an edge
       entry with its count and a local-maximum mark. The merger applies the
       local-maximum rule across the edges ("Edge rule"), so the four
       quadrants behave as one wrapped histogram.
     - edges (the diagonal ridge case)
   * - S5
     - A ring reset during the copy into the core can leave a mix of old and
       reset bits in use.
     - high
     - The core holds its request four cycles after the copy and applies the
       copy only if the acknowledge stayed high, else discards it and
       repeats. RTL simulation resets every bit at one instant, so it cannot
       show a torn copy. The case rests on the acknowledge falling
       asynchronously with the ring reset and being seen within three core
       cycles.
     - ring_reset (a ring reset in each cycle of a handshake)
   * - S6
     - Leaving test mode with only a core reset leaves scan data in the
       ring's register set, which the core then loads.
     - medium
     - The specification requires both resets when leaving test mode,
       overlapping, each at least its minimum length.
     - test_exit
   * - S7
     - Eight axial segments per superlayer and quadrant with the same
       azimuths on all four axial superlayers near an edge make up to 314
       peak and edge words in one quadrant, or 628 beats, which the peak link
       cannot carry in 512 cycles.
     - medium
     - No change to the link. The rate is stated for at most about 250
       words a quadrant an event. Denser events slow the input and lose
       nothing, because the scan pauses and the half stays busy. Widening
       the link would cost channel tracks that R8 counts.
     - a scratch run of the model on such events (704 cycles an event),
       and stall and edges, which show that back-pressure on the peak link
       loses nothing
   * - T1
     - Change A rebuilds a queue entry's home bits from the registered
       ``quad``. If ``quad_id`` moves from 1 to 2 while segments are queued,
       the partition reports them as quadrant 2's (two peak words, two edge
       words) where 1.3 reports none.
     - low
     - Outside the interface, which ties ``quad_id`` at the top. The
       partition ports table now says that ``quad_id`` may change only in
       reset, and the home bits come from the registered ``quad``, never
       from the pin.
     - the port comparison's partition runs with ``quad_id`` held at 0 to
       3 (``make port-compare``)
   * - T2
     - With ``test_mode`` low, a one-cycle pulse of ``scan_en`` in RTL
       simulation opens every clock gate, so the queue entries and the
       core's configuration set load out of turn and the traces of 1.3 and
       2.1 part.
     - low
     - None. ``scan_en`` is high only in shift mode, which is left through
       both resets, and in a netlist it selects the scan inputs anyway.
       Both releases fail the bench on such a pulse.
     - test_exit
   * - T3
     - No test of the bench places a ring reset inside the four-cycle
       check after a copy. The bench's ring resets land before the copy or
       reach the core after the apply, and four mutants of the check (apply
       without checking, apply without the acknowledge, a one-cycle check,
       apply without the count) pass every test. Change B leaves a torn copy
       in use until the retry, so a patch that let an event or a broadcast
       start in that window would go unseen.
     - medium
     - An own check injects a ring reset one core cycle after chosen copies,
       compares the ports with 1.3's and asserts that the core's set is
       stable while an event is in flight or the input is open. The bench
       is locked for this release, so the better test waits for its next
       change.
     - ``make port-compare`` (ring-reset injection), and its bad input
       ``make test-port-compare``
   * - T4
     - After change B a ring reset in the copy cycle leaves a torn or
       metastable sample in the set that the linker, the fitter and the
       broadcast read, where 1.3 kept it one register further back.
     - low
     - None needed. Those units read the set only with a valid, none is
       valid from the request to the apply, and the retry overwrites the
       sample. The crossing item ``u_ring_node.u_committed.*`` to
       ``u_cfg_xfer.u_holding.*`` names the same flops and stays true.
     - sign-off crossings and rtl at the top
   * - T5
     - The plan's flop counts hold (386 at the partition, 235 and a gate at
       the top), but they leave the top about 5,700 um2 under its goal,
       within the spread between layout runs.
     - low
     - The linker's hand-off select registers (T8) were taken as well.
     - sign-off goals at both levels
   * - T6
     - The specification's *Histogram partition* still gives 12-bit queue
       entries, and *Register ring and configuration loads* a copy that is
       kept apart until it is applied.
     - low
     - Those sections describe releases 1.0 to 2.0. *Release 2.1* gives
       what the revision changes.
     - a read of the documents
   * - T7
     - The plan promises the same port values in every cycle, but the bench
       checks words, not their cycles, and equivalence with 2.0 cannot be
       proved because state is removed. A one-cycle check makes every apply
       two cycles earlier and still passes the bench.
     - medium
     - An own check runs 1.3's and 2.1's RTL on every test of the bench and
       on partition-alone random runs and compares every block and
       partition port in every cycle.
     - ``make port-compare``, and its bad inputs ``make
       test-port-compare``
   * - T8
     - Not a fault: the linker's hand-off select registers (95 flops) copy
       the selected slot of the hand-off bank, which is stable from the
       select step to the compute step.
     - low
     - Taken into the revision as change C. The slot is read through the
       bank's multiplexer and the select step is kept, so every port keeps
       its cycle.
     - the bench, ``make port-compare``, sign-off mutants and coverage at
       the top
   * - U1
     - The plan's paced chain for release 2.3 left out that a half's scan
       shares the ports with its own fill since 2.2. With the port budget's
       256-cycle fill, the last scan read comes at least 384 cycles after
       the fill starts, and the chain is about 995 cycles before the words
       of the last two rows. Fifteen such late words would pass 1,024.
     - medium
     - The specification now states the chain with the fill and scan on the
       ports, and *Bank port budget* says that a scan shares the ports with
       its own fill. A row costs at most six read-modify-writes, since a
       neighbour group reaches at most 62 bins. A search within the load
       rules then built the worst case: the largest fill (five a row at
       slope 12) with 26 words in rows 30 and 31 holds 512 cycles at 255
       words, with about two cycles to spare, and a set built for the
       longest scan runs at 520 cycles at 260 words. The scan's pauses for
       several peaks in one read, more than the fill, set the bound, which
       is about 250 words.
     - bench run ``peak_load`` (240 to 250 words, 512 cycles an event
       paced), ``make throughput-sweep``, ``make throughput-probe``
   * - U2
     - The channel table left out the ``quad_id`` ties, and the plan gave no
       basis for its capacity. With 98 nets the channel would not route if
       the top's global routing reserved tracks on Metal3 and Metal5.
     - medium
     - The table counts the ties (98 nets). The specification states that
       the top reserves tracks only on the vertical layers and gives the
       tightest area that global routing of the 2.3 top reports.
     - global and detailed routing of the 2.3 top (no overflow, no
       violation), sign-off routing and drc at the top
   * - U3
     - *Track finder interfaces* still described the two-beat link
       (``pk_data`` of 7 bits, ``pk_ready`` by beats, 190 and 220 words).
     - low
     - Updated with the change: one word a beat, the ready rule in words,
       250 words paced and at full rate, and the errata by release.
     - a read of the documents
