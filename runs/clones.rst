Register clones
===============

The cloning stage (``flow/clone.tcl``) copies a register whose worst path leaves
less than a quarter of the period and that drives eight or more loads spread
over more than 40 um, or 24 or more loads anywhere, and splits its loads by
location. The list below is generated: ``make final`` writes it to
``build/flow/final/clones_final.txt`` (``flow/final_report.tcl``) with the
worst slow-corner slack through each copy in the routed design. This copy is
from the layout of commit 4b2af34 (run r005).

.. code-block:: text

   register copy loads slack_slow_ps
   bank[7].u_bank.read_data[57]$_DFF_P_ bank[7].u_bank.read_data[57]$_DFF_P__copy1 5 248.0
   u_requant.difference_q[10]$_DFF_P_ u_requant.difference_q[10]$_DFF_P__copy1 7 109.8
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy1 5 182.5
   u_requant.difference_q[21]$_DFF_P_ u_requant.difference_q[21]$_DFF_P__copy1 4 111.6
   u_requant.difference_q[35]$_DFF_P_ u_requant.difference_q[35]$_DFF_P__copy1 5 296.9
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy1 5 252.6
   u_requant.difference_q[46]$_DFF_P_ u_requant.difference_q[46]$_DFF_P__copy1 7 107.1
   u_requant.difference_q[48]$_DFF_P_ u_requant.difference_q[48]$_DFF_P__copy1 5 85.8
   u_requant.difference_q[53]$_DFF_P_ u_requant.difference_q[53]$_DFF_P__copy1 6 178.5
   u_requant.difference_q[55]$_DFF_P_ u_requant.difference_q[55]$_DFF_P__copy1 7 79.5
   u_requant.difference_q[57]$_DFF_P_ u_requant.difference_q[57]$_DFF_P__copy1 5 156.3
   u_requant.difference_q[62]$_DFF_P_ u_requant.difference_q[62]$_DFF_P__copy1 6 261.1
   u_requant.difference_q[71]$_DFF_P_ u_requant.difference_q[71]$_DFF_P__copy1 5 195.5
   u_requant.difference_q[8]$_DFF_P_ u_requant.difference_q[8]$_DFF_P__copy1 5 316.7
   u_requant.g_lane[0].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[2]$_DFF_P__copy1 23 196.0
   u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P__copy1 19 130.1
   u_requant.g_lane[0].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[4]$_DFF_P__copy1 17 140.5
   u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P__copy1 22 179.4
   u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P__copy1 20 171.4
   u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P__copy1 12 217.3
   u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P__copy2 12 300.0
   u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P__copy1 20 185.2
   u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P__copy1 22 165.3
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy1 19 167.6
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy1 21 80.5
   u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P__copy1 20 122.0
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy1 23 166.1
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy2 12 301.4
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy1 22 118.6
   u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P__copy1 19 88.5
   u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P__copy1 12 97.4
   u_requant.g_lane[7].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[2]$_DFF_P__copy1 21 231.2
   u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P__copy1 22 148.6
   u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P__copy1 18 140.8
   u_requant.m_q[100]$_DFF_P_ u_requant.m_q[100]$_DFF_P__copy1 6 209.3
   u_requant.m_q[21]$_DFF_P_ u_requant.m_q[21]$_DFF_P__copy1 5 158.4
   u_requant.m_q[25]$_DFF_P_ u_requant.m_q[25]$_DFF_P__copy1 6 121.4
   u_requant.m_q[34]$_DFF_P_ u_requant.m_q[34]$_DFF_P__copy1 6 169.7
   u_requant.m_q[37]$_DFF_P_ u_requant.m_q[37]$_DFF_P__copy1 7 240.8
   u_requant.m_q[42]$_DFF_P_ u_requant.m_q[42]$_DFF_P__copy1 6 160.3
   u_requant.m_q[50]$_DFF_P_ u_requant.m_q[50]$_DFF_P__copy1 6 166.5
   u_requant.m_q[51]$_DFF_P_ u_requant.m_q[51]$_DFF_P__copy1 7 147.4
   u_requant.m_q[54]$_DFF_P_ u_requant.m_q[54]$_DFF_P__copy1 7 131.7
   u_requant.m_q[77]$_DFF_P_ u_requant.m_q[77]$_DFF_P__copy1 5 237.7
   u_requant.m_q[78]$_DFF_P_ u_requant.m_q[78]$_DFF_P__copy1 6 142.9
   u_scheduler.slot[0].reads[19]$_DFF_P_ u_scheduler.slot[0].reads[19]$_DFF_P__copy1 13 172.5
   u_scheduler.slot[0].reads[28]$_DFF_P_ u_scheduler.slot[0].reads[28]$_DFF_P__copy1 12 170.7
   u_scheduler.slot[1].reads[13]$_DFF_P_ u_scheduler.slot[1].reads[13]$_DFF_P__copy1 12 86.6
   u_scheduler.slot[1].reads[14]$_DFF_P_ u_scheduler.slot[1].reads[14]$_DFF_P__copy1 12 144.0
   u_scheduler.slot[1].reads[15]$_DFF_P_ u_scheduler.slot[1].reads[15]$_DFF_P__copy1 14 121.4
   u_scheduler.slot[1].reads[19]$_DFF_P_ u_scheduler.slot[1].reads[19]$_DFF_P__copy1 13 164.4
   u_scheduler.slot[1].reads[21]$_DFF_P_ u_scheduler.slot[1].reads[21]$_DFF_P__copy1 12 162.4
   u_scheduler.slot[1].reads[28]$_DFF_P_ u_scheduler.slot[1].reads[28]$_DFF_P__copy1 13 147.5
   u_scheduler.slot[2].reads[15]$_DFF_P_ u_scheduler.slot[2].reads[15]$_DFF_P__copy1 13 114.2
   u_scheduler.slot[2].reads[19]$_DFF_P_ u_scheduler.slot[2].reads[19]$_DFF_P__copy1 14 141.9
   u_scheduler.slot[3].reads[15]$_DFF_P_ u_scheduler.slot[3].reads[15]$_DFF_P__copy1 14 164.0
   u_scheduler.slot[3].reads[19]$_DFF_P_ u_scheduler.slot[3].reads[19]$_DFF_P__copy1 13 132.3
