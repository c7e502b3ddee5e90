s011: sign-off of release 1.1
=============================

The full sign-off ran with ``--record`` on the layout of r017 (81f6fe6) beside
the lock folder, in 28 minutes with eight threads, and ended in SIGNOFF PASS:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record were
not applicable (``--record`` writes the figures instead of comparing them).
The figures are in ``runs/signoff.csv``. ``make own-checks`` passed on the same
layout.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 283 s
   PASS  slack        36 of 36 items passed, 346 s
   PASS  bench        16 of 16 items passed, 753 s
   PASS  coverage     3 of 3 items passed, 756 s
   PASS  equiv        6 of 6 items passed, 1017 s
   PASS  ir           2 of 2 items passed, 1353 s
   PASS  drc          3 of 3 items passed, 1464 s
   PASS  mutants      2 of 2 items passed, 1527 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS gmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s007 (release 1.0, 9582a3d)
     - s011 (release 1.1, 81f6fe6)
   * - workload, cycles per group; repeats; slice latency
     - 48.01; 44.8; 12
     - 48.01; 44.8; 12
   * - setup slack, func at SS (ps)
     - +37.3
     - +37.8
   * - worst hold at SS, TT, FF, both modes (ps)
     - +35.4, +20.0, +10.6
     - +20.4, +16.0, +11.2
   * - static drop VDD / VSS
     - 1.65% (11.5 mV) / 1.66% (11.6 mV)
     - 1.05% (7.37 mV) / 1.00% (6.97 mV)
   * - clock skew, port skew at SS (ps)
     - 29.5, 17.4
     - 23.7, 12.5
   * - clock pin slew (ps)
     - 27.2
     - 24.7
   * - power on the full-load window, TT (mW)
     - 73.0
     - 62.4 (16.8 standard cells, 45.7 memories with the assumed 26)
   * - cell area, final cells, synthesized cells
     - 7,952.3 um2, 54,161, 44,942
     - 7,877.5 um2, 52,879, 44,832
   * - lines, branches covered
     - 534 of 534, 156 of 156
     - 100%, 100%
   * - mutants caught, all / control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

The one mutant that survives is the list buffer's staging-register bit
(``rtl/gmp_list_buffer.sv:140``, the same mutation as release 1.0's survivor
at line 126). One control mutant, ``load_hit`` stuck at 1 in the enable of
bank 1's tag gate (``rtl/gmp_bank.sv:44``), was judged equivalent by the
mutant check and is not counted. It only holds that gate open: the idle figure
rises from 0.944 to 0.959 mW with the gate's enable tied high (run r017).

The drop fell because the sign-off power analysis adds the assumed 26 mW to
the memory views' own power, and the views charge their clock pin only, which
the gates now leave idle between accesses.
