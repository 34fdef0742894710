Release 2.2: three fault mends
==============================

Release 2.2 is release 2.1 with three faults mended that were found
against *Track finder interfaces* after 2.1's development runs: a ring reset
alone could close the segment input for the reset's length, paced events
missed 512 cycles from about 130 peak words a quadrant, and a core reset
could tear the status word that the ring side was taking. Releases 1.0 to
2.1 have all three, and the interface document lists them as errata. The
mends and their bench runs are the patches in ``eco/fault_fix``, applied
after 2.1's (``make fault_fix-sources``). The specification's Release 2.2
section gives each cause and mend. This record gives the checks and the
development runs in ``build/`` on the commits named below.

Checks before and after
-----------------------

Each fault has a check that fails on 2.1's RTL and passes on 2.2's. The
bench runs were made in Verilator at seed 1 (``loads`` and
``ring_reset_traffic`` also at seeds 2 and 3, and the crossing runs at
seeds 1 to 11), then by the sign-off command's ``bench`` check at both
levels.

.. list-table::
   :header-rows: 1

   * - check
     - release 2.1
     - release 2.2
   * - bench run ``loads``, ending with three ring resets of 591 ring
       cycles in full-rate traffic after 0, 1 and 2 commits
     - FAIL: "0 events started in a ring reset of 3239 core cycles after 0
       commits, at least 4 expected", and the same after 2 commits
     - PASS: 15, 14 and 15 events started inside the resets, one flagged
       trailer (one load) after each release
   * - bench run ``paced_peaks``, 256-word events paced, 180 to 190 peak
       words in the busiest quadrant
     - FAIL: "567 cycles an event with paced input and 182 to 190 peak
       words, more than 512"
     - PASS: 512 cycles an event
   * - ``make status-hold-check``, 3,000 core resets at ring loads, three
       seeds
     - FAIL: "status_hold changed from 0000000000 to 365edae992 in the ring
       cycle before an edge that loads it"
     - PASS: about 24,000 ring loads a seed, 1,185 to 1,229 core resets
       landing at ring loads
   * - the other eleven bench runs
     - PASS
     - PASS

The status check is how the third mend was checked. RTL simulation clears
every bit of a register at the same instant, so it cannot show a torn
capture. The check instead clears the status input's bits up to 0.3 ns
apart and asserts, at every ring edge at which the ring side may load the
word, that the held word is what it was one ring cycle before, and that
every value the ring copy takes is one the core's status input held. A
word that does not change while it may be sampled cannot be torn. On 2.1 a
core reset clears the held word inside that window, which the check finds
in every seed.

Throughput
----------

``make throughput-sweep`` runs nine load bands of the ``paced_peaks``
events paced and at full rate on both releases (36 runs). Every run passed
the bench's result checks, so the mend changes no track word, and 2.2 held
512 cycles paced up to 189 words and at full rate up to 219 words:

.. include:: throughput_sweep.txt
   :literal:

The 240 to 249 word band, the load that the interface document used to
promise, runs at 565 cycles an event paced on 2.2. It is reported and not
judged. The chain from an event's first word to the linker's start on its
store must end within 1,024 cycles, and with the merge and the linker's
predictions taken to zero it would still allow only 238 words, so that
load needs a wider peak link, a third store or another split between the
store and the linker. The interface document now gives 190 and 220.

Registers
---------

From the synthesis register records (kept registers) of the 2.1 and 2.2
development builds:

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - 2.1
     - 2.2
     - change
   * - partition
     - ``u_scan``
     - 1,078
     - 1,079
     - +1 (``rows_ready``)
   * - partition
     - all
     - 4,793
     - 4,794
     - +1
   * - top
     - ``u_cfg_xfer``
     - 335
     - 336
     - +1 (``status_loaded``; ``load_owed`` and ``flag_lost`` take the
       places of ``load_wanted`` and ``toggle_seen``)
   * - top
     - ``u_status_rst_sync``
     - none
     - 2
     - +2
   * - top
     - all
     - 5,723
     - 5,726
     - +3

The held status word's 40 flops keep their scan flops with the reset pin
tied high.

Layout and development sign-off
-------------------------------

Both levels ran 2.1's settings unchanged on the 2.2 netlists, each in one
run, and both were signed off in ``build/`` with ``--record`` on commit
``31ecdc5``, and again on ``197d3b2`` once the bench had the edges latency
check (see Mutants). The layouts did not change between the two, and every
figure below was the same in both except the mutant scores, which are
``197d3b2``'s (``runs/fault_fix_signoff_*.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - cell area
     - power
     - setup, hold
     - mutants (all, control)
   * - ``hough_quadrant_rev2``
     - SIGNOFF PASS, 29 checks
     - 468,880 um2 (goal 487,700; 2.1: 468,598)
     - 22.18 mW (goal 22.67; 2.1: 21.91)
     - +0.690, +0.060 ns
     - 96.7%, 100%
   * - ``track_finder_rev2``
     - SIGNOFF PASS, 30 checks with ``levels``
     - 625,160 um2 (goal 631,700; 2.1: 619,066)
     - 110.63 mW (goal 112.48; 2.1: 108.99)
     - +0.902, +0.069 ns
     - 93.3%, 95%

IR drop was 0.042% in the partition and 0.091% at the top (limit 1.5%),
and coverage 100% of lines and branches at both levels. Our own checks on
the 2.2 hierarchy (``make own-checks-rev2``, ``runs/fault_fix_own_checks.txt``)
all passed: flat setup +0.376 ns and hold +0.044 ns, flat insertion
4.315 ns and skew 0.449 ns at slow, hold buffers 2.20% and 1.57% of cell
area, spare reach 142.2 um and 114.3 um. The metal-only stage's second
fix on the 2.2 top passed ``frozen`` (13 of 13) and ``equiv`` (6 of 6).
The kit's extra DRC rules passed at both levels on the same GDS (``make
signoff-extra-drc-hough_quadrant_rev2`` and ``-track_finder_rev2``, 584 s
and 755 s, ``runs/fault_fix_extra_drc.txt``).

The top's cell area grew by 6,094 um2 over 2.1, although its logic grew by
three flops. The top's placed instances without spares are 29,609 against
2.1's 28,998 and the target of 27,999, and the hold buffers at the top went
from 1.15% to 1.57% of cell area, so most of the growth is hold repair in a
new placement. Flat setup fell from +0.634 to +0.376 ns. Neither was
chased here, because every goal and limit is still met.

Mutants
-------

The first sign-off runs of 2.2 (on ``31ecdc5``) drew six survivors. Three
are those of 2.0 and 2.1 (``u_scan``'s window row 6 never reset, the linker
slot's prediction never reset, ``merge_quadrant``'s ready word inverted).
Three are new: ``u_scan.started`` forced to 1 in two forms (partition and
top), which lets the scan go active before the fills start and read row 0 a
cycle earlier, and the partition reset synchroniser's ``test_mode``
inverted. Each was applied to the RTL (and from the sign-off command's own
mutated netlist) and run through the bench and through port traces:

.. list-table::
   :header-rows: 1

   * - survivor
     - finding
     - action
   * - ``started`` forced to 1 (partition 97, top 101)
     - the lone event of the edges run leaves 406 cycles after its first
       word instead of 408; no word changes
     - the edges run now checks that latency (``4_mutants_tb.patch``); both
       mutants fail it, the design passes at seeds 1 to 11
   * - window row 6 never reset (partition 0)
     - equivalent: reloaded from the reset row 5 at the first shift, and no
       compare result is registered before the sixth; 96 trace pairs
       identical
     - none
   * - prediction never reset (top 1), ready word inverted (top 27)
     - equivalent, as for 2.1 (the units are unchanged); 60 and 48 trace
       pairs identical
     - none
   * - partition reset ``test_mode`` inverted (top 109)
     - in functional mode quadrant 0 leaves reset a cycle early, seen only
       on its own peak link; in test mode ``seg_ready`` rises about six
       cycles late after a core reset at five of eleven ring phases
     - stays a survivor: no bound holds at every phase for the design and
       fails the mutant

With the new check the second sign-off runs drew only the survivors
recorded as equivalent and the ``test_mode`` one: 29 of 30 and 20 of 20 in
the partition, 28 of 30 and 19 of 20 at the top.

Hand-off
--------

On ``fa65732`` releases 1.0 to 1.3 were built again, as layouts only, and
every DEF matched its recorded checksum (1.0 partition ``9df810a8`` and top
``6e969df1``, 1.1 top ``cab90645``, 1.2 partition ``61e9bd4e`` and top
``ba6e8b18``, 1.3 top ``41bde3f5``). ``make handoff HANDOFF_RELEASE=2.2``
then wrote 2.2's views from the second-revision folders and read them back
with no fault, every mask differing from 1.3's as a new base must, and
``make test-handoff HANDOFF_RELEASE=2.2`` rejected every bad input
(``runs/fault_fix_handoff.txt``). This is a development hand-off, not a
release.

What was not run or is open
---------------------------

- No release run of 2.2 has been made, so it is not released and
  ``make handoff`` stays at 1.3, which has the three faults (errata in
  *Track finder interfaces*).
- Paced events at about 250 peak words a quadrant run at 565 cycles an
  event; the architecture bounds the paced figure at 238 words.
- A ring reset inside the four cycles between a copy and its apply keeps
  the input closed until the load after the release. With ``test_mode``
  high, a ring reset pulse shorter than about five core cycles during a
  waiting request could lose a load; in functional mode the reset
  synchroniser rules that out.
- The status mend assumes that a core reset reaches ``event_ctl``'s status
  registers and ``cfg_xfer`` within one core cycle of each other.
- The top's placed-instance target is missed by 1,610 (2.1: by 999).
- ``make port-compare`` checks 2.1 against 1.3, not 2.2, whose ports
  differ by design in the three cases. Once the second-revision
  descriptions named 2.2 it compared 1.3 with 2.2 and failed every pair;
  with 2.1's own RTL folder (``d06241f``) it found all 71 pairs identical
  again, and ``test-port-compare`` rejected its three bad inputs.
