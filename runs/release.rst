Release 1.0
===========

Release 1.0 is commit ``2969c8b``. On a clean checkout of
that commit with ``build/`` empty, one command ran::

    make signoff RELEASE=1 SIGNOFF_CORES=8 && make handoff test-handoff

It started at 19:05:28 and ended at 19:47:43 (2,536 s in all). The sign-off
command was version 1.6d, and its release bars were set at both levels.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - result
   * - partition synthesis, layout, GDS and views
     - 19:05
     - every netlist on the approved list; the GDS merged once (19:06:54)
   * - partition sign-off, release bars
     - 19:07
     - **SIGNOFF PASS**, 30 checks passed, none open; ``frozen``,
       ``rebuilt``, ``levels`` and ``faults`` not applicable; ``record``
       compared 15 of 15 figures with ``runs/signoff.csv``
   * - top synthesis, layout and GDS
     - 19:20
     - every netlist on the approved list; the partition was not built
       again from the top's targets
   * - feed points against the DEF, and the check's bad input
     - 19:23
     - PASS (508 VDD, 461 VSS points); the stale list is rejected
   * - top sign-off, release bars
     - 19:23
     - **SIGNOFF PASS**, 31 checks passed, none open, ``levels`` and
       ``record`` (16 of 16 figures) included; ``frozen``, ``rebuilt`` and
       ``faults`` not applicable
   * - own checks across the hierarchy
     - 19:44
     - every one PASS (``release_own_checks.txt``)
   * - ``make handoff``, ``make test-handoff``
     - 19:46
     - views written and read back, 0 faults; each of the five bad inputs
       rejected

The verdict lines::

    SIGNOFF PASS hough_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS track_finder: 31 passed; not applicable: frozen, rebuilt, faults

Main figures
------------

From the two sign-off reports of this run (``release_signoff_*.txt``) and
the own checks' lines (``release_own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - hough_quadrant
     - track_finder
   * - setup WNS, slow, func
     - +1.114 ns
     - +0.919 ns
   * - hold WNS, slow and fast, every mode
     - +0.080 ns
     - +0.094 ns
   * - flat timing across the hierarchy (own check)
     - in the block's figure
     - setup +0.881 ns, hold +0.062 ns
   * - flat insertion and skew, slow (own check)
     - in the block's figure
     - 4.172 ns, 0.284 ns
   * - placed cells, cell area
     - 24,539, 500,845 um2
     - 31,048, 646,855 um2
   * - utilization
     - 56.1%
     - 88.6% with the partitions and stores as macros
   * - power (sign-off workload)
     - 23.29 mW
     - 115.27 mW, partitions included
   * - static drop, worst rail
     - 0.038%
     - 0.145% (VSS)
   * - hold buffers (own check)
     - 2.42% of cell area
     - 2.01% of cell area
   * - DRC markers, router markers
     - 0, 0
     - 0, 0
   * - mutants caught (all, control)
     - 96.7%, 100%
     - 90%, 95%

Both final DEFs are byte-identical to those of the recording run on
``a208849`` (``closure.rst``), so every figure equals that run's.

What the release bars left out, as both reports note: the kit's extra DRC
rules (a release of over 10,000 cells leaves them out, at both levels
here; the partition's ordinary run on ``a208849`` ran them and passed), and
density at both levels, since the block is delivered without metal fill
(``doc/integration.rst``, Metal fill and density). At the top the drc check took the partitions as black boxes
judged by the partition's run of the same GDS.

Extra DRC rules on the release GDS
----------------------------------

After the release run, the kit's extra DRC rules ran on that run's two GDS
files, the same files as in ``build/handoff/``: at the top by ``make
signoff-top-extra-drc`` (commit ``f59cf52``, which adds only that target),
and at the partition by ``signoff run signoff/hough_quadrant.toml --only
drc``, each into a folder of its own (``release_extra_drc.txt``).

.. list-table::
   :header-rows: 1

   * - level
     - rules run
     - result
     - time
   * - track_finder, partitions as black boxes judged by the release run
     - 862 (590 main and the extra ones)
     - drc PASS, 0 markers
     - 1,922 s at 8 cores
   * - hough_quadrant
     - 862
     - drc PASS, 0 markers
     - 1,423 s at 8 cores

Each run's verdict is SIGNOFF PARTIAL, since it ran drc alone. Density
was not checked in either.

Hand-off
--------

``build/handoff/`` as the run's listing wrote it, with the commit
(``release_handoff_contents.txt``, written by ``flow/handoff/listing.py``;
its read-back lines are in ``release_handoff_checks.txt``)::

         9,279  cells/approved_cells.tcl
           823  cells/approved_cells.txt
         2,646  cells/cell_kinds.tsv
         3,169  cells/check_netlist.tcl
           410  cells/dont_use_cells.txt
         2,285  checks.txt
    31,484,336  hough_quadrant/hough_quadrant.gds
        19,131  hough_quadrant/hough_quadrant.lef
       137,193  hough_quadrant/hough_quadrant_fast.lib
       135,855  hough_quadrant/hough_quadrant_slow.lib
       136,647  hough_quadrant/hough_quadrant_typ.lib
    69,976,110  track_finder/track_finder.gds
        64,648  track_finder/track_finder.lef
     6,843,362  track_finder/track_finder.v
       416,964  track_finder/track_finder_fast.lib
    43,906,413  track_finder/track_finder_fast.spef
        40,211  track_finder/track_finder_func.sdc
        39,926  track_finder/track_finder_shift.sdc
       418,409  track_finder/track_finder_shift_fast.lib
       421,708  track_finder/track_finder_shift_slow.lib
       420,255  track_finder/track_finder_slow.lib
    43,906,413  track_finder/track_finder_slow.spef
       418,770  track_finder/track_finder_typ.lib
    43,906,415  track_finder/track_finder_typ.spef

The read-back found the same 134 pins in the block's LEF, netlist and five
Liberty models, and the same 42 in the partition's LEF and three models;
both mode SDCs read with no unmatched object, and each SPEF annotates
every loaded driver.

Earlier attempts
----------------

Two release runs came before this one. Neither changed a layout.

Commit ``faf8f2e``: partition SIGNOFF PASS (30 checks), top SIGNOFF FAIL
on ``levels``, ``lvs`` and ``record``. The top's lines were::

    fail hough_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
    error inside/hough_quadrant: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    fail power_mw: 22.11, recorded as 115.27 (within 2.31)

The partition's final stage copied its database into the stage's file, and
Tcl's file copy kept the source's time cut to whole seconds. Here that time
fell 0.055 s before the stage's input stamp, so the next make (the
partition's views) ran the final stage again. The top's build then merged
the partition's GDS again after the partition's sign-off, and the new
file's hash matched no run. The top's power fell because it counted the
partitions at nothing once it found no run for their GDS. With the
partitions read flat, the top's DRC took 62 minutes. Fix ``1e8d206``: the
final stage gives its copies the current time.

Commit ``77a85a3``: partition SIGNOFF PASS (30 checks), top SIGNOFF PASS
(31 checks, ``levels`` and ``record`` included), own checks PASS, in
2,385 s. Before it, ``77a85a3`` also kept the partition's libraries and
macro views for the partition's own targets. The top's pattern-specific
``LIB_SLOW`` and ``MACRO_LEFS`` had reached the partition's prerequisites,
so its synthesis stamp changed and its synthesis, and its GDS merge with
the top's macro list, could run again from the top's build. ``make
handoff`` then stopped at once: on an empty build the top's views folder
did not yet exist when the corner SPEFs were written. Fix ``2969c8b``
makes the folder first; ``make handoff test-handoff`` then passed on that
run's layouts in 61 s, and the release run above was made from the fixed
commit.
