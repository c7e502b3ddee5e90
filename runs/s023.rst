s023: release 1.4 signed off and recorded
=========================================

``signoff run signoff/gmp_eco.toml --record`` on the fix's layout (run r019)
ended in SIGNOFF PASS with 29 checks passed, and wrote the 21 figures of
gmp-eco into ``runs/signoff.csv``. Two runs came before it on the same layout.

- s021, ``--only frozen,goals,timing``: frozen failed with ``17 frozen.except
  names that match no change``, since the command takes no unchanged cell in
  that list. The used spares moved to ``eco/used_spares.txt`` (run r019). The
  timing checks passed with the figures below, and the goals on cells and
  nets passed.
- s022, every check: SIGNOFF FAIL on ``record`` alone (``runs/signoff.csv has
  no row for gmp-eco``), with every other check passing and the figures of
  s023.

.. code-block:: text

   PASS  frozen ... goals        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 167 of 31315 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
           note: survivor 4 (all): .../gmp_list_buffer.sv:140: bit 25 ... inverted
   PASS  coverage     4 of 4 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gmp-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (s018)
     - s023
   * - setup slack, func at SS (ps)
     - +48.0
     - +48.0
   * - hold at SS / TT / FF, func and shift (ps)
     - +28.3 / +14.3 / +9.3
     - +28.3 / +14.3 / +9.3
   * - clock skew, port skew at SS (ps)
     - 22.4, 9.2
     - 22.9, 9.2
   * - cells added, removed, resized, moved; nets rerouted (bound 80)
     -
     - 0, 0, 0, 0; 64
   * - static drop (estimate)
     - 1.06% (7.45 mV)
     - 1.06% (7.45 mV)
   * - mutants, all / control
     - 29 / 30, 20 / 20
     - 29 / 30, 20 / 20 on the patched testbench
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - workload, repeats, slice latency
     - 48.01, 44.8, 12
     - 48.01, 44.8, 12
   * - synthesized cells of the RTL, wire length (um)
     - 44,869, 365,565
     - 44,907, 366,268

The synthesized count is that of the patched RTL, and the wire length grew by
703 um with the fix's wires. The surviving mutant is release 1.3's M-1. The
rtl check's 167 multiplier points are proved by ``make eco-equivalence``
(run e003).

The project's own checks on the same layout (``make eco-own-checks``) passed:
idle power 0.963 of 17.163 mW at TT (5.6%), 1.095 of 13.909 mW at SS (7.9%),
SLVT 3.8% (2,090 of 54,922 cells), the scan shift through all 16 chains of 630
and 631 flip-flops on the routed netlist and its failing case on chain 14, the
four-state reset run with ``STATUS`` read known and bit 14 at 0, slice latency
12 in all twelve runs, the clock report, and the spare check with its failing
case.
