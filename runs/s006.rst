s006: sign-off of r006
======================

``signoff run signoff/gmp.toml -j 8`` ran on the layout of b37ce70 in about 26
minutes, from a copy of the tree without the lock folder beside it. It ended in
SIGNOFF FAIL with 25 checks passed and three failed.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 596 s
           fail hold/shift/SS: -0.021031 ns (at least 0), scan_in[7] to u_cfg_port.u_core_reset_sync.stage_q$_SDFF_PP1_/SI; 1 of 20965 endpoints miss
           fail hold/shift/TT: -0.012581 ns ...
           fail hold/shift/FF: -0.006107 ns ...
   ERROR goals        7 of 8 items passed, 0 s
           error bench_groups_in_flight: this run measured no figure bench_groups_in_flight
   FAIL  record       8 of 21 items passed, 0 s
           fail bench_cycles_per_group: 44.8, recorded as 42.39 (within 0.848)

The goal and record failures were expected: the workload did not yet print
``groups_in_flight``, and ``runs/signoff.csv`` still held the G = 4 layout.

The hold miss is on the first register of chain 7, which belongs to
``cfg_clk`` (the synchronizer that carries the core reset to the register
port). In shift the chain's input is timed from the mean ``core_clk`` arrival,
0.219 ns at the reference register, and the register's ``cfg_clk`` arrives at
0.277 ns. The repair after the tree did not see the path at all, because the
functional constraints exclude hold between the two clocks, and it saw the
other scan inputs with the port buffers that it had at the time. Global
routing's repair then widened the port buffer of ``scan_in[7]`` from BUFx2 to
BUFx6f for slew, which took about 30 ps from the path.

The fix (``flow/shift_hold.tcl``) lifts the hold exception between the clocks
for the repair of the shift inputs, and the same repair now runs again after
global routing's own repairs (``flow/global_route_after.tcl``). In r008 it
found 38 endpoints and added 324 buffers, and the flow's final report read
+36.5 ps of setup and +23.2 / +10.6 ps of hold at SS / FF.

Everything else passed: DRC (0 judged markers), LVS, static drop, routing,
equivalence, crossings, gate-level simulation, coverage, and mutants with three
survivors (``gmp_list_buffer.sv:126``, ``gmp_scheduler.sv:246`` and
``gmp_scheduler.sv:86``, the last a bit of the repeat mask stuck at 1, which
only adds a read).
