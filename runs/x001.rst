x001 to x003: the activation ECO on release 1.1's layout
=========================================================

The ECO starts from release 1.1's routed database as ``make final`` rebuilds
it (its DEF was equal byte for byte to that of a clean checkout of 6292d14).
The patched RTL was synthesized with the release's script in 13 s. Its
netlist differs from release 1.1's in structure almost everywhere (7,103 of
20,383 register inputs had another cone, since synthesis restructures freely),
so the changed registers are found by proof instead: their cones are copied
into release 1.1's netlist, and the result is proved equal to the new netlist
register by register. Round 1 copied the cone of the new ``relu`` flip-flop
and reported 66 differing registers (64 result bits, ``read_data_core_q[0]``
and the flip-flop itself). Round 2 added ``refused_q`` and was equal. The
patch is 478 copied cells, and 300 cells of the old netlist drive nothing
after it.

.. code-block:: text

   eco cones: 67 registers (1 added), 478 cells copied, 300 cells removed from the old netlist
   round 2: equal to the new netlist
   eco cones: 479 cells added, 489 cells removed, 1350 nets touched
   eco scan: u_regs.relu$_DFFE_PP_ joins chain 4 after u_scale_table.g_group[0].g_channel[0].m_q[0]$_DFFE_PP_, 0.4 um from it
   eco scan: chain lengths 630 631
   eco place: 479 new cells placed, at most 4.9 um from their first places, 1115 fill cells taken out, no start cell moved

In the database 489 cells are removed, the 300 and the repair buffers and
inverters that served them. The relu flip-flop joins the control gate's net,
on which ``enable`` and ``refused_q`` were the only sinks, and the shortest
chain that holds core_clk flip-flops alone.

x001 had no repair stage. The copied stage-11 adders keep the sizes of
synthesis, and lane 0, whose result registers get their clock 39 ps before
the stage-10 registers, missed setup at SS on nine endpoints:

.. code-block:: text

   u_requant.g_lane[0].u_lane.offset_10_q[0]$_DFF_P_/QN ... eco__059481_/SN (FAx1_ASAP7_75t_L)
   ... u_requant.g_lane[0].u_lane.result[0]$_DFF_P_/D
   -193.0   slack (VIOLATED)

x002 added a repair of the new cells at both corners, with every start cell
and start net held (dont_touch), after placement. It met setup (+18.6 ps in the
flow's report), but the frozen check found eight start cells moved, a clock
buffer among them (``clkbuf_leaf_4__010692_`` 0.216 um east), because the
repair legalizes as it goes. In x003 the start cells are locked before the
repair, and none moves.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Start cells moved
     - Cells
   * - x001, no repair
     - -193.0 (TNS -1,312)
     - +24.3 / +11.7
     - 0
     - 52,869
   * - x002, repair, start cells held
     - +18.6
     - +24.3 / +11.6
     - 8
     - 52,879
   * - x003, repair, start cells locked first
     - +29.8
     - +24.4 / +11.8
     - 0
     - 52,886

The figures are those of the flow's final report. Routing took 845 nets
again with no router marker left, and fill laid 1,649 cells. The sign-off of
x003 is run s014.
