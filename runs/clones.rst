Register clones
===============

The cloning stage (``flow/clone.tcl``) copies a register whose worst path leaves
less than a quarter of the period and that drives eight or more loads spread
over more than 40 um, or 24 or more loads anywhere, and splits its loads by
location. The list below is generated: ``make final`` writes it to
``build/flow/final/clones_final.txt`` (``flow/final_report.tcl``) with the
worst slow-corner slack through each copy in the routed design. This copy is
from the layout of release 1.5 (run r021). There are 46 copies of 40
registers, and the worst slack through a copy is +72.9 ps.

.. code-block:: text

   register copy loads slack_slow_ps
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy1 5 170.4
   u_requant.difference_q[26]$_DFF_P_ u_requant.difference_q[26]$_DFF_P__copy1 5 197.0
   u_requant.difference_q[35]$_DFF_P_ u_requant.difference_q[35]$_DFF_P__copy1 5 168.3
   u_requant.difference_q[53]$_DFF_P_ u_requant.difference_q[53]$_DFF_P__copy1 5 241.4
   u_requant.difference_q[71]$_DFF_P_ u_requant.difference_q[71]$_DFF_P__copy1 4 126.8
   u_requant.g_lane[0].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[1]$_DFF_P__copy1 21 284.5
   u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P__copy1 21 168.2
   u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P__copy1 22 231.9
   u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P__copy1 22 175.3
   u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P__copy1 13 112.4
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy1 12 93.2
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy1 12 111.6
   u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P__copy1 14 72.9
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy1 12 168.1
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy2 13 277.3
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy3 12 257.3
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy1 12 185.7
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy2 12 140.4
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy3 13 207.2
   u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P__copy1 13 121.8
   u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P__copy1 20 284.8
   u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P__copy1 23 297.4
   u_requant.g_lane[7].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[1]$_DFF_P__copy1 20 298.2
   u_requant.g_lane[7].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[2]$_DFF_P__copy1 17 244.4
   u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P__copy1 19 168.3
   u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P__copy1 14 158.4
   u_requant.m_q[100]$_DFF_P_ u_requant.m_q[100]$_DFF_P__copy1 5 209.9
   u_requant.m_q[14]$_DFF_P_ u_requant.m_q[14]$_DFF_P__copy1 6 127.7
   u_requant.m_q[18]$_DFF_P_ u_requant.m_q[18]$_DFF_P__copy1 5 171.8
   u_requant.m_q[21]$_DFF_P_ u_requant.m_q[21]$_DFF_P__copy1 4 223.1
   u_requant.m_q[28]$_DFF_P_ u_requant.m_q[28]$_DFF_P__copy1 6 150.0
   u_requant.m_q[29]$_DFF_P_ u_requant.m_q[29]$_DFF_P__copy1 6 226.8
   u_requant.m_q[33]$_DFF_P_ u_requant.m_q[33]$_DFF_P__copy1 7 155.9
   u_requant.m_q[34]$_DFF_P_ u_requant.m_q[34]$_DFF_P__copy1 6 146.3
   u_requant.m_q[37]$_DFF_P_ u_requant.m_q[37]$_DFF_P__copy1 5 103.0
   u_requant.m_q[39]$_DFF_P_ u_requant.m_q[39]$_DFF_P__copy1 6 266.8
   u_requant.m_q[52]$_DFF_P_ u_requant.m_q[52]$_DFF_P__copy1 6 131.3
   u_requant.m_q[90]$_DFF_P_ u_requant.m_q[90]$_DFF_P__copy1 5 120.3
   u_scheduler.slot[0].slice[0]$_DFFE_PP_ u_scheduler.slot[0].slice[0]$_DFFE_PP__copy1 8 410.0
   u_scheduler.slot[0].slice[1]$_DFFE_PP_ u_scheduler.slot[0].slice[1]$_DFFE_PP__copy1 7 420.1
   u_scheduler.slot[1].reads[15]$_DFF_P_ u_scheduler.slot[1].reads[15]$_DFF_P__copy1 12 212.1
   u_scheduler.slot[1].slice[0]$_DFFE_PP_ u_scheduler.slot[1].slice[0]$_DFFE_PP__copy1 8 421.8
   u_scheduler.slot[1].slice[1]$_DFFE_PP_ u_scheduler.slot[1].slice[1]$_DFFE_PP__copy1 7 434.8
   u_scheduler.slot[1].slice[1]$_DFFE_PP_ u_scheduler.slot[1].slice[1]$_DFFE_PP__copy2 4 138.2
   u_scheduler.slot[1].slice[2]$_DFFE_PP_ u_scheduler.slot[1].slice[2]$_DFFE_PP__copy1 4 363.9
   u_scheduler.slot[1].slice[2]$_DFFE_PP_ u_scheduler.slot[1].slice[2]$_DFFE_PP__copy2 5 227.0

Compact footprint
-----------------

The compact footprint clones by the same rule on its own placement. ``make
compact-final`` writes its list to ``build/compact/final/clones_final.txt``,
and the copy below is from run r026. There are 57 copies of 46 registers, and
the worst slack through a copy is +89.7 ps at 943 ps.

.. code-block:: text

   register copy loads slack_slow_ps
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy1 5 319.4
   u_requant.difference_q[26]$_DFF_P_ u_requant.difference_q[26]$_DFF_P__copy1 5 176.9
   u_requant.difference_q[35]$_DFF_P_ u_requant.difference_q[35]$_DFF_P__copy1 5 197.9
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy1 5 184.5
   u_requant.difference_q[53]$_DFF_P_ u_requant.difference_q[53]$_DFF_P__copy1 5 284.8
   u_requant.difference_q[62]$_DFF_P_ u_requant.difference_q[62]$_DFF_P__copy1 5 162.1
   u_requant.difference_q[71]$_DFF_P_ u_requant.difference_q[71]$_DFF_P__copy1 4 326.3
   u_requant.difference_q[8]$_DFF_P_ u_requant.difference_q[8]$_DFF_P__copy1 6 332.8
   u_requant.g_lane[0].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[1]$_DFF_P__copy1 21 277.7
   u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P__copy1 21 152.3
   u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P__copy1 22 114.8
   u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P__copy1 20 142.2
   u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P__copy1 21 107.5
   u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P__copy1 16 94.1
   u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P__copy1 23 190.4
   u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P__copy1 13 99.7
   u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P__copy1 12 211.5
   u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P__copy2 12 352.7
   u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P__copy3 13 266.1
   u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P__copy1 21 171.0
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy1 12 155.5
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy2 12 258.9
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy3 13 272.0
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy1 12 120.1
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy2 12 127.7
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy3 13 205.3
   u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P__copy1 14 113.5
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy1 23 260.9
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy2 12 285.9
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy1 12 163.1
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy2 13 236.5
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy3 13 271.0
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy1 12 173.7
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy2 12 146.6
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy3 12 187.4
   u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P__copy1 13 114.1
   u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P__copy1 20 251.7
   u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P__copy1 22 275.9
   u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P__copy1 14 161.7
   u_requant.m_q[122]$_DFF_P_ u_requant.m_q[122]$_DFF_P__copy1 5 158.6
   u_requant.m_q[14]$_DFF_P_ u_requant.m_q[14]$_DFF_P__copy1 6 102.6
   u_requant.m_q[18]$_DFF_P_ u_requant.m_q[18]$_DFF_P__copy1 5 200.4
   u_requant.m_q[19]$_DFF_P_ u_requant.m_q[19]$_DFF_P__copy1 4 192.8
   u_requant.m_q[28]$_DFF_P_ u_requant.m_q[28]$_DFF_P__copy1 6 182.0
   u_requant.m_q[29]$_DFF_P_ u_requant.m_q[29]$_DFF_P__copy1 6 256.1
   u_requant.m_q[93]$_DFF_P_ u_requant.m_q[93]$_DFF_P__copy1 5 244.2
   u_requant.m_q[94]$_DFF_P_ u_requant.m_q[94]$_DFF_P__copy1 5 239.4
   u_scheduler.index_q[0]$_DFF_P_ u_scheduler.index_q[0]$_DFF_P__copy1 6 149.9
   u_scheduler.index_q[13]$_DFF_P_ u_scheduler.index_q[13]$_DFF_P__copy1 5 167.8
   u_scheduler.index_q[17]$_DFF_P_ u_scheduler.index_q[17]$_DFF_P__copy1 5 124.4
   u_scheduler.index_q[18]$_DFF_P_ u_scheduler.index_q[18]$_DFF_P__copy1 5 185.4
   u_scheduler.index_q[25]$_DFF_P_ u_scheduler.index_q[25]$_DFF_P__copy1 6 89.7
   u_scheduler.index_q[30]$_DFF_P_ u_scheduler.index_q[30]$_DFF_P__copy1 6 174.2
   u_scheduler.index_q[35]$_DFF_P_ u_scheduler.index_q[35]$_DFF_P__copy1 6 154.0
   u_scheduler.index_q[5]$_DFF_P_ u_scheduler.index_q[5]$_DFF_P__copy1 4 118.1
   u_scheduler.scan_step[2]$_DFF_P_ u_scheduler.scan_step[2]$_DFF_P__copy1 5 120.9
   u_scheduler.slot[1].reads[15]$_DFF_P_ u_scheduler.slot[1].reads[15]$_DFF_P__copy1 12 218.1
