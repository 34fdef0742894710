Release run on faf8f2e (failed)
===============================

``make signoff RELEASE=1`` ran as one command on a clean checkout of commit
``faf8f2e`` with ``build/`` empty. ``make handoff test-handoff`` was to
follow it and did not run, because the command stopped with a failure.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - result
   * - partition layout and views
     - 15:40
     - every netlist on the approved list
   * - partition sign-off, release bars
     - 15:41
     - SIGNOFF PASS, 30 checks, the record check included (15 of 15
       figures within 2% of ``runs/signoff.csv``)
   * - top layout
     - 15:51
     - every netlist on the approved list, and the partition's GDS merged
       again (below)
   * - top sign-off, release bars
     - 15:55
     - SIGNOFF FAIL, 28 passed, failed ``lvs``, ``levels`` and ``record``

The top's lines::

    fail hough_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
    error inside/hough_quadrant: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    fail power_mw: 22.11, recorded as 115.27 (within 2.31)

The layouts of both levels were byte-identical to those of the recording
run on ``a208849``, and setup (+0.919 ns) and hold (+0.094 ns) at the top
were the same. The power figure fell because the top counted the
partitions at nothing once it found no run for their GDS.

Cause. The partition's final stage copies its database into the stage's
file, and Tcl's file copy keeps the source's time cut to whole seconds.
Here that time fell 0.055 s before the stage's input stamp, so the next
make (the partition's views) ran the final stage again, and the database
became newer than the GDS. The top's build then merged the partition's GDS
again, after the partition's sign-off, and the new file's hash matched no
run. The recording run did not meet the race.

Fix. The final stage now gives its copies the current time, as the ECO
stage's pass-through already did. The fix is committed after ``faf8f2e``
and has not yet been shown by a new release run.

With the partition's full GDS in the release bars, the top's DRC reads
the partitions flat and took 62 minutes (17 minutes in the recording run),
so a release run takes about 90 minutes.
