Register clones
===============

The cloning stage (``flow/clone.tcl``) copies a register whose worst path leaves
less than a quarter of the period and that drives eight or more loads spread
over more than 40 um, or 24 or more loads anywhere, and splits its loads by
location. The list below is generated: ``make eco`` writes it to
``build/flow/eco/final/clones_final.txt`` (``flow/final_report.tcl``) with the
worst slow-corner slack through each copy in the routed design, at the
833 ps of the flow's SDC. This copy is from the standard layout of release 2.3
(run r024) with the ECO on it (run r031), whose list equals the frozen
layout's. There are 188 copies of 142 registers, and the worst slack through a
copy is +47.3 ps.

.. code-block:: text

   register copy loads slack_slow_ps
   u_feat_loader.tile[0]$_DFF_P_ u_feat_loader.tile[0]$_DFF_P__copy1 4 119.4
   u_list_buffer.group_neighbors[51]$_DFFE_PP_ u_list_buffer.group_neighbors[51]$_DFFE_PP__copy1 6 165.5
   u_requant.difference_q[0]$_DFF_P_ u_requant.difference_q[0]$_DFF_P__copy1 4 74.7
   u_requant.difference_q[0]$_DFF_P_ u_requant.difference_q[0]$_DFF_P__copy2 9 79.9
   u_requant.difference_q[10]$_DFF_P_ u_requant.difference_q[10]$_DFF_P__copy1 4 113.6
   u_requant.difference_q[10]$_DFF_P_ u_requant.difference_q[10]$_DFF_P__copy2 9 96.2
   u_requant.difference_q[11]$_DFF_P_ u_requant.difference_q[11]$_DFF_P__copy1 4 82.5
   u_requant.difference_q[11]$_DFF_P_ u_requant.difference_q[11]$_DFF_P__copy2 9 86.0
   u_requant.difference_q[12]$_DFF_P_ u_requant.difference_q[12]$_DFF_P__copy1 5 94.6
   u_requant.difference_q[12]$_DFF_P_ u_requant.difference_q[12]$_DFF_P__copy2 10 97.2
   u_requant.difference_q[13]$_DFF_P_ u_requant.difference_q[13]$_DFF_P__copy1 4 92.7
   u_requant.difference_q[13]$_DFF_P_ u_requant.difference_q[13]$_DFF_P__copy2 9 125.6
   u_requant.difference_q[15]$_DFF_P_ u_requant.difference_q[15]$_DFF_P__copy1 4 74.1
   u_requant.difference_q[15]$_DFF_P_ u_requant.difference_q[15]$_DFF_P__copy2 9 114.9
   u_requant.difference_q[16]$_DFF_P_ u_requant.difference_q[16]$_DFF_P__copy1 4 116.8
   u_requant.difference_q[16]$_DFF_P_ u_requant.difference_q[16]$_DFF_P__copy2 9 130.5
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy1 5 170.7
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy2 10 106.2
   u_requant.difference_q[1]$_DFF_P_ u_requant.difference_q[1]$_DFF_P__copy1 4 69.6
   u_requant.difference_q[1]$_DFF_P_ u_requant.difference_q[1]$_DFF_P__copy2 9 68.0
   u_requant.difference_q[20]$_DFF_P_ u_requant.difference_q[20]$_DFF_P__copy1 4 78.3
   u_requant.difference_q[20]$_DFF_P_ u_requant.difference_q[20]$_DFF_P__copy2 9 62.3
   u_requant.difference_q[21]$_DFF_P_ u_requant.difference_q[21]$_DFF_P__copy1 4 86.7
   u_requant.difference_q[21]$_DFF_P_ u_requant.difference_q[21]$_DFF_P__copy2 9 70.4
   u_requant.difference_q[22]$_DFF_P_ u_requant.difference_q[22]$_DFF_P__copy1 4 99.3
   u_requant.difference_q[22]$_DFF_P_ u_requant.difference_q[22]$_DFF_P__copy2 9 68.3
   u_requant.difference_q[23]$_DFF_P_ u_requant.difference_q[23]$_DFF_P__copy1 4 110.5
   u_requant.difference_q[23]$_DFF_P_ u_requant.difference_q[23]$_DFF_P__copy2 9 69.5
   u_requant.difference_q[24]$_DFF_P_ u_requant.difference_q[24]$_DFF_P__copy1 4 91.3
   u_requant.difference_q[24]$_DFF_P_ u_requant.difference_q[24]$_DFF_P__copy2 9 71.7
   u_requant.difference_q[25]$_DFF_P_ u_requant.difference_q[25]$_DFF_P__copy1 5 93.6
   u_requant.difference_q[25]$_DFF_P_ u_requant.difference_q[25]$_DFF_P__copy2 10 57.3
   u_requant.difference_q[26]$_DFF_P_ u_requant.difference_q[26]$_DFF_P__copy1 4 136.0
   u_requant.difference_q[26]$_DFF_P_ u_requant.difference_q[26]$_DFF_P__copy2 9 65.2
   u_requant.difference_q[27]$_DFF_P_ u_requant.difference_q[27]$_DFF_P__copy1 4 96.7
   u_requant.difference_q[27]$_DFF_P_ u_requant.difference_q[27]$_DFF_P__copy2 9 91.7
   u_requant.difference_q[29]$_DFF_P_ u_requant.difference_q[29]$_DFF_P__copy1 4 107.7
   u_requant.difference_q[29]$_DFF_P_ u_requant.difference_q[29]$_DFF_P__copy2 9 110.3
   u_requant.difference_q[2]$_DFF_P_ u_requant.difference_q[2]$_DFF_P__copy1 5 90.7
   u_requant.difference_q[2]$_DFF_P_ u_requant.difference_q[2]$_DFF_P__copy2 10 56.8
   u_requant.difference_q[32]$_DFF_P_ u_requant.difference_q[32]$_DFF_P__copy1 8 93.4
   u_requant.difference_q[33]$_DFF_P_ u_requant.difference_q[33]$_DFF_P__copy1 4 94.9
   u_requant.difference_q[33]$_DFF_P_ u_requant.difference_q[33]$_DFF_P__copy2 9 110.6
   u_requant.difference_q[34]$_DFF_P_ u_requant.difference_q[34]$_DFF_P__copy1 4 142.2
   u_requant.difference_q[34]$_DFF_P_ u_requant.difference_q[34]$_DFF_P__copy2 9 116.7
   u_requant.difference_q[35]$_DFF_P_ u_requant.difference_q[35]$_DFF_P__copy1 5 201.5
   u_requant.difference_q[35]$_DFF_P_ u_requant.difference_q[35]$_DFF_P__copy2 10 103.7
   u_requant.difference_q[38]$_DFF_P_ u_requant.difference_q[38]$_DFF_P__copy1 4 139.6
   u_requant.difference_q[38]$_DFF_P_ u_requant.difference_q[38]$_DFF_P__copy2 9 117.3
   u_requant.difference_q[3]$_DFF_P_ u_requant.difference_q[3]$_DFF_P__copy1 5 87.0
   u_requant.difference_q[3]$_DFF_P_ u_requant.difference_q[3]$_DFF_P__copy2 10 56.2
   u_requant.difference_q[40]$_DFF_P_ u_requant.difference_q[40]$_DFF_P__copy1 4 162.3
   u_requant.difference_q[40]$_DFF_P_ u_requant.difference_q[40]$_DFF_P__copy2 9 84.6
   u_requant.difference_q[43]$_DFF_P_ u_requant.difference_q[43]$_DFF_P__copy1 4 135.4
   u_requant.difference_q[43]$_DFF_P_ u_requant.difference_q[43]$_DFF_P__copy2 9 112.1
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy1 5 98.7
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy2 10 99.2
   u_requant.difference_q[46]$_DFF_P_ u_requant.difference_q[46]$_DFF_P__copy1 5 84.8
   u_requant.difference_q[46]$_DFF_P_ u_requant.difference_q[46]$_DFF_P__copy2 10 70.6
   u_requant.difference_q[49]$_DFF_P_ u_requant.difference_q[49]$_DFF_P__copy1 4 117.6
   u_requant.difference_q[49]$_DFF_P_ u_requant.difference_q[49]$_DFF_P__copy2 9 100.0
   u_requant.difference_q[4]$_DFF_P_ u_requant.difference_q[4]$_DFF_P__copy1 4 56.4
   u_requant.difference_q[4]$_DFF_P_ u_requant.difference_q[4]$_DFF_P__copy2 9 81.9
   u_requant.difference_q[50]$_DFF_P_ u_requant.difference_q[50]$_DFF_P__copy1 4 110.7
   u_requant.difference_q[50]$_DFF_P_ u_requant.difference_q[50]$_DFF_P__copy2 9 101.1
   u_requant.difference_q[51]$_DFF_P_ u_requant.difference_q[51]$_DFF_P__copy1 4 114.1
   u_requant.difference_q[51]$_DFF_P_ u_requant.difference_q[51]$_DFF_P__copy2 9 120.4
   u_requant.difference_q[57]$_DFF_P_ u_requant.difference_q[57]$_DFF_P__copy1 4 115.7
   u_requant.difference_q[57]$_DFF_P_ u_requant.difference_q[57]$_DFF_P__copy2 9 110.9
   u_requant.difference_q[58]$_DFF_P_ u_requant.difference_q[58]$_DFF_P__copy1 4 157.3
   u_requant.difference_q[58]$_DFF_P_ u_requant.difference_q[58]$_DFF_P__copy2 9 187.6
   u_requant.difference_q[59]$_DFF_P_ u_requant.difference_q[59]$_DFF_P__copy1 4 141.8
   u_requant.difference_q[59]$_DFF_P_ u_requant.difference_q[59]$_DFF_P__copy2 9 230.2
   u_requant.difference_q[5]$_DFF_P_ u_requant.difference_q[5]$_DFF_P__copy1 4 123.2
   u_requant.difference_q[5]$_DFF_P_ u_requant.difference_q[5]$_DFF_P__copy2 9 80.5
   u_requant.difference_q[60]$_DFF_P_ u_requant.difference_q[60]$_DFF_P__copy1 5 132.0
   u_requant.difference_q[60]$_DFF_P_ u_requant.difference_q[60]$_DFF_P__copy2 10 177.7
   u_requant.difference_q[62]$_DFF_P_ u_requant.difference_q[62]$_DFF_P__copy1 5 130.1
   u_requant.difference_q[62]$_DFF_P_ u_requant.difference_q[62]$_DFF_P__copy2 10 190.5
   u_requant.difference_q[65]$_DFF_P_ u_requant.difference_q[65]$_DFF_P__copy1 4 72.8
   u_requant.difference_q[65]$_DFF_P_ u_requant.difference_q[65]$_DFF_P__copy2 9 80.3
   u_requant.difference_q[66]$_DFF_P_ u_requant.difference_q[66]$_DFF_P__copy1 9 59.1
   u_requant.difference_q[67]$_DFF_P_ u_requant.difference_q[67]$_DFF_P__copy1 4 61.0
   u_requant.difference_q[67]$_DFF_P_ u_requant.difference_q[67]$_DFF_P__copy2 9 55.5
   u_requant.difference_q[68]$_DFF_P_ u_requant.difference_q[68]$_DFF_P__copy1 4 98.2
   u_requant.difference_q[68]$_DFF_P_ u_requant.difference_q[68]$_DFF_P__copy2 9 92.4
   u_requant.difference_q[6]$_DFF_P_ u_requant.difference_q[6]$_DFF_P__copy1 4 84.1
   u_requant.difference_q[6]$_DFF_P_ u_requant.difference_q[6]$_DFF_P__copy2 9 76.4
   u_requant.difference_q[70]$_DFF_P_ u_requant.difference_q[70]$_DFF_P__copy1 4 118.4
   u_requant.difference_q[70]$_DFF_P_ u_requant.difference_q[70]$_DFF_P__copy2 9 112.3
   u_requant.difference_q[7]$_DFF_P_ u_requant.difference_q[7]$_DFF_P__copy1 5 79.2
   u_requant.difference_q[7]$_DFF_P_ u_requant.difference_q[7]$_DFF_P__copy2 10 47.3
   u_requant.difference_q[9]$_DFF_P_ u_requant.difference_q[9]$_DFF_P__copy1 5 116.1
   u_requant.difference_q[9]$_DFF_P_ u_requant.difference_q[9]$_DFF_P__copy2 10 96.1
   u_requant.g_lane[0].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[2]$_DFF_P__copy1 16 110.9
   u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P__copy1 21 145.6
   u_requant.g_lane[0].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[4]$_DFF_P__copy1 18 103.6
   u_requant.g_lane[1].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[2]$_DFF_P__copy1 16 111.8
   u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P__copy1 21 141.4
   u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P__copy1 19 90.0
   u_requant.g_lane[2].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[1]$_DFF_P__copy1 18 224.4
   u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P__copy1 15 121.1
   u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P__copy1 11 114.2
   u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P__copy2 21 56.8
   u_requant.g_lane[3].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[1]$_DFF_P__copy1 18 176.3
   u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P__copy1 16 119.7
   u_requant.g_lane[3].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[3]$_DFF_P__copy1 21 98.5
   u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P__copy1 20 90.1
   u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P__copy1 15 224.6
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy1 16 196.2
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy1 21 184.7
   u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P__copy1 16 208.8
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy1 21 203.1
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy1 15 247.4
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy1 21 95.6
   u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P__copy1 19 129.1
   u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P__copy1 20 212.0
   u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P__copy1 14 161.0
   u_requant.g_lane[6].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[3]$_DFF_P__copy1 21 117.4
   u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P__copy1 17 99.4
   u_requant.g_lane[7].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[1]$_DFF_P__copy1 20 184.1
   u_requant.g_lane[7].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[2]$_DFF_P__copy1 16 236.4
   u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P__copy1 21 212.6
   u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P__copy1 19 217.8
   u_requant.m_q[0]$_DFF_P_ u_requant.m_q[0]$_DFF_P__copy1 5 87.4
   u_requant.m_q[104]$_DFF_P_ u_requant.m_q[104]$_DFF_P__copy1 5 133.8
   u_requant.m_q[108]$_DFF_P_ u_requant.m_q[108]$_DFF_P__copy1 5 156.3
   u_requant.m_q[10]$_DFF_P_ u_requant.m_q[10]$_DFF_P__copy1 5 71.1
   u_requant.m_q[110]$_DFF_P_ u_requant.m_q[110]$_DFF_P__copy1 5 154.2
   u_requant.m_q[111]$_DFF_P_ u_requant.m_q[111]$_DFF_P__copy1 5 126.5
   u_requant.m_q[11]$_DFF_P_ u_requant.m_q[11]$_DFF_P__copy1 6 104.5
   u_requant.m_q[120]$_DFF_P_ u_requant.m_q[120]$_DFF_P__copy1 5 107.5
   u_requant.m_q[124]$_DFF_P_ u_requant.m_q[124]$_DFF_P__copy1 5 69.9
   u_requant.m_q[125]$_DFF_P_ u_requant.m_q[125]$_DFF_P__copy1 5 74.1
   u_requant.m_q[126]$_DFF_P_ u_requant.m_q[126]$_DFF_P__copy1 5 90.5
   u_requant.m_q[127]$_DFF_P_ u_requant.m_q[127]$_DFF_P__copy1 5 93.8
   u_requant.m_q[16]$_DFF_P_ u_requant.m_q[16]$_DFF_P__copy1 5 92.8
   u_requant.m_q[17]$_DFF_P_ u_requant.m_q[17]$_DFF_P__copy1 6 114.8
   u_requant.m_q[18]$_DFF_P_ u_requant.m_q[18]$_DFF_P__copy1 5 97.9
   u_requant.m_q[19]$_DFF_P_ u_requant.m_q[19]$_DFF_P__copy1 5 106.3
   u_requant.m_q[1]$_DFF_P_ u_requant.m_q[1]$_DFF_P__copy1 6 106.6
   u_requant.m_q[20]$_DFF_P_ u_requant.m_q[20]$_DFF_P__copy1 5 95.0
   u_requant.m_q[21]$_DFF_P_ u_requant.m_q[21]$_DFF_P__copy1 5 103.0
   u_requant.m_q[22]$_DFF_P_ u_requant.m_q[22]$_DFF_P__copy1 5 108.2
   u_requant.m_q[23]$_DFF_P_ u_requant.m_q[23]$_DFF_P__copy1 5 113.4
   u_requant.m_q[24]$_DFF_P_ u_requant.m_q[24]$_DFF_P__copy1 5 124.9
   u_requant.m_q[26]$_DFF_P_ u_requant.m_q[26]$_DFF_P__copy1 5 109.8
   u_requant.m_q[27]$_DFF_P_ u_requant.m_q[27]$_DFF_P__copy1 5 99.3
   u_requant.m_q[29]$_DFF_P_ u_requant.m_q[29]$_DFF_P__copy1 5 126.0
   u_requant.m_q[31]$_DFF_P_ u_requant.m_q[31]$_DFF_P__copy1 5 113.1
   u_requant.m_q[56]$_DFF_P_ u_requant.m_q[56]$_DFF_P__copy1 5 101.7
   u_requant.m_q[5]$_DFF_P_ u_requant.m_q[5]$_DFF_P__copy1 5 124.2
   u_requant.m_q[60]$_DFF_P_ u_requant.m_q[60]$_DFF_P__copy1 5 114.0
   u_requant.m_q[61]$_DFF_P_ u_requant.m_q[61]$_DFF_P__copy1 6 79.1
   u_requant.m_q[62]$_DFF_P_ u_requant.m_q[62]$_DFF_P__copy1 5 98.4
   u_requant.m_q[63]$_DFF_P_ u_requant.m_q[63]$_DFF_P__copy1 5 97.4
   u_requant.m_q[64]$_DFF_P_ u_requant.m_q[64]$_DFF_P__copy1 5 104.2
   u_requant.m_q[65]$_DFF_P_ u_requant.m_q[65]$_DFF_P__copy1 5 100.9
   u_requant.m_q[69]$_DFF_P_ u_requant.m_q[69]$_DFF_P__copy1 5 158.4
   u_requant.m_q[6]$_DFF_P_ u_requant.m_q[6]$_DFF_P__copy1 6 114.9
   u_requant.m_q[70]$_DFF_P_ u_requant.m_q[70]$_DFF_P__copy1 6 115.8
   u_requant.m_q[7]$_DFF_P_ u_requant.m_q[7]$_DFF_P__copy1 5 138.2
   u_requant.m_q[80]$_DFF_P_ u_requant.m_q[80]$_DFF_P__copy1 5 111.2
   u_requant.m_q[81]$_DFF_P_ u_requant.m_q[81]$_DFF_P__copy1 6 94.7
   u_requant.m_q[82]$_DFF_P_ u_requant.m_q[82]$_DFF_P__copy1 5 96.8
   u_requant.m_q[83]$_DFF_P_ u_requant.m_q[83]$_DFF_P__copy1 5 106.3
   u_requant.m_q[84]$_DFF_P_ u_requant.m_q[84]$_DFF_P__copy1 6 113.1
   u_requant.m_q[85]$_DFF_P_ u_requant.m_q[85]$_DFF_P__copy1 5 119.5
   u_requant.m_q[86]$_DFF_P_ u_requant.m_q[86]$_DFF_P__copy1 5 90.6
   u_requant.m_q[87]$_DFF_P_ u_requant.m_q[87]$_DFF_P__copy1 5 136.7
   u_requant.m_q[88]$_DFF_P_ u_requant.m_q[88]$_DFF_P__copy1 6 101.0
   u_requant.m_q[89]$_DFF_P_ u_requant.m_q[89]$_DFF_P__copy1 6 100.0
   u_requant.m_q[90]$_DFF_P_ u_requant.m_q[90]$_DFF_P__copy1 5 104.2
   u_requant.m_q[91]$_DFF_P_ u_requant.m_q[91]$_DFF_P__copy1 6 90.9
   u_requant.m_q[92]$_DFF_P_ u_requant.m_q[92]$_DFF_P__copy1 6 105.8
   u_requant.m_q[93]$_DFF_P_ u_requant.m_q[93]$_DFF_P__copy1 5 103.3
   u_requant.m_q[94]$_DFF_P_ u_requant.m_q[94]$_DFF_P__copy1 5 116.6
   u_requant.m_q[95]$_DFF_P_ u_requant.m_q[95]$_DFF_P__copy1 6 113.0
   u_requant.m_q[9]$_DFF_P_ u_requant.m_q[9]$_DFF_P__copy1 5 101.4
   u_scheduler.index_q[10]$_DFF_P_ u_scheduler.index_q[10]$_DFF_P__copy1 6 112.5
   u_scheduler.index_q[11]$_DFF_P_ u_scheduler.index_q[11]$_DFF_P__copy1 4 109.3
   u_scheduler.index_q[20]$_DFF_P_ u_scheduler.index_q[20]$_DFF_P__copy1 6 113.5
   u_scheduler.index_q[28]$_DFF_P_ u_scheduler.index_q[28]$_DFF_P__copy1 6 143.2
   u_scheduler.index_q[30]$_DFF_P_ u_scheduler.index_q[30]$_DFF_P__copy1 6 140.3
   u_scheduler.index_q[38]$_DFF_P_ u_scheduler.index_q[38]$_DFF_P__copy1 4 101.3
   u_scheduler.index_q[8]$_DFF_P_ u_scheduler.index_q[8]$_DFF_P__copy1 5 136.6
   u_scheduler.slot[0].held$_DFF_P_ u_scheduler.slot[0].held$_DFF_P__copy1 4 177.9
   u_scheduler.slot[0].reads[16]$_DFF_P_ u_scheduler.slot[0].reads[16]$_DFF_P__copy1 13 102.6

Compact footprint
-----------------

The compact footprint clones by the same rule on its own placement. ``make
compact-eco`` writes its list to ``build/compact/eco/final/clones_final.txt``,
and the copy below is from the compact layout of release 2.3 (run r027) with
the ECO on it (run r031). There are 57 copies of 46 registers, and the worst
slack through a copy is +85.7 ps at 943 ps.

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
