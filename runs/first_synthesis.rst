First synthesis and the track slot count
========================================

Both levels were synthesized at full size with the approved cell list at
7.299 ns, the top with the partition as a black box. The slot count
``TRACK_SLOTS`` (4 to 8 accepted) was then set to bring the block nearest
the planned 80,000 placed instances.

.. list-table:: Synthesized cells (FLOW-040 count of the synthesis log)
   :header-rows: 1

   * - level
     - ``TRACK_SLOTS``
     - cells
     - registers
   * - partition
     - any
     - 17,356
     - 5,179
   * - top
     - 6
     - 24,811
     - 6,713
   * - top
     - 4
     - 23,207
     - 6,071

Each slot costs about 800 cells at the top (linker slot, hand-off copy and
counters). The partition placed at 21,379 instances, 1,018 of them tie
cells, and the top at 30,587 with six slots. Four partitions and the top
therefore come to about 116,000 placed instances with six slots and about
114,000 with four, so four slots come nearest 80,000 and were set.

The block is well over the plan with any slot count, and the partitions
make most of it. The plan's estimate was 16,000 instances a partition; the
partition synthesizes at 17,356 cells and places at 21,379, about 34% over,
with the four fill engines (about 2,800 cells each) and the broadcast queues
(2,304 flip-flops) as the largest parts. Nothing was cut or added to move
the figure.

The runs were made from the committed RTL with the project's synthesis
target (``make track_finder-synth``, ``make hough_quadrant-synth``); the
six-slot top was synthesized with only the package constant changed.
