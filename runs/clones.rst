Register clones
===============

The cloning stage (``flow/clone.tcl``) copies a register whose worst path leaves
less than a quarter of the period and that drives eight or more loads spread
over more than 40 um, or 24 or more loads anywhere, and splits its loads by
location. The list below is generated: ``make final`` writes it to
``build/flow/final/clones_final.txt`` (``flow/final_report.tcl``) with the
worst slow-corner slack through each copy in the routed design. This copy is
from the layout of commit 81f6fe6 (run r017, release 1.1). There are 42 copies,
and the worst slack through a copy is +81.4 ps.

.. code-block:: text

   register copy loads slack_slow_ps
   u_feat_loader.load_bank[0]$_DFF_P_ u_feat_loader.load_bank[0]$_DFF_P__copy1 5 204.2
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy1 6 139.3
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy1 5 144.2
   u_requant.difference_q[71]$_DFF_P_ u_requant.difference_q[71]$_DFF_P__copy1 5 254.9
   u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P__copy1 22 182.7
   u_requant.g_lane[0].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[4]$_DFF_P__copy1 14 153.5
   u_requant.g_lane[1].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[0]$_DFF_P__copy1 12 392.3
   u_requant.g_lane[1].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[0]$_DFF_P__copy2 12 309.7
   u_requant.g_lane[1].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[1]$_DFF_P__copy1 22 210.4
   u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P__copy1 14 159.5
   u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P__copy1 19 213.9
   u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P__copy1 13 140.6
   u_requant.g_lane[3].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[0]$_DFF_P__copy1 14 133.4
   u_requant.g_lane[3].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[1]$_DFF_P__copy1 15 187.4
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy1 21 133.4
   u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P__copy1 13 126.5
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy1 23 129.0
   u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P__copy1 14 129.8
   u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P__copy1 12 210.8
   u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P__copy2 12 283.7
   u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P__copy3 12 196.2
   u_requant.g_lane[6].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[3]$_DFF_P__copy1 22 125.3
   u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P__copy1 15 151.0
   u_requant.m_q[13]$_DFF_P_ u_requant.m_q[13]$_DFF_P__copy1 4 271.8
   u_requant.m_q[52]$_DFF_P_ u_requant.m_q[52]$_DFF_P__copy1 5 137.5
   u_requant.m_q[55]$_DFF_P_ u_requant.m_q[55]$_DFF_P__copy1 5 116.5
   u_requant.m_q[59]$_DFF_P_ u_requant.m_q[59]$_DFF_P__copy1 4 186.4
   u_requant.m_q[60]$_DFF_P_ u_requant.m_q[60]$_DFF_P__copy1 4 81.4
   u_requant.m_q[63]$_DFF_P_ u_requant.m_q[63]$_DFF_P__copy1 5 227.8
   u_rob.head_slice[2]$_DFFE_PP_ u_rob.head_slice[2]$_DFFE_PP__copy1 6 137.2
   u_rob.head_slice[2]$_DFFE_PP_ u_rob.head_slice[2]$_DFFE_PP__copy2 12 147.7
   u_scheduler.index_q[0]$_DFF_P_ u_scheduler.index_q[0]$_DFF_P__copy1 6 152.0
   u_scheduler.index_q[10]$_DFF_P_ u_scheduler.index_q[10]$_DFF_P__copy1 5 104.1
   u_scheduler.index_q[15]$_DFF_P_ u_scheduler.index_q[15]$_DFF_P__copy1 5 108.6
   u_scheduler.index_q[18]$_DFF_P_ u_scheduler.index_q[18]$_DFF_P__copy1 5 158.0
   u_scheduler.index_q[20]$_DFF_P_ u_scheduler.index_q[20]$_DFF_P__copy1 6 145.2
   u_scheduler.index_q[25]$_DFF_P_ u_scheduler.index_q[25]$_DFF_P__copy1 6 131.7
   u_scheduler.index_q[30]$_DFF_P_ u_scheduler.index_q[30]$_DFF_P__copy1 6 99.6
   u_scheduler.index_q[35]$_DFF_P_ u_scheduler.index_q[35]$_DFF_P__copy1 6 144.8
   u_scheduler.index_q[5]$_DFF_P_ u_scheduler.index_q[5]$_DFF_P__copy1 4 137.8
   u_scheduler.owner_q[16]$_DFF_P_ u_scheduler.owner_q[16]$_DFF_P__copy1 5 207.7
   u_scheduler.owner_q[22]$_DFF_P_ u_scheduler.owner_q[22]$_DFF_P__copy1 6 458.1

The requirements name three groups of high-fanout registers: the broadcast
bank data, the group tags and valids that go with it, and the scale-table
outputs that feed the eight requantizer lanes. ``make clone-report``
(``scripts/clone_report.tcl``) gives their worst slow-corner slack, their
largest load count behind buffers and the largest span of those loads
(half-perimeter of the box) on the same routed design, together with the finish
token of the scheduler.

.. code-block:: text

   group                  registers  copies    worst_ps most_loads most_span_um
   broadcast data               512       0       249.7        11         65.5
   group tags and valids         40       0       120.0         7         34.5
   scale-table outputs          238       6        49.5        24         71.2
   finish token                 119       0       110.7        67         27.4

Of the three groups, only the scale-table outputs were copied: six of the
238 registers that hold the slice's m, s and z for the lanes (``u_requant.m_q``),
which reach up to 24 loads. The other copies are of the requantizer's
difference and shift registers, the scheduler's registered grant (owner and
neighbor index), the reorder buffer's head slice and the loader's bank select.
A register that was not copied failed at least one condition of the rule at
the cloning stage, and in the routed design the uncopied groups keep a wide
margin: the broadcast data +249.7 ps at up to 11 loads over 65.5 um, the tags
and valids +120.0 ps at up to 7 loads over 34.5 um, and the finish token
+110.7 ps at up to 67 loads over 27.4 um. Copying them would add load on the
bank channels and the scheduler's outputs where timing does not call for it.
Only ``core_clk`` registers are copied, since the register port's ``cfg_clk``
registers start crossings that are checked register by register.
