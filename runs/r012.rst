r012: clock tree buffers of three sizes, for idle power
=======================================================

At G = 3 the idle standard-cell power of r008 was 2.146 of 17.986 mW at full
load, 11.9% against the limit of 12%. The idle power check now also splits the
idle figure by what the clock gates cut off (``scripts/idle_split.py``): each
flip-flop and clock buffer is traced back through buffers to a clock gate or to
the clock port.

.. list-table::
   :header-rows: 1

   * - Idle power of r008 by class
     - Cells
     - mW
   * - clock buffers above the gates (ungated), memory clock buffers included
     - 86
     - 1.015
   * - ungated flip-flops
     - 608
     - 0.734
   * - other cells (logic, hold and repair buffers, leakage)
     - 44,024
     - 0.338
   * - gated flip-flops
     - 9,527
     - 0.040
   * - clock gates
     - 39
     - 0.016
   * - clock buffers below the gates
     - 479
     - 0.004

Below the 39 gates the tree takes 4 uW at idle, so the gates already stand at
the root and cut off all that they can; moving them changes nothing. What is
left is the tree above them, which runs to the 608 ungated flip-flops (200 in
the scheduler's admission and tile-slot state, 114 in the register file, 78 in
the reorder buffer, 111 on ``cfg_clk`` in the register port), the 39 gates and
the ten memory clock pins. That tree was built of BUFx12f alone, since the
tree builder was given that one buffer: 75 BUFx12f took 1.012 mW. The
registers that stay clocked are fixed by the frozen RTL, so the remedy lies in
the tree's own buffers.

Runs
----

Each run is the whole flow from synthesis to GDS on the RTL of c2c5bfb and the
outline of b37ce70, with one change to the clock tree. Slack is the flow's own
final report (SS and FF), and idle power the project's check on the final
netlist, DEF and SPEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Idle / full (mW)
     - Idle share
   * - r008
     - none (0815227), rebuilt on this machine with the same figures
     - +36.5
     - +23.2 / +10.6
     - 54,763
     - 2.146 / 17.986
     - 11.9%
   * - r009
     - memory clock buffers BUFx4f instead of copies of the leaf driver
     - +19.1
     - +27.9 / +13.2
     - 55,190
     - not measured
     -
   * - r010
     - memory clock buffers BUFx6f
     - +29.0
     - +21.2 / +9.7
     - 54,675
     - 2.097 / 17.918
     - 11.7%
   * - r012
     - tree buffers BUFx4f, BUFx6f and BUFx12f, memory clock buffers copies
       of the leaf driver as before
     - +33.0
     - +34.8 / +10.0
     - 54,161
     - 1.960 / 17.269
     - 11.4%

r009 moved the ten memories' clocks later by the smaller buffer's delay and
took 684 more hold buffers at the tree stage. r010 saved 0.05 mW at idle for
7.5 ps of setup. r012 lets the tree builder choose among three sizes: the tree
above the gates became 133 buffers with 0.895 mW at idle, the tree below the
gates shrank with it, so the full-load figure fell by 0.7 mW, and 600 fewer
cells were needed. The memory clock buffers, copies of their leaf driver, are
now BUFx4f. r010 ran with six threads and again with eight and gave the same
layout both times.

.. list-table::
   :header-rows: 1

   * - Idle power of r012 by class
     - Cells
     - mW
   * - clock buffers above the gates
     - 133
     - 0.895
   * - ungated flip-flops
     - 608
     - 0.733
   * - other cells
     - 43,393
     - 0.273
   * - gated flip-flops
     - 9,527
     - 0.040
   * - clock gates
     - 39
     - 0.016
   * - clock buffers below the gates
     - 461
     - 0.003

The cost is skew: over the 10,057 ``core_clk`` registers at SS it rose from
18.5 ps (r008) to 29.5 ps, and at the port registers from 16.5 to 21.8 ps. The
memories' clock pins stand 11.7 to 34.4 ps after the register mean, against 9.6
to 30.6 ps in r008. Setup and hold stay positive at both corners, and the scan
shift of all 16 chains passed on r012's final netlist.

The sign-off command's slack and electrical checks (``--only slack,electrical``)
passed on r012: setup +37.3 ps at SS, hold +35.4 ps at SS, +20.0 ps at TT and
+10.6 ps at FF in both modes, against +41.8 ps of setup and a worst hold of
+9.4 ps (shift at FF) on r008.

Global routing of r012 ended with 2 gcell edges over their adjusted capacity
by one track each and none short of tracks (r008: 5 edges), and the router
left no markers.

r012's tree is adopted. The remaining idle power is the ungated register set
and the tree that reaches it, which only an RTL change could gate further.
