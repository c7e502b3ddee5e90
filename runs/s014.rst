s014 and s015: sign-off of the activation ECO
==============================================

``signoff run signoff/gmp_eco.toml`` ran on the layout of x003 (3cb0076) beside
the lock folder, in 26 minutes with eight threads. Every check passed but
``record``, since runs/signoff.csv had no row for gmp-eco yet:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 261 s
           note: placement: frozen.except allows 489 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        36 of 36 items passed, 258 s
   PASS  bench        16 of 16 items passed, 895 s
   PASS  equiv        6 of 6 items passed, 986 s
   PASS  gatesim      24 of 24 items passed, 1219 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  rtl          7 of 7 items passed, 1553 s
   PASS  goals        14 of 14 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gmp-eco: run once with --record, and commit it

The frozen table's start is release 1.1's DEF as ``make final`` rebuilds it.
The goals set before the layout run held: 496 cells added (at most 600), 489
removed (at most 600), none moved (at most 0) and 1,318 nets rerouted (at
most 1,700). The locked testbench's twelve runs passed on the patched RTL and,
in gatesim, on the synthesized and final netlists, with the FIGURE lines of
release 1.1 (48.01 cycles per group, 44.8 on repeats, slice latency 12). The
equivalence check proved the final netlist equal to the patched copy's
synthesized netlist, and the rtl check matched it to the patched RTL, with
166 of 31,276 points resting on random cycles (the multipliers' partial
products, as in release 1.1). Of the 30 mutants drawn over the patched RTL,
29 were caught. One lies on a changed line (``gmp_regs.sv:62``,
``activation_access`` stuck at 0) and was caught by the activation testbench's
``+test=refused_busy``. The survivor is release 1.1's list buffer mutant
(review row M-1). All 20 control mutants were caught or proved equivalent.

s015 repeated the run with ``--record`` on the same layout and wrote the
gmp-eco rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - s011 (release 1.1)
     - s014 (release 1.2 ECO)
   * - setup slack, func at SS (ps)
     - +37.8
     - +37.8
   * - worst hold at SS, TT, FF, both modes (ps)
     - +20.4, +16.0, +11.2
     - +20.7, +16.4, +11.4
   * - static drop VDD (estimate)
     - 1.05% (7.37 mV)
     - 1.05% (7.37 mV)
   * - clock skew, port skew at SS (ps)
     - 23.7, 12.5
     - 27.6, 12.6
   * - power on the full-load window, TT (mW)
     - 62.4
     - 62.5
   * - cell area, final cells, synthesized cells
     - 7,877.5 um2, 52,879, 44,832
     - 7,878.3 um2, 52,886, 45,278
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Not judged here: antennas (the kit has none), rebuilt views, levels and
faults (none listed). Memory timing, power and the drop rest on typical-only
views and assumed memory power, and are estimates.
