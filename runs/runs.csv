run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,placement_overflow,route_overflow,drc,cell_area_um2,cells,slvt_pct,commit,record
1,oxb_tile,synthesis OC=4,-33.1 (estimate),-467.1 (estimate),,,,,1178.4,7832,10.4,5755f58 + work,runs/tile_synthesis.rst
2,oxb_tile,synthesis OC=3,+3 (estimate),,,,,,907.1,5972,,5755f58 + work,runs/tile_synthesis.rst
3,oxb_tile,synthesis OC=2,+2 (estimate),,,,,,626.2,4210,,5755f58 + work,runs/tile_synthesis.rst
4,oxb_tile,placement,+28.0,0.0,+24.6,0.099,not run,not run,1366.0,8651,31.3,5755f58 + work,runs/tile_placement.rst
5,oxb_tile,placement,+40.7,0.0,+29.3,0.099,not run,not run,1394.0,8968,9.8,5755f58 + work,runs/tile_placement.rst
6,oxb_tile,placement,+35.8,0.0,+29.1,0.099,not run,not run,1397.1,8963,9.6,5755f58 + work,runs/tile_placement.rst
7,oxb_tile,placement,+27.5,0.0,+25.8,0.099,not run,not run,1381.6,8728,8.0,18c9ba1 + work,runs/tile_placement.rst
8,oxb_request_table,synthesis alone,+33.4 (estimate),0.0,,,,,402.1,2748,,18c9ba1 + work,runs/top_synthesis.rst
9,oxb_top,synthesis OC=4,-103.1 (estimate),-17906.2 (estimate),,,,,6970.0,39735,,18c9ba1 + work,runs/top_synthesis.rst
10,oxb_top,placement,-32.8,-211.3,+10.9,,not run,not run,11407.6,75581,0.4,18c9ba1 + work,runs/top_placement.rst
11,oxb_top,placement,+23.1,0.0,+10.9,,not run,not run,11337.9,75217,0.5,18c9ba1 + work,runs/top_placement.rst
12,oxb_top,placement,+26.8,0.0,+11.1,0.097,not run,not run,11366.2,75322,0.7,18c9ba1 + work,runs/top_placement.rst
13,oxb_top,synthesis OC=4,-88.3 (estimate),-13282.0 (estimate),,,,,6937.4,39748,,55460cf + work,runs/top_synthesis.rst
14,oxb_top,placement,+23.7,0.0,+11.2,0.096,not run,not run,11402.1,75772,0.6,55460cf + work,runs/top_placement.rst
15,oxb_request_table,synthesis alone,+27.4 (estimate),0.0,,,,,401.7,2742,,55460cf + work,runs/top_synthesis.rst
16,oxb_tile,detailed route (M3 pins 24 nm),,,,,0,660,,,,42324e8 + work,runs/tile_route.rst
17,oxb_tile,detailed route (area_growth 1.23),+24.3,0.0,+9.3 (fast),,0,0,1465.8,9359,7.6,42324e8 + work,runs/tile_route.rst
18,oxb_tile,detailed route (area_growth 1.243),+26.5,0.0,+9.8 (fast),0.098,0,0,1467.3,9483,9.6,42324e8 + work,runs/tile_route.rst
19,oxb_tile,sign-off on the routed tile,+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,42324e8 + work,runs/tile_signoff.rst
20,oxb_top,clock tree (gates as synthesized),-9.0,,-59.4 (fast),0.096,not run,not run,,,,42324e8 + work,runs/top_route.rst
21,oxb_top,clock tree (gates at the leaves),+10.6,0.0,+9.9 (fast),0.096,not run,not run,10575.4,67062,1.8,42324e8 + work,runs/top_route.rst
22,oxb_top,global route (spine 40 um),,,,0.096,2.8x peak (stopped),not run,,,,42324e8 + work,runs/top_route.rst
23,oxb_top,global route (collector entries at tiles),,,,,2.4x peak (stopped),not run,,,,42324e8 + work,runs/top_route.rst
24,oxb_top,global route (spine 50 um),+5.4,0.0,+10.0 (fast),0.096,overflow after repair (stopped),not run,11857.4,75293,2.8,42324e8 + work,runs/top_route.rst
25,oxb_top,global route (spine 60 um),+25.7,0.0,+10.0 (fast),0.096,overflow after repair (stopped),not run,12263.3,78958,2.4,42324e8 + work,runs/top_route.rst
26,oxb_top,global route (spine 60 um; west 68 um; routed again after repair),-23.8 (global routes),,+1.2 (fast),0.097,0,not run,12237.4,75015,2.2,42324e8 + work,runs/top_route.rst
27,oxb_top,detailed route (taps trimmed),+27.7,0.0,+7.4 (fast),0.097,0,0,10607.9,65003,2.5,42324e8 + work,runs/top_route.rst
28,oxb_top,detailed route (cures against crosstalk on),+4.2 (global routes),,,0.096,0,1694 (stopped),,,,42324e8 + work,runs/top_route.rst
29,oxb_top,detailed route (first sign-off),+26.1,0.0,+5.6 (fast),0.096,0,0,10838.4,67245,2.4,42324e8 + work,runs/top_route.rst
30,oxb_top,sign-off on the first routed top,-191.7 (scan_in),,+6.6 (fast),0.096,0,0 router; 136 M6.W.2 and 22 V7.M7.EN.1,10712,,2.4,42324e8 + work,runs/top_signoff.rst
31,oxb_top,detailed route (grid 10.8 um; M8 0.576 um; port buffers kept),+28.1,0.0,+9.6 (fast),0.096,0,0,10723.2,65917,2.5,42324e8 + work,runs/top_route.rst
32,oxb_top,sign-off on the routed top (recorded),+36.2,0.0,+9.1 (fast),0.096,0,0,10597 (no taps),65905,2.5,42324e8 + work,runs/top_signoff.rst
33,oxb_top,detailed route (top runs behind the tiles in each core chain),+25.3,0.0,+7.7 (fast),0.096,0,0,10621 (no taps),66239,2.5,e5d0668,runs/top_route.rst
34,oxb_tile,sign-off from a clean checkout (make signoff; recorded),+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,e5d0668,runs/tile_signoff.rst
35,oxb_top,sign-off from a clean checkout (make signoff; recorded),+30.7,0.0,+6.9 (fast),0.096,0,0,10621 (no taps),66239,2.5,e5d0668,runs/top_signoff.rst
36,oxb_top,detailed route (hold repair with delay cells),+18.9,0.0,+8.6 (fast),0.096,0,0,10246 (no taps),62744,2.6,98f2bf1 + work,runs/top_hold.rst
37,oxb_top,detailed route (route hold margin 10 ps),+17.7,0.0,+8.8 (fast),0.096,0,0,10246 (no taps),62729,2.6,98f2bf1 + work,runs/top_hold.rst
38,oxb_top,detailed route (scan runs ordered by clock leaf),+15.2,0.0,+9.2 (fast),0.096,0,0,10008 (no taps),58990,2.7,09e4998,runs/top_hold.rst
39,oxb_top,sign-off on the build of row 38 (not recorded),+21.9,0.0,+6.6 (fast),0.096,0,0,10008 (no taps),58990,2.7,09e4998 + work,runs/top_signoff.rst
40,oxb_top,detailed route (route hold margin 15 ps),+14.5,0.0,+11.4 (fast),0.096,0,0,10019 (no taps),59145,2.7,a94a754,runs/top_hold.rst
41,oxb_top,detailed route (route hold margin 20 ps; not kept),+5.1,0.0,+16.0 (fast),0.096,0,0,10290 (no taps),63808,2.5,a94a754 + work,runs/top_hold.rst
42,oxb_tile,sign-off from a clean checkout (make signoff; recorded),+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,a94a754,runs/tile_signoff.rst
43,oxb_top,sign-off from a clean checkout (make signoff; recorded),+21.7,0.0,+8.7 (fast),0.096,0,0,10019 (no taps),59145,2.7,a94a754,runs/top_signoff.rst
44,oxb_tile,release run (signoff --release) on the build of row 42,+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,a94a754,runs/tile_signoff.rst
45,oxb_top,release run (signoff --release) on the build of row 43,+21.7,0.0,+8.7 (fast),0.096,0,0,10019 (no taps),59145,2.7,a94a754,runs/top_signoff.rst
46,oxb_tile,confirmation: make signoff on a clean checkout of the records commit,+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,7ffb727,runs/tile_signoff.rst
47,oxb_top,confirmation: make signoff on a clean checkout of the records commit,+21.7,0.0,+8.7 (fast),0.096,0,0,10019 (no taps),59145,2.7,7ffb727,runs/top_signoff.rst
48,oxb_tile,confirmation: release run (signoff --release) on the build of row 46,+32.2,0.0,+9.4 (fast),0.098,0,0,1452.2 (no taps),9483,9.6,7ffb727,runs/tile_signoff.rst
49,oxb_top,confirmation: release run (signoff --release) on the build of row 47,+21.7,0.0,+8.7 (fast),0.096,0,0,10019 (no taps),59145,2.7,7ffb727,runs/top_signoff.rst
