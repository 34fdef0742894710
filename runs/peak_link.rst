Release 2.3: one-beat peak link
===============================

Release 2.3 is release 2.2 with a peak link that carries a whole 14-bit
peak word a cycle. Up to 2.2 each word took two 7-bit beats, so events with
more than about 190 peak and edge words in one quadrant missed 512 cycles
with paced input, and more than about 220 at full rate, where the interface
document had given 250 for both. The patches are in ``eco/peak_link``,
applied after 2.2's (``make peak_link-sources``), and the specification's
Release 2.3 section gives the cause and the design. This record gives the
checks and the development runs in ``build/``.

Cause
-----

A segment store is held from its event's first word until the linker
starts on it, and with paced input it must be free again 1,024 cycles
after that word. The chain to the linker's start holds the event's own
arrival (about 510 cycles), the scan behind the fills, the busiest link,
the trailer, the merge and the predictions. With two beats a word the link
alone needed 500 cycles at 250 words, so the chain came to about 1,140
cycles, and 2.2 ran 565 cycles an event at 241 to 248 words. At full rate
the busiest link needed 2W cycles and about 60 idle cycles an event, so
220 words were the most it could carry in 512.

Fix
---

``pk_data`` is 14 bits wide. ``peak_tx`` sends the queued word whole and
drops its beat flop, and each quadrant of ``peak_merge`` queues six words
(eight beats before) and decodes the word at the queue's head, so the
pairing registers go too. ``pk_ready`` keeps four entries free as before.
The partition gains six flops (4,794 to 4,800) and the top 44 (5,726 to
5,770), from synthesis. The other ways to 250 words, a third segment store
(a 19th SRAM) or a linker that starts before the merge ends, were set
aside (specification, Release 2.3).

The change was reviewed against the requirements and the specification by
a reviewer with no part in it, before the layout (design review, U1 to U3).
The review found that the specification's first paced chain left out the
scan sharing the ports with its own fill, that the channel table left out
the ``quad_id`` ties, and that the interface document still described two
beats. All three were corrected in the documents, and U1's worst case was
then built and run (below).

Checks before and after
-----------------------

The bench runs were made in Verilator at seed 1, then by the sign-off
command's ``bench`` check at both levels.

.. list-table::
   :header-rows: 1

   * - check
     - release 2.2
     - release 2.3
   * - bench run ``peak_load``: 16 paced events, then 16 at full rate, 240
       to 250 peak words in the busiest quadrant
     - FAIL: "563 cycles an event with paced input and 240 to 249 peak
       words, more than 512", "550 cycles an event at full rate and 240 to
       250 peak words, more than 512"
     - PASS: 512 cycles an event paced, 427 at full rate
   * - ``make throughput-sweep``, ten bands from 130 to 249 words
     - 516 to 565 paced from 190 words, 512 to 549 at full rate from 220
     - 512 paced and 352 to 427 at full rate in every band
   * - bench run ``edges``, the lone event's latency
     - 408 cycles
     - 406 cycles, the bench's figure for 2.3
   * - the other thirteen bench runs
     - PASS
     - PASS

The sweep's table is ``runs/throughput_sweep.txt`` (written by ``make
throughput-sweep``), and ``make test-throughput-sweep`` rejected each of its
five bad inputs, among them 2.2's RTL in 2.3's place (563 paced at 240 to
249 words).

Worst case
----------

The review's worst case, the largest fill with many peak words in the last
rows, is not in ``peak_load``'s random events, so a seeded search within
the load rules builds it (``scripts/throughput_sweep/gen_worst.py``, run by
``make throughput-probe``). The search keeps eight segments per class and
superlayer, checks every event against the model (no bank overflow, the
target quadrant the busiest) and scores the fill's read-modify-writes, the
words in rows 30 and 31 and a cycle model of the partition's fill and scan,
which matched the bench's trailer cycle on 68 events. At slope 12 the fill
reaches at most five read-modify-writes a row (160 an event). On 6270c05's
sources (``runs/throughput_probe.txt``):

.. list-table::
   :header-rows: 1

   * - set
     - busiest bank's fill, words in rows 30 and 31
     - 2.2 paced, full rate
     - 2.3 paced, full rate
   * - 255 peak words, largest fill
     - 160, 26
     - 576, 570
     - 512, 435
   * - 260 peak words, longest scan
     - 155 to 158, 24 to 27
     - 590, 580
     - 520, 434

A monitor bound into the bench's event control (not committed) showed where
the time goes: the busiest trailer reaches the top about 520 cycles plus the
partition's fill and scan after the event's first word, and the store is
released about 92 cycles after that trailer. The scan pauses one cycle for
each peak word after the first of a read, so the total of peak words sets
the bound, and fill and late words count for less. At 255 words the store
was free about two cycles before it was needed, and at 260 words it was
held 1,035 to 1,039 cycles against the 1,024 allowed. The same search with
the peak words left free (``gen_worst.py --seed 5 --peaks 200-400 --weights
1,1,16 --warm-weights 64,8,0 --first-steps 4000 --steps 500``, run once by
hand) reached 400 words a quadrant within the load rules, where 2.3 runs
at 583 cycles an event and 2.2 at 860. The documents
therefore give about 250 words as the bound, which the release meets and
does not exceed by much.

The probe's judgement is the sweep's table script, whose bad inputs ``make
test-throughput-sweep`` runs. Its own bound was seen to fail once by hand
on the probe's runs: raised to 269 words paced, it fails on "2.3 paced 520
cycles an event at 260-269 words, above 512", and with 2.2's runs in 2.3's
place it fails on every band.

Development runs
----------------

Both levels were laid out once with 2.2's settings, on the RTL that
``9a5e4c4`` committed. The partition's pin group grew westward by seven pins and kept
its east end. The top's global routing left no overflow, and its tightest
area moved from the channel's mouth to the east end of the east
partitions' pin groups::

    2.2: Tightest area (3182.4, 1022.4) (3211.2, 1051.2) um: 93% of what detailed routing can fill
    2.3: Tightest area (3168.0, 1022.4) (3196.8, 1051.2) um: 116% of what detailed routing can fill

Detailed routing of the top went from 65 violations in its first passes to
33 and then 0 after its repair passes, as 2.2's did (44, 31, 0), and every
later stage and sign-off's routing and drc found none.

The first sign-off run of the partition failed ``bench``, ``coverage``,
``mutants`` and ``gatesim`` on ``peak_load`` alone, because the bench's
default vector folder still named 2.2's copy, which has no ``peak_load``
vectors. The bench patch now names 2.3's copy. Both levels then gave
**SIGNOFF PASS** but for the top's ``record``, which failed on the wire
length (1.756e6 um against 2.2's recorded 1.705e6, 3% over the 2%
allowed) that the 28 new channel nets add. Both levels were signed off
again with ``--record``, and their figures replace 2.2's in
``runs/signoff.csv`` (``6270c05``)::

    SIGNOFF PASS hough_quadrant_rev2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS track_finder_rev2: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Development figures, 2.2 (``31ecdc5``) against 2.3 (``6270c05``)
   :header-rows: 1

   * - figure
     - partition 2.2
     - partition 2.3
     - top 2.2
     - top 2.3
   * - cell area, um2 (goal)
     - 468,875
     - 471,517 (487,700)
     - 625,164
     - 623,083 (631,700)
   * - power, mW (goal)
     - 22.18
     - 21.93 (22.67)
     - 110.63
     - 109.41 (112.48)
   * - setup, hold at sign-off, ns
     - +0.690, +0.060
     - +0.643, +0.069
     - +0.902, +0.069
     - +0.861, +0.066
   * - registers
     - 4,794
     - 4,800
     - 5,726
     - 5,770
   * - placed cells, spares included
     - 22,534
     - 22,720
     - 30,909
     - 30,703
   * - hold buffers, share of cell area
     - 2.20%
     - 2.40%
     - 1.57%
     - 1.32%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
     - 93.3%, 95%
     - 93.3%, 95%
   * - wire length, um
     - 1.347e6
     - 1.357e6
     - 1.705e6
     - 1.756e6

The top's cell area fell by about 2,100 um2 although it gained 44 flops,
mostly in hold buffers, which the new placement needed fewer of. The
survivors at the top are 2.2's: the linker slot's prediction without reset
and a quadrant's ready word inverted, both recorded as equivalent in
*Track finder verification*, and the partition reset's ``test_mode``
inverted, which stays a survivor. The ready word's line moved with the
queue, and the mutant keeps its meaning.

Not run in development: the flat timing and clock checks on the 2.3
hierarchy, whose first run read the sign-off folders while the record runs
were emptying them. Every other own check passed on the 2.3 layouts (hold
buffers, utilization, scan shift through every chain, the four-state reset
check). The release run makes all of them again on a clean checkout.
