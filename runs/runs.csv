run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,placement_overflow,route_overflow,drc,cell_area_um2,cells,slvt_pct,top_power_mw,commit,record
1,oxb_tile,synthesis OC=4,-33.1 (estimate),-467.1 (estimate),,,,,1178.4,7832,10.4,,5755f58 + work,runs/tile_synthesis.rst
2,oxb_tile,synthesis OC=3,+3 (estimate),,,,,,907.1,5972,,,5755f58 + work,runs/tile_synthesis.rst
3,oxb_tile,synthesis OC=2,+2 (estimate),,,,,,626.2,4210,,,5755f58 + work,runs/tile_synthesis.rst
4,oxb_tile,placement,+28.0,0.0,+24.6,0.099,not run,not run,1366.0,8651,31.3,,5755f58 + work,runs/tile_placement.rst
5,oxb_tile,placement,+40.7,0.0,+29.3,0.099,not run,not run,1394.0,8968,9.8,,5755f58 + work,runs/tile_placement.rst
6,oxb_tile,placement,+35.8,0.0,+29.1,0.099,not run,not run,1397.1,8963,9.6,,5755f58 + work,runs/tile_placement.rst
7,oxb_tile,placement,+27.5,0.0,+25.8,0.099,not run,not run,1381.6,8728,8.0,,18c9ba1 + work,runs/tile_placement.rst
8,oxb_request_table,synthesis alone,+33.4 (estimate),0.0,,,,,402.1,2748,,,18c9ba1 + work,runs/top_synthesis.rst
9,oxb_top,synthesis OC=4,-103.1 (estimate),-17906.2 (estimate),,,,,6970.0,39735,,,18c9ba1 + work,runs/top_synthesis.rst
10,oxb_top,placement,-32.8,-211.3,+10.9,,not run,not run,11407.6,75581,0.4,,18c9ba1 + work,runs/top_placement.rst
11,oxb_top,placement,+23.1,0.0,+10.9,,not run,not run,11337.9,75217,0.5,,18c9ba1 + work,runs/top_placement.rst
12,oxb_top,placement,+26.8,0.0,+11.1,0.097,not run,not run,11366.2,75322,0.7,,18c9ba1 + work,runs/top_placement.rst
13,oxb_top,synthesis OC=4,-88.3 (estimate),-13282.0 (estimate),,,,,6937.4,39748,,,55460cf + work,runs/top_synthesis.rst
14,oxb_top,placement,+23.7,0.0,+11.2,0.096,not run,not run,11402.1,75772,0.6,,55460cf + work,runs/top_placement.rst
15,oxb_request_table,synthesis alone,+27.4 (estimate),0.0,,,,,401.7,2742,,,55460cf + work,runs/top_synthesis.rst
16,oxb_tile,detailed route (M3 pins 24 nm),,,,,0,660,,,,,42324e8 + work,runs/tile_route.rst
17,oxb_tile,detailed route (area_growth 1.23),+24.3,0.0,+9.3 (fast),,0,0,1465.8,9359,7.6,,42324e8 + work,runs/tile_route.rst
18,oxb_tile,detailed route (area_growth 1.243),+26.5,0.0,+9.8 (fast),0.098,0,0,1467.3,9483,9.6,,42324e8 + work,runs/tile_route.rst
19,oxb_tile,sign-off on the routed tile,+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,,42324e8 + work,runs/tile_signoff.rst
20,oxb_top,clock tree (gates as synthesized),-9.0,,-59.4 (fast),0.096,not run,not run,,,,,42324e8 + work,runs/top_route.rst
21,oxb_top,clock tree (gates at the leaves),+10.6,0.0,+9.9 (fast),0.096,not run,not run,10575.4,67062,1.8,,42324e8 + work,runs/top_route.rst
22,oxb_top,global route (spine 40 um),,,,0.096,2.8x peak (stopped),not run,,,,,42324e8 + work,runs/top_route.rst
23,oxb_top,global route (collector entries at tiles),,,,,2.4x peak (stopped),not run,,,,,42324e8 + work,runs/top_route.rst
24,oxb_top,global route (spine 50 um),+5.4,0.0,+10.0 (fast),0.096,overflow after repair (stopped),not run,11857.4,75293,2.8,,42324e8 + work,runs/top_route.rst
25,oxb_top,global route (spine 60 um),+25.7,0.0,+10.0 (fast),0.096,overflow after repair (stopped),not run,12263.3,78958,2.4,,42324e8 + work,runs/top_route.rst
26,oxb_top,global route (spine 60 um; west 68 um; routed again after repair),-23.8 (global routes),,+1.2 (fast),0.097,0,not run,12237.4,75015,2.2,,42324e8 + work,runs/top_route.rst
27,oxb_top,detailed route (taps trimmed),+27.7,0.0,+7.4 (fast),0.097,0,0,10607.9,65003,2.5,,42324e8 + work,runs/top_route.rst
28,oxb_top,detailed route (cures against crosstalk on),+4.2 (global routes),,,0.096,0,1694 (stopped),,,,,42324e8 + work,runs/top_route.rst
29,oxb_top,detailed route (first sign-off),+26.1,0.0,+5.6 (fast),0.096,0,0,10838.4,67245,2.4,,42324e8 + work,runs/top_route.rst
30,oxb_top,sign-off on the first routed top,-191.7 (scan_in),,+6.6 (fast),0.096,0,0 router; 136 M6.W.2 and 22 V7.M7.EN.1,10712,,2.4,,42324e8 + work,runs/top_signoff.rst
31,oxb_top,detailed route (grid 10.8 um; M8 0.576 um; port buffers kept),+28.1,0.0,+9.6 (fast),0.096,0,0,10723.2,65917,2.5,,42324e8 + work,runs/top_route.rst
32,oxb_top,sign-off on the routed top (recorded),+36.2,0.0,+9.1 (fast),0.096,0,0,10597 (no taps),65905,2.5,,42324e8 + work,runs/top_signoff.rst
33,oxb_top,detailed route (top runs behind the tiles in each core chain),+25.3,0.0,+7.7 (fast),0.096,0,0,10621 (no taps),66239,2.5,,e5d0668,runs/top_route.rst
34,oxb_tile,sign-off from a clean checkout (make signoff; recorded),+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,,e5d0668,runs/tile_signoff.rst
35,oxb_top,sign-off from a clean checkout (make signoff; recorded),+30.7,0.0,+6.9 (fast),0.096,0,0,10621 (no taps),66239,2.5,,e5d0668,runs/top_signoff.rst
36,oxb_top,detailed route (hold repair with delay cells),+18.9,0.0,+8.6 (fast),0.096,0,0,10246 (no taps),62744,2.6,,98f2bf1 + work,runs/top_hold.rst
37,oxb_top,detailed route (route hold margin 10 ps),+17.7,0.0,+8.8 (fast),0.096,0,0,10246 (no taps),62729,2.6,,98f2bf1 + work,runs/top_hold.rst
38,oxb_top,detailed route (scan runs ordered by clock leaf),+15.2,0.0,+9.2 (fast),0.096,0,0,10008 (no taps),58990,2.7,,09e4998,runs/top_hold.rst
39,oxb_top,sign-off on the build of row 38 (not recorded),+21.9,0.0,+6.6 (fast),0.096,0,0,10008 (no taps),58990,2.7,,09e4998 + work,runs/top_signoff.rst
40,oxb_top,detailed route (route hold margin 15 ps),+14.5,0.0,+11.4 (fast),0.096,0,0,10019 (no taps),59145,2.7,,a94a754,runs/top_hold.rst
41,oxb_top,detailed route (route hold margin 20 ps; not kept),+5.1,0.0,+16.0 (fast),0.096,0,0,10290 (no taps),63808,2.5,,a94a754 + work,runs/top_hold.rst
42,oxb_tile,sign-off from a clean checkout (make signoff; recorded),+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,,a94a754,runs/tile_signoff.rst
43,oxb_top,sign-off from a clean checkout (make signoff; recorded),+21.7,0.0,+8.7 (fast),0.096,0,0,10019 (no taps),59145,2.7,,a94a754,runs/top_signoff.rst
44,oxb_tile,release run (signoff --release) on the build of row 42,+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,,a94a754,runs/tile_signoff.rst
45,oxb_top,release run (signoff --release) on the build of row 43,+21.7,0.0,+8.7 (fast),0.096,0,0,10019 (no taps),59145,2.7,,a94a754,runs/top_signoff.rst
46,oxb_tile,confirmation: make signoff on a clean checkout of the records commit,+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,,7ffb727,runs/tile_signoff.rst
47,oxb_top,confirmation: make signoff on a clean checkout of the records commit,+21.7,0.0,+8.7 (fast),0.096,0,0,10019 (no taps),59145,2.7,,7ffb727,runs/top_signoff.rst
48,oxb_tile,confirmation: release run (signoff --release) on the build of row 46,+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,,7ffb727,runs/tile_signoff.rst
49,oxb_top,confirmation: release run (signoff --release) on the build of row 47,+21.7,0.0,+8.7 (fast),0.096,0,0,10019 (no taps),59145,2.7,,7ffb727,runs/top_signoff.rst
50,oxb_top,"power baseline: release layout rebuilt from 0cadc4c, sign-off power check alone",,,,,,,,59145,,63.76,0cadc4c,runs/top_power.rst
51,oxb_top,"trial: clock tree leaves aimed at 60 ps, gate copies of 16 (routed, extracted)",+10.8,0.0,+11.0 (fast),,0,,,61305,,62.78,0cadc4c + trial,runs/top_power.rst
52,oxb_top,"trial: row 51 with repair spending slack on area and power (routed, extracted)",+8.2,0.0,+10.8 (fast),,0,,,61358,,62.96,0cadc4c + trial,runs/top_power.rst
53,oxb_top,"trial: weight store RTL (routed, extracted)",+36.1,0.0,+11.2 (fast),,0,,,59346,,60.14,0cadc4c + RTL,runs/top_power.rst
54,oxb_top,"trial: row 53 with gate copies of 32 registers within 30 um (routed, extracted)",+36.1,0.0,+11.6 (fast),,0,,,59116,,57.25,0cadc4c + RTL,runs/top_power.rst
55,oxb_top,"trial: row 54 with leaves aimed at 50 ps (routed, extracted)",+37.1,0.0,+11.5 (fast),,0,,,57737,,55.88,0cadc4c + RTL,runs/top_power.rst
56,oxb_top,"trial: row 55 with gate copies of 64 registers within 40 um (routed, extracted)",+21.9,0.0,+12.8 (fast),,0,,,57405,,54.80,0cadc4c + RTL,runs/top_power.rst
57,oxb_top,"trial: row 54 with leaves aimed at 70 ps (routed, extracted)",+31.2,0.0,+9.5 (fast),,0,,,59342,,56.21,0cadc4c + RTL,runs/top_power.rst
58,oxb_top,"trial: row 56 with one weight register for all tiles (routed, extracted)",+33.6,0.0,+10.9 (fast),,0,,,57675,,52.81,0cadc4c + RTL,runs/top_power.rst
59,oxb_top,"trial: row 56 with setup repair a few cells at a time (routed, extracted)",+16.6,0.0,+7.6 (fast),,0,,,73201,,61.00,0cadc4c + trial,runs/top_power.rst
60,oxb_top,"make signoff on the working build of 48ba555 (row 58 with the entry read defined): sign-off FAIL on drop (VDD 2.04%) and clock slew (82.3 ps at TT, 3,868 pins over 60), whole block 113.45 mW",+24.0,0.0,+9.0 (fast),,0,,,,,53.32,48ba555,runs/top_power.rst
61,oxb_tile,"trial: tile leaves aimed at 50 ps (tile power 5.01 to 5.29 mW, taken out)",+27.0,0.0,+9.3 (fast),,0,,,9617,,,48ba555 + trial,runs/top_power.rst
62,oxb_top,"trial: row 60 with the input-port registers' gates in copies of 16 within 20 um (routed, extracted)",+30.2,0.0,+9.0 (fast),,0,,,56153,,52.75,fd22d04,runs/top_power.rst
63,oxb_top,"trial: row 62 with M8 straps in pairs at the spine's edges (routed, extracted): drop 1.12%, whole block 113.19 mW; clock slew 74.5 ps at TT, 2,688 pins over 60",+32.6,0.0,+11.7 (fast),,0,,,56161,,53.06,fd22d04 + grid,runs/top_power.rst
64,oxb_top,"trial: row 63 with gate copies of 32 within 30 um (routed, extracted): clock slew 49.3 ps at TT, drop passes, whole block 114.70 mW",+34.3,0.0,+11.9 (fast),,0,,,56230,,54.58,fd22d04 + grid,runs/top_power.rst
65,oxb_top,"trial: row 64 with the collector's entry gates uncopied, each with a tree behind it (routed, extracted): whole block 114.52 mW",+29.5,0.0,+6.3 (fast),,0,,,59655,,54.40,fd22d04 + grid,runs/top_power.rst
66,oxb_top,"trial: row 64 with leaves aimed at 60 ps (routed, extracted): clock slew 50.5 ps at TT, whole block 114.23 mW",+32.3,0.0,+10.0 (fast),,0,,,56759,,54.10,fd22d04 + trial,runs/top_power.rst
67,oxb_top,"trial: row 64 with gate copies of 40 within 32 um, the flow of 67168e9 (routed, extracted): clock slew 52.0 ps at TT, sign-off clocks check passes, whole block 113.76 mW",+27.0,0.0,+12.4 (fast),,0,,,57587,,53.64,67168e9,runs/top_power.rst
68,oxb_top,"trial: row 66 with the collector's entry gates uncopied (routed, extracted): clock slew 42.8 ps at TT, whole block 113.68 mW",+15.9,0.0,+11.0 (fast),,0,,,57181,,53.55,fd22d04 + trial,runs/top_power.rst
69,oxb_top,"trial: row 67 with leaves aimed at 60 ps (routed, extracted): clock slew 51.8 ps at TT, whole block 114.23 mW",+36.9,0.0,+3.7 (fast),,0,,,57522,,54.10,fd22d04 + trial,runs/top_power.rst
70,oxb_top,"trial: row 69 with the collector's entry gates uncopied (routed, extracted): clock slew 52.2 ps at TT, whole block 113.47 mW",+26.4,0.0,+10.5 (fast),,0,,,58169,,53.34,fd22d04 + trial,runs/top_power.rst
71,oxb_top,"trial: row 67 with the collector's entry gates uncopied (routed, extracted): whole block 112.80 mW; make signoff on a clean clone of a93e1b4 passed every check but clocks (port skew 117 ps, 278 port registers over 30 ps)",+10.1,0.0,+7.2 (fast),,0,,,58370,,52.67,a93e1b4,runs/top_power.rst
72,oxb_tile,release 1.1 run: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone (SIGNOFF PASS),+32.2,0.0,+9.4 (fast),,0,0,1452.2 (no taps),9483,9.6,,67168e9,runs/tile_signoff.rst
73,oxb_top,"release 1.1 run: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone (SIGNOFF PASS, whole block 113.76 mW)",+26.6,0.0,+11.4 (fast),,0,0,9559.4 (no taps),57575,1.9,53.64,67168e9,runs/top_signoff.rst
74,oxb_tile,release 1.1 run: signoff --release on the build of row 72,+32.2,0.0,+9.4 (fast),,0,0,1452.2 (no taps),9483,9.6,,67168e9,runs/tile_signoff.rst
75,oxb_top,release 1.1 run: signoff --release on the build of row 73,+26.6,0.0,+11.4 (fast),,0,0,9559.4 (no taps),57575,1.9,53.64,67168e9,runs/top_signoff.rst
76,oxb_top,"rebuild of the 1.1 top from the checkout (make route-top THREADS=8), the ECO's start: DEF SHA-256 cdc7c868... as in the release 1.1 run",+26.6 (1.1 sign-off),0.0,+11.4 (fast),,0,0,9559.4 (no taps),57575,1.9,53.64,66d0368,runs/top_eco.rst
77,oxb_top_eco,"read-back ECO, first patch: 152 cells added, 78 removed, 276 nets routed (flow figures)",+26.0,0.0,+12.4 (fast),,0,0,,57649,,,724ca4a,runs/top_eco.rst
78,oxb_top_eco,"read-back ECO with the held-header fix: 152 added, 82 removed, 274 nets routed (flow figures)",+26.0,0.0,+12.4 (fast),,0,0,,57645,,,c28ac53,runs/top_eco.rst
79,oxb_top_eco,"sign-off of row 78 without the bench groups: all pass but frozen (list of row 77) and goals (no bench figure); nets_rerouted 366, power 113.76 mW",+28.0,0.0,+11.4 (fast),,0,0,9567.8,57645,,53.64,c28ac53,runs/top_eco.rst
80,oxb_tile,release 1.2 run: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone (SIGNOFF PASS),+32.2,0.0,+9.4 (fast),,0,0,1452.2 (no taps),9483,9.6,,54617ba,runs/tile_signoff.rst
81,oxb_top,"release 1.2 run: the 1.1 top (the ECO's start, DEF cdc7c868... as in row 73) in make signoff (SIGNOFF PASS, 113.76 mW)",+26.6,0.0,+11.4 (fast),,0,0,9559.4 (no taps),57575,1.9,53.64,54617ba,runs/top_signoff.rst
82,oxb_top_eco,"release 1.2 run: the ECO's top in make signoff (30 passed; faults could not copy the project, disk full); 152 added, 82 removed, 366 nets rerouted",+28.0,0.0,+11.4 (fast),,0,0,9567.8 (no taps),57645,1.9,53.64,54617ba,runs/top_signoff.rst
83,oxb_tile,release 1.2 run: signoff --release on the build of row 80 (SIGNOFF PASS),+32.2,0.0,+9.4 (fast),,0,0,1452.2 (no taps),9483,9.6,,54617ba,runs/tile_signoff.rst
84,oxb_top,release 1.2 run: signoff --release on the build of row 81 (SIGNOFF PASS),+26.6,0.0,+11.4 (fast),,0,0,9559.4 (no taps),57575,1.9,53.64,54617ba,runs/top_signoff.rst
85,oxb_top_eco,"release 1.2 run: signoff --release on the build of row 82 (SIGNOFF PASS, frozen 10/10, goals 6/6, faults 4/4)",+28.0,0.0,+11.4 (fast),,0,0,9567.8 (no taps),57645,1.9,53.64,54617ba,runs/top_signoff.rst
86,oxb_tile,"release 1.3 run: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone, 60 spare cells in 5 modules (SIGNOFF PASS, frozen against release 1.2)",+32.1,0.0,+8.6 (fast),,0,0,1448.9 (no taps),9584,9.57,,a8294f6,runs/tile_signoff.rst
87,oxb_top,"release 1.3 run: make signoff, the folded RTL laid out anew with 774 spare cells (SIGNOFF PASS, faults 17/17, frozen against release 1.2, whole block 113.57 mW)",+39.6,0.0,+4.0 (fast),,0,0,9674.3 (no taps),58408,1.77,53.67,a8294f6,runs/top_signoff.rst
88,oxb_tile,release 1.3 run: signoff --release on the build of row 86 (SIGNOFF PASS),+32.1,0.0,+8.6 (fast),,0,0,1448.9 (no taps),9584,9.57,,a8294f6,runs/tile_signoff.rst
89,oxb_top,"release 1.3 run: signoff --release on the build of row 87 (SIGNOFF PASS, 32 passed: frozen 7/7, faults 17/17, record 18/18); drc at seeds 11 to 14 beside it, each 130 of 648 windows, pass",+39.6,0.0,+4.0 (fast),,0,0,9674.3 (no taps),58408,1.77,53.67,a8294f6,runs/top_signoff.rst
90,oxb_top,"release 1.3's top rebuilt by make route-top from this checkout's unchanged RTL, constraints and scripts in an empty build folder (2 min 32 s): DEF SHA-256 e1747bd3 as in the release 1.3 run, the ECO's start",,,,,,,,,,,15e17f8,runs/top_eco.rst
91,oxb_top_eco,"release 1.4 ECO in the checkout (make eco): 4 spare gates, 1 spare flop and its clock gate, 18 nets routed on M1 to M5 with every other net held, no other net changed; flow session with both corners",+33.6,0.0,+8.5 (fast),,0,0,,,,,0e467ed,runs/top_eco.rst
92,oxb_top_eco,"release 1.4 ECO: sign-off --only on the checkout's build, frozen 14/14, equiv, rtl, routing, bench, gatesim, slack, power, clocks, faults 2/2 pass; goals error there for want of the frozen figures",+39.6,0.0,+4.0 (fast),,0,0,9674.3 (no taps),,,,0e467ed,runs/top_signoff.rst
93,oxb_tile,"first release 1.4 run: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone of 2b8cee4 (85 min 31 s, SIGNOFF PASS, 28 passed)",+32.1,0.0,+8.6 (fast),,0,0,1448.9 (no taps),9584,9.57,,2b8cee4,runs/tile_signoff.rst
94,oxb_top,"first release 1.4 run: make signoff, release 1.3's top rebuilt (SIGNOFF PASS, 31 passed, DEF hash as recorded)",+39.6,0.0,+4.0 (fast),,0,0,9674.3 (no taps),58408,1.77,53.67,2b8cee4,runs/top_signoff.rst
95,oxb_top_eco,"first release 1.4 run: make signoff, sign-off of the ECO FAIL (17 passed): the patched sources and synthesis were not built yet; checks, own checks and ECO checks pass",,,,,,,,,,,2b8cee4,runs/top_signoff.rst
96,oxb_tile,first release 1.4 run: signoff --release on the build of row 93 (SIGNOFF PASS),+32.1,0.0,+8.6 (fast),,0,0,1448.9 (no taps),9584,9.57,,2b8cee4,runs/tile_signoff.rst
97,oxb_top_eco,"first release 1.4 run: signoff --release on the build of row 95 once the ECO checks had built its sources (31 passed, record failed on figures of the failed run: frozen 14/14, goals 8/8, faults 2/2, DRC 0); oxb_top's --release stopped",+39.6,0.0,+4.0 (fast),,0,0,9674.3 (no taps),,,53.67,2b8cee4,runs/top_signoff.rst
98,oxb_top_eco,"release 1.4 ECO: sign-off's DRC at seeds 21 to 26 on the checkout's GDS (equal to the release runs'), each pass on 130 of 648 windows, covering 462 of the ECO's 537 shapes together (make eco-drc-windows)",,,,,,0,,,,,2b8cee4,runs/top_signoff.rst
99,oxb_tile,"release 1.4 run: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone of 142cd53 (112 min 40 s beside other runs, SIGNOFF PASS, 28 passed)",+32.1,0.0,+8.6 (fast),,0,0,1448.9 (no taps),9584,9.57,,142cd53,runs/tile_signoff.rst
100,oxb_top,"release 1.4 run: make signoff, release 1.3's top rebuilt, DEF hash e1747bd3 as recorded (SIGNOFF PASS, 31 passed)",+39.6,0.0,+4.0 (fast),,0,0,9674.3 (no taps),58408,1.77,53.67,142cd53,runs/top_signoff.rst
101,oxb_top_eco,"release 1.4 run: make signoff, the metal-only ECO (SIGNOFF PASS, 31 passed: frozen 14/14, goals 8/8 with 0 cells added, removed, moved, resized and 18 nets rerouted, faults 2/2, whole block 113.57 mW); checks, own checks and ECO checks pass",+39.6,0.0,+4.0 (fast),,0,0,9674.3 (no taps),,,53.67,142cd53,runs/top_signoff.rst
102,oxb_tile,release 1.4 run: signoff --release on the build of row 99 (SIGNOFF PASS 29 passed),+32.1,0.0,+8.6 (fast),,0,0,1448.9 (no taps),9584,9.57,,142cd53,runs/tile_signoff.rst
103,oxb_top,"release 1.4 run: signoff --release on the build of row 100 (SIGNOFF PASS, 32 passed: frozen 7/7, faults 17/17, record 18/18)",+39.6,0.0,+4.0 (fast),,0,0,9674.3 (no taps),58408,1.77,53.67,142cd53,runs/top_signoff.rst
104,oxb_top_eco,"release 1.4 run: signoff --release on the build of row 101 beside the tile's --release (FAIL: levels found no tile run while its folder was rewritten, so record saw 53.67 mW without the tiles)",+39.6,0.0,+4.0 (fast),,0,0,9674.3 (no taps),,,53.67,142cd53,runs/top_signoff.rst
105,oxb_top_eco,"release 1.4 run: signoff --release on the build of row 101, alone (SIGNOFF PASS, 32 passed: frozen 14/14, goals 8/8, faults 2/2, record 18/18; 1,474 s)",+39.6,0.0,+4.0 (fast),,0,0,9674.3 (no taps),,,53.67,142cd53,runs/top_signoff.rst
106,oxb_top_eco,"release 1.4 ECO: sign-off's DRC at seed 27 on the checkout's build (ECO GDS SHA-256 51dc9403), pass on 130 of 648 windows (83,086 stock markers, 1,266 s)",,,,,,0,,,,,5c491d7,runs/top_signoff.rst
107,oxb_top_eco,"release 1.4 ECO: seeds 21 to 26 and 28 to 53 started and stopped once their clips were written, their windows read (scripts/drc_windows.py); no DRC result",,,,,,,,,,,5c491d7,runs/top_signoff.rst
108,oxb_top_eco,"release 1.4 ECO: sign-off's DRC at seed 28, pass (81,962 stock markers, 1,243 s)",,,,,,0,,,,,5c491d7,runs/top_signoff.rst
109,oxb_top_eco,"release 1.4 ECO: sign-off's DRC at seed 21 again, pass (84,210 stock markers as in row 98, 1,373 s)",,,,,,0,,,,,5c491d7,runs/top_signoff.rst
110,oxb_top_eco,"release 1.4 ECO: sign-off's DRC at seed 54 on 2 threads, pass (78,769 stock markers, 2,472 s); with seeds 21, 27 and 28 its windows cover all 537 of the ECO's shapes (make eco-drc-windows)",,,,,,0,,,,,5c491d7,runs/top_signoff.rst
111,oxb_tile,"synthesis at 667 ps: SLVT price 0.04 (the tool's own), high effort, taken over release 1.3's 0.2 and medium (1,219.8 um², -32.4 ps); eight settings compared",-31.6 (estimate),-844.4 (estimate),,,,,1176.9,,24.9,,111471b + work,runs/speed_grade.rst
112,oxb_tile,"667 ps trial: release 1.3's repair order (LVT sizing first), margins 10 ps: utilization 69.4%, over the 68.5% ceiling",+25.1,0.0,+9.0 (fast),,0,0,1495.3,9689,20.0,,111471b + work,runs/speed_grade.rst
113,oxb_tile,"667 ps trial: Vt swaps in place first, margins 10 ps: utilization 67.2%, under 67.5%",+23.8,0.0,+8.8 (fast),,0,0,1448.3,9303,32.2,,111471b + work,runs/speed_grade.rst
114,oxb_tile,"667 ps trial: Vt swaps first, setup and hold margins 15 ps (716 hold buffers): utilization 69.4%",+31.1,0.0,+13.5 (fast),,0,0,1495.1,9821,34.5,,111471b + work,runs/speed_grade.rst
115,oxb_tile,"667 ps trial: Vt swaps first, setup margin 15, hold 10 ps: utilization 68.4%",+33.7,0.0,+9.1 (fast),,0,0,1473.0,9531,35.5,,111471b + work,runs/speed_grade.rst
116,oxb_tile,"667 ps trial: as row 115 with the HB delay cells for hold: utilization 67.7%",+33.7,0.0,+9.6 (fast),,0,0,1458.9,9506,35.6,,27ee758,runs/speed_grade.rst
117,oxb_top,"667 ps trial on the tile of row 116 (routed; flat +16.0 ps setup, +3.2 ps hold on desc_data[8])",+9.4,0.0,+8.5 (fast),,0,0,,59366,2.8,,27ee758,runs/speed_grade.rst
118,both,"667 ps trial: global-route hold aims of 14 ps (tile) and 22 ps (top), in a trial build folder (flat +8.8 ps setup, +11.8 ps hold; tile +33.5/+11.8 ps at 68.1%)",+10.2,0.0,+13.3 (fast),,0,0,,63485,2.5,,be53135 + work,runs/speed_grade.rst
119,oxb_top,"667 ps trial: row 118 with hold repair keeping the setup margin (flat setup +2.5 ps on wgt_data[233]); taken back",+5.3,0.0,+13.6 (fast),,0,0,,63244,2.5,,be53135 + work,runs/speed_grade.rst
120,both,"row 118 rebuilt in the main build folder, same figures; make path-classes on it",+10.2,0.0,+13.3 (fast),,0,0,,63485,2.5,,077e4e9,runs/speed_grade.rst
121,both,"make signoff THREADS=8 SIGNOFF_FLAGS=--record on the build of row 120: SIGNOFF PASS at oxb_tile (29 passed: +36.7/+11.4 ps, 5.72 mW) and oxb_top (31 passed: +5.1/+12.0 ps, 129.85 mW, drop 1.28%); checks and own-checks PASS; flat +8.8/+11.8 ps",+5.1,0.0,+12.0 (fast),,0,0,10129.9 (no taps),63473,2.46,129.85,077e4e9 + work,runs/speed_grade.rst
122,both,"release 2.0 run: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a fresh clone with an empty build folder (58 min 9 s, beside CI): release 1.3 built from a8294f6 (hashes as recorded), both DEFs equal to row 121's, SIGNOFF PASS at oxb_tile (29) and oxb_top (31), checks and own-checks PASS",+5.1,0.0,+12.0 (fast),,0,0,10129.9 (no taps),63473,2.46,129.85,be19d50,runs/top_signoff.rst
123,oxb_tile,"release 2.0 run: signoff --release on the build of row 122 (SIGNOFF PASS, 30 passed: frozen 4/4, faults 1/1, record 14/14; 258 s)",+36.7,0.0,+11.4 (fast),,0,0,1452.9 (no taps),9662,35.05,,be19d50,runs/tile_signoff.rst
124,oxb_top,"release 2.0 run: signoff --release on the build of row 122 after row 123 (SIGNOFF PASS, 32 passed: frozen 7/7, goals 3/3, faults 18/18, record 18/18; 2,732 s)",+5.1,0.0,+12.0 (fast),,0,0,10129.9 (no taps),63473,2.46,129.85,be19d50,runs/top_signoff.rst
125,both,"CI: .ci/run on a clean clone of be19d50 with an empty HOME (make test 1,125 s, exit 0), beside row 122",,,,,,,,,,,be19d50,README.md
126,both,"release 2.1 step 1: power breakdown of release 2.0 by class (make power-report on row 121's sign-off runs, runs/power_2.0.tsv): 129.849 mW as signed off; hold cells 4.54 mW (input ports 3.11), SLVT 73.8% of the leakage",,,,,,,,,,129.85,0d29002,runs/margins_2.1.rst
127,oxb_top,"release 2.1 trial A on release 2.0's tile: descriptor queue change, hold aimed at 13 ps on global routes with the inputs 5 ps higher (flat +22.5 ps setup on the route stage, +11.2 ps hold on wgt_data; top's own cells 60.245 mW)",+16.2,0.0,+11.2 (fast),,0,0,,59400,3.7,,0d29002 + work,runs/margins_2.1.rst
128,both,"release 2.1 trial B: tile hold aim 13 ps and SLVT back to LVT above 22 ps (logic only: tile +22.0/+11.2 ps, 12.7% SLVT, 5.588 mW); top as row 127 (flat +19.6 ps setup, +9.2 ps hold on desc_data[8]; top 62.222 mW, clock tree 464 cells)",+19.6,0.0,+10.6 (fast),,0,0,,58382,2.7,,0d29002 + work,runs/margins_2.1.rst
129,oxb_top,"release 2.1 trial C: top aims 14 ps, inputs 6 ps higher, and the ECO on hold under 11.5 ps (840 to 1,330 hold buffers at margins of 10.8 to 12.5 ps; after it +14.4/+13.6 ps, flat setup +14.4 ps on the route stage; top 61.151 mW)",+14.7,0.0,+9.5 (fast),,0,0,,58449,2.7,,0d29002 + work,runs/margins_2.1.rst
130,oxb_top,"release 2.1 trial D: row 129 with setup repaired to 20 ps (ECO 696 hold buffers, after it +14.8 ps on desc_data[16] alone, flat input hold 21 to 23 ps)",+18.1,0.0,+6.1 (fast),,0,0,,58496,2.7,,0d29002 + work,runs/margins_2.1.rst
131,oxb_top,"release 2.1 trial E: row 130 with the inputs 2 ps higher (ECO 918 hold buffers, after it +17.4/+13.3 ps; input hold still 21 to 24 ps; top 61.603 mW)",+17.4,0.0,+9.3 (fast),,0,0,,58328,2.6,,0d29002 + work,runs/margins_2.1.rst
132,oxb_top,"release 2.1 trial F: row 131 with hold after the tree clearing misses only (no ECO; inputs 15 to 17 ps alone, flat +17.8 ps setup, +10.2 ps hold on wgt_valid; top 61.384 mW)",+17.8,0.0,+11.7 (fast),,0,0,,58256,2.6,,0d29002 + work,runs/margins_2.1.rst
133,oxb_top,"release 2.1 trial G: row 132 with late taps for the columns' registers (401 tree buffers against 443, clk insertion 356.2 ps; flat +22.0 ps setup, +10.6 ps hold, inputs +39.0 ps setup; top 61.872 mW)",+27.1,0.0,+10.6 (fast),,0,0,,58539,2.8,,0d29002 + work,runs/margins_2.1.rst
134,oxb_top,"release 2.1 trial H: row 133 with the tree builder told not to delay one tree to meet another; the same layout (the east tap kept 164 buffers), taken back",+27.1,0.0,+10.6 (fast),,0,0,,58539,2.8,,0d29002 + work,runs/margins_2.1.rst
135,both,"release 2.1 trial I: flops join the tile's Vt recovery (2,392 of 3,362 swapped, 10.4% SLVT, 5.532 mW); top ECO on hold under 10.5 ps put in 1,583 hold buffers (flat input setup fell to +18.9 ps; top 61.228 mW), so the hold floor was taken back",+21.1,0.0,+9.6 (fast),,0,0,,58691,2.8,,0d29002 + work,runs/margins_2.1.rst
136,both,"release 2.1 trial J: row 135 without the hold ECO, the settings committed in b76f363 (flat +21.1 ps setup, +11.2 ps hold, clk insertion 364.8/skew 34.9 ps; top 61.007 mW, block 127.40 mW with twelve tiles of row 135)",+21.1,0.0,+9.6 (fast),,0,0,,58691,2.8,127.40,b76f363,runs/margins_2.1.rst
137,both,"release 2.1: make signoff THREADS=8 SIGNOFF_FLAGS=--record on the build of b76f363 (56 min 53 s, DEFs equal to row 136's: top a6397244, tile 349b3fd5): SIGNOFF PASS at oxb_tile (29 passed: +25.3/+12.0 ps, 5.532 mW) and oxb_top (31 passed: +26.7/+10.6 ps, 127.40 mW, drop 1.75%); checks and own-checks PASS; flat +21.1/+11.2 ps; make power-report (runs/power_2.1.tsv)",+26.7,0.0,+10.6 (fast),,0,0,9819.8 (no taps),58679,2.81,127.40,b76f363 + records,runs/margins_2.1.rst
138,both,"release 2.1 run: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a fresh clone of bf5c74e with an empty build folder (56 min 34 s, beside CI): release 1.3 built from a8294f6 (hashes as recorded), DEFs equal to row 137's (top a6397244, tile 349b3fd5), SIGNOFF PASS at oxb_tile (29 passed) and oxb_top (31 passed), checks and own-checks PASS, recorded figures equal to those committed",+26.7,0.0,+10.6 (fast),,0,0,9819.8 (no taps),58679,2.81,127.40,bf5c74e,runs/margins_2.1.rst
139,oxb_tile,"release 2.1 run: signoff --release on the build of row 138 (SIGNOFF PASS, 30 passed: frozen 4/4, faults 1/1, record 14/14; 321 s)",+25.3,0.0,+12.0 (fast),,0,0,1449.1 (no taps),9597,10.37,,bf5c74e,runs/tile_signoff.rst
140,oxb_top,"release 2.1 run: signoff --release on the build of row 138 after row 139 (SIGNOFF PASS, 32 passed: frozen 7/7, goals 3/3 with 127.4 mW against 128, faults 18/18, record 18/18; 2,498 s)",+26.7,0.0,+10.6 (fast),,0,0,9819.8 (no taps),58679,2.81,127.40,bf5c74e,runs/top_signoff.rst
141,both,"CI: .ci/run on a clean clone of bf5c74e with an empty HOME (make test 1,255 s, exit 0), beside row 138",,,,,,,,,,,bf5c74e,README.md
142,both,"make checks CHECK_THREADS=3 with the Vt budgets at 28% by level, on make route-tile views-tile route-top THREADS=8 in an empty build folder (DEFs equal to row 138's: top a6397244, tile 349b3fd5): checks PASS, SLVT tile 10.37% of 9,597 and all levels 7.82% of 173,843 against 28%, top 2.81% of 58,679 against 5%; flat setup +21.1 ps, hold +11.2 ps (1 min 7 s). make check-vt with TILE_SLVT_MAX=10.0 on the same build: FAIL on slvt_oxb_tile (10.37% against 10%)",+21.1 (flat),0.0,+11.2 (flat),,0,0,,173843,7.82,,f31be95 + work,doc/checks.rst
143,oxb_top,"make reset-check-top RESET_CHECK_PLUSARGS=+reset_ns=40: the four-state reset check with every reset held 40 ns, the interface's shortest (8 ring_clk cycles): RESET CHECK PASS",,,,,,,,,,,f31be95 + work,doc/plan/verification.rst
144,both,"make signoff THREADS=8 SIGNOFF_FLAGS=--record on a fresh clone of 63ef467 with an empty build folder (56 min 39 s, beside CI): release 1.3 built from a8294f6, DEFs equal to row 138's (top a6397244, tile 349b3fd5), SIGNOFF PASS at oxb_tile (29 passed), SIGNOFF OPEN at oxb_top (30 passed; goals open on die_area_um2 62,714 against the lock's 55,000, the pending row), checks (Vt at 28% by level) and own-checks PASS, figures equal to release 2.1's",+26.7,0.0,+10.6 (fast),,0,0,9819.8 (no taps),58679,2.81,127.40,63ef467,runs/top_signoff.rst
145,both,"CI: .ci/run on a clean clone of 63ef467 with an empty HOME (make test 1,284 s, exit 0), beside row 144",,,,,,,,,,,63ef467,README.md
146,both,"make start (release 1.3 from a8294f6, now always at START_THREADS=8) then make start-check: PASS, tile b29a5d30 and top e1747bd3 as recorded; seen to fail: make start-check START_THREADS=6 (no hash recorded at START_THREADS=6, FAIL) and make start-check START_DIR naming a copy whose top DEF is cut off after 1,000 bytes (hash differs, FAIL)",,,,,,,,,,,7e3b5c1 + work,doc/checks.rst
147,both,"make signoff (THREADS not given, so 6) on a fresh clone of 7e3b5c1 with an empty build folder, as filed: 79 min 36 s, exit 2. Release 1.3 built at 6 with DEFs equal to the hashes recorded at 8 (tile b29a5d30, top e1747bd3); both levels' DEFs equal to release 2.1's (top a6397244, tile 349b3fd5); SIGNOFF PASS at oxb_tile, SIGNOFF OPEN at oxb_top on the pending die-area row alone, checks PASS; own-checks FAIL on start-check alone (no hash recorded at THREADS=6); the other FAIL lines of the log came from the planted faults of equiv-spares-fault and scan-sim-fault, which passed",+26.7,0.0,+10.6 (fast),,0,0,9819.8 (no taps),58679,2.81,127.40,7e3b5c1,README.md
148,both,"make signoff (THREADS not given, so 6) on a fresh clone of 11fb855 with an empty build folder (86 min 32 s, beside row 149 for its first 23 min): exit 0. Release 1.3 built at START_THREADS=8, start-check PASS (tile b29a5d30, top e1747bd3); both levels' DEFs equal to release 2.1's (top a6397244, tile 349b3fd5); SIGNOFF PASS at oxb_tile (30 passed), SIGNOFF OPEN at oxb_top (31 passed; goals open on die_area_um2 62,714 against 55,000, the pending row); checks and own-checks PASS, the planted-fault lines marked expected",+26.7,0.0,+10.6 (fast),,0,0,9819.8 (no taps),58679,2.81,127.40,11fb855,README.md
149,both,"CI: .ci/run on a clean clone of 11fb855 with an empty HOME (make test 1,386 s, exit 0), beside row 148",,,,,,,,,,,11fb855,README.md
