r028 to r030: both footprints laid out again with the reset constraints
=======================================================================

The functional SDCs now bound ``cfg_rst_n`` as an asynchronous reset (run
s046, commit 32da1ed). Both footprints were built again from synthesis to GDS
on 8 threads. Synthesis and the floorplan came out byte for byte as in
release 2.3, since the changed lines time one input into one synchronizer.
Placement did not: the timing-driven placer saw another timing graph, and
from there every stage differs. Runs r024 and r027 are the layouts before,
rebuilt here from release 2.3's commit (``make release-layout RELEASE=2.3``,
same DEFs).

Standard footprint
------------------

Run r028 (DEF 5ce02c29...) took 53,527 cells against 52,815. The hold census
put the growth on the memory inputs, and the branch report on the tree's
memory gates:

.. code-block:: text

   r024: hold buffers: 2233 in the layout   functional 545 memory_input 1255 mixed 24 scan_input 409
   r028: hold buffers: 2969 in the layout   functional 617 memory_input 1943 mixed 23 scan_input 386
   r024: memory bank[0..7] at FF  -9.4 -9.4 -8.9 -9.4 +3.5 +0.9 -5.3 -6.1 ps from its write-data registers' mean
   r028: memory bank[0..7] at FF  -0.0 +0.3 +7.4 +6.8 +10.3 +1.1 -4.2 +3.0 ps

The standard footprint had no step for the memory clocks, so r024's early
banks were the tree builder's choice. Run r029 (commit 636f55a, DEF
4a3b8a84...) runs ``flow/memory_clocks.tcl`` with the compact footprint's
window of -10 to +0.5 ps at FF. A trial in a clone of its own and this
checkout gave the same DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - r024 (release 2.3)
     - r028
     - r029
   * - cells; SLVT share
     - 52,815; 5.5%
     - 53,527; -
     - 52,878; 11.3%
   * - skew over every register at SS, clock report on the tree database
     - 33.3 ps
     - -
     - 22.7 ps
   * - banks at FF on the tree database
     - -9.4 to +3.5 ps
     - -0.0 to +10.3 ps
     - -10.2 to -2.0 ps
   * - hold buffers: functional, memory, scan, all
     - 545, 1,255, 409, 2,233
     - 617, 1,943, 386, 2,969
     - 537, 1,015, 441, 2,016
   * - the flow's setup at SS, 833 ps
     - +21.7 ps
     - +14.7 ps
     - +14.3 ps
   * - sign-off setup at SS, 833 / 943 ps (s047)
     - +26.4 / +136.4 ps
     - not run
     - +14.9 / +124.9 ps
   * - hold at FF (s047)
     - +14.2 ps
     - not run
     - +10.4 ps
   * - full load at TT, 943 / 833 ps
     - 17.099 / 19.350 mW
     - not run
     - 17.529 / 19.832 mW
   * - idle at TT / SS, 943 ps
     - 5.1% / 7.8%
     - not run
     - 5.9% / 10.1%
   * - global route, last overflow before detailed routing
     - 3 tracks
     - 1 track
     - 2 tracks, none short
   * - spares: worst distance, bank row
     - 19.2, 39.8 um
     - -
     - 19.1, 39.0 um

The tree of r029 is deeper than r024's. The builder made 848 buffers against
761, with leaves of 14 to 17 sinks where r024's had 24 to 26, and a skew of
16.2 ps by its own figure against 31.9 ps. The tree's power split at TT
(``make tree-power``) gives the rise in full load:

.. code-block:: text

   part                          r024 cells  full mW  idle mW   r029 cells  full mW  idle mW
   clock tree above the gates         83     0.434    0.434        113     0.552    0.552
   clock tree below the gates        702     3.869    0.004        760     3.917    0.004
   registers                       10335     9.005    0.077      10334     9.093    0.082
   rest                            39393     3.540    0.122      39586     3.707    0.166
   standard cells                  52815    17.099    0.868      52878    17.529    1.041

Every figure of r029 stays within its bound. The SLVT share rose with the
repair of the slower tree at 833 ps. r029 is the standard layout from commit
636f55a on.

Compact footprint
-----------------

Run r030 (DEF f71c92eb...) gave SIGNOFF PASS (s047), but its full load at TT
is 16.985 mW, over the specification's 16.94 mW (r027: 16.763 mW), and its
skew at SS misses release 2.2's bound (below). The split puts 0.18 mW of the
rise in the tree:

.. code-block:: text

   part                          r027 cells  full mW  idle mW   r030 cells  full mW  idle mW
   clock tree above the gates         77     0.424    0.424        107     0.513    0.513
   clock tree below the gates        664     3.668    0.003        589     3.756    0.003
   registers                       10184     8.735    0.075      10196     8.768    0.075
   hold buffers, all                2141     0.160    0.223       2121     0.171    0.198
   standard cells                  51366    16.763    0.848      51159    16.985    0.916

The builder balanced this tree to 23.0 ps by its own figure (r027: 33.3 ps),
and the trunk carries chains of single-fanout buffers: the path to
``u_regs.u_control_gate`` passes nine buffers against five, the first of them
a BUFx6f that drives only the next. Three trials, each in a clone from commit
636f55a, built to GDS and through ``make idle-power``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Reason
     - Result
   * - t1: skew limit 54 ps
     - the builder's message on r030 said that its reserve took up the limit
       of 40 ps and that about 54 ps leaves room
     - the same tree and DEF as r030 (667 buffers, 23.0 ps), 16.985 mW
   * - t2: no evening of the tree
     - the evening changed 33 clock cells of a tree that the builder had
       already balanced
     - 17.034 mW, skew 37.5 ps
   * - t3: leaves of 36 sinks
     - fewer leaf buffers below the gates, where 0.088 mW of the rise lies
     - 664 buffers, 21.5 ps by the builder, 16.991 mW, skew 33.8 ps

The skew is the clock report's over every ``core_clk`` register at SS on the
tree database, against release 2.2's 33.3 ps; r030 reads 37.5 ps (r027:
27.7 ps). None of the trials met either bound, so r030 stays the compact
layout, and both misses stand in ``signoff/pending`` with their figures, under
``compact-idle-power`` and ``compact-clock-report``. The power
check reports it as pending and still fails on any other miss
(``scripts/power_verdict.sh``, failing cases in ``make power-verdict-fails``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r027 (release 2.3)
     - r030
   * - cells; SLVT share
     - 51,366; 2.8%
     - 51,159; 2.8%
   * - skew over every register at SS, clock report on the tree database
     - 27.7 ps
     - 37.5 ps
   * - hold buffers: functional, memory, scan, all
     - 577, 1,214, 340, 2,141
     - 528, 1,204, 373, 2,121
   * - memories at FF on the tree database
     - -8.1 to +1.7 ps, the list buffer's +1.7 ps
     - -8.9 to +1.1 ps, the list buffer's +0.4 ps
   * - feature and list port spread at FF
     - 10.7, 13.8 ps
     - 8.4, 5.8 ps
   * - sign-off setup at SS, hold at FF (s047)
     - +39.8, +10.3 ps
     - +44.5, +9.8 ps
   * - full load at TT; idle at TT / SS
     - 16.763 mW; 5.1% / 7.0%
     - 16.985 mW; 5.4% / 7.3%
   * - global route, last overflow before detailed routing
     - 0
     - 2 tracks, none short
   * - spares: worst distance, bank row
     - 23.9, 42.5 um
     - 23.8, 42.5 um

The compact tree's earlier misses (functional hold buffers 577 against 569,
the list port's 13.8 ps against 11.7 ps, the list buffer's clock pin) are met
on r030. No setting was changed for them; they follow from the new placement.

Not run: r028 was not signed off, since r029 replaced it. The standard tree's
depth was not traced to a setting.
