run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
1,placed,-7.29,-711.89,-0.49,,,1362861 (55%),utilization at floorplan 53.5% against 52%; frame stream port cells up to 306 um from the south-east corner
2,detailed placement failed,,,,,,1361512 (53%),3_5_place_dp stopped with an error; no database kept
3,placed,-0.22,-1.47,-0.37,,,1362077 (53%),frame stream port cells up to 314 um from the corner
4,placed,-0.12,-0.35,-0.35,,,1373130 (54%),frame stream port cells up to 299 um from the corner
5,placed,,,,,,,databases only; no report kept
6,placed,-0.22,-1.05,-0.46,,,1354518 (54%),frame stream port cells up to 271 um from the corner
7,placed,-0.36,-0.80,-0.36,0,,1354044 (54%),every floorplan check passes; trial global route without overflow; four-state check fails on scan_out
8,placed,-0.31,-5.04,-0.48,,,1354208 (54%),scan_out gated by scan_mode; four-state check passes; TNS from scan_mode recovery paths of the flow SDC
9,clock tree,-0.01,-0.03,0.03,,,1475281 (58.5%),first trunk; clk skew 1.19 ns at slow (macros 0.8 ns early and gated registers late); routed on the side without checks
10,clock tree,-0.44,-3.43,0.07,,,1478135 (58.7%),"memory stages, gate taps and leaf balancing; skew 0.45 ns; clock gate enables miss setup in the flow's session"
11,clock tree,-0.02,-0.02,0.05,,,1451481 (57.6%),gates back on the quarter taps with two-level gated branches; skew 0.47 ns slow and 0.36 ns fast; 1171 delay cells
12,routed,-1.948,-38.48,0.024,0,0,1453071 (58%),sign-off slow corner figures; global route read +0.10 ns and the flow's final report -1.25 ns; 98 slew and 58 capacitance misses; 0 antenna; first full sign-off run
13,routed (ECO),-0.622,-5.58,0.043,0,0,1453950 (57.7%),ECO on the routed database with extracted parasitics (64 buffers and 31 diodes); sign-off slow corner (slack and electrical only); flow's final report -0.070 ns; 10 slew and 11 capacitance misses left
14,routed (ECO round 2; not adopted),-1.068,-6.53,0.044,0,0,,second repair round with 40% and 0.7 ns margins on a copy of run 13; 2 slew and 12 capacitance misses; worst path moved to the read issue loop (active to macro A_MEN)
