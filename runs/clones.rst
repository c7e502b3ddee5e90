Register clones
===============

The cloning stage (``flow/clone.tcl``) copies a register whose worst path leaves
less than a quarter of the period and that drives eight or more loads spread
over more than 40 um, or 24 or more loads anywhere, and splits its loads by
location. The list below is generated: ``make final`` writes it to
``build/flow/final/clones_final.txt`` (``flow/final_report.tcl``) with the
worst slow-corner slack through each copy in the routed design. This copy is
from the layout of release 1.3 (run r018). There are 49 copies of 49
registers, and the worst slack through a copy is +93.3 ps.

.. code-block:: text

   register copy loads slack_slow_ps
   u_feat_loader.load_bank[1]$_DFF_P_ u_feat_loader.load_bank[1]$_DFF_P__copy1 5 143.3
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy1 4 184.3
   u_requant.difference_q[26]$_DFF_P_ u_requant.difference_q[26]$_DFF_P__copy1 5 266.6
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy1 5 279.3
   u_requant.difference_q[53]$_DFF_P_ u_requant.difference_q[53]$_DFF_P__copy1 5 158.0
   u_requant.difference_q[62]$_DFF_P_ u_requant.difference_q[62]$_DFF_P__copy1 5 162.1
   u_requant.difference_q[71]$_DFF_P_ u_requant.difference_q[71]$_DFF_P__copy1 5 216.0
   u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P__copy1 19 189.2
   u_requant.g_lane[0].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[4]$_DFF_P__copy1 16 160.7
   u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P__copy1 22 144.1
   u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P__copy1 14 104.4
   u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P__copy1 12 114.6
   u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P__copy1 14 280.6
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy1 12 173.9
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy1 22 137.5
   u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P__copy1 14 124.9
   u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P__copy1 22 320.8
   u_requant.g_lane[6].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[3]$_DFF_P__copy1 23 141.6
   u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P__copy1 13 123.7
   u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P__copy1 14 141.1
   u_requant.m_q[10]$_DFF_P_ u_requant.m_q[10]$_DFF_P__copy1 5 168.9
   u_requant.m_q[112]$_DFF_P_ u_requant.m_q[112]$_DFF_P__copy1 5 109.2
   u_requant.m_q[119]$_DFF_P_ u_requant.m_q[119]$_DFF_P__copy1 6 118.4
   u_requant.m_q[11]$_DFF_P_ u_requant.m_q[11]$_DFF_P__copy1 6 150.1
   u_requant.m_q[120]$_DFF_P_ u_requant.m_q[120]$_DFF_P__copy1 5 115.1
   u_requant.m_q[121]$_DFF_P_ u_requant.m_q[121]$_DFF_P__copy1 6 95.1
   u_requant.m_q[122]$_DFF_P_ u_requant.m_q[122]$_DFF_P__copy1 5 151.0
   u_requant.m_q[123]$_DFF_P_ u_requant.m_q[123]$_DFF_P__copy1 5 120.0
   u_requant.m_q[124]$_DFF_P_ u_requant.m_q[124]$_DFF_P__copy1 6 139.1
   u_requant.m_q[1]$_DFF_P_ u_requant.m_q[1]$_DFF_P__copy1 6 137.7
   u_requant.m_q[34]$_DFF_P_ u_requant.m_q[34]$_DFF_P__copy1 5 164.9
   u_requant.m_q[36]$_DFF_P_ u_requant.m_q[36]$_DFF_P__copy1 6 166.3
   u_requant.m_q[38]$_DFF_P_ u_requant.m_q[38]$_DFF_P__copy1 6 147.1
   u_requant.m_q[41]$_DFF_P_ u_requant.m_q[41]$_DFF_P__copy1 6 165.0
   u_requant.m_q[42]$_DFF_P_ u_requant.m_q[42]$_DFF_P__copy1 5 93.3
   u_requant.m_q[43]$_DFF_P_ u_requant.m_q[43]$_DFF_P__copy1 5 160.4
   u_requant.m_q[44]$_DFF_P_ u_requant.m_q[44]$_DFF_P__copy1 6 148.9
   u_requant.m_q[49]$_DFF_P_ u_requant.m_q[49]$_DFF_P__copy1 6 162.2
   u_requant.m_q[4]$_DFF_P_ u_requant.m_q[4]$_DFF_P__copy1 6 162.6
   u_requant.m_q[58]$_DFF_P_ u_requant.m_q[58]$_DFF_P__copy1 5 183.4
   u_requant.m_q[59]$_DFF_P_ u_requant.m_q[59]$_DFF_P__copy1 6 160.1
   u_requant.m_q[5]$_DFF_P_ u_requant.m_q[5]$_DFF_P__copy1 6 110.2
   u_requant.m_q[65]$_DFF_P_ u_requant.m_q[65]$_DFF_P__copy1 7 159.6
   u_requant.m_q[70]$_DFF_P_ u_requant.m_q[70]$_DFF_P__copy1 6 166.8
   u_requant.m_q[76]$_DFF_P_ u_requant.m_q[76]$_DFF_P__copy1 5 216.3
   u_requant.m_q[7]$_DFF_P_ u_requant.m_q[7]$_DFF_P__copy1 6 157.5
   u_requant.m_q[9]$_DFF_P_ u_requant.m_q[9]$_DFF_P__copy1 6 153.5
   u_scheduler.owner_q[22]$_DFF_P_ u_scheduler.owner_q[22]$_DFF_P__copy1 5 409.6
   u_scheduler.token_slot[19]$_DFF_P_ u_scheduler.token_slot[19]$_DFF_P__copy1 12 189.3

The requirements name three groups of high-fanout registers: the broadcast
bank data, the group tags and valids that go with it, and the scale-table
outputs that feed the eight requantizer lanes. ``make clone-report``
(``scripts/clone_report.tcl``) gives their worst slow-corner slack, their
largest load count behind buffers and the largest span of those loads
(half-perimeter of the box) on the same routed design, together with the finish
token of the scheduler.

.. code-block:: text

   group                  registers  copies    worst_ps most_loads most_span_um
   broadcast data               512       0       200.1        12         87.9
   group tags and valids         40       0       101.8         7         47.4
   scale-table outputs          259      27        51.7        24         90.4
   finish token                 120       1       130.1        66         76.6

Of the three groups, the scale-table outputs and one finish token were
copied: 27 of the 259 registers that hold the slice's m, s and z for the lanes
(``u_requant.m_q``), which reach up to 24 loads, and one of the 120 token
registers (``u_scheduler.token_slot[19]``, 12 loads). The other copies are of
the requantizer's difference and shift registers, the scheduler's registered
owner and the loader's bank select. A register that was not copied failed at
least one condition of the rule at the cloning stage, and in the routed design
the uncopied groups keep a wide margin: the broadcast data +200.1 ps at up to
12 loads over 87.9 um, the tags and valids +101.8 ps at up to 7 loads over
47.4 um. The scale-table outputs reach +51.7 ps at worst, on an uncopied
register. Copying more would add load on the bank channels and the
scheduler's outputs where timing does not call for it.
Only ``core_clk`` registers are copied, since the register port's ``cfg_clk``
registers start crossings that are checked register by register.
