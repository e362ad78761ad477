run,level,stage,commit,core_clk_wns_ps,core_clk_tns_ps,rx_clk_wns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,util_pct,note
P1,rxb_port,placed,b9a1dcf+,133.1,0.0,451.4,-0.4,,,28898,4816,48.4,first outline; hold at fast corner before the tree
T1,jesi_rxb,global placement,73ad799+,,,,,0.249,,39800,5990,,groups centred over writers; placement stalled
T2,jesi_rxb,placed,604090f+,-258.6,-610.2,-1125.0,-243.2,,,41169,7069,32.0,only scan ports fail; scan budgets against core_clk
P2,rxb_port,placed,59b8478,104.1,0.0,542.8,-9.6,,,28684,4798,47.6,outline 129.6 x 77.76 um; reproduced exactly by C1
T3,jesi_rxb,placed,59b8478,34.1,0.0,112.8,-161.4,,,40853,7013,31.8,top own paths; -252.1 ps into partitions on scan inputs only
C1,both,landing checks,59b8478,,,,,,,,,,make ci on a clean clone: 10 passed 0 failed in 29 min
T4,jesi_rxb,placed,fd3d20d,25.4,0.0,446.5,-161.3,,,40791,6997,31.7,partition scan pins in the south channels; into partitions core_clk +61.0 ps
C2,both,landing checks,3e935c0,,,,,,,,,,make ci on a clean clone: 10 passed 0 failed in 30 min
