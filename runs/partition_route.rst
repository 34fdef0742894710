Partition routing: the inner banks move inward
==============================================

The first partition run through global route, with the inner banks flush
against the core's side edges, left 19 Metal2 gcell edges one track over
capacity at x 1,591 to 1,600 um, y 201 to 237 um. The flush banks left a gap
of under 3 um to the die edge, and nets and clock branches from the east end
of the port strip used it as a short way into the middle band.

Two attempts to close the gap failed. A routing obstruction over it gave
about 3,500 overflowing edges, because the same nets then had nowhere to go,
and a region capacity adjustment of 0.9 left 940 edges over at the
corridor's edges (the router ignores an adjustment of 1.0). The fix moves
both inner banks 8.16 um inward (one halo, rounded to sites), which turns
each gap into a row-free routing channel.

.. list-table::
   :header-rows: 1

   * - floorplan
     - global route overflow
     - insertion / skew (ns)
     - fast hold WNS (ns)
   * - inner banks flush
     - 19 edges
     - 1.668 / 0.270
     - +0.030
   * - inner banks inset 8.16 um
     - 0
     - 1.528 / 0.180
     - +0.066

The sign-off layout checks then failed ``port_buffers`` on scan_in[0..2],
which fed the first flop's scan mux directly; the placement stage now
buffers every input port (26 buffers). The router's first iteration had 178
violations and its sixth none, and antenna repair left none.

Not checked here: the congestion picture was drawn with a scratch script
from the router's guides and is not part of the flow. The stage figures are
from ``make hough_quadrant-gds`` on the committed flow.
