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
15,routed (ECO on run 12),-0.293,-0.49,0.045,0,0,,ECO at sign-off's capacitance scale (one SPEF a corner) on run 12's routed database; 89 buffers; 866 nets rerouted; sign-off slow corner (slack and electrical only); 6 slew misses (macro A_ADDR) and 4 capacitance misses
16,routed,-0.71,-3.51,,0,0,1451528 (58%),wire estimates at sign-off's scale per corner and 0.2 ns setup margin at the tree and global route; setup read in the ECO session at sign-off's scale before its repair
17,global route failed,,,,91,,,slew 0.75 ns and load 250 fF for the repair in the flow SDC: placed setup met (+0.010 ns) but 91 overflows in the inner channel (GRT-0116); not adopted
18,routed (ECO on run 16),-0.169,-0.31,0.054,0,0,,one ECO round on run 16; 62 buffers; 622 nets rerouted; flow's final report +0.37 ns; sign-off slow corner (slack and electrical only); 1 slew miss (0.596 against 0.595 ns) and 5 capacitance misses (capture registers)
19,routed (make signoff from a clean checkout),-0.169,-0.31,0.054,0,0,1453143 (58%),runs 16 and 18 rebuilt from a clean clone of 73bd428 in 119 minutes with the same databases; full sign-off: 25 checks pass; setup open (3 endpoints); 1 slew and 5 capacitance misses at slow and 2 at typical; DRC main deck clean; LVS clean
20,routed (ECO on run 16; not adopted),-0.323,-0.34,0.054,0,0,1453183 (58%),two ECO rounds with the drive strength step (90 upsized; 741 and 23 nets rerouted); flow's final report +0.20 ns; no slew miss and 1 capacitance miss (302.2 fF) at sign-off (slack and electrical only)
21,global route (not continued),0.493,0,0.025,0,,1459340 (58%),header register; slew 20% and load 25% margins; setup margin 0.5 ns; frozen outline; flow's view at global route; 6 slew misses (macro A_ADDR 0.60 to 0.66 ns); channel usage Metal2 to Metal5 13.7/35.2/8.6/57.0%; detailed routing stopped at 40%
22,global route failed,,,,7,,,run 21 with GPL_TIMING_DRIVEN=1; placed +0.566 ns against +0.176 ns; 7 overflows in the inner channel (GRT-0116); not adopted
23,routed (make signoff from a clean checkout),-0.073,-0.07,0.059,0,0,1460965 (58%),clean clone of 0ef71e1 (address buffers); 26 checks pass; 0 slew misses; 2 capacitance misses (capture registers 362.8 fF); own clock check skew 0.705 ns over 0.6
24,placement (stopped),,,,,,,clean clone of 8e79fa2 (capture registers at sdfrbpq_2); stopped for the next change
25,placement (stopped),,,,,,,clean clone of 39c2655 (marker registers on their quarter tap; ECO setup margin 0.35 ns); stopped for the next change
26,routed (make signoff from a clean checkout; revision B on it),0.229,0,-0.021,0,0,1458440 (58%),clean clone of 564aa52; 26 checks pass; setup met everywhere; 2 capacitance misses at slow (hold8321 305.7 fF; A_DOUT[20] 65.28 fF); hold in shift at fast -0.021 ns on clock gate enables (removed by the shift SDC of 1b1f963: slack 39 of 39 on the same database); own checks pass (clk skew 0.505 ns); revision B: 0 cells changed
27,routed (ECO and sign-off on a copy of run 26's routed database),0.075,0,0.051,0,0,1458467 (58%),b7c272b with the ECO's load split; 6 drivers over their load limit on the extracted view buffered; no pin over its load or slew limit; electrical failed only on run 26's stale pending rows; 28 checks pass
28,routed (make signoff from a clean checkout; revision B on it),0.075,0,0.051,0,0,1458467 (58%),clean clone of 585cf72; SIGNOFF PASS at goulburn_fmt (28 checks; --release PASS); stages before the ECO equal to run 26; own checks pass (clk skew 0.504 ns); revision B stopped at 585cf72 (DPL-0036 on an antenna diode in the filled database) and at e7e9664 on the same base ended SIGNOFF PASS (29 checks; 1 antenna diode added)
29,routed (make signoff of both revisions from a clean checkout),0.075,0,0.051,0,0,1458467 (58%),clean clone of e7e9664; SIGNOFF PASS at goulburn_fmt (28 checks) and goulburn_fmt_revb (29 checks); runs/signoff.csv equal to run 28's; make signoff exit 0 with every own check passing
30,clock tree (six trees on run 29's placed database; no repair),,,,,,,leaves buf_4 and branches buf_8 with no dummy loads took the flow's power estimate from 74.9 to 53.4 mW at 2.44 ns of estimated insertion; the balancer ran away (7149 buffers) until clock gate pins were left out
31,synthesis (register clock gates),,,,,,,103 more gates over 3383 flops (commit a1c3878); 24462 cells at synthesis against 27816; function checks pass (mutants 28 of 30 and 19 of 20)
32,routed (working checkout at 10529e3; sign-off on it),0.247,0,0.008,0,0,750715 (55%),power 38.22 mW at typical against 74.81; clk insertion 2.342 ns and skew 0.499 ns at slow; 28 checks pass; goals failed only on the stale pending power row and record on release 1.1's figures; two earlier attempts stopped at global route (3517 congested cells from buffering every net over 300 um) and at the review of the gate placement
33,routed (make signoff of both revisions from a clean checkout),0.247,0,0.008,0,0,750715 (55%),clean clone of 9896886; SIGNOFF PASS at goulburn_fmt (28 checks) and goulburn_fmt_revb (29 checks); power 38.22 and 38.30 mW against 60; stages equal to run 32; make signoff exit 0 in 162 minutes with every own check passing
34,routed with spares on the first grid; metal-only ECO tried on it,0.349,0,0.044,0,0,,spares from x = 125 um (reach 262 um); placement stages re-run by a floorplan check during routing so not a record; first ECO: 26 spares and 72 nets routed clean but 4 antenna violations (ratios 205 to 438 against 200) and Metal1 to Metal5 changed; a jumper round cleared 2 of 4 and broke a neighbour
35,routed (working checkout; sign-off run on the base and metal revision 1; revision B and its metal revision built),0.345,0,0.033,0,0,762208 (55%),centred spare grid (reach 225 um); base sign-off failed grid and ir on 1584 open spare supply pins (fixed by joining them by name) and record; revision B changed 0 cells; metal revision 27 spares 73 nets 0 router and 0 antenna violations; its sign-off passed 28 checks (frozen equiv rtl slack lvs drc) and failed grid ir record
36,routed (make signoff of all four levels from a clean checkout beside the working checkout),0.345,0,0.034,0,0,762208 (55%),clean clone of 5c96a23; SIGNOFF PASS at goulburn_fmt (29 checks) goulburn_fmt_revb goulburn_fmt_m1 and goulburn_fmt_revb_m1 (30 each); metal revisions 27 spares 0 cells changed Metal1 to Metal5 changed TopVia1 and TopMetal1 held; exit 1 after 181 minutes because check-frozen-bad's generator picked a dont_touch spare flop (fixed and re-run on its databases)
37,routed (make signoff of all four levels from a clean checkout of a322fe8 beside the working checkout),0.345,0,0.034,0,0,762208 (55%),release run of 1.3; exit 0 after 180 minutes; SIGNOFF PASS at goulburn_fmt (29 checks) goulburn_fmt_revb goulburn_fmt_m1 and goulburn_fmt_revb_m1 (30 each); runs/signoff.csv and the final DEFs of the base and revision B equal to run 36; views of all four levels built and checked
38,metal revision 1 by a held route (trial on run 36 databases; not signed off),,,,,,,scratch session with every other net special; neighbours on Metal1 to Metal3 freed by rounds; without RECT patches the scratch route converged in 3 rounds but sign-off found 7 Metal2 spacing faults and a short and 12 upper-metal shapes of touched nets gone; with them round 3 left 2 violations (clock net clk_gated_782_clk against a spare tie); keeping touched wiring gave 41 violations; incremental path reproduced run 37 byte for byte
39,routed base of release 1.3 timed at the 128 MHz grade's period (no flow run),-0.176,-0.786,0.034,,,,run 37's layout and sign-off parasitics with constraints/goulburn_fmt_128_func.sdc; 15 endpoints fail at slow (14 capture registers of banks 1 and 5 up to 930 um from their A_DOUT pins and u_corner_a.word_done); every group 0.521 ns worse than at 8.3333 ns
40,clock skew and hold-buffer cause of release 1.3 (analysis of runs 33 and 37),,,,,,,skew 0.499 to 0.593 ns from a deeper memory branch after the spares' legalization and a trunk estimate 3.6 times Metal5's resistance; 142 ECO hold buffers from corner-turn channels 2 8 and 12 of stream A split across taps 1 and 2; no fault in the base
41,extra DRC rule sets on release 1.3's base (own configuration),,,,,,,main deck 0 markers; the extra rule sets (sg13g2_maximal.drc flat at one thread) not ended; see the record
42,128 MHz grade to global route (scratch; capture registers at their pins),,,,196,,,placement read +0.523 ns on the capture group against -0.368 ns for run 37's placement; global route failed with 196 gcells over at the base's adjustments and 38 at Metal2 0.6 Metal3 0.4; 0 at Metal2 0.6 Metal3 0.3 Metal5 0.05 with +0.332 ns after repair
43,128 MHz grade routed (scratch; Metal4/Metal5 clock estimate and channel taps),0.370,0,0.047,0,0,,one ECO round left -0.187 ns and one pin at 321 fF; a second round clears both; clock slew 156 ps at typical behind a 567 um leaf; skew 0.467 ns at slow; 211 tree and 51 ECO hold buffers
44,128 MHz grade routed and signed off in the working checkout,0.398,0,0.046,0,0,757550,SIGNOFF PASS at goulburn_fmt_128 (29 checks); two ECO rounds with 4 wide clock leaves upsized; clock slew 110 ps; skew 0.490 ns and insertion 2.288 ns at slow; 41.18 mW; own checks pass and fail on their bad inputs; runs/signoff.csv row recorded
45,mended RTL (function level; no layout),,,,,,,pps_half and tag_reuse fail on release 1.3's RTL and pass on the mend; tag_reuse_c12 passes on both; the synchroniser entry for the reset views fails release 1.3's synthesis with 4 unlisted crossings and passes the mend; fault check 3 of 3; mutants 29 of 30 and 20 of 20
46,mended base and grade (development builds from clean checkouts),,,,114,,,base failed global route with 114 gcells over at 0.65/0.5/0.15/0.15; 0 at the grade's 0.6/0.3/0.15/0.05 which is now the base's setting; second build routed with 0 violations; ECO 6 hold buffers and 160 nets; skew 0.511 ns and insertion 2.169 ns at slow; not signed off
47,routed (make signoff from a clean checkout of 5574696; finished at 4cbb584 in the same work area),0.176,0,0.053,0,0,767390 (56%),release run of 1.4; the grade's ECO stopped with EST-0104 and the base missed clock slew at typical (167.91 ps); both mended (fe26058 and 4cbb584) and the levels rebuilt from the base's ECO; SIGNOFF PASS at goulburn_fmt (30 checks with faults 3 of 3) and goulburn_fmt_revb (30); goulburn_fmt_m1 and goulburn_fmt_revb_m1 fail antenna on two patch nets (ratios 203 and 254); skew 0.478 ns at slow; 38.16 mW
48,128 MHz grade routed (grade branch from a clean checkout of fe26058),-0.196,-2.584,0.051,0,0,762250,SIGNOFF FAIL on setup at slow only (25 endpoints from u_epoch_ctrl.buffer_filling[0] into the word counts through undersized fanout buffers); pending row; 41.22 mW; skew 0.525 ns; views pass
49,metal revision 1 ECO on run 47's base (scratch clone),0.163,0,0.053,,0,,valid_half and beat2_half spare buf_8s added to the patch; 29 spares and 77 nets; 0 router and 0 antenna violations with no jumper round; signoff of goulburn_fmt_m1 passes every check but the stale pending antenna row; 38.17 mW
50,128 MHz grade ECO rounds on run 48's routed database (scratch clone),0.413,0,0.054,,,,ECO_SETUP_STAGE=0.5 upsized 11 then 3 cells on paths within the setup margin; round 2 started at +0.11 ns extracted (run 48: -0.26); signoff --only slack passes but for the stale pending row
51,routed (make signoff from a clean checkout of 4d53c29; all five levels),0.176,0,0.053,0,0,767390 (56%),release run of 1.4; exit 0 after 11051 s; SIGNOFF PASS at goulburn_fmt (29; lock N/A as the clone could not reach it and passed on its own after the run) goulburn_fmt_revb goulburn_fmt_m1 goulburn_fmt_revb_m1 (30 each) and goulburn_fmt_128 (29; setup +0.413 ns); base and revision B DEFs equal to run 47's; mutants 29 of 30 and 20 of 20; faults 4 of 4
