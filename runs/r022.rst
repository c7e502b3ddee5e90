r022: release 1.5's RTL laid out against the fast grade's SDC
==============================================================

The first fix after run m002 changes no RTL. Synthesis, placement, the clock
tree and every repair read ``constraints/gmp_fast_func.sdc`` (833 ps) in place
of the standard grade's SDC, on release 1.5's RTL, outline, pins, macro
placement, grid and spare grid. The question was how much of m002's 4.5 ns of
misses came from logic that synthesis had built for 943 ps. The flow ran to
GDS in 1 min 32 s on 8 threads (``make final BUILD=build/f001``).

Synthesis estimated the clock as missed by 11 ps (release 1.5's netlist: met
with 5 ps at 943 ps). It built the requantizer's products and the counts with
wider carry networks, and the netlist grew from 44,907 to 45,543 cells, with
SLVT from 2.4% to 3.6% and LVT from 4.8% to 7.2% of the cells.

Global route, after the tree and hold repair, read -24.1 ps at SS before its
repair, on the scheduler's event gate enable from ``out_ready``, and +10.7 ps
after it, so detailed routing was started.

Sign-off timing of the routed layout (``signoff run --only slack`` on both
levels):

.. code-block:: text

   gmp-fast: PASS slack, setup_slack_ns=0.021109 hold_slack_ns=0.011466
   gmp:      PASS slack, setup_slack_ns=0.13111  hold_slack_ns=0.011466

``make setup-classes`` with paths under 40 ps at 833 ps:

.. code-block:: text

   class           endpoints  worst_ps   total_ns  depth  wire_um  worst path
   out_ready_gate          5      21.1      0.139      3    187.0  out_ready -> u_regs.u_groups_gate ENA
   requantizer            10      24.8      0.339     16     80.5  u_requant.difference_q[0] -> g_lane[0].u_lane.product_low_q[15]

Every class of m002 now meets at 833 ps. The worst path is ``out_ready`` into
the groups count's gate enable, where the gate's early clock takes the time,
and the requantizer's partial products follow. Of the 42 address paths under
150 ps, 34 still carry hold cells on the net at the memory pin, the worst
(+44.6 ps) one BUFx2.

.. list-table::
   :header-rows: 1

   * - Figure
     - m002 (release 1.5 at 833 ps)
     - r022
   * - setup at SS, fast grade
     - -76.8 ps, 180 endpoints
     - +21.1 ps
   * - hold, worst
     - +9.2 ps
     - +11.5 ps
   * - cells; hold buffers
     - 51,155; 2,237
     - 53,174; 2,731

The hold buffers rose by 494, and the address paths still pay for their hold
cells. Not run on this layout: power, hold census, the full sign-off.
