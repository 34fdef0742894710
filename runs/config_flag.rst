Configuration flag: the metal-only ECO of release 1.3, first runs
=================================================================

Release 1.3 puts a configuration-loaded flag in trailer bit 9, made as a
metal-only ECO on release 1.2's routed top (``doc/specification.rst``,
Configuration flag). These are the first runs of the change in the working
tree, on the build of release 1.2 that rebuilt to its recorded checksums.
None of these runs is a sign-off of release 1.3, which ``release_1_3.rst``
records.

Mapping
-------

Synthesis of the patched copy gives one new register,
``u_linker.config_loaded``, and one changed next state,
``u_fitter.record_bits[9]`` at ``D``. The cone needs an AND-OR gate with a
true output (``sg13g2_a21o_1``), which no spare has, so the mapping builds it
from the cluster's ``a21oi`` and an inverter. 143 of the top's 1,300 spare
cells were left out first, because a net on one of their tied pins is routed
above Metal3, and taking the spare would change that net's upper wire.

==================  ==================  =====================================  ==========
spare               cell                takes                                  from the
                                                                               cone's
                                                                               centre
==================  ==================  =====================================  ==========
``spare_c30_flop1``  ``sdfrbpq_1``      ``config_loaded``                      173.3 um
``spare_c25_aoi0``   ``a21oi_1``        the AND-OR term, inverted              121.9 um
``spare_c30_inv0``   ``inv_1``          the term's polarity                    147.4 um
``spare_c29_nand0``  ``nand2_1``        ``!(record load & trailer)``           16.4 um
``spare_c33_mux0``   ``mux2_1``         ``record_bits[9]`` in a trailer record 88.1 um
==================  ==================  =====================================  ==========

The flop's reset joins ``net5665``, a leaf of the core's synchronized reset,
and it joins a core chain after ``u_cfg_xfer.u_holding.window[13]`` and
ahead of ``window[54]``, with scan enable on ``net1100``. The two new hops
are 21.4 and 38.2 um, where the chain's hop had been 16.8 um.

Layout
------

The stage reads the 1.2 top's DEF, applies the 28-line edit list, and holds
every other net's wire as fixed special shapes (31,754 nets, 506,749
shapes) while the changed nets are routed on Metal1 to Metal3. Of the 19
changed nets, 11 are routed again whole. Three old nets reach Metal4 and
gain a pin (the load pulse ``cfg_applied``, the record's load enable
``_00875_`` and the linker's ``fit_y[9]``), so they keep their wires, and
each new pin is joined by a tap from the net's nearest suitable cell pin:
91.9, 153.2 and 113.1 um long. The stage takes about 3 minutes at four
threads.

The first layout's taps merged badly. Sign-off's routing check found a Via1
cut short and three Metal1 spacing markers at two tap anchors, where the
tap reached the pin beside the old wire's Via1. The router's own check in
the stage had not stopped it, because the value that the check command
returns is not a count. Two changes followed. The check now counts from the
router's tally and runs on the whole layout after the taps are merged, and
it found the same four markers plus a point overlap. A tap is now anchored
on a pin whose old Via1 sits on the track grid, where the router reaches
the pin at the same place, and the tap's copy of that Via1 is left out. The
stage's check then found no marker, and sign-off's routing check passed on
that layout (below).

Timing at the final stage, against release 1.2's top:

==========================  ==========  ==========
figure                      1.2         1.3 trial
==========================  ==========  ==========
setup at slow               0.839 ns    0.839 ns
hold at slow                0.190 ns    0.190 ns
hold at fast                0.059 ns    0.060 ns
core insertion              4.268 ns    4.268 ns
skew                        0.283 ns    0.284 ns
==========================  ==========  ==========

The change's own ends, on the final stage's extraction
(``metal_eco.ends.rpt``), all met with room:

============================================  ====  ==============  ==============
end                                           mode  slow setup,     fast setup,
                                                    hold (ns)       hold (ns)
============================================  ====  ==============  ==============
``u_fitter.record_bits[9]/D``                 func  3.907, 1.372    5.865, 0.467
``spare_c30_flop1/D``                         func  2.950, 1.215    5.562, 0.415
``spare_c30_flop1/SCD``                       shift 39.027, 0.548   39.485, 0.188
``u_cfg_xfer.u_holding.window[54]/SCD``       shift 38.509, 0.984   39.329, 0.310
============================================  ====  ==============  ==============

Sign-off runs so far
--------------------

Partial runs of ``signoff/track_finder_config_flag.toml`` on the first
layout (``--only frozen,equiv,routing,antenna,lvs,goals``):

::

   PASS  antenna      1 of 1 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  frozen       13 of 13 items passed, 189 s
   FAIL  routing      5 of 7 items passed, 413 s
           fail rules/Cut_Short/Via1: 1 ... u_cfg_xfer.cfg_applied at 3602.880 1026.480 um
           fail rules/Metal_Spacing/Metal1: 3 ... _00875_ and inst:u_fitter.u_record_gate.u_cell ...

``frozen`` passed with ``base_layers`` and with ``layers`` set to Via3,
Metal4, Via4, Metal5, TopVia1 and TopMetal1, so the first layout kept those
masks. ``goals`` gave errors because the bench figure and die area come from
checks that the partial run left out. ``lvs`` gave an error on the
partition (nothing showed that it is clean), although the configuration
names the 1.2 partition's sign-off report as release 1.2's top does, and the
cause was not looked into.

On the fixed layout (taps through the old Via1), a second partial run
(``--only frozen,routing,antenna,lvs``) gave:

::

   PASS  antenna      1 of 1 items passed, 69 s
   PASS  frozen       13 of 13 items passed, 248 s
   PASS  routing      6 of 6 items passed, 453 s

Its ``lvs`` passed 11 of 12 items and gave the same error on the partition
as the first run (``error inside/hough_quadrant: nothing shows that this
macro is clean``), so LVS of the 1.3 top is not yet shown.

The cause of that error is the one described under `Extra DRC rules on
release 1.2's top`_ below: the partition's GDS had been written again after
its sign-off run. After a new run of ``hough_quadrant_spare_cells`` on the
current file (SIGNOFF PASS, 31 checks), a whole run of the 1.3
configuration with ``--record`` gave::

   PASS  frozen       13 of 13 items passed, 370 s
   PASS  lvs          11 of 11 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 2518 s
           note: black boxes, not checked inside: hough_quadrant (passed in build/signoff/hough_quadrant_spare_cells/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL track_finder_config_flag (not signed off): 29 passed; failed: mutants, gatesim; not applicable: rebuilt, faults, record

The drc check ran the kit's extra rules. ``nets_rerouted`` came to 19
against the goal of 30, with 0 cells added, removed, moved and resized, and
setup and hold at +0.900 and +0.082 ns (1.2: +0.901 and +0.082). Its 14
main figures went into ``signoff.csv``. ``mutants`` and ``gatesim`` failed
in ``test_exit`` because the patched copy's vectors were written again by
another build while the run was going, with new bench patches that the
run's compiled bench did not have. On the committed bench patches a run of
``lock,design,bench,coverage,mutants,gatesim`` then passed every item
(bench 16 of 16, gatesim 24 of 24, mutants 28 of 30 with the two known
survivors). The release run is the sign-off of 1.3 (``release_1_3.rst``).

Function
--------

The function was checked on the patched copy with the same configuration
in runs of its own: ``lock``, ``design`` and ``bench`` passed (16 of 16
bench items in 12 runs, with a new ``loads`` run of two commits in a row and
a commit while an event comes in), ``coverage`` passed with every line and
branch, and ``mutants`` passed with the two survivors known from release
1.1 (``pred``'s reset in ``linker_slot`` and ``ready_word`` in
``merge_quadrant``). The bench failed on four wrong copies of the flag: one
never set, one never cleared, one cleared on any taken word and one cleared
without ``fit_ready``. No mutant that sign-off drew landed on the flag's
lines, so those copies stand in for that. Mutant runs at seeds 2 and 3
passed their bars but left survivors outside the flag's logic
(``peak_scan`` line 254, the clock gate's ``scan_en``, ``reset_sync`` line
21, the resets of ``bcast``'s ``bc_valid`` and of ``seg_input``'s
``count``, ``linker`` line 353, ``fit_divider``'s ``iterate``, ``bcast``
line 61 and ``peak_merge`` line 156). The bench then gained stimulus in three runs (``edges``, ``loads`` and
``test_exit``) that catches seven of them. Seed 2 now leaves no survivor
and seed 3 leaves two, the divider's ``iterate`` and bit 4 of the end
word's data, which are argued invisible at the ports in
``doc/verification.rst``. The bench
accepts the flag on either of two events that both start within one
clock-crossing window of a commit, and cannot judge it when no event follows
such a window. A full sign-off run of the 1.3 top has not run yet.

Extra DRC rules on release 1.2's top
------------------------------------

``make signoff-extra-drc-track_finder_spare_cells SIGNOFF_CORES=4`` ran the
kit's extra DRC rules on the 1.2 top's GDS, drc alone, beside the runs
above. KLayout had not finished after sign-off's limit of 180 minutes:

::

   ERROR drc          2 of 3 items passed, 14102 s
           error run: klayout had not finished after 180 minutes

On release 1.0's top the same rules took 32 minutes. The cause was not the
shared machine. Earlier that day the partition's spare-cell stage had run
again after edits to its scripts and written its GDS again. The shapes were
the same (KLayout's layout comparison found no difference from the release
run's file), but GDS records carry the time of writing, so the file's hash
no longer matched the partition's sign-off report. The top's drc then took
nothing as showing the partition clean and checked all four partitions flat
(a 123 MB checked GDS against 92 MB with the partitions as black boxes), and
the first extra deck alone had not finished after 180 minutes. The same
mismatch gave the 1.3 top's ``lvs`` error on the partition above.

The rules then ran on the release run's own files, from a checkout of
``c6dc788`` over that run's build, where the partition's report matches its
GDS. They passed in 36 minutes at 12 cores, beside other runs
(``release_1_2_extra_drc.txt``)::

   PASS  drc          3 of 3 items passed, 2182 s
           note: black boxes, not checked inside: hough_quadrant (passed in build/signoff/hough_quadrant_spare_cells/report.json)

The kit's extra rules (862 KLayout rules with the main ones) therefore pass
on release 1.2's delivered top.
