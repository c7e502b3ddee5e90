g001: groups in flight
======================

G is set once, from the first synthesis and placement, to the value whose
placed cell count comes nearest 50,000 while the sustained workload
(``+test=workload``) meets its target for that G (44 cycles per group at 4 or
more, 50 at 3).

.. list-table:: first synthesis and placement
   :header-rows: 1

   * - G
     - Synthesized cells
     - Placed cells
     - Cycles per group
     - Source
   * - 3
     - 42,580
     - not placed
     - 52.2 to 53.4
     - synthesis at f65c534, testbench seeds 1 to 8
   * - 4
     - 49,743
     - 52,906
     - 49.45
     - p003 at 341795b, testbench at efff872
   * - 5
     - 53,598
     - not placed
     - 47.0 to 48.2
     - synthesis at f65c534, testbench seeds 1 to 8

Placement adds about 3,200 cells to the synthesized count (p003), so G = 3
would have placed near 45,800 cells, 4,200 from 50,000, against 2,900 for G =
4. G = 3 also missed its throughput target. G is 4.

No G met 44 cycles per group with that scheduler. The scheduler change of
f1d49a7 (review row R3-1) brought G = 4 to 41.46 to 42.51 over eight seeds and
grew the scheduler by about 5,000 cells. The counts were taken again at that
commit:

.. list-table:: after the scheduler change (f1d49a7)
   :header-rows: 1

   * - G
     - Synthesized cells
     - Placed cells
     - WNS at SS after placement
     - Cycles per group
   * - 3
     - 44,942
     - 48,250
     - -2.0 ps
     - 43.8 to 44.8
   * - 4
     - 50,632
     - 54,327
     - -42.6 ps
     - 41.46 to 42.51

G = 3 now places nearer 50,000. G stays at 4, because it is set once, and at
G = 3 the workload figure lies on the locked goal of 44 cycles per group.
