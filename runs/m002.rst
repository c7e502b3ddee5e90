m002: release 1.5 retimed at 833 ps, measured before any fix
============================================================

This run timed release 1.5's routed layout (run r021, unchanged) against the
fast grade's constraints, ``constraints/gmp_fast_func.sdc`` at 833 ps, with
the sign-off command's own extraction (``signoff run signoff/gmp-fast.toml
--only parasitics,slack``, 4 min). ``make setup-classes`` then read the same
layout and SS parasitics and sorted every failing endpoint into a class by its
start and end, with the logic depth, the pin-to-pin wire (half perimeter of
each net on the path) and the hold cells of each class's worst path. No fix
had been run.

.. code-block:: text

   fail setup/func/SS: -0.076758 ns (at least 0), u_requant.difference_q[64]$_DFF_P_/QN to u_requant.g_lane[7].u_lane.product_low_q[16]$_DFF_P_/D; 179 of 31277 endpoints miss, by 4.506 ns in all
   fail output_setup/func/SS: -0.027623 ns (at least 0), u_list_buffer.free_pointer[3]$_DFFE_PP_/QN to list_ready; 1 of 117 endpoints miss, by 0.02762 ns in all

.. code-block:: text

   class           endpoints  worst_ps   total_ns  depth  wire_um  worst path
   requantizer            82     -76.8     -3.134     19     36.6  u_requant.difference_q[64] -> g_lane[7].u_lane.product_low_q[16]
   register_file           4     -67.0     -0.122     23     48.6  u_regs.groups_q[0] -> u_regs.groups_q[31]
   bank_address           18     -65.1     -0.347     14    142.5  u_scheduler.index_q[13] -> bank[2] addr_in[5]
   scheduler              57     -35.7     -0.717     19    111.5  u_scheduler.slot[0].on_bank[224] -> slot[0].reads[8]
   out_ready_gate          9     -31.5     -0.140      4    107.2  out_ready -> u_rob.u_output_gate ENA
   write_ports             3     -27.6     -0.053      8     41.8  u_list_buffer.free_pointer[3] -> list_ready
   reorder_buffer          6      -5.9     -0.020     11    183.5  u_rob.head_slot[0] -> u_rob.out_data[13]
   list_buffer             1      -1.1     -0.001     13    131.7  u_list_buffer.write_valid -> ready_groups[5]
   all                   180               -4.534

The counts, worst slacks and total agree with the plan's retiming: 180
endpoints, worst -76.8 ps, -4.5 ns in all.

Classes and causes
------------------

Requantizer (82). The lanes' stage-8 partial products and stage-9 reduction
miss, from ``difference_q`` and ``m_q`` into ``product_low_q`` and
``product_high_q``. The worst path is 19 cells deep on 36.6 um of wire, so the
wire is not the cause. It is a chain of full adders that synthesis built for
943 ps, where a short carry network was not needed. The cause is the
arithmetic's form, which synthesis chooses from the clock it is given.

Register file (4). The 32-bit counts (``groups_q`` worst) take 23 cells in
their increment, again a carry chain built for 943 ps.

Bank address (18). Cycle 1 forms the address from the registered grant: a
32-way choice of a neighbor's row in each slot, the choice between slots, the
centroid choice and the load choice in the bank, 14 cells on 142.5 um. Eight of
the 18 paths carry hold cells, and the worst carries two BUFx4 cells
(``hold5050``, ``hold5051``) on the net to ``addr_in[5]`` of bank 2. The
memories need 50 ps of hold at FF, and the repair put its cells on the net at
the pin, which the late scheduler branch shares with the short branches from
``load_address_q``, ``load_q`` and ``centroid_address_q``. The hold cells
therefore cost setup on the one branch that has none to spare.

Scheduler (57). Pending masks into the per-slot read counts, 19 cells on
111.5 um; the same cause as the arithmetic, logic built for 943 ps.

``out_ready`` (9). The output port's ready has 470 ps of input delay and
feeds the enables of the reorder buffer's output and state gates, the groups
count's gate and the scheduler's event gate, and the in-flight count. A
gate's clock arrives about 135 ps before the leaves it feeds, so its enable
loses that much of the cycle, and the worst path (4 cells) misses by 31.5 ps.

Write ports (3). ``list_ready`` from the list buffer's free pointer (-27.6 ps,
with hold cells on the path) and ``feat_valid`` into the feature loader's word
count (-14.9 ps), 8 and 13 cells.

Reorder buffer (6) and list buffer (1). The head slot's choice of the output
word (-5.9 ps, 183.5 um across the east end) and one ready flag (-1.1 ps).

Fixes that follow
-----------------

- Synthesis, placement, the tree and every repair are run against the fast
  grade's SDC, so that the arithmetic, the counts and the scheduler's logic are
  built for 833 ps (run r022).
- ``out_ready`` is taken out of every gate enable. The gates open on what is
  offered (a valid head entry, a held word, a group's last slice on offer),
  and ``out_ready`` decides in the registers behind them. The registers and
  their next states are unchanged, so the change is proved register by register
  against release 1.5 (run r023).
- Memory-input hold is repaired once, before the other repairs, with a setup
  margin of 83 ps, so that the hold cells go onto the short branches and not
  onto the net that the scheduler's address shares (run r023).

Leakage of release 1.5
----------------------

``make vt-classes`` on the same layout, with the SS leakage of the idle window
at 943 ps (``make idle-power`` at SS) and the sum over the SS Liberty files:

.. code-block:: text

                                  SLVT       LVT       RVT     total
   cells                         1,848     4,813    44,494    51,155 (3.6% SLVT)
   leakage, idle window at SS    0.148     0.098     0.096     0.342 mW
   leakage, Liberty sum at SS    0.140     0.092     0.094     0.327 mW

An SLVT cell leaks 6.4 times its LVT version and 43.5 times its RVT version at
SS. The binding idle limit for a Vt swap is 12% at SS at 943 ps, which allows
1.646 mW of idle power against 0.891 mW measured (6.5%), so swaps may add
about 0.75 mW of leakage, roughly 8,000 RVT cells moved to SLVT at an average
cell's 90 nW (an estimate over the average cell).

Release 1.5's power at both clocks, standard cells, workload run at each
period with that grade's SDC (``make power-grades``):

.. code-block:: text

                        943 ps              833 ps
   full load, TT        16.939 mW           19.170 mW
   idle, TT             0.734 mW (4.3%)     0.823 mW (4.3%)
   full load, SS        13.715 mW           15.490 mW
   idle, SS             0.891 mW (6.5%)     0.962 mW (6.2%)

The full load at 833 ps is 13.2% above the figure at 943 ps, as the plan's
review found for a workload left at the slower clock.

Not run here: hold, power and the standard grade, which the layout runs of
this release measure.
