d001: the documents read against the run records
================================================

Every figure of the Specification, Interface, Integration and the design
review table was read against the run that it names, in ``runs/`` (the run
records, ``runs.csv``, ``signoff.csv`` and the clone list), and derivations
were recomputed where they are arithmetic. The current layouts are run r024's
(levels ``gmp`` and ``gmp-fast``) and run r027's (``gmp-compact``). Figures of
earlier releases were read against their own runs. No run record was changed.

.. list-table::
   :header-rows: 1

   * - Document
     - Figures read
     - Corrected
     - Not traced to a record
   * - Specification
     - 436
     - 8
     - 56
   * - Interface
     - 8
     - 0
     - 0
   * - Integration
     - 97
     - 4 sections brought to the current layouts
     - 4
   * - Design review
     - 145
     - 3
     - 7

Corrections, with the document's figure before and after:

.. list-table::
   :header-rows: 1

   * - Where
     - Before
     - After
     - Run
   * - Specification, Floorplan: die of the first freeze
     - 28,290.4 um2
     - 28,290.3 um2 (211.248 x 133.920 um)
     - s004
   * - Specification, Test: scan wire of the clock-aware order
     - about 4.6 mm added to about 23.5 mm, run m001
     - the same figures, run r021 (m001 gives 7.4 mm added to 22.4 mm for
       release 1.3)
     - r021
   * - Specification, Compact footprint, Power grid and drop: release 2.2
       column
     - run s041
     - run s040 (1.25%, 8.73 mV; 1.10%, 7.69 mV), on the same layout and
       commit; s041 records no drop of its own
     - s040
   * - Specification, Compact footprint, Clock tree: deeper trees
     - 0.4 to 0.6 mW over release 2.1
     - 0.2 to 0.5 mW (17.02 to 17.35 mW against 16.822 mW)
     - r027
   * - Specification, Compact footprint, Clock tree: leaves
     - at most 32 sinks, as on the standard tree
     - at most 32 sinks, where the standard tree has up to 36
     - r027
   * - Specification, Compact footprint, Clock tree: release 2.1's
       memory-input buffers by bank
     - 126 to 342
     - 125 to 342
     - m003
   * - Specification, Grid pitch: margin of the 13-column grid
     - 6.5 um, as release 1.5 had at 943 ps
     - 6.5 um, against release 1.5's 6.1 um (28.9 - 22.8 um)
     - r021, derivation
   * - Specification, Halos: hold buffers at a bank's pin edge
     - 21.6 um2 (HB1xp67), 0.73 um, three rows; list buffer 0.99 um, four
       rows; channel at least 3.8 um
     - 27.0 um2 of BUFx2, the cell that the repair uses, 0.92 um, four rows;
       list buffer 1.24 um, five rows; channel at least 4.3 um (planned at
       10 um, so the floorplan stands)
     - derivation
   * - Review, W-3: r023's global-route setup
     - +14.1 ps
     - +14.1 ps before its repair (r022 and r024 are after it)
     - r023
   * - Review, Y-2: trials t3 and t4
     - skew 70.6 ps
     - skew 70.6 and 70.8 ps
     - r027
   * - Review, Y-4: a clock buffer above the gates
     - about 3.3 uW at full load and at idle
     - 5 to 6 uW (0.434 mW for 83 buffers, 0.390 mW for 64)
     - m003
   * - Integration, Power: static drop
     - 7.37 mV and 6.97 mV, 1.05% and 1.00% (run s011, release 1.1)
     - each footprint and grade: 7.70 / 6.88 mV at 943 ps and 8.75 / 7.81 mV
       at 833 ps on the standard footprint, 8.73 / 7.69 mV on the compact one
     - s044
   * - Integration, Power: power table
     - release 1.1's layout (run r017), 16.888 mW at full load and 0.944 mW
       idle at TT
     - each footprint and grade, for example 17.099 and 0.868 mW at 943 ps
       on the standard footprint
     - s044
   * - Integration, Power: the sign-off command's power at TT
     - 62.4 mW, 45.7 mW of it for the memories (run s011)
     - 62.7 and 70.9 mW on the standard footprint, 45.7 and 51.7 mW of it for
       the memories
     - s044
   * - Integration, Hand-off views
     - SDC ``gmp_func.sdc`` and ``gmp_shift.sdc``, power report
       ``gmp_power.txt``; "the figures of this chapter were measured on
       release 1.1"
     - ``gmp_fast_func.sdc`` added for the standard footprint, the four power
       reports that ``make views`` writes; the paragraphs on releases 1.3 to
       1.5 replaced by the views' state at this release (their history is in
       Releases)
     - v002, v004, v005, v006
   * - Integration, Spare cells and metal fixes
     - release 1.3's and 1.5's grid of 32 modules, bounds 29 and 50 um
       (run r021)
     - both current grids: 52 modules, 24.5 / 45.5 um, worst 19.2 / 39.8 um
       (r024); 32 modules, 28.9 / 49.9 um, worst 23.9 / 42.5 um (r027)
     - r024, r027
   * - Integration, Throughput and latency
     - 48.01 cycles per group in the sign-off build
     - 48.01, and 47.45 at 833 ps
     - s031

Figures that no record holds were left as written and are listed here. In the
Specification they are the results of ``make spare-wire`` (13 figures in Grid
pitch and the 154.2 ps of the compact Spare grid), release 1.5's Vt counts by
class and the 15 nW of a Vt move at TT (run m002 gives only the totals, which
the rows add up to), the compact netlist's 13,006.5 um2, the list buffer's
4.57 and 4.47 mV drop, the M8 strap at 118.16 um, the register range 262.6 to
290.3 ps and the port means +5.2 and +15.9 ps of release 2.2's tree, the LVT
and RVT shares, release 2.2's SLVT cells by class (which add up to 1,415 of
run r027's 1,416) and run r017's memory clock offsets. Of the SS idle figures,
run s044 now gives release 2.2's 0.942 of 13.512 mW, and release 2.1's 0.985
of 13.587 mW stays untraced. In Integration the mean ``core_clk`` arrival of
241.0 ps at SS and 136.5 ps at FF was named as run s041, which has no record,
and now names run s044, whose report gives 0.24100 and 0.13649 ns. Release
2.1's 241.7 and 139.5 ps stay untraced. In the review table they are row Y-6's
port means, Y-2's 23 to 38 ps, Y-4's 0.036 mW, R3-1's 48.2 to 50.0 cycles per
group, T-3's 8 clears and T-4's 28.0 ps.

Not changed, and noted here: Interface gives ``core_clk`` at 943 ps only (the
fast grade's 833 ps is in Integration, section Clocks); review row P-4 names
run s010, the sign-off of run r015 rather than of the release layout r017.
The README was cut from the texts that it held and its Targets table moved as
it stood; its sign-off figures were read again in run s044, where the compact
port skew reads 8.4 ps in the functional mode at SS and 8.8 ps over every mode,
so the row now says which it gives.
