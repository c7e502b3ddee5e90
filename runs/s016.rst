s016 and s017: release 1.2 from a clean checkout
================================================

``make signoff`` ran on a clean clone of 04f2fed (tag ``release-1.2``) in 88
minutes. It rebuilt release 1.1 to GDS, ran its own checks and its sign-off,
then built the ECO on that database, checked its frozen list, ran the ECO's own
checks, the activation testbench and its 13 mutants, and signed off the ECO.
The ECO's DEF and netlist were equal byte for byte to those of run x003.

.. code-block:: text

   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff/gmp_eco.toml: except list matches, 490 cells
   typical: idle power: 0.944 mW of 16.908 mW at full load, 5.6% (limit 8%), parasitics extracted from build/eco/final/gmp.spef
   slvt share: 1848 SLVT, 4347 LVT and 46691 RVT of 52886 cells, 3.5% SLVT (limit 32%)
   0 of 13 mutants survived
   SIGNOFF PASS gmp-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone has no lock folder beside it, so ``lock`` had nothing to compare
there. s017 ran ``signoff run signoff/gmp_eco.toml --release`` in the working
copy beside the lock folder, on the same ECO layout, and ended in SIGNOFF PASS
with 30 checks, lock and record among them. At ``--release`` the activation
testbench does not count, so the mutant on ``gmp_regs.sv:62``
(``activation_access`` stuck at 0) survived beside the list buffer's, 28 of 30
caught against the bar of 26, and branch coverage by the locked testbench alone
was 97.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - gmp (release 1.1)
     - gmp-eco (release 1.2)
   * - setup slack, func at SS (ps)
     - +37.8
     - +37.8
   * - worst hold at FF (ps)
     - +11.2
     - +11.4
   * - static drop VDD (estimate)
     - 1.05%
     - 1.05%
   * - cells; added, removed, moved; nets rerouted
     - 52,879
     - 52,886; 496, 489, 0; 1,318
   * - mutants caught, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (28 of 30 at --release)
