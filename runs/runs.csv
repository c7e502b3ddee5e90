run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
p001,2026-12-22,place (report stopped),-117.2,-5294.4,-11.0,0,,7956.2,52404,341795b (uncommitted tree)
p002,2026-12-22,place,-19.3,-54.1,-10.7,0,,7959.7,52216,341795b (uncommitted tree)
p003,2026-12-22,place,-11.6,-26.3,-9.7,0,,8000.0,52906,341795b (uncommitted tree)
