run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
p001,2026-12-22,place (report stopped),-117.2,-5294.4,-11.0,0,,7956.2,52404,341795b (uncommitted tree)
p002,2026-12-22,place,-19.3,-54.1,-10.7,0,,7959.7,52216,341795b (uncommitted tree)
p003,2026-12-22,place,-11.6,-26.3,-9.7,0,,8000.0,52906,341795b (uncommitted tree)
p004,2026-12-22,place,-59.9,-278.3,-9.9,0,,7923.8,52012,ebac15d (uncommitted tree)
c001,2026-12-22,cts,-53.4,-363.4,6.0,,,,,ebac15d (uncommitted tree)
c002,2026-12-22,cts,-41.9,-161.5,5.5,,,,,ebac15d (uncommitted tree)
r001,2026-12-22,route,31.9,0.0,11.2,0,6,8660.0,59262,ebac15d (uncommitted tree)
r002,2026-12-23,final,35.1,0.0,12.3,0,0,8993.1,61520,ebac15d (uncommitted tree)
s001,2026-12-23,signoff,43.6,0.0,-82.5,0,0,8993.1,61520,ebac15d (uncommitted tree)
p005,2026-12-23,place (G = 4),-42.6,-369.3,-7.0,0,,8358.2,54327,f1d49a7
p006,2026-12-23,place (G = 3),-2.0,-2.0,-6.9,0,,7386.8,48250,f1d49a7 with GROUPS_IN_FLIGHT = 3
r003,2026-12-23,final,24.1,0.0,12.2,,0,9071.4,61530,93c210a (uncommitted tree)
s002,2026-12-23,signoff (slack electrical ir routing clocks),28.7,0.0,-39.4,,0,9071.4,61530,93c210a (uncommitted tree)
r004,2026-12-23,final,33.3,0.0,11.2,0,0,9018.4,60627,93c210a (uncommitted tree)
s003,2026-12-23,signoff,37.1,0.0,-26.2,0,0,9018.4,60627,93c210a (uncommitted tree)
r005,2026-12-23,final,37.7,0.0,11.7,0,0,9021.2,60659,93c210a (uncommitted tree)
s004,2026-12-23,signoff,53.0,0.0,5.2,0,0,9021.2,60659,4b2af34
s005,2026-12-23,signoff (make signoff from a clean clone),53.0,0.0,5.2,0,0,9021.2,60659,050e377
p007,2026-12-23,place (G = 3 at the new outline),-5.0,-5.0,-10.0,0,,7376.5,48245,b37ce70
r006,2026-12-23,final,36.4,0.0,9.0,0,0,8011.8,54439,b37ce70
s006,2026-12-23,signoff,41.7,0.0,-21.0,0,0,8011.8,54439,b37ce70
r008,2026-12-23,final,36.5,0.0,10.6,0,0,8047.6,54763,0815227
r009,2026-12-23,final (memory clock buffers BUFx4f),19.1,0.0,13.2,0,0,,55190,0815227 (uncommitted tree)
r010,2026-12-23,final (memory clock buffers BUFx6f),29.0,0.0,9.7,0,0,8035.0,54675,0815227 (uncommitted tree)
r012,2026-12-23,final (tree buffers of three sizes),33.0,0.0,10.0,0,0,7952.3,54161,56f9f8d (uncommitted tree)
s007,2026-12-23,signoff (--record),37.3,0.0,10.6,0,0,7952.3,54161,9582a3d
s008,2026-12-23,signoff (make signoff from a clean clone),37.3,0.0,10.6,0,0,7952.3,54161,f8b81d8
s009,2026-12-23,signoff (--release),37.3,0.0,10.6,0,0,7952.3,54161,f8b81d8
r013,2026-12-23,final (registers and memories behind clock gates),22.8,0.0,10.4,0,0,7880.0,53387,cc36ed8
r014,2026-12-23,final (bank priority on the free clock),25.3,0.0,10.2,0,0,7925.2,53938,14074ac
r015,2026-12-23,final (memory clock step removed from the tree hook),25.3,0.0,10.2,0,0,7925.2,53938,105799e
s010,2026-12-23,signoff (--record; crossings failed),35.3,0.0,10.7,0,0,7925.2,53938,105799e
r016,2026-12-23,final (core_clk registers alone cloned),17.5,0.0,10.5,0,0,7936.7,54068,412e8dc
r017,2026-12-23,final (inner load conditions of gated counts dropped),29.8,0.0,11.6,0,0,7877.5,52879,81f6fe6
s011,2026-12-23,signoff (--record),37.8,0.0,11.2,0,0,7877.5,52879,81f6fe6
s012,2026-12-23,signoff (make signoff from a clean clone),37.8,0.0,11.2,0,0,7877.5,52879,6292d14
s013,2026-12-23,signoff (--release),37.8,0.0,11.2,0,0,7877.5,52879,6292d14
x001,2026-12-23,eco final (no repair of the new cells),-193.0,-1312.0,11.7,0,0,7878.5,52869,d7bc9e5 (uncommitted tree)
x002,2026-12-23,eco final (repair with start cells held),18.6,0.0,11.6,0,0,7877.5,52879,d7bc9e5 (uncommitted tree)
x003,2026-12-23,eco final (start cells locked before repair),29.8,0.0,11.8,0,0,7878.3,52886,3cb0076
s014,2026-12-23,signoff gmp-eco,37.8,0.0,11.4,0,0,7878.3,52886,3cb0076
s015,2026-12-23,signoff gmp-eco (--record),37.8,0.0,11.4,0,0,7878.3,52886,d26dfc4
s016,2026-12-23,signoff (make signoff from a clean clone: gmp and gmp-eco),37.8,0.0,11.4,0,0,7878.3,52886,04f2fed
s017,2026-12-23,signoff gmp-eco (--release),37.8,0.0,11.4,0,0,7878.3,52886,04f2fed
r018,2026-12-23,final (release 1.3: activation in the RTL, 32 spare modules),34.1,0.0,9.0,0,0,8065.5,54922,cf3fb2d
s018,2026-12-23,signoff (--record),48.0,0.0,9.3,0,0,8065.5,54922,797e208 (uncommitted records)
s019,2026-12-24,signoff (make signoff from a clean clone),48.0,0.0,9.3,0,0,8065.5,54922,6da4498
s020,2026-12-24,signoff (--release),48.0,0.0,9.3,0,0,8065.5,54922,6da4498
r019,2026-12-24,eco final (release 1.4: saturation flag in metal on 17 spares),34.1,0.0,9.0,0,0,8065.5,54922,df0bc56
s021,2026-12-24,signoff gmp-eco (--only frozen goals timing; frozen except refused),48.0,0.0,9.3,,,,,df0bc56
s022,2026-12-24,signoff gmp-eco (failed record only),48.0,0.0,9.3,0,0,8065.5,54922,e721800 (uncommitted tree)
s023,2026-12-24,signoff gmp-eco (--record),48.0,0.0,9.3,0,0,8065.5,54922,577929e (uncommitted records)
s024,2026-12-24,signoff gmp and gmp-eco (make signoff from a clean clone),48.0,0.0,9.3,0,0,8065.5,54922,5b8179f
s025,2026-12-24,signoff gmp-eco (--release),48.0,0.0,9.3,0,0,8065.5,54922,5b8179f
m001,2026-12-24,census of release 1.3's layout and of release 1.2's (3571 scan-input hold buffers; target 592),48.0,0.0,9.3,0,0,8065.5,54922,5b8179f and 04f2fed rebuilt
r020,2026-12-24,final (roll-in with the serpentine stitch; 3808 hold buffers),27.8,0.0,9.8,0,0,7926.5,53139,a4137bd
r021,2026-12-24,final (release 1.5: clock-aware scan order; 2237 hold buffers; 329 on scan inputs),24.2,0.0,9.2,0,0,7762.2,51155,e72ace6
s026,2026-12-24,signoff (--record),33.2,0.0,9.2,0,0,7762.2,51155,04382bb (uncommitted README)
s027,2026-12-24,signoff (make signoff from a clean clone),33.2,0.0,9.2,0,0,7762.2,51155,df376bf
s028,2026-12-24,signoff (--release),33.2,0.0,9.2,0,0,7762.2,51155,df376bf
m002,2026-12-24,timing only (release 1.5's layout retimed at 833 ps),-76.8,-4534.0,9.2,,,7762.2,51155,67de0c0
r022,2026-12-24,final (fast SDC on release 1.5's RTL; setup at 833 ps),21.1,0.0,11.5,3,0,8000.0,53174,67de0c0 (uncommitted flow)
r023,2026-12-24,final (out_ready out of gate enables; memory hold first; 52 spare modules; not released),29.7,0.0,9.3,2,0,7934.3,52737,67de0c0 (uncommitted tree)
s029,2026-12-24,signoff gmp-fast (--record) on r023,29.7,0.0,9.3,2,0,7934.3,52737,67de0c0 (uncommitted tree)
s030,2026-12-24,signoff gmp (--record) on r023,139.7,0.0,9.3,2,0,7934.3,52737,67de0c0 (uncommitted tree)
r024,2026-12-24,final (release 2.0: release 1.5's RTL; memory hold first; 52 spare modules),26.4,0.0,14.2,3,0,7963.2,52815,b726229
s031,2026-12-24,signoff gmp-fast (--record),26.4,0.0,14.2,3,0,7963.2,52815,b726229
s032,2026-12-24,signoff gmp (--record; setup at 943 ps),136.4,0.0,14.2,3,0,7963.2,52815,b726229
s033,2026-12-24,signoff gmp-fast (--release),26.4,0.0,14.2,3,0,7963.2,52815,55635f1
s034,2026-12-24,signoff gmp (--release; setup at 943 ps),136.4,0.0,14.2,3,0,7963.2,52815,55635f1
s035,2026-12-24,signoff (make signoff from a clean clone; both levels),26.4,0.0,14.2,3,0,7963.2,52815,55635f1
v005,2026-12-24,views (release 2.0's LEF and SDC views against release 1.5's: equal),26.4,0.0,14.2,3,0,7963.2,52815,fc58466
r025,2026-12-24,global route (compact: first floorplan; 2 edges over capacity at bank 1's pin edge),46.9,0.0,15.1,2,,,48978,7dfb7c7 (uncommitted tree)
r026,2026-12-24,final (compact: row one pair up; pins beside the bands),47.1,0.0,8.9,0,0,7806.4,51833,fc58466
s036,2026-12-24,signoff gmp-compact on r026 (28 passed; record had no rows yet),47.1,0.0,8.9,0,0,7806.4,51833,fc58466
s037,2026-12-24,signoff gmp-compact (--record),47.1,0.0,8.9,0,0,7806.4,51833,9113aa7
s038,2026-12-24,signoff gmp-compact (--release),47.1,0.0,8.9,0,0,7806.4,51833,e6baaf0
s039,2026-12-24,signoff (make signoff from a clean clone; both footprints; three levels),26.4,0.0,8.9,0,0,7806.4,51833,80bb08e
m003,2026-12-24,clock trees of r024 and r026 by branch before any fix (skew 33.3 and 45.0 ps at SS; hold buffers 2233 and 2646),47.1,0.0,8.9,0,0,7806.4,51833,b381d8b rebuilt
r027,2026-12-24,compact tree trials t1-t24 at global route; t23 routed and released (skew 27.7 ps at SS; hold buffers 2141),39.8,0.0,10.3,0,0,7766.5,51366,819c9e7
v006,2026-12-24,compact views against release 2.1's (LEF and both SDC views equal),,,,,,,,819c9e7
s040,2026-12-24,signoff gmp-compact on r027 (28 passed; record held release 2.1's figures),39.8,0.0,10.3,0,0,7766.5,51366,819c9e7
s041,2026-12-24,signoff gmp-compact (--record),39.8,0.0,10.3,0,0,7766.5,51366,819c9e7
s042,2026-12-24,signoff gmp-compact (--release),39.8,0.0,10.3,0,0,7766.5,51366,e411374
s043,2026-12-25,signoff (make signoff from a clean clone; both footprints; three levels; release 2.2),26.4,0.0,10.3,0,0,7766.5,51366,1318e68
b001,2026-12-25,Makefile split by purpose (rule database and dry runs of ten goals equal to 0ccdaa3's),,,,,,,,3f4538a
s044,2026-12-25,signoff (make signoff from a clean clone of 0ccdaa3 on an empty build folder; both footprints; three levels),26.4,0.0,10.3,0,0,7766.5,51366,0ccdaa3
d001,2026-12-25,documents read against the run records (11 figures corrected; Integration's power; views and spare sections brought to the current layouts),,,,,,,,8e944c7
s045,2026-12-25,signoff (make signoff from a clean clone; both footprints; three levels; release 2.3),26.4,0.0,10.3,0,0,7766.5,51366,ccd61fb
s046,2026-12-25,"signoff --only crossings,sdc,constrained,exceptions on r024 and r027 with the old SDCs, the new limits and the cfg_rst_n crossing (sdc fails on cfg_rst_n's input delay)",,,,,,,,c9bcfbc
r028,2026-12-25,final (standard; reset constraints; banks +0 to +10 ps after their registers at FF; 2969 hold buffers; the flow's setup at 833 ps),14.7,0.0,13.5,1,0,8030.5,53527,32da1ed
r029,2026-12-25,final (standard; reset constraints; memory clock window -10 to +0.5 ps at FF; 2016 hold buffers),14.9,0.0,10.4,2,0,8003.8,52878,636f55a
r030,2026-12-25,final (compact; reset constraints; full load 16.985 mW over 16.94; trials t1-t3 at 16.985 to 17.034 mW),44.5,0.0,9.8,2,0,7763.5,51159,32da1ed
s047,2026-12-25,signoff --record of r029 (gmp-fast and gmp: rtl fails on the unpaired tile registers) and r030 (gmp-compact: SIGNOFF PASS),14.9,0.0,10.4,2,0,8003.8,52878,636f55a
v007,2026-12-25,views of r029 and r030 (LEF and gmp_shift.sdc equal to releases 1.5's and 2.1's; gmp_func.sdc differs in the cfg_rst_n lines),,,,,,,,fa42c9a
s048,2026-12-25,signoff (make signoff from a clean clone; both footprints; three levels; SIGNOFF PASS; compact full load pending),14.9,0.0,9.8,2,0,8003.8,52878,4d95646
r031,2026-12-25,"final and ECO (release 2.3's layouts rebuilt, DEFs aa28b2d2 and a0c8ecd7; cfg_rst_n constraints as an ECO; compact 39.8 ps setup, 16.763 mW, skew 27.7 ps)",26.4,0.0,14.2,3,0,7963.2,52815,fabc394
s049,2026-12-25,signoff --record of the ECO (gmp-compact; gmp; gmp-fast: SIGNOFF PASS; 29 checks with frozen),26.4,0.0,10.3,3,0,7963.2,52815,fabc394
v008,2026-12-25,views of the ECO (LEF and gmp_shift.sdc equal to releases 1.5's and 2.1's; Liberty without the cfg_rst_n hold arc),,,,,,,,fabc394
s050,2026-12-25,signoff (make signoff from a clean clone of the ECO; both footprints; three levels; SIGNOFF PASS; no pending rows),26.4,0.0,10.3,3,0,7963.2,52815,a86361e
f001,2026-12-25,"RTL simulation of the layer change after a core reset (step 1 by slot alone: 11 and 5 groups with the next layer's scales; TILES alone: hung; TILES or a loaded read: no miss in 54 runs)",,,,,,,,62dc793
t001,2026-12-26,"port bench and its mutants (tile_end_reset and list_groups pass at 943 and 833 ps; both faults caught; reach checks and harness seen failing)",,,,,,,,d757ad0
