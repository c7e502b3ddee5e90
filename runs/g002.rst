g002: groups in flight on groups of distinct neighbors
======================================================

The figure of g001 rested on a workload whose neighbor indices were drawn with
replacement. About 3.6 of a group's 32 indices then repeat and are read once,
so a group took fewer than the 33 reads per slice that the requirements state.
The workload now gives every group 32 distinct neighbors (testbench of 006bc1c),
and G was judged again by the same rule: the placed count nearest 50,000 among
the values of G that meet their own target.

``+test=workload`` was run on the RTL of 006bc1c in the simulator with seeds 1
to 3, once as committed (G = 3) and once with ``GROUPS_IN_FLIGHT`` set to 4.

.. list-table::
   :header-rows: 1

   * - G
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Placed cells
   * - 3
     - 50
     - 48.59
     - 48.21
     - 47.65
     - 48,250 (p006, f1d49a7); 48,245 (p007, c2c5bfb)
   * - 4
     - 44
     - 45.92
     - 45.03
     - 45.02
     - 54,327 (p005, f1d49a7)

At G = 4 every seed misses 44 and the run fails, so G = 4 is out. G = 3 meets
50 with 1.4 to 2.4 cycles to spare and places 1,755 cells from 50,000. G is 3
(c2c5bfb). The sign-off command's own bench build, in Verilator, measured
48.01 at G = 3 with its seed.

The repeated-index stream is kept as ``+test=repeats``. In the same Verilator
build it measured 44.8 cycles per group at G = 3, a figure that is not compared
with the target.

The parameter alone met the target, so the scheduler was not changed. Before
RTL freeze a first version of the distinct-neighbor workload (a different draw
of the indices) gave 46.6 to 47.8 at G = 3 and 43.7 to 46.2 at G = 4, as quoted
in the message of c2c5bfb. The table above replaces those figures.
