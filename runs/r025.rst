r025: the first compact floorplan at global route
=================================================

The compact footprint was first laid out as planned: the outline of 190.512 x
120.960 um, its own synthesis at 943 ps against ``gmp_func.sdc`` (44,907
cells, 59.9% of the core with scan and macros), the standard row of facing
pairs behind a west strip of 5.9 um, the row at the middle (y = 38.88 um), the
list buffer on the core's south edge at x = 10.80 um, the west pins on the
standard stretches and the output pins split beside the two bands. The
standard row does not fit this core, so there was nothing to measure before
it. The flow ran through the clock tree (57 register copies) and global
route with its repair, 1 min 11 s to the tree on 8 threads.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 3712 tracks on 2749 gcell edges, 1213 edges short of tracks.
   repair_timing (global route)   WNS +1.310 ps before, +46.875 ps after
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The first routes overflowed twice as much as the standard layout's (1,846
tracks on 1,651 edges in run r024). After the router's extra iterations seven
edges were over capacity: five in the router's cells on bank 1's pin edge
(x = 34.77 to 35.34 um, y = 41.6 to 49.0 um, channel 0), one on the list
buffer's pin edge (x = 10.26 to 10.83 um, y = 7.4 um) and one in the south
band at x = 50.2 um. After the repairs two remained, both on bank 1's pin edge,
with a capacity of 6 and a usage of 7. Setup at SS met, at +46.9 ps after the
repair in the flow's estimate, so the floorplan, not the timing, had to
change.

Causes and fixes
----------------

Bank 1 stood at x = 34.776 um, 6 nm past the boundary of a router cell at
34.77 um, so its pins lay in a cell that is almost all memory, with 6 tracks
for the pin wires that arrive along M4. Banks 3 and 5 stood 36 and 12 nm past
such boundaries too. The macro script now moves a bank by a site at a time
until its pin edge leaves a quarter of the cell free, which moved banks 1, 3
and 5 west by one site and left the standard row as it was. With that change
alone the run ended with 3 edges over capacity by one track each, and
+20.9 ps of setup after the repair. The router's reports of that run were not
kept, so those edges are not placed by region.

The other two edges sat on the list buffer's pin edge and in the south band
near it. With the row at the middle, the list buffer on the core's south edge
has no rows below it and 0.96 um above it, so it closes the south band from
x = 9.7 to 20.2 um on every layer up to M4, and the scheduler's logic and the
list port's registers crowd the short strip west of it. The list pins, on the
standard stretch from 0.05 to 0.48 of the edge, also ran up to y = 58 um, past
the list buffer's top at 35.8 um. The next run (r026) raised the row by one row
pair and moved the west pins beside the bands. Both changes went into that run
together, so which of them removed the overflow was not separated.

.. list-table::
   :header-rows: 1

   * - Figure
     - as planned
     - pin edges clear
     - r026
   * - first routes over capacity (tracks, edges)
     - 3,712 on 2,749
     - not kept
     - 1,942 on 1,786
   * - edges over capacity after the repairs
     - 2 (2 tracks)
     - 3 (3 tracks)
     - 0
   * - setup at SS after the repair, flow estimate
     - +46.9 ps
     - +20.9 ps
     - +39.5 ps

Not run: the static drop, which needs a routed layout. Neither of these
floorplans was routed.
