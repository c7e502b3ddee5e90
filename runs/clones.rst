Register clones
===============

The cloning stage (``flow/clone.tcl``) copies a register whose worst path leaves
less than a quarter of the period and that drives eight or more loads spread
over more than 40 um, or 24 or more loads anywhere, and splits its loads by
location. The list below is generated: ``make final`` writes it to
``build/flow/final/clones_final.txt`` (``flow/final_report.tcl``) with the
worst slow-corner slack through each copy in the routed design, at the
833 ps of the flow's SDC. This copy is from the standard layout of run r029.
There are 187 copies of 140 registers, and the worst slack through a copy is
+33.9 ps.

.. code-block:: text

   register copy loads slack_slow_ps
   u_feat_loader.tile[0]$_DFF_P_ u_feat_loader.tile[0]$_DFF_P__copy1 4 134.9
   u_list_buffer.group_neighbors[51]$_DFFE_PP_ u_list_buffer.group_neighbors[51]$_DFFE_PP__copy1 6 232.3
   u_requant.difference_q[0]$_DFF_P_ u_requant.difference_q[0]$_DFF_P__copy1 4 110.4
   u_requant.difference_q[0]$_DFF_P_ u_requant.difference_q[0]$_DFF_P__copy2 9 91.1
   u_requant.difference_q[11]$_DFF_P_ u_requant.difference_q[11]$_DFF_P__copy1 4 52.6
   u_requant.difference_q[11]$_DFF_P_ u_requant.difference_q[11]$_DFF_P__copy2 9 140.9
   u_requant.difference_q[13]$_DFF_P_ u_requant.difference_q[13]$_DFF_P__copy1 4 44.8
   u_requant.difference_q[13]$_DFF_P_ u_requant.difference_q[13]$_DFF_P__copy2 9 49.3
   u_requant.difference_q[14]$_DFF_P_ u_requant.difference_q[14]$_DFF_P__copy1 5 86.2
   u_requant.difference_q[14]$_DFF_P_ u_requant.difference_q[14]$_DFF_P__copy2 10 150.6
   u_requant.difference_q[15]$_DFF_P_ u_requant.difference_q[15]$_DFF_P__copy1 4 83.9
   u_requant.difference_q[15]$_DFF_P_ u_requant.difference_q[15]$_DFF_P__copy2 9 263.5
   u_requant.difference_q[16]$_DFF_P_ u_requant.difference_q[16]$_DFF_P__copy1 4 72.7
   u_requant.difference_q[16]$_DFF_P_ u_requant.difference_q[16]$_DFF_P__copy2 9 251.9
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy1 5 122.3
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy2 10 182.7
   u_requant.difference_q[19]$_DFF_P_ u_requant.difference_q[19]$_DFF_P__copy1 5 35.7
   u_requant.difference_q[19]$_DFF_P_ u_requant.difference_q[19]$_DFF_P__copy2 9 139.7
   u_requant.difference_q[1]$_DFF_P_ u_requant.difference_q[1]$_DFF_P__copy1 5 114.1
   u_requant.difference_q[1]$_DFF_P_ u_requant.difference_q[1]$_DFF_P__copy2 10 94.3
   u_requant.difference_q[20]$_DFF_P_ u_requant.difference_q[20]$_DFF_P__copy1 4 67.2
   u_requant.difference_q[20]$_DFF_P_ u_requant.difference_q[20]$_DFF_P__copy2 9 193.1
   u_requant.difference_q[21]$_DFF_P_ u_requant.difference_q[21]$_DFF_P__copy1 4 60.2
   u_requant.difference_q[21]$_DFF_P_ u_requant.difference_q[21]$_DFF_P__copy2 9 100.9
   u_requant.difference_q[22]$_DFF_P_ u_requant.difference_q[22]$_DFF_P__copy1 4 88.6
   u_requant.difference_q[22]$_DFF_P_ u_requant.difference_q[22]$_DFF_P__copy2 9 192.7
   u_requant.difference_q[23]$_DFF_P_ u_requant.difference_q[23]$_DFF_P__copy1 4 81.4
   u_requant.difference_q[23]$_DFF_P_ u_requant.difference_q[23]$_DFF_P__copy2 9 229.1
   u_requant.difference_q[24]$_DFF_P_ u_requant.difference_q[24]$_DFF_P__copy1 4 88.9
   u_requant.difference_q[24]$_DFF_P_ u_requant.difference_q[24]$_DFF_P__copy2 9 134.1
   u_requant.difference_q[25]$_DFF_P_ u_requant.difference_q[25]$_DFF_P__copy1 5 105.6
   u_requant.difference_q[25]$_DFF_P_ u_requant.difference_q[25]$_DFF_P__copy2 10 190.3
   u_requant.difference_q[26]$_DFF_P_ u_requant.difference_q[26]$_DFF_P__copy1 4 134.2
   u_requant.difference_q[26]$_DFF_P_ u_requant.difference_q[26]$_DFF_P__copy2 9 137.9
   u_requant.difference_q[27]$_DFF_P_ u_requant.difference_q[27]$_DFF_P__copy1 5 118.1
   u_requant.difference_q[27]$_DFF_P_ u_requant.difference_q[27]$_DFF_P__copy2 10 67.6
   u_requant.difference_q[28]$_DFF_P_ u_requant.difference_q[28]$_DFF_P__copy1 5 152.9
   u_requant.difference_q[28]$_DFF_P_ u_requant.difference_q[28]$_DFF_P__copy2 10 88.5
   u_requant.difference_q[29]$_DFF_P_ u_requant.difference_q[29]$_DFF_P__copy1 4 141.2
   u_requant.difference_q[29]$_DFF_P_ u_requant.difference_q[29]$_DFF_P__copy2 9 64.1
   u_requant.difference_q[2]$_DFF_P_ u_requant.difference_q[2]$_DFF_P__copy1 4 157.7
   u_requant.difference_q[2]$_DFF_P_ u_requant.difference_q[2]$_DFF_P__copy2 9 105.2
   u_requant.difference_q[32]$_DFF_P_ u_requant.difference_q[32]$_DFF_P__copy1 4 127.1
   u_requant.difference_q[32]$_DFF_P_ u_requant.difference_q[32]$_DFF_P__copy2 9 74.3
   u_requant.difference_q[33]$_DFF_P_ u_requant.difference_q[33]$_DFF_P__copy1 4 90.1
   u_requant.difference_q[33]$_DFF_P_ u_requant.difference_q[33]$_DFF_P__copy2 9 85.5
   u_requant.difference_q[34]$_DFF_P_ u_requant.difference_q[34]$_DFF_P__copy1 8 57.4
   u_requant.difference_q[34]$_DFF_P_ u_requant.difference_q[34]$_DFF_P__copy2 4 204.5
   u_requant.difference_q[35]$_DFF_P_ u_requant.difference_q[35]$_DFF_P__copy1 5 187.2
   u_requant.difference_q[35]$_DFF_P_ u_requant.difference_q[35]$_DFF_P__copy2 10 104.9
   u_requant.difference_q[36]$_DFF_P_ u_requant.difference_q[36]$_DFF_P__copy1 4 88.5
   u_requant.difference_q[36]$_DFF_P_ u_requant.difference_q[36]$_DFF_P__copy2 9 63.9
   u_requant.difference_q[37]$_DFF_P_ u_requant.difference_q[37]$_DFF_P__copy1 5 99.4
   u_requant.difference_q[37]$_DFF_P_ u_requant.difference_q[37]$_DFF_P__copy2 10 57.5
   u_requant.difference_q[38]$_DFF_P_ u_requant.difference_q[38]$_DFF_P__copy1 4 115.2
   u_requant.difference_q[38]$_DFF_P_ u_requant.difference_q[38]$_DFF_P__copy2 9 75.3
   u_requant.difference_q[39]$_DFF_P_ u_requant.difference_q[39]$_DFF_P__copy1 5 102.0
   u_requant.difference_q[39]$_DFF_P_ u_requant.difference_q[39]$_DFF_P__copy2 10 67.0
   u_requant.difference_q[3]$_DFF_P_ u_requant.difference_q[3]$_DFF_P__copy1 5 114.0
   u_requant.difference_q[3]$_DFF_P_ u_requant.difference_q[3]$_DFF_P__copy2 10 111.3
   u_requant.difference_q[41]$_DFF_P_ u_requant.difference_q[41]$_DFF_P__copy1 5 140.6
   u_requant.difference_q[41]$_DFF_P_ u_requant.difference_q[41]$_DFF_P__copy2 10 60.0
   u_requant.difference_q[42]$_DFF_P_ u_requant.difference_q[42]$_DFF_P__copy1 5 114.7
   u_requant.difference_q[42]$_DFF_P_ u_requant.difference_q[42]$_DFF_P__copy2 10 64.2
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy1 4 69.0
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy2 9 76.9
   u_requant.difference_q[45]$_DFF_P_ u_requant.difference_q[45]$_DFF_P__copy1 5 79.2
   u_requant.difference_q[45]$_DFF_P_ u_requant.difference_q[45]$_DFF_P__copy2 9 125.3
   u_requant.difference_q[49]$_DFF_P_ u_requant.difference_q[49]$_DFF_P__copy1 4 104.0
   u_requant.difference_q[49]$_DFF_P_ u_requant.difference_q[49]$_DFF_P__copy2 9 115.8
   u_requant.difference_q[4]$_DFF_P_ u_requant.difference_q[4]$_DFF_P__copy1 4 171.4
   u_requant.difference_q[4]$_DFF_P_ u_requant.difference_q[4]$_DFF_P__copy2 9 66.6
   u_requant.difference_q[50]$_DFF_P_ u_requant.difference_q[50]$_DFF_P__copy1 4 95.9
   u_requant.difference_q[50]$_DFF_P_ u_requant.difference_q[50]$_DFF_P__copy2 9 121.5
   u_requant.difference_q[51]$_DFF_P_ u_requant.difference_q[51]$_DFF_P__copy1 4 110.5
   u_requant.difference_q[51]$_DFF_P_ u_requant.difference_q[51]$_DFF_P__copy2 9 97.4
   u_requant.difference_q[58]$_DFF_P_ u_requant.difference_q[58]$_DFF_P__copy1 8 130.0
   u_requant.difference_q[58]$_DFF_P_ u_requant.difference_q[58]$_DFF_P__copy2 4 245.1
   u_requant.difference_q[59]$_DFF_P_ u_requant.difference_q[59]$_DFF_P__copy1 4 277.8
   u_requant.difference_q[59]$_DFF_P_ u_requant.difference_q[59]$_DFF_P__copy2 9 134.9
   u_requant.difference_q[5]$_DFF_P_ u_requant.difference_q[5]$_DFF_P__copy1 4 208.7
   u_requant.difference_q[5]$_DFF_P_ u_requant.difference_q[5]$_DFF_P__copy2 9 109.4
   u_requant.difference_q[60]$_DFF_P_ u_requant.difference_q[60]$_DFF_P__copy1 4 276.7
   u_requant.difference_q[60]$_DFF_P_ u_requant.difference_q[60]$_DFF_P__copy2 9 111.4
   u_requant.difference_q[62]$_DFF_P_ u_requant.difference_q[62]$_DFF_P__copy1 5 263.2
   u_requant.difference_q[62]$_DFF_P_ u_requant.difference_q[62]$_DFF_P__copy2 10 158.7
   u_requant.difference_q[65]$_DFF_P_ u_requant.difference_q[65]$_DFF_P__copy1 4 70.6
   u_requant.difference_q[65]$_DFF_P_ u_requant.difference_q[65]$_DFF_P__copy2 9 99.7
   u_requant.difference_q[70]$_DFF_P_ u_requant.difference_q[70]$_DFF_P__copy1 4 138.5
   u_requant.difference_q[70]$_DFF_P_ u_requant.difference_q[70]$_DFF_P__copy2 9 119.3
   u_requant.difference_q[7]$_DFF_P_ u_requant.difference_q[7]$_DFF_P__copy1 4 197.6
   u_requant.difference_q[7]$_DFF_P_ u_requant.difference_q[7]$_DFF_P__copy2 9 89.9
   u_requant.difference_q[8]$_DFF_P_ u_requant.difference_q[8]$_DFF_P__copy1 4 182.0
   u_requant.difference_q[8]$_DFF_P_ u_requant.difference_q[8]$_DFF_P__copy2 9 124.5
   u_requant.g_lane[0].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[2]$_DFF_P__copy1 16 227.0
   u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P__copy1 22 209.6
   u_requant.g_lane[0].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[4]$_DFF_P__copy1 18 198.3
   u_requant.g_lane[1].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[1]$_DFF_P__copy1 16 180.5
   u_requant.g_lane[1].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[2]$_DFF_P__copy1 16 175.4
   u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P__copy1 21 138.1
   u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[4]$_DFF_P__copy1 19 160.9
   u_requant.g_lane[2].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[1]$_DFF_P__copy1 18 260.1
   u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P__copy1 15 237.7
   u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P__copy1 11 211.9
   u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P__copy2 21 216.8
   u_requant.g_lane[3].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[1]$_DFF_P__copy1 18 206.6
   u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P__copy1 17 219.8
   u_requant.g_lane[3].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[3]$_DFF_P__copy1 21 215.2
   u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P__copy1 20 177.1
   u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P__copy1 15 230.9
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy1 16 267.8
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy1 22 257.9
   u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P__copy1 16 259.1
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy1 21 141.6
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy1 15 237.0
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy1 21 120.4
   u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P__copy1 19 95.0
   u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P__copy1 20 266.3
   u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P__copy1 15 286.6
   u_requant.g_lane[6].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[3]$_DFF_P__copy1 21 169.7
   u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[4]$_DFF_P__copy1 17 272.4
   u_requant.g_lane[7].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[1]$_DFF_P__copy1 20 276.3
   u_requant.g_lane[7].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[2]$_DFF_P__copy1 16 277.1
   u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[3]$_DFF_P__copy1 21 303.6
   u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P__copy1 19 246.3
   u_requant.m_q[0]$_DFF_P_ u_requant.m_q[0]$_DFF_P__copy1 5 183.9
   u_requant.m_q[104]$_DFF_P_ u_requant.m_q[104]$_DFF_P__copy1 5 263.6
   u_requant.m_q[108]$_DFF_P_ u_requant.m_q[108]$_DFF_P__copy1 5 202.3
   u_requant.m_q[10]$_DFF_P_ u_requant.m_q[10]$_DFF_P__copy1 5 113.0
   u_requant.m_q[110]$_DFF_P_ u_requant.m_q[110]$_DFF_P__copy1 5 190.0
   u_requant.m_q[111]$_DFF_P_ u_requant.m_q[111]$_DFF_P__copy1 5 284.2
   u_requant.m_q[11]$_DFF_P_ u_requant.m_q[11]$_DFF_P__copy1 5 119.6
   u_requant.m_q[120]$_DFF_P_ u_requant.m_q[120]$_DFF_P__copy1 5 84.6
   u_requant.m_q[124]$_DFF_P_ u_requant.m_q[124]$_DFF_P__copy1 5 83.9
   u_requant.m_q[125]$_DFF_P_ u_requant.m_q[125]$_DFF_P__copy1 5 59.3
   u_requant.m_q[126]$_DFF_P_ u_requant.m_q[126]$_DFF_P__copy1 5 52.9
   u_requant.m_q[127]$_DFF_P_ u_requant.m_q[127]$_DFF_P__copy1 5 110.9
   u_requant.m_q[16]$_DFF_P_ u_requant.m_q[16]$_DFF_P__copy1 5 128.5
   u_requant.m_q[17]$_DFF_P_ u_requant.m_q[17]$_DFF_P__copy1 6 116.4
   u_requant.m_q[18]$_DFF_P_ u_requant.m_q[18]$_DFF_P__copy1 5 68.7
   u_requant.m_q[19]$_DFF_P_ u_requant.m_q[19]$_DFF_P__copy1 5 100.4
   u_requant.m_q[1]$_DFF_P_ u_requant.m_q[1]$_DFF_P__copy1 5 110.6
   u_requant.m_q[20]$_DFF_P_ u_requant.m_q[20]$_DFF_P__copy1 6 49.2
   u_requant.m_q[21]$_DFF_P_ u_requant.m_q[21]$_DFF_P__copy1 6 55.5
   u_requant.m_q[22]$_DFF_P_ u_requant.m_q[22]$_DFF_P__copy1 6 78.2
   u_requant.m_q[23]$_DFF_P_ u_requant.m_q[23]$_DFF_P__copy1 5 33.9
   u_requant.m_q[24]$_DFF_P_ u_requant.m_q[24]$_DFF_P__copy1 5 189.4
   u_requant.m_q[26]$_DFF_P_ u_requant.m_q[26]$_DFF_P__copy1 5 166.8
   u_requant.m_q[27]$_DFF_P_ u_requant.m_q[27]$_DFF_P__copy1 5 159.2
   u_requant.m_q[29]$_DFF_P_ u_requant.m_q[29]$_DFF_P__copy1 5 227.9
   u_requant.m_q[4]$_DFF_P_ u_requant.m_q[4]$_DFF_P__copy1 5 196.9
   u_requant.m_q[56]$_DFF_P_ u_requant.m_q[56]$_DFF_P__copy1 5 73.8
   u_requant.m_q[5]$_DFF_P_ u_requant.m_q[5]$_DFF_P__copy1 6 152.0
   u_requant.m_q[60]$_DFF_P_ u_requant.m_q[60]$_DFF_P__copy1 5 89.4
   u_requant.m_q[61]$_DFF_P_ u_requant.m_q[61]$_DFF_P__copy1 5 62.2
   u_requant.m_q[62]$_DFF_P_ u_requant.m_q[62]$_DFF_P__copy1 5 143.7
   u_requant.m_q[63]$_DFF_P_ u_requant.m_q[63]$_DFF_P__copy1 5 132.7
   u_requant.m_q[64]$_DFF_P_ u_requant.m_q[64]$_DFF_P__copy1 5 104.8
   u_requant.m_q[65]$_DFF_P_ u_requant.m_q[65]$_DFF_P__copy1 5 107.9
   u_requant.m_q[69]$_DFF_P_ u_requant.m_q[69]$_DFF_P__copy1 5 103.9
   u_requant.m_q[6]$_DFF_P_ u_requant.m_q[6]$_DFF_P__copy1 6 205.4
   u_requant.m_q[7]$_DFF_P_ u_requant.m_q[7]$_DFF_P__copy1 6 192.2
   u_requant.m_q[80]$_DFF_P_ u_requant.m_q[80]$_DFF_P__copy1 5 110.0
   u_requant.m_q[81]$_DFF_P_ u_requant.m_q[81]$_DFF_P__copy1 6 114.9
   u_requant.m_q[82]$_DFF_P_ u_requant.m_q[82]$_DFF_P__copy1 5 114.5
   u_requant.m_q[83]$_DFF_P_ u_requant.m_q[83]$_DFF_P__copy1 5 102.0
   u_requant.m_q[84]$_DFF_P_ u_requant.m_q[84]$_DFF_P__copy1 6 104.9
   u_requant.m_q[85]$_DFF_P_ u_requant.m_q[85]$_DFF_P__copy1 6 135.7
   u_requant.m_q[86]$_DFF_P_ u_requant.m_q[86]$_DFF_P__copy1 5 151.5
   u_requant.m_q[87]$_DFF_P_ u_requant.m_q[87]$_DFF_P__copy1 6 119.2
   u_requant.m_q[88]$_DFF_P_ u_requant.m_q[88]$_DFF_P__copy1 6 82.1
   u_requant.m_q[89]$_DFF_P_ u_requant.m_q[89]$_DFF_P__copy1 6 83.4
   u_requant.m_q[90]$_DFF_P_ u_requant.m_q[90]$_DFF_P__copy1 5 84.7
   u_requant.m_q[91]$_DFF_P_ u_requant.m_q[91]$_DFF_P__copy1 5 95.1
   u_requant.m_q[92]$_DFF_P_ u_requant.m_q[92]$_DFF_P__copy1 6 88.5
   u_requant.m_q[93]$_DFF_P_ u_requant.m_q[93]$_DFF_P__copy1 5 109.6
   u_requant.m_q[94]$_DFF_P_ u_requant.m_q[94]$_DFF_P__copy1 5 133.2
   u_requant.m_q[95]$_DFF_P_ u_requant.m_q[95]$_DFF_P__copy1 6 199.1
   u_requant.m_q[9]$_DFF_P_ u_requant.m_q[9]$_DFF_P__copy1 5 117.3
   u_scheduler.index_q[10]$_DFF_P_ u_scheduler.index_q[10]$_DFF_P__copy1 6 186.1
   u_scheduler.index_q[20]$_DFF_P_ u_scheduler.index_q[20]$_DFF_P__copy1 6 114.7
   u_scheduler.index_q[28]$_DFF_P_ u_scheduler.index_q[28]$_DFF_P__copy1 6 221.7
   u_scheduler.index_q[30]$_DFF_P_ u_scheduler.index_q[30]$_DFF_P__copy1 6 174.3
   u_scheduler.index_q[38]$_DFF_P_ u_scheduler.index_q[38]$_DFF_P__copy1 4 214.3
   u_scheduler.index_q[8]$_DFF_P_ u_scheduler.index_q[8]$_DFF_P__copy1 5 307.9
   u_scheduler.slot[0].reads[16]$_DFF_P_ u_scheduler.slot[0].reads[16]$_DFF_P__copy1 13 267.9
   u_scheduler.slot[0].tile$_DFFE_PP_ u_scheduler.slot[0].tile$_DFFE_PP__copy1 6 308.2

Compact footprint
-----------------

The compact footprint clones by the same rule on its own placement. ``make
compact-final`` writes its list to ``build/compact/final/clones_final.txt``, and
the copy below is from the compact layout of run r030. There are 69 copies of
58 registers, and the worst slack through a copy is +81.0 ps at 943 ps.

.. code-block:: text

   register copy loads slack_slow_ps
   u_list_buffer.group_neighbors[56]$_DFFE_PP_ u_list_buffer.group_neighbors[56]$_DFFE_PP__copy1 4 142.6
   u_requant.difference_q[17]$_DFF_P_ u_requant.difference_q[17]$_DFF_P__copy1 5 249.3
   u_requant.difference_q[26]$_DFF_P_ u_requant.difference_q[26]$_DFF_P__copy1 5 144.0
   u_requant.difference_q[35]$_DFF_P_ u_requant.difference_q[35]$_DFF_P__copy1 5 145.5
   u_requant.difference_q[44]$_DFF_P_ u_requant.difference_q[44]$_DFF_P__copy1 5 158.5
   u_requant.difference_q[53]$_DFF_P_ u_requant.difference_q[53]$_DFF_P__copy1 5 159.9
   u_requant.difference_q[62]$_DFF_P_ u_requant.difference_q[62]$_DFF_P__copy1 5 154.8
   u_requant.difference_q[64]$_DFF_P_ u_requant.difference_q[64]$_DFF_P__copy1 6 98.2
   u_requant.difference_q[71]$_DFF_P_ u_requant.difference_q[71]$_DFF_P__copy1 4 279.8
   u_requant.difference_q[8]$_DFF_P_ u_requant.difference_q[8]$_DFF_P__copy1 6 382.1
   u_requant.g_lane[0].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[1]$_DFF_P__copy1 22 205.3
   u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[0].u_lane.shift_9_q[3]$_DFF_P__copy1 21 166.6
   u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[1].u_lane.shift_9_q[3]$_DFF_P__copy1 22 110.3
   u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[2]$_DFF_P__copy1 20 133.0
   u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[3]$_DFF_P__copy1 21 126.0
   u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[2].u_lane.shift_9_q[4]$_DFF_P__copy1 15 97.9
   u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[2]$_DFF_P__copy1 23 199.5
   u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[3].u_lane.shift_9_q[4]$_DFF_P__copy1 13 127.1
   u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P__copy1 12 235.1
   u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P__copy2 13 372.9
   u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[0]$_DFF_P__copy3 13 292.0
   u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[1]$_DFF_P__copy1 21 203.2
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy1 13 257.2
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy2 13 101.6
   u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[2]$_DFF_P__copy3 13 257.3
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy1 23 129.7
   u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[3]$_DFF_P__copy2 12 200.1
   u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[4].u_lane.shift_9_q[4]$_DFF_P__copy1 14 143.4
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy1 23 232.0
   u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[1]$_DFF_P__copy2 12 269.3
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy1 12 206.1
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy2 13 154.5
   u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[2]$_DFF_P__copy3 13 156.9
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy1 12 158.2
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy2 12 127.1
   u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[3]$_DFF_P__copy3 12 123.1
   u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[5].u_lane.shift_9_q[4]$_DFF_P__copy1 15 95.9
   u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[1]$_DFF_P__copy1 20 349.4
   u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P_ u_requant.g_lane[6].u_lane.shift_9_q[2]$_DFF_P__copy1 23 271.7
   u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P_ u_requant.g_lane[7].u_lane.shift_9_q[4]$_DFF_P__copy1 14 167.8
   u_requant.m_q[106]$_DFF_P_ u_requant.m_q[106]$_DFF_P__copy1 5 150.1
   u_requant.m_q[122]$_DFF_P_ u_requant.m_q[122]$_DFF_P__copy1 5 165.3
   u_requant.m_q[14]$_DFF_P_ u_requant.m_q[14]$_DFF_P__copy1 6 129.2
   u_requant.m_q[18]$_DFF_P_ u_requant.m_q[18]$_DFF_P__copy1 5 81.0
   u_requant.m_q[19]$_DFF_P_ u_requant.m_q[19]$_DFF_P__copy1 6 126.8
   u_requant.m_q[20]$_DFF_P_ u_requant.m_q[20]$_DFF_P__copy1 6 174.4
   u_requant.m_q[21]$_DFF_P_ u_requant.m_q[21]$_DFF_P__copy1 4 252.1
   u_requant.m_q[28]$_DFF_P_ u_requant.m_q[28]$_DFF_P__copy1 6 155.6
   u_requant.m_q[29]$_DFF_P_ u_requant.m_q[29]$_DFF_P__copy1 6 89.2
   u_requant.m_q[68]$_DFF_P_ u_requant.m_q[68]$_DFF_P__copy1 6 112.1
   u_requant.m_q[79]$_DFF_P_ u_requant.m_q[79]$_DFF_P__copy1 6 213.2
   u_requant.m_q[89]$_DFF_P_ u_requant.m_q[89]$_DFF_P__copy1 5 146.3
   u_requant.m_q[91]$_DFF_P_ u_requant.m_q[91]$_DFF_P__copy1 6 179.0
   u_requant.m_q[94]$_DFF_P_ u_requant.m_q[94]$_DFF_P__copy1 5 220.6
   u_scheduler.index_q[0]$_DFF_P_ u_scheduler.index_q[0]$_DFF_P__copy1 6 104.1
   u_scheduler.index_q[13]$_DFF_P_ u_scheduler.index_q[13]$_DFF_P__copy1 5 97.4
   u_scheduler.index_q[17]$_DFF_P_ u_scheduler.index_q[17]$_DFF_P__copy1 5 87.1
   u_scheduler.index_q[18]$_DFF_P_ u_scheduler.index_q[18]$_DFF_P__copy1 5 152.4
   u_scheduler.index_q[25]$_DFF_P_ u_scheduler.index_q[25]$_DFF_P__copy1 6 135.6
   u_scheduler.index_q[30]$_DFF_P_ u_scheduler.index_q[30]$_DFF_P__copy1 6 167.2
   u_scheduler.index_q[35]$_DFF_P_ u_scheduler.index_q[35]$_DFF_P__copy1 6 130.0
   u_scheduler.index_q[5]$_DFF_P_ u_scheduler.index_q[5]$_DFF_P__copy1 4 91.7
   u_scheduler.scan_step[2]$_DFF_P_ u_scheduler.scan_step[2]$_DFF_P__copy1 5 100.8
   u_scheduler.slot[0].slice[1]$_DFFE_PP_ u_scheduler.slot[0].slice[1]$_DFFE_PP__copy1 7 431.9
   u_scheduler.slot[0].slice[1]$_DFFE_PP_ u_scheduler.slot[0].slice[1]$_DFFE_PP__copy2 4 153.0
   u_scheduler.slot[0].tile$_DFFE_PP_ u_scheduler.slot[0].tile$_DFFE_PP__copy1 5 447.3
   u_scheduler.slot[1].reads[15]$_DFF_P_ u_scheduler.slot[1].reads[15]$_DFF_P__copy1 12 205.7
   u_scheduler.slot[2].slice[2]$_DFFE_PP_ u_scheduler.slot[2].slice[2]$_DFFE_PP__copy1 7 422.3
   u_scheduler.slot[2].tile$_DFFE_PP_ u_scheduler.slot[2].tile$_DFFE_PP__copy1 5 447.7
