Register clones
===============

The cloning stage (``flow/clone.tcl``) copies a register whose worst path leaves
less than a quarter of the period and that drives eight or more loads spread
over more than 40 um, or 24 or more loads anywhere, and splits its loads by
location. The list below is generated: ``make final`` writes it to
``build/flow/final/clones_final.txt`` (``flow/final_report.tcl``) with the
worst slow-corner slack through each copy in the routed design. This copy is
from the layout of commit 9582a3d (run r012, G = 3). There are 47 copies, and
the worst slack through a copy is +81.6 ps.

.. code-block:: text

   register copy loads slack_slow_ps
   u_requant.difference_q[26]$_DFF_P_ u_requant.difference_q[26]$_DFF_P__copy1 5 215.4
   u_requant.difference_q[28]$_DFF_P_ u_requant.difference_q[28]$_DFF_P__copy1 7 107.8
   u_requant.difference_q[35]$_DFF_P_ u_requant.difference_q[35]$_DFF_P__copy1 4 325.7
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy1 5 171.0
   u_requant.difference_q[53]$_DFF_P_ u_requant.difference_q[53]$_DFF_P__copy1 5 299.0
   u_requant.difference_q[57]$_DFF_P_ u_requant.difference_q[57]$_DFF_P__copy1 5 88.3
   u_requant.difference_q[62]$_DFF_P_ u_requant.difference_q[62]$_DFF_P__copy1 5 299.5
   u_requant.difference_q[71]$_DFF_P_ u_requant.difference_q[71]$_DFF_P__copy1 4 297.3
   u_requant.difference_q[8]$_DFF_P_ u_requant.difference_q[8]$_DFF_P__copy1 4 280.1
   u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P__copy1 20 130.6
   u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P__copy1 23 253.2
   u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P__copy1 18 147.7
   u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P__copy1 15 99.0
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy1 20 150.3
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy1 22 104.7
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy1 12 228.7
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy2 12 220.3
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy3 12 352.9
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy1 12 161.5
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy2 12 215.1
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy3 13 214.7
   u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P__copy1 16 148.5
   u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P__copy1 12 320.6
   u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P__copy2 12 380.8
   u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P__copy3 12 304.0
   u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P__copy1 18 122.6
   u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P__copy1 22 217.4
   u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P__copy1 16 106.8
   u_requant.m_q[121]$_DFF_P_ u_requant.m_q[121]$_DFF_P__copy1 7 88.4
   u_requant.m_q[29]$_DFF_P_ u_requant.m_q[29]$_DFF_P__copy1 5 240.6
   u_requant.m_q[33]$_DFF_P_ u_requant.m_q[33]$_DFF_P__copy1 7 100.2
   u_requant.m_q[36]$_DFF_P_ u_requant.m_q[36]$_DFF_P__copy1 6 178.3
   u_requant.m_q[37]$_DFF_P_ u_requant.m_q[37]$_DFF_P__copy1 5 150.1
   u_requant.m_q[38]$_DFF_P_ u_requant.m_q[38]$_DFF_P__copy1 6 81.6
   u_requant.m_q[42]$_DFF_P_ u_requant.m_q[42]$_DFF_P__copy1 6 169.6
   u_requant.m_q[44]$_DFF_P_ u_requant.m_q[44]$_DFF_P__copy1 6 98.9
   u_requant.m_q[4]$_DFF_P_ u_requant.m_q[4]$_DFF_P__copy1 6 162.5
   u_requant.m_q[58]$_DFF_P_ u_requant.m_q[58]$_DFF_P__copy1 6 144.3
   u_requant.m_q[5]$_DFF_P_ u_requant.m_q[5]$_DFF_P__copy1 6 174.1
   u_requant.m_q[99]$_DFF_P_ u_requant.m_q[99]$_DFF_P__copy1 6 148.6
   u_scheduler.slot[0].slice[1]$_DFFE_PP_ u_scheduler.slot[0].slice[1]$_DFFE_PP__copy1 12 251.0
   u_scheduler.slot[1].rows[10]$_DFFE_PP_ u_scheduler.slot[1].rows[10]$_DFFE_PP__copy1 7 128.6
   u_scheduler.slot[1].rows[54]$_DFFE_PP_ u_scheduler.slot[1].rows[54]$_DFFE_PP__copy1 7 126.4
   u_scheduler.slot[2].rows[12]$_DFFE_PP_ u_scheduler.slot[2].rows[12]$_DFFE_PP__copy1 7 170.0
   u_scheduler.slot[2].rows[34]$_DFFE_PP_ u_scheduler.slot[2].rows[34]$_DFFE_PP__copy1 9 277.0
   u_scheduler.slot[2].rows[34]$_DFFE_PP_ u_scheduler.slot[2].rows[34]$_DFFE_PP__copy2 4 320.6
   u_scheduler.slot[2].rows[8]$_DFFE_PP_ u_scheduler.slot[2].rows[8]$_DFFE_PP__copy1 8 165.9

The requirements name three groups of high-fanout registers: the broadcast
bank data, the group tags and valids that go with it, and the scale-table
outputs that feed the eight requantizer lanes. ``make clone-report``
(``scripts/clone_report.tcl``) gives their worst slow-corner slack, their
largest load count behind buffers and the largest span of those loads
(half-perimeter of the box) on the same routed design, together with the finish
token of the scheduler.

.. code-block:: text

   group                  registers  copies    worst_ps most_loads most_span_um
   broadcast data               512       0       131.5        13        101.5
   group tags and valids         40       0       113.7         7         48.2
   scale-table outputs          244      12        43.9        26         74.0
   finish token                 119       0       105.0        67         71.6

Of the three groups, only the scale-table outputs were copied: twelve of the
232 registers that hold the slice's m, s and z for the lanes (``u_requant.m_q``,
``s_q``, ``z_q``), which reach up to 26 loads. The other copies are of the
requantizer's difference and shift registers and of the scheduler's slot
rows and slice. A register that was not copied failed at least one condition of
the rule at the cloning stage, and in the routed design the uncopied groups
keep a wide margin: the broadcast data +131.5 ps at up to 13 loads over 101.5
um, the tags and valids +113.7 ps at up to 7 loads over 48.2 um, and the
finish token +105.0 ps at up to 67 loads over 71.6 um. Copying them would add
load on the bank channels and the scheduler's outputs where timing does not call for it.
