s010: first sign-off of the gated design
========================================

The full sign-off ran with ``--record`` on the layout of r015 (105799e) beside
the lock folder, in 31 minutes with eight threads. It ended in SIGNOFF FAIL
with 27 checks passed and one failed.

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 314 s
           fail unlisted/func: 940 crossings with no [[crossing]] entry:
           u_cfg_port.access_addr[4]$_DFFE_PP__copy1 (cfg_clk) to
           u_scale_table.g_group[7].u_gate.u_icg.ENA (core_clk).
   PASS  slack        36 of 36 items passed, 762 s
   PASS  equiv        6 of 6 items passed, 950 s
   PASS  coverage     3 of 3 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 1671 s
   PASS  drc          3 of 3 items passed, 1810 s
   PASS  mutants      2 of 2 items passed, 1859 s
   PASS  ir           2 of 2 items passed, 1886 s
   SIGNOFF FAIL gmp (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

Register cloning had copied bit 4 of the register port's held address. Its
slack through the register read multiplexer to ``read_data_core_q`` was
112 ps, under the cloning threshold of a quarter period, and it drives the
scale-table gates. The copy starts the same qualified crossing as the
original, under a name that the crossing list does not hold. Since 412e8dc only
``core_clk`` registers are copied (r016).

The coverage check passed at 100% of lines but 96.9% of branches, against
100% for release 1.0. The hold branches of the GROUPS, TILES, CONFLICTS and
LATENCY registers and of the repeat scan could no longer be reached, because
their gates open only for the events that load them. 81f6fe6 drops those inner
conditions.

.. list-table::
   :header-rows: 1

   * - Figure
     - s007 (release 1.0)
     - s010
   * - setup slack, func at SS (ps)
     - +37.3
     - +35.3
   * - worst hold at SS, TT, FF, both modes (ps)
     - +35.4, +20.0, +10.6
     - +24.2, +15.3, +10.7
   * - clock skew, port skew at SS (ps)
     - 29.5, 17.4
     - 21.5, 11.2
   * - static drop (worst rail)
     - 1.66% (11.6 mV)
     - 0.99% (6.9 mV)
   * - power on the full-load window, TT (mW)
     - 73.0
     - 62.5 (16.8 standard cells, 45.7 memories)
   * - mutants caught, all / control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - cell area, final cells
     - 7,952.3 um2, 54,161
     - 7,925.2 um2, 53,938

The drop fell with the memories' share of power: the sign-off power analysis
adds the assumed 26 mW to the memory views' own figure, which fell from
29.9 mW to 19.7 mW once their clocks were gated. The figures were not kept in
``runs/signoff.csv``, because the layout changed after the run.
