r002: first routed layout
=========================

Flow settings changed (the blockage over the memory pin columns), so the design
was built again from the floorplan, with the same netlist as r001. The copies,
the tree, the repairs and both routers ran as in r001, and the final report read
the extracted parasitics once for each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (no fill, taps or decaps)
     - 61,520
   * - cell area (um2), utilization
     - 8,993.1, 55.5%
   * - register copies
     - 33 of 33 registers
   * - hold buffers (tree, global route)
     - 4,675 and 1,151
   * - overflow at global route
     - 5 gcell edges over their adjusted capacity, all with free tracks
   * - router markers
     - 0
   * - wire length (um), vias
     - 421,676 and 634,052
   * - WNS / TNS at SS (ps)
     - +35.1 / 0
   * - worst hold at SS / FF (ps)
     - +35.1 / +12.3
   * - skew over every register at SS / TT / FF (ps)
     - 22.1 / 20.5 / 21.3
   * - mean insertion of core_clk at SS (ps)
     - 266.5
   * - worst register clock pin slew at TT (ps)
     - 29.4

The skew and insertion figures are from ``make clock-report`` on the tree with
placement parasitics.

Clone list
----------

The copies are of requantizer registers alone: the stage-8 difference, the
multiplier's ``m`` operand and the shift amount of each lane, and one load flag
of a bank. The read data, tags and valids of the banks did not qualify, since
their paths leave more than a quarter of the period at placement or their loads
lie close together. The worst slack through each copy, extracted at SS, is
written to ``clones_final.txt`` beside the final DEF. The three copies with the
least slack:

.. code-block:: text

   register copy loads slack_slow_ps
   u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P__copy1 16 103.6
   u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P__copy1 18 107.4
   u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P__copy1 12 113.1

The full sign-off run on this layout is s001.
