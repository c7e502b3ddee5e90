s007: full sign-off at G = 3
============================

A clean clone of 9582a3d was built with ``make final`` and rebuilt the layout
of r012 exactly (flow setup +33.0 ps at SS, 54,161 cells). ``make own-checks``
passed on it, and then ``signoff run signoff/gmp.toml --record -j 8`` ran in
21 minutes beside the lock folder and ended in SIGNOFF PASS: 28 checks passed,
the lock among them, and frozen, antenna, rebuilt, levels, faults and record
were not applicable (``--record`` writes the figures instead of comparing
them). The figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 298 s
   PASS  clocks       16 of 16 items passed, 844 s
   PASS  bench        16 of 16 items passed, 921 s
   PASS  drc          3 of 3 items passed, 1152 s
   PASS  mutants      2 of 2 items passed, 1246 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS gmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s004 (G = 4, 4b2af34)
     - s007 (G = 3, 9582a3d)
   * - workload, cycles per group
     - 42.39 (indices drawn with replacement)
     - 48.01 (32 distinct neighbors), at most 50
   * - setup slack, func at SS (ps)
     - +53.0
     - +37.3
   * - worst hold, func / shift, at SS, TT, FF (ps)
     - +12.3 / +5.2 (shift at FF)
     - +35.4, +20.0, +10.6 in both modes
   * - static drop VDD / VSS
     - 1.65% (11.6 mV)
     - 1.65% (11.5 mV) / 1.66% (11.6 mV), at the list buffer
   * - port skew at SS, core_clk (ps)
     - 12.0
     - 17.4 (limit 47.2)
   * - clock pin slew at TT (ps)
     -
     - 27.2 (limit 60)
   * - power on the full-load window, TT (mW)
     - 76.9
     - 73.0
   * - die, cell area
     - 28,290.3 um2, 9,021.2 um2
     - 26,481.9 um2, 7,952.3 um2
   * - placed cells (synthesis, final)
     - 50,632, 60,659
     - 44,942, 54,161
   * - lines, branches covered
     - 100%, 100%
     - 534 of 534, 156 of 156
   * - mutants caught, all / control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The project's own checks on the same layout, run by ``make own-checks`` before
the sign-off command: idle standard-cell power 1.960 mW against 17.269 mW at
full load, 11.4% (limit 12%); SLVT 1,577 of 54,161 cells, 2.9% (limit 32%); 16
chains shifted and checked on the final netlist; no unknown control output
after reset (5,009 core and 944 cfg cycles); every slice's latency 12 cycles
in all twelve runs; skew over the 10,057 ``core_clk`` registers 29.5 ps at SS,
22.2 ps at TT and 17.8 ps at FF, with a mean insertion of 272.5 ps at SS.

Left unchecked or estimated, as the command's notes say: the memories have
typical timing views only, so paths through them and the memory share of power
and drop are estimates; one set of RC rules serves both corners; the kit has
no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
device was extracted; 35,017 DRC markers lie in 15 rules that stock blocks
also break and are not judged; the equivalence check compared the functional
mode only (``scan_en`` = 0, ``test_mode`` = 0); 169 of 31,281 compare points of
the RTL check rest on 20,000 random cycles rather than a proof (the
requantizer's partial products); the activity for power comes from a run
without cell delays, so glitch power is left out. Two mutants survive:
``rtl/gmp_list_buffer.sv:126`` (bit 25 of the third word's field in the list
buffer's staging register inverted; the register then toggles on the other
capture edges, and the group's fourth edge restores it before the group is
used) and ``rtl/gmp_scheduler.sv:86``
(bit 16 of ``unique_mask`` stuck at 1 on one branch, which only adds a read of
an index already read). The hold margin is 10.6 ps at FF, at the register
port's inputs.

The testbench of 2925d56 holds the repeated-index stream to 25 cycles per
group. The simulator measured 24.00 on the RTL and 32.00 with the scheduler
survivor planted by hand, which failed the run. The sign-off command's bench,
coverage and mutant checks (``--only bench,coverage,mutants``) then passed on
that commit with 29 of 30 mutants caught and 20 of 20 in control logic. Only
``rtl/gmp_list_buffer.sv:126`` survives.
