s026: release 1.5 signed off and recorded
=========================================

``signoff run signoff/gmp.toml --record`` on the layout of run r021 ended in
SIGNOFF PASS with 28 checks passed, in 15 min 20 s on 8 threads, and wrote the
21 figures of gmp into ``runs/signoff.csv``. The lock check passed with
``tb/`` and ``model/`` equal to the locked copies of release 1.4's patched
testbench and model.

.. code-block:: text

   PASS  lock ... slack ... clocks ... equiv ... routing ... drc ... lvs ... ir
   PASS  rtl          7 of 7 items passed, 797 s
           note: not a full proof: 169 of 31306 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 915 s
           note: survivor 4 (all): rtl/gmp_list_buffer.sv:140: bit 25 ... inverted
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (s023)
     - s026
   * - setup slack, func at SS (ps)
     - +48.0
     - +33.2, ``u_requant.difference_q[64]`` to a lane 7 product register
   * - hold at SS / TT / FF, func and shift (ps)
     - +28.3 / +14.3 / +9.3
     - +22.1 / +13.6 / +9.2, at ``feat_data[54]`` (SS, TT) and
       ``cfg_addr[6]`` (FF)
   * - port skew, core_clk at SS (ps, limit 47.2)
     - 9.2
     - 11.0
   * - static drop, VDD / VSS (estimate)
     - 1.06% (7.45 mV)
     - 1.15% (8.04 mV) / 1.00% (7.03 mV)
   * - workload cycles per group; repeats; slice latency
     - 48.01; 44.8; 12
     - 48.01; 44.8; 12
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% (560 of 560) / 100% (163 of 163)
   * - cell area (um2), routed wire (um)
     - 8,065.5, 365,565
     - 7,762.2, 350,724
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0

The worst hold at FF is at the register port's inputs, as in releases 1.3
and 1.4, and no scan input is below 13.6 ps at FF (run r021). The drop rose
by 0.09 points, within the spread of the estimate between layouts.

Not run here: the project's own checks (run r021 and ``make signoff``, s027)
and ``--release`` (s028).
