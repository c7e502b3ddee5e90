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
compact-final`` writes its list to ``build/compact/final/clones_final.txt``, and
the copy below is from release 2.2's layout (run r027). There are 57 copies of
46 registers, and the worst slack through a copy is +85.7 ps at 943 ps (release
2.1, run r026: the same count, +89.7 ps).

.. code-block:: text

   register copy loads slack_slow_ps
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy1 5 264.3
   u_requant.difference_q[26]$_DFF_P_ u_requant.difference_q[26]$_DFF_P__copy1 5 178.1
   u_requant.difference_q[35]$_DFF_P_ u_requant.difference_q[35]$_DFF_P__copy1 5 195.3
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy1 5 146.8
   u_requant.difference_q[53]$_DFF_P_ u_requant.difference_q[53]$_DFF_P__copy1 5 243.1
   u_requant.difference_q[62]$_DFF_P_ u_requant.difference_q[62]$_DFF_P__copy1 5 168.9
   u_requant.difference_q[71]$_DFF_P_ u_requant.difference_q[71]$_DFF_P__copy1 4 250.5
   u_requant.difference_q[8]$_DFF_P_ u_requant.difference_q[8]$_DFF_P__copy1 6 289.1
   u_requant.g_lane[0].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[1]$_DFF_P__copy1 21 270.3
   u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P__copy1 21 167.8
   u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P__copy1 22 139.1
   u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P__copy1 20 172.9
   u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P__copy1 21 141.5
   u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P__copy1 16 102.4
   u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P__copy1 23 198.9
   u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P__copy1 13 118.2
   u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P__copy1 12 227.2
   u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P__copy2 12 371.9
   u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P__copy3 13 284.7
   u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P__copy1 21 193.3
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy1 12 178.3
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy2 12 266.2
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy3 13 266.8
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy1 12 141.0
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy2 12 116.3
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy3 13 206.4
   u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P__copy1 14 133.7
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy1 23 284.9
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy2 12 312.3
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy1 12 189.2
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy2 13 259.1
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy3 13 283.0
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy1 12 213.1
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy2 12 192.9
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy3 12 212.7
   u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P__copy1 13 152.9
   u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P__copy1 20 287.6
   u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P__copy1 22 306.1
   u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P__copy1 14 167.6
   u_requant.m_q[122]$_DFF_P_ u_requant.m_q[122]$_DFF_P__copy1 5 130.3
   u_requant.m_q[14]$_DFF_P_ u_requant.m_q[14]$_DFF_P__copy1 6 131.0
   u_requant.m_q[18]$_DFF_P_ u_requant.m_q[18]$_DFF_P__copy1 5 187.3
   u_requant.m_q[19]$_DFF_P_ u_requant.m_q[19]$_DFF_P__copy1 4 180.7
   u_requant.m_q[28]$_DFF_P_ u_requant.m_q[28]$_DFF_P__copy1 6 171.8
   u_requant.m_q[29]$_DFF_P_ u_requant.m_q[29]$_DFF_P__copy1 6 230.7
   u_requant.m_q[93]$_DFF_P_ u_requant.m_q[93]$_DFF_P__copy1 5 240.2
   u_requant.m_q[94]$_DFF_P_ u_requant.m_q[94]$_DFF_P__copy1 5 202.2
   u_scheduler.index_q[0]$_DFF_P_ u_scheduler.index_q[0]$_DFF_P__copy1 6 153.7
   u_scheduler.index_q[13]$_DFF_P_ u_scheduler.index_q[13]$_DFF_P__copy1 5 172.6
   u_scheduler.index_q[17]$_DFF_P_ u_scheduler.index_q[17]$_DFF_P__copy1 5 118.5
   u_scheduler.index_q[18]$_DFF_P_ u_scheduler.index_q[18]$_DFF_P__copy1 5 199.5
   u_scheduler.index_q[25]$_DFF_P_ u_scheduler.index_q[25]$_DFF_P__copy1 6 126.8
   u_scheduler.index_q[30]$_DFF_P_ u_scheduler.index_q[30]$_DFF_P__copy1 6 182.0
   u_scheduler.index_q[35]$_DFF_P_ u_scheduler.index_q[35]$_DFF_P__copy1 6 170.5
   u_scheduler.index_q[5]$_DFF_P_ u_scheduler.index_q[5]$_DFF_P__copy1 4 103.9
   u_scheduler.scan_step[2]$_DFF_P_ u_scheduler.scan_step[2]$_DFF_P__copy1 5 85.7
   u_scheduler.slot[1].reads[15]$_DFF_P_ u_scheduler.slot[1].reads[15]$_DFF_P__copy1 12 178.8
