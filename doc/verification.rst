Track finder verification plan
==============================

The block is verified against a bit-exact reference model through its ports
only. A self-checking top-level testbench drives generated events into
``track_finder``, compares every output word with the model's, and runs the
same cases on RTL and on netlists. The arithmetic that the model, the RTL
and the testbench share is "Processing" in *Track finder interfaces*. The
testbench is written from that document by someone other than the RTL's
author.

Reference model
---------------

``model/track_model.py`` implements "Processing" exactly, in Python 3 with
the standard library only. It takes a list of events (each a list of 32-bit
segment words) and a configuration, and returns each event's track words and
trailer word, including the overflow, drop and edge-rule counts. The model
has no notion of time, so it also serves as the judge for runs whose
configuration changes between events. It is written from the document alone
and is not derived from the RTL.

Vector generator
----------------

``tests/gen_cases.py`` builds each run's inputs and expected outputs into
``tests/cases/`` from fixed seeds, in files that ``$readmemh`` reads: input
words with event boundaries, expected output words, and ring writes. Tracks
are made by choosing a curvature row and bin and placing a segment in every
superlayer at the predicted azimuth plus a small residual inside the window,
so peaks, links and both fits are exercised. Random noise segments are added,
and the cases include fits that are invalid, negative or saturated. For the
commit and ring_reset runs each event's expected words are given under both
configurations. The files stay small, a few hundred kB in all.

Testbench runs
--------------

The testbench is ``tb/track_finder_tb.sv`` (top ``track_finder_tb``), with
the design instantiated once as ``dut``. It runs ``core_clk`` at
``+period_ns`` and ``ring_clk`` at 40 ns with an unrelated phase, and keeps
``test_mode``, ``scan_en`` and ``scan_in`` low except in test_exit. Every
run has a watchdog, ends by checking that nothing is left in flight and that
the number of output words matches the model, and prints ``BENCH PASS`` as
its last line only if every check passed. The eleven runs together must take
under 40 seconds, because gate-level and mutant runs repeat them many times.

workload
  Sustained full rate with eight axial segments per superlayer in every
  quadrant, placed near the quadrant edges at the largest slope (16), plus
  random stereo segments. No drop flag may be set. The run prints
  ``FIGURE cycles_per_event N``, measured from accepted events per cycle at
  the input over the sustained part, and N must be at most 512. It is also
  the activity for power.

paced
  One input word every other cycle with full-size events. A full-size event
  here is 256 words including its end-of-event word, so that the input
  itself arrives at exactly 512 cycles an event. Cycles per event must stay
  at most 512.

backpressure
  Random gaps on ``seg_valid`` and random ``trk_ready``. Every word is
  checked, and ``trk_data`` must hold while ``trk_valid`` waits.

stall
  ``trk_ready`` is held low for 3,000 cycles in mid-traffic and then
  released. Every track of every event must come out, in order.

limits
  Empty events, 256-segment events, events with more than 256 words (the
  excess counted in the trailer), and a ninth segment in one bank class (the
  bank's overflow bit). Each is followed by ordinary events, which must
  complete.

edges
  Peaks on quadrant edges, a wrap from bin 511 to bin 0, more candidates than
  slots (count 4 displacing count 3), and eight separate tracks in one
  quadrant, which puts at least eight peak words (sixteen beats up to
  release 2.2) ahead of that quadrant's trailer. It also includes a ridge of count-3 bins running diagonally across
  an edge (quadrant 1 row c-1 bin 1, quadrant 1 row c bin 0, quadrant 0 row
  c+1 bin 127), which must give exactly one track.

commit
  Register writes and a commit over the ring in mid-traffic, with new
  slopes, windows, weights and a non-default z scale, and a read-back of the
  registers. Every event must match the model under exactly one
  configuration, the old one for a prefix of the events and the new one from
  then on.

core_reset
  A core reset alone at its minimum length in mid-traffic, with
  ``seg_valid`` held high from the first cycle after the reset ends. The
  word must not be taken before ``seg_ready`` rises. Later events must match
  the model with event numbers starting again at 0, under the committed
  configuration, which the reset must not touch.

ring_reset
  A ring reset alone after an even number of commits, after which the core
  must use the reset values. Then a ring reset at its minimum length is
  placed in each cycle of a configuration handshake in turn, by repeating the
  commit and the reset with a shifting offset. Every event must match either
  the committed set or the reset values, never a mix, and the run must end
  on the reset values. A frame sent in the first cycle that the node takes
  bytes after the reset must be served.

both_resets
  Both resets together at their minimum lengths, from a state with traffic
  run and a non-default committed set, and a core reset placed in each cycle
  of a handshake. Everything must restart cleanly.

test_exit
  ``test_mode`` and ``scan_en`` high with random ``scan_in`` for some
  hundreds of cycles with both clocks at 25 MHz, then both low, then both
  resets together at their minimum lengths. The block must then process
  events that match the model under the reset values. On RTL there are no
  chains yet, so the run only shows its full effect on a scan-inserted
  netlist, where shifting randomises the state.

Gate-level runs
---------------

Sign-off runs every testbench run on the synthesized netlist and on the
final routed netlist, from three random start states and from all ones,
with scan inputs held low and ``scan_en`` at 0. The random starts also fill
the SRAMs, so they cover the power-up case of R4 in *Track finder design
review*. The bench runs in Verilator as sign-off builds it, so it must keep
working there.

Equivalence of the netlists with the RTL is proved by sign-off at each
level, and in CI on the last netlist of the flow through global placement,
with ``scan_en`` held at 0 and the scan ports left out of the comparison.

Own scripts
-----------

The project's own scripts cover what sign-off does not check. Each one is
run once on a bad input to see it fail, and a script that cannot run, finds
a report section missing or cannot parse a line fails as well.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - script
     - what it checks
     - bad input that must fail it
   * - scan shift
     - In shift mode on the routed netlist, a pattern is shifted through
       every chain (four core chains and the ring chain). Each chain's
       length must match the count of its flops and the pattern must come
       out intact.
     - a netlist copy with one chain link cut
   * - four-state reset
     - A short simulation in the simulator's four-state mode, from all
       unknown, applies both resets. No control output (``seg_ready``,
       ``trk_valid``, ``ring_out_valid``, and ``pk_valid`` of each
       partition) may be unknown after reset.
     - a copy with one control flop's reset removed
   * - flat timing
     - The top's routed netlist with each partition's own netlist and
       parasitics read by instance, timed at slow and fast in both modes,
       which shows the paths that the partitions' timing views hide.
     - the same run with the period tightened until a path fails
   * - insertion and skew
     - Flat clock arrival at every flop and SRAM clock pin of the whole
       block, held to the specification's insertion and skew limits.
     - a layout with one SRAM clock pin tapped early
   * - hold-buffer area
     - Area of the buffers added for hold against the cell area, at each
       level, held to the specification's limit.
     - a netlist with hold buffers added beyond the limit
   * - cell list
     - Every synthesized, scan-inserted, routed and ECO netlist holds only
       approved cells and the named macros.
     - a netlist with a forbidden cell, and a Liberty with an extra excluded
       kind
   * - floorplan
     - In CI, the placed design and the flow's settings against the
       floorplan and scan targets: utilization, keep-outs, pin sides, macro
       orientation, chains, routing layers, and the channel's net count.
     - a floorplan with one store turned R90

A miss that is not yet fixed stands in ``signoff/pending`` with its figure,
under a key of the script's own.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage over all runs together from RTL
freeze on, and draws mutants from the first landing whose testbench passes.
A survivor is answered with a better test, not an exclusion. Where a test
cannot reach a line, an exclusion is written with its reason. Note that an
output counts in every cycle for the mutants, valid or not, so the bench
checks that ``trk_data`` holds while ``trk_valid`` waits.

Not covered by simulation
-------------------------

The following are argued from the design or checked by other means.

* A torn multi-bit capture in the configuration copy. RTL simulation resets
  every bit at one instant, so it cannot show a ring reset landing in the
  middle of a copy. The protection rests on the acknowledge falling
  asynchronously with the ring reset and being seen within three core
  cycles, which is less than the four cycles that the core holds its
  request after the copy.
* Metastability in the synchronisers. Simulation settles every flop at
  once. Sign-off's crossings check covers the structure, and the bench's
  unrelated clock phases vary only the order of events.
* Glitches on the crossings. The equivalence proof runs with its control
  rule off, so it does not check them.
* A read of the word that the other SRAM port is writing. The kit's
  behavioural model returns the stored word there, where the silicon's
  result is undefined. The bench therefore catches a missing forward only
  through the hits that it loses, and cannot show that no read ever depends
  on a colliding access. The forwarding depth of three writes is argued in
  the specification.
* Capture mode (``test_mode`` high, ``scan_en`` low). It is not a sign-off
  mode, so capture timing and fault coverage are not checked.
* Hold into the SRAMs, static IR drop and the clock tree's skew, which are
  timing and layout checks rather than simulation.

Segment-count ECO
-----------------

Release 1.1 puts the number of segment words that an event stored, 0 to
256, into bits 8:0 of its trailer word ("Track and trailer words" in *Track
finder interfaces*). The released testbench, model and vector generator stay
as they are. Their changes are patches in ``eco/segment_count/`` that make
applies to a copy under ``build/segment_count/src/``, and the patched
generator writes that copy's vectors from the patched model.

The testbench already compares every trailer word with the model's in full,
apart from the event number, so every trailer of every run checks the new
field as soon as the model writes it. The patched testbench only reads its
vectors from the patched copy, because sign-off runs it from the project's
root, where the default path holds the released vectors. The limits run
gains these events at its end, each followed by an ordinary event:

.. list-table::
   :header-rows: 1

   * - event
     - bits 8:0
   * - one segment word of quality 0
     - 1
   * - 255 segment words, 12 of them of quality 0
     - 255
   * - 256 segment words, 12 of them of quality 0
     - 256
   * - 290 segment words, 12 of quality 0 among the first 256 and 34 of
       quality 0 after them
     - 256, with 34 in bits 42:35
   * - an empty event after ordinary traffic
     - 0

The run's earlier events add a count of 0 after reset, 8 from an event of
quality-0 words only, and 256 from events of 256, 257, 300 and 520 words.
In the other runs every full-size event of workload and paced gives 255.

One of sign-off's 50 mutants of the patched RTL lands in the new logic. It
inverts the condition that loads ``event_accepted`` at the start of a pass,
and test_exit caught it at its first trailer, whose count read 0 for 66. Three further
mutants of the new logic were each written into a copy of the patched RTL
and run with a scratch sign-off configuration and the bench check alone.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs that failed
   * - bit 8 of the count held at 0 in the trailer word
     - limits only, at its first event of 256 words
   * - bit 0 of the count inverted when ``event_accepted`` loads
     - all eleven
   * - bit 9 of the trailer word set
     - all eleven

Only events of 256 words or more set bit 8, so the limits run is the one
that guards it. These runs were made on the patched sources:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make segment_count-sources``
     - vectors written, 35 events in limits
   * - sign-off of the ECO's configuration, lock, design, bench, coverage
       and mutants
     - every check passed, lines 100% (1,618) and branches 100% (623),
       mutants 28 of 30 and 20 of 20, in 10 minutes
   * - sign-off of the released top, lock, design and bench
     - every check passed on release 1.0 with the locked testbench

Gate-level runs of the ECO's netlists were not part of these runs.

Surviving mutants
~~~~~~~~~~~~~~~~~

Before the test below, the mutant run left three survivors, the same three
as in release 1.0 and all outside the new logic. One of them can be seen at
the ports and now fails test_exit. The other two change nothing that the
ports show, for the reasons given after the table.

.. list-table::
   :header-rows: 1

   * - mutant
     - seen at the ports
     - answer
   * - ``q`` of the status toggle's synchroniser (``u_status_toggle_sync``
       in ``cfg_xfer``) never reset
     - only with ``test_mode`` high
     - test_exit's short ring resets
   * - ``pred`` of slot 0 (``u_linker.g_slot[0].u_slot``) never reset
     - never
     - argued below
   * - ``ready_word`` of quadrant 0 inverted
     - never
     - argued below

**Status toggle's synchroniser.** Without its reset, ``q`` still loads
``stage1`` at every ``ring_clk`` edge, and ``stage1`` keeps its reset. In
functional mode the ring reset reaches ``cfg_xfer`` through the two-stage
reset synchroniser, so it lasts at least two ``ring_clk`` edges and ``q``
has loaded 0 before it ends. With ``test_mode`` high the synchroniser
passes the pin straight through, and a reset pulse that holds no
``ring_clk`` edge leaves ``q`` at its old value. If that value is 1, it
differs from ``status_taken`` (reset to 0) at the first edge, and the ring's
status copy reloads from the held word at once. Unmutated, the copy cannot
reload before the third edge after the reset, because the toggle needs two
edges to cross. test_exit therefore ends with eight ring reset pulses of
5 ns with ``test_mode`` high, each followed at once by a read of register
0x50. The read samples the copy before the frame's third edge, so it must
return 0. The mutant returned 6 (the run's event count) at four of the
eight pulses.

**Slot 0's predictions.** ``pred`` is an eight-entry shift register that
every prediction pass rewrites whole. A pass always runs from step 0
(after a reset too, since ``predict_step`` and the state are reset), its
steps 0 to 7 write slot 0, and ``begin_pass`` waits until the prediction
pipeline is empty. Before those writes ``pred`` reaches only
``pred_selected``, ``difference``, ``distance`` and ``negative``. These
enter the kept state (``best_distance``, ``best_negative``, ``linked``)
only through the layer gates, whose enable is ``clear`` or ``take``.
``clear`` is ``pass_start``, after the writes, and ``take`` needs ``hit``,
which needs ``compare_valid`` and ``loaded``, both 0 from reset until the
pass reads the store. Scan shifting opens the gates, but the clear of the
next pass loads them again before the hand-off bank copies them. In a
four-state simulation the unreset ``pred`` is X, and ``hit`` stays 0
because ``compare_valid`` is 0.

**Quadrant 0's ready word.** ``partition_ready`` collects the ready words
and is only read as ``&partition_ready`` (``can_start`` and
``pipeline_idle``). The mutant sets bit 0 in the first cycle after reset
instead of when quadrant 0's ready word arrives. The four partitions share
``core_clk``, the core reset and ``test_mode``, and each sends its ready
word a fixed time after its reset (its own reset stages, the 256-step bank
clear and two beats), while no segment can enter before all four are
ready. Bits 1 to 3 therefore rise in the same cycle as bit 0, and the AND
is the same with and without the mutant. Sign-off's proof cuts the
partitions out, with their peak words as free inputs, so it cannot use
this.

Neither argument was proved formally. We backed both with runs of the
eleven testbench runs in a scratch copy of the bench, which is not part of
the project, on the sign-off run's mutated netlist and on the RTL:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - mutants 1 and 27 against no mutant, two-state, each run from two
       random starts and from all ones, outputs sampled at every falling
       edge of both clocks
     - all 66 traces equal to the unmutated ones
   * - the same in the four-state simulator, from X
     - all 22 traces equal, X only before the first reset
   * - unmutated RTL with monitors, from the same three starts, counted
       from the first core reset
     - slot 0 never cleared or compared before eight writes,
       ``partition_ready`` never other than 0 or 15
   * - test_exit with the synchroniser's mutant, four-state
     - fails at the ring reset pulses, as in two-state

Configuration-flag ECO
----------------------

Release 1.3 marks the first trailer after every configuration load in
trailer bit 9 ("Configuration flag" in *Track finder specification*). As in
release 1.1, the testbench, model and generator changes are patches, in
``eco/config_flag/``, applied after the segment-count ones. The bench checks
the flag in every trailer of every run, and the loads run places loads
after power-up, after commits in several positions, after a ring reset and
after a core reset.

Survivors at seeds 2 and 3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant runs at seeds 2 and 3 left nine survivors besides the two of the
default seed that are argued above. The bench already has the twelve runs
that sign-off allows, so we added the new stimulus to three existing runs
instead of adding runs. Seven of the nine are now caught, and the other two
change nothing that the ports show.

.. list-table::
   :header-rows: 1

   * - survivor
     - run
     - new stimulus
   * - ``above[48]`` of quadrant 2's peak scan stuck at 0, the count-3 bit
       of the neighbour above at bit 23 of the word
     - edges
     - count-3 bins of quadrant 2 at row 9 bin 311 and row 10 bin 312, and no
       other bin of 3 or more. Only the first in scan order is a maximum.
   * - ``scan_en`` stuck at 1 on the clock gate of quadrant 2's queue entry
       5, half 0, bank 0, upper class
     - edges
     - an event in half 0 whose sixth upper-class segment of bank 0 belongs
       to a count-3 track, with only far segments after it. A stale entry
       loses the track.
   * - ``cand_row != 5'd0`` stuck at 1 in ``four_prev`` of the peak merge
     - edges
     - a count-4 candidate at row 0, bin 0 of quadrant 2 and a count-4 edge
       entry at row 31, bin 127 of quadrant 1. Both must stay tracks.
   * - ``bank_distance[166]`` of the linker stuck at 0, bit 6 of slot 2's
       superlayer 4 distance
     - loads
     - the second set of the pair of commits widens superlayer 4's window
       from 24 to 100, and slot 2 of the second event after the pair links
       superlayer 4 at a distance of 64 or more
   * - ``rst_n_in`` inverted in the ``test_mode`` bypass of
       ``u_core_rst_sync`` and of ``u_quad0.u_reset``
     - test_exit
     - a core reset and two events with ``test_mode`` high. The mutants hold
       the core or a partition in reset, and ``seg_ready`` never rises.
   * - ``bc_valid`` of ``u_bcast`` never reset
     - test_exit
     - a core reset pulse with ``test_mode`` high, then an event with exactly
       eight bank 0 segments in quadrant 0's own class
   * - ``count`` of ``u_seg_input`` never reset
     - test_exit
     - the same pulse, which cuts an event about 20 words in

A ``count`` without its reset holds its value through a reset, because no
word is taken meanwhile. It shows only when a reset cuts an event after its
first word, which none of the earlier core resets did. The pulse cuts an
event about 20 words in, and the count left over shifts the next event's
store addresses and its trailer count.

``bc_valid`` needs the pulse to be short. In functional mode a core reset
passes the two-stage synchroniser, so it spans at least two ``core_clk``
edges, and at the first of them ``bc_valid`` loads 0 because its inputs are
held in reset. With ``test_mode`` high the pin reaches the registers
directly, so test_exit drops ``core_rst_n`` for a quarter period between two
edges while axial segments stream at full rate. An unreset ``bc_valid``
then stays high, and the partitions take one more broadcast word after the
reset, a segment of bank 0 at azimuth 0 because ``bc_kind`` and ``bc_data``
are reset. It lands in quadrant 0's own class ahead of the next event's
eight segments, so the class overflows and the trailer shows it.

The two survivors left are these:

* ``iterate`` of the fit divider stuck at 1. The round counter then wraps
  from 0 to 15 and finishes a second time 16 cycles after each division,
  which rewrites ``inverse``. The fitter's steps never pause before step 39,
  and it reads ``inverse`` only at steps 20, 21, 25 and 26 (the circle
  division, finished at step 18) and 31, 32, 34 and 35 (the z division,
  finished at step 27). Each division's setup reloads the counter to 8.
  The second finish of the
  z division falls 16 cycles after step 27, past its last use, and the
  second finish of the circle division never comes, because the z setup at
  step 19 reloads the counter. The next fit's circle division rewrites
  ``inverse`` at its step 18, before the read at step 20.
* Bit 4 of the end word's data inverted in ``bcast`` (``bc_data`` is 0x0010
  instead of 0 when ``seg_end`` is set). The partitions read the data of an
  end word only into ``put_bank``, ``put_class`` and ``put_azimuth``, which
  reach a queue entry only through the entry's clock gate. Its enable needs
  ``put_valid``, which is 0 for an end word. Only ``scan_en`` opens the
  gates without it, and test_exit raises ``scan_en`` with no traffic and
  resets every entry before any event, while the gate-level runs hold it at
  0.

We checked the new stimulus first in a scratch copy of the RTL, which is not
part of the project, with each of the nine mutants switched in by a
plusarg. Each of the seven failed the run named in the table and no other,
and the two left passed all twelve runs. These sign-off runs were then made
on a patched copy of the sources:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - mutants at seed 2
     - 30 of 30 and 20 of 20 caught, no survivor (before: 26 of 30 and 20
       of 20), in 605 s
   * - mutants at seed 3
     - 28 of 30 and 20 of 20 caught (before: 26 of 30 and 18 of 20), the
       divider and end-word mutants left, in 680 s
   * - mutants at the default seed
     - 28 of 30 and 20 of 20 caught, with the two survivors argued above
       (slot 0's ``pred`` and quadrant 0's ``ready_word``), in 590 s
   * - lock, design, bench and coverage
     - every check passed, lines 100% (1,625) and branches 100% (627),
       ``bench_cycles_per_event`` 367, 22.5 s for the twelve runs

Gate-level runs of the new stimulus were not part of these runs.

Release 2.1 port comparison
---------------------------

Release 2.1 removes state from release 1.3's RTL: the home bits of the
partition's queue entries, the core's second copy of the configuration set
and the linker's hand-off select registers. Equivalence with 1.3 therefore
cannot be proved, and the revision promises instead that every port of the
block and of each partition keeps its value in every cycle. ``make
port-compare`` checks that promise in simulation, as findings T3 and T7 of
*Track finder design review* ask.

A wrapper bench instantiates the locked testbench unchanged. Once a core
cycle it writes one trace line holding every port of ``track_finder`` and
every port of the four partitions, inputs and outputs, leaving out only
``core_clk``. The line is written at the end of the time step of each
falling edge of ``core_clk``, once the bench's inputs have settled. Both
releases run in the four-state simulator from X, two runs at a time. A pair
of runs passes only if the two traces are identical line for line. A
missing or unparsed trace, a crash or a run over 60 s fails the pair.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - part
     - runs
     - what must hold
   * - block traces
     - every test of the bench at seeds 1 to 3, and ring_reset at seeds 4
       to 11 as well, because its ring clock phase repeats every 11 seeds
       (44 pairs)
     - identical traces, ``BENCH PASS`` in both runs, the core's set held
       while busy
   * - ring reset in the check
     - a ring reset 1 ns after the core edge that follows copy 2 or 3 of
       commit and copy 2, 3 or 5 of loads (counted from power-up), held for
       four ring cycles, at seeds 1 to 3 (15 pairs)
     - identical traces, the same count of bench failures after the reset,
       the core's set held while busy
   * - partition traces
     - ``hough_quadrant`` alone with ``quad_id`` held at 0 to 3, at seeds 1
       to 3, each run 150 random events with tracks placed mostly near a
       quadrant edge, full configuration sequences between events, random
       ``pk_ready`` and one core reset in mid-run (12 pairs)
     - identical traces

In the block runs the core's set (``cfg`` of ``u_cfg_xfer``) must not
change across an edge at which ``in_flight`` is not 0, or ``in_event``,
``seg_ready`` or ``config_busy`` of ``event_ctl`` is high, on either side
of the edge. Edges in core reset, in scan shift and before the first reset
are not judged.

The bench does not know of the injected reset. The ring reset returns the
committed set to its reset values, so the bench's checks fail from then on,
in both releases alike. The wrapper takes the bench's failure count over at
every falling edge, so that each run goes on to the end of its test. This
reads the bench's own failure count and ring reset, so a change of the
bench may need the wrapper changed as well.

The check was run on commit ``dcf02f5``, in 2 min 41 s of wall time:

.. list-table::
   :header-rows: 1

   * - part
     - pairs
     - core cycles per release
     - result
   * - block traces
     - 44
     - 654,122
     - identical, the bench passed in all 88 runs
   * - ring reset in the check
     - 15
     - 127,893
     - identical, 3,110 to 7,508 cycles observed after each reset
   * - partition traces
     - 12
     - 457,555
     - identical

The core's set itself may differ between the releases. In every load,
2.1's set changes four cycles before 1.3's. After an injected reset, 2.1
keeps the discarded copy until the retry's copy, for up to 54 cycles, while
every port stays the same.

``make test-port-compare`` runs the same check on three patched copies of
2.1's RTL, in 4 min 21 s on commit ``f208db8`` with the third added:

.. list-table::
   :header-rows: 1

   * - bad input
     - block traces
     - ring reset in the check
     - partition traces
   * - lower-class entries rebuilt with offset +1 instead of -1
     - fail, 44 of 44 (workload from cycle 1161)
     - fail, 15 of 15
     - fail, 12 of 12
   * - copy applied after the check without the acknowledge
     - pass
     - fail, 15 of 15 (an extra configuration broadcast six cycles
       after the reset)
     - pass
   * - load request raised without waiting for the pipeline to be idle
     - fail, 44 of 44, and 32 pairs over all parts name the held-set
       assertion (first at cycle 4445 of commit, with three events in
       flight)
     - fail, 15 of 15
     - pass

The second bad input passes every test of the bench, which is why the
injected resets are needed.

The following are not covered:

* Ring resets at other copies or other offsets from the copy, and core
  resets inside the check, apart from those the bench makes itself.
* A change of ``quad_id`` while ``core_rst_n`` is asserted, which the
  interface allows, and ``scan_en`` pulses in functional operation
  (finding T2).
* The partition runs are only compared with each other, not with the
  model.
* ring_reset at seed 9 starts its registers at 0. From X, the bench's own
  check at cycle 22 falls on the same edge as the core reset and sees
  ``seg_ready`` still unknown, in both releases.
* Netlists, torn captures and metastability (see `Not covered by
  simulation`_). The clock gate is a behavioural latch model, and the SRAMs
  use the kit's behavioural model.

Release 2.2 checks
------------------

Release 2.2 mends three faults of releases up to 2.1 (specification,
Release 2.2). Each has a check that fails on 2.1's RTL and passes on 2.2's.
The mends change what the ports do in those cases, so the port comparison
stays a check of 2.1 against 1.3.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - fault
     - check
     - on 2.1
   * - ring reset alone closes the input
     - bench run ``loads`` ends with three ring resets of 591 ring cycles
       in full-rate traffic, after 0, 1 and 2 commits. At least the reset's
       length over 512 cycles, less two, events must start inside each
       reset, exactly one load of the reset values must follow the release
       at an event boundary, and every event must match one set. The same
       phases run alone as ``ring_reset_traffic``.
     - no event starts inside the reset after 0 and after 2 commits
   * - paced events slow above about 130 peak words
     - bench run ``paced_peaks``: 17 paced 256-word events with 180 to 190
       peak words in the busiest quadrant, at most 512 cycles an event over
       events 4 to 16. ``make throughput-sweep`` measures nine load bands
       from 130 to 249 words, paced and at full rate, on both releases, and
       fails if a result check fails, a run does not finish, or 2.2 exceeds
       512 cycles paced up to 189 words or at full rate up to 219 words.
     - 567 cycles an event
   * - core reset tears the status word
     - ``make status-hold-check``: ``cfg_xfer`` alone with both clocks free,
       3,000 core resets a seed (three seeds) placed at and around the ring
       edges that load the status word, with the status bits clearing up to
       0.3 ns apart. The held word must be the same at every ring edge that
       may load it as one ring cycle before, and every value that the ring
       copy takes must be one that the core's status input held.
     - the held word changes in the ring cycle before a load

``make test-status-hold-check`` and ``make test-throughput-sweep`` run the
two own checks on bad inputs (2.1's ``cfg_xfer``, and 2.1's bench, a wrong
track word, a time-out and a lowered bound) and require each to fail.

The scan's start on a half is checked by latency, because a scan that
starts a cycle early or late changes no word. Once the edges run is done
and the block idle, it sends one more event, in quadrant 0 alone, whose
bank 1 writes row 0 last, and its trailer must leave exactly 408 cycles
after its first word (406 in release 2.3, whose link saves two cycles). The
interfaces leave latency free, so this is the release's own figure, and a
change that moves it must update the bench. It catches
the two mutants of the scan's start condition that survived 2.2's first
sign-off runs.

Of the other survivors, three are equivalent, each shown by port traces
identical to the unmutated design's from random starts and from X (24 to
36 pairs each): ``u_scan``'s window row 6 without reset is reloaded before
any compare result is registered, and the linker slot's prediction without
reset and a quadrant's ready word inverted are as argued for 2.1. The
partition reset synchroniser's ``test_mode`` inverted is not equivalent:
in functional mode one partition leaves reset a cycle early, which only
its own peak link shows, and in test mode after a core reset ``seg_ready``
rises about six cycles later at five of eleven ring phases, but never at
the phase the sign-off runs use. No bound on that rise holds at every
phase for the design and fails the mutant, so it stays a survivor.

Not covered: a torn capture itself, which simulation cannot show (the
status check shows that the word never changes when it may be sampled);
the 240 to 249 word band paced, which runs at 565 cycles an event on 2.2
and is reported, not judged (release 2.3 mends it); and a ring reset inside
the four cycles between a copy and its apply, which keeps the input closed
until the load after the release.

Release 2.3 checks
------------------

Release 2.3 sends each peak word in one beat (specification, Release 2.3).
Its check fails on 2.2's RTL and passes on 2.3's.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - fault
     - check
     - on 2.2
   * - events with about 250 peak words a quadrant miss 512 cycles, paced
       and at full rate
     - bench run ``peak_load``: 32 events of 256 words with 240 to 250 peak
       and edge words in the busiest quadrant, the first 16 paced and, once
       those are out, 16 at full rate. Each half must take at most 512
       cycles an event over its events 4 to 15. ``make throughput-sweep``
       measures ten bands from 130 to 249 words on 2.2 and 2.3, paced and at
       full rate, and fails if a result check fails, a run does not finish,
       or 2.3 exceeds 512 cycles an event in any band.
     - 563 cycles an event paced, 550 at full rate

``peak_load`` takes the place of ``paced_peaks`` in both second-revision
sign-off lists, because the bench's list holds twelve runs and the new run
carries more words in the same kind of event. ``make
test-throughput-sweep`` runs the sweep on bad inputs (2.2's and 2.1's RTL in
2.3's place, a wrong track word, a time-out and a lowered bound) and
requires each to fail.

``make throughput-probe`` runs two sets of 17 events that a seeded search
built within the load rules (``scripts/throughput_sweep/gen_worst.py``):
the largest fill that the load allows with 26 peak words in rows 30 and 31
(255 words in the busiest quadrant), and a set built for the longest scan
(260 words). It holds 2.3 to 512 cycles an event up to 259 words paced and
269 at full rate, so the first set is judged and the second only reported
paced. The first runs at 512 cycles paced, the second at 520, which
``runs/throughput_probe.txt`` records.

Not covered: a bound on the paced rate above 255 words. The probe's search
cost function stands in for a proof that no event within the load rules
and at most 250 words runs above 512 cycles.
