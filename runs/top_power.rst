Top power
=========

Power here is sign-off's ``power_mw`` on the whole ``test=workload`` run at
the typical corner and the signed-off period (741 ps), as in release 1.0.
The top's run counts each tile with the power of the tile's own run, so the
whole block is the top's own cells plus twelve times 5.01 mW.
``make power-report`` runs sign-off's power check of each level on its own
and groups its per-instance table. In that run of the top the tiles count
only what their Liberty views state, which is nothing, so its total is the
top's own cells.

The report sorts the cells into classes (clock tree, clock gates, flops,
repair and wire buffers, port buffers, hold cells, the inverters and
buffers of synthesis, and other logic) and into units. A buffer or inverter
counts to the unit of the register, gate or port that starts its chain, and
a gate counts to the unit it feeds, so a bus's wire power lands on the unit
that drives it. It then lists the 30 nets whose drivers draw most and the 30
buses by the power of their driving chains, with routed length, layers and
toggles per cycle. It stops with a failure on a missing file, an unparsed
line or an instance that the DEF lacks; a power table with a word in place
of a figure was seen to fail it.

Where the power went in release 1.0
-----------------------------------

Row 50 rebuilt the layout of 0cadc4c and ran the power check alone: 63.76 mW
for the top's own cells, the issue's figure. Three things stood out.

- Flops drew 23.7 mW, 19.3 mW of it internal. A scan flop takes about
  1.2 fJ on its clock pin in every cycle it is clocked (2 uW at 1.35 GHz),
  whatever its data does. The collector's 4,928 flops, gated most of the
  time, drew 0.18 uW each. The weight pipeline clocked 1,792 flops for every
  beat: a copy of the FIFO head, five stages along the spine and a copy of
  the beat in each of the three group repeaters.
- The clock network drew 13.4 mW: 7.9 mW in the tree, 6.9 mW of it in 406
  BUFx12f leaves that each drove about 12 sinks, and 5.5 mW in 1,367 copies
  of the clock gates. A copy's clock pin is 2.3 fF, as much as 4.6 flops.
- Wires: the 256-bit buses to the tiles (egress lanes and weights, about
  190 um of routed wire a bit) and from the switches drew most of the 21 mW
  of buffers and inverters. A bit needs at least about 143 um to reach its
  four tiles (across the spine and between the group's two tile columns),
  and the data toggle as random words do (0.44 to 0.48 a cycle), so the
  buses themselves had little to give.

Steps
-----

Each step ran the top from synthesis or placement to GDS and the power check
on its result, and the steps that paid were kept.

============================= ====== ====== ====== ====== ====== ====== ====== ======
Top's own cells (mW)          1.0    store  copies leaves copies one    port   1.1
                                            32     50 ps  64     weight gates
                                                                 reg.
============================= ====== ====== ====== ====== ====== ====== ====== ======
row                           50     53     54     55     56     58     62     73    
clock tree                    7.95   8.59   6.50   5.47   4.31   4.66   4.56   5.13
clock gates                   5.46   4.63   3.57   3.61   3.15   2.84   3.13   3.46
flops                         23.72  19.63  19.68  19.74  20.06  18.66  18.63  18.31
repair and wire buffers       11.80  12.51  12.70  12.15  12.50  14.64  14.81  14.66
port buffers                  0.57   0.36   0.32   0.32   0.55   0.33   0.40   0.36
hold cells                    1.40   1.85   1.84   1.66   1.49   2.06   1.54   1.96
inverters and buffers of      9.24   8.24   8.33   8.63   8.23   5.78   5.89   5.88
synthesis
other logic                   3.60   4.32   4.31   4.30   4.50   3.84   3.80   3.89
total                         63.76  60.14  57.25  55.88  54.80  52.81  52.75  53.64
clock gate cells              1,367  1,448  786    786    545    454    596    764  
hold cells (count)            4,835  5,905  5,993  5,250  4,977  6,480  4,687  6,099
============================= ====== ====== ====== ====== ====== ====== ====== ======

Weight store (RTL, row 53). A popped beat now stays in its FIFO entry until
the weight register takes it six cycles later, and only a six-bit load mark
travels. The FIFO keeps four beats for the port and the waves and has nine
entries; the plan (Weight path) shows why nine never overwrite a beat before
it is read, and the assertion ``store_no_overwrite`` checks it in every bench
run (it fires with eight). Flops fell by 4.1 mW and gates by 0.8 mW, while
the beat now crosses the spine from the entries' multiplexer.

Gate copies and leaves (flow, rows 54 to 56). Clusters of up to 32 registers
within 30 um halved the copies, and leaves aimed at 50 ps took the tree from
555 to 400 cells, with fewer hold cells too. Copies of 64 registers within
40 um went further, but see below.

One weight register (RTL, row 58). The three group repeaters loaded the same
beat into three registers. One register now drives the weight ports of all
twelve tiles, 512 flops and their gate copies fewer. Its longer net took
more repair buffers (14.6 mW against 12.5), but flops and the inverters of
synthesis fell by more.

Port gates (flow, row 62). With copies of 64 registers, the read-data, weight
FIFO and descriptor registers were clocked later than the mean arrival that
their input budgets count from, and input-port hold cells rose from 2,752 to
4,980. Their gates alone went back to copies of 16 within 20 um.

Sign-off's checks then set two limits (rows 60 and 63 to 71). The make
signoff run on the layout of row 58 failed the clock slew (copies of 64
registers slewed to 82 ps at the typical corner, over 60 ps) and the drop
(2.04% under tile 0, over 2%). The drop went to 1.12% with the M8 straps in
pairs (``doc/flow.rst``, Top power grid; row 63). For the slew the copies had
to shrink again:

=============================================== ======= ============ ========
Copies, leaves (row)                            worst   top's own    whole
                                                slew    (mW)         block
                                                (ps)                 (mW)
=============================================== ======= ============ ========
64 within 40 um, 50 ps (63)                     74.5    53.06        113.19
32 within 30 um, 50 ps (64)                     49.3    54.58        114.70
32 within 30 um, 60 ps (66)                     50.5    54.10        114.23
32 within 30 um, 60 ps, collector trees (68)    42.8    53.55        113.68
40 within 32 um, 50 ps (67)                     52.0    53.64        113.76
40 within 32 um, 60 ps (69)                     51.8    54.10        114.23
40 within 32 um, 60 ps, collector trees (70)    52.2    53.34        113.47
40 within 32 um, 50 ps, collector trees (71)    53.3    52.67        112.80
=============================================== ======= ============ ========

"Collector trees" means that the collector's entry gates, whose registers
load in about 3% of cycles, are not copied but get a tree behind them from
the builder, which switches only when the gate is open. Row 71 drew least,
and its make signoff run passed every check but the clocks': the builder
hung the gate copies of the psum output registers one leaf below the east
tap, 117 ps ahead of the mean arrival, and 278 of 3,855 port registers were
outside the 30 ps that sign-off allows. Row 67, without the collector
trees, passes the clock checks (sign-off's clocks check alone on its
layout), and is release 1.1's flow.

Steps that did not pay and were taken out:

=============================================== ======= ======= ==================================
Trial (row)                                     before  after   reason
=============================================== ======= ======= ==================================
leaves at 60 ps, copies of 16 (51)              63.76   62.78   superseded by the steps above,
                                                                with 2,700 more hold cells
repair spending slack on power (52)             62.78   62.96   no gain
leaves at 70 ps, copies of 32 (57)              55.88   56.21   1,450 more hold cells
setup repair a few cells at a time (59)         54.80   61.00   kept the 15,000 buffers of the
                                                                placement that the clock tree
                                                                stage's repair takes out
tile leaves at 50 ps (61), per tile             5.01    5.29    the tile's tree grew from 100 to
                                                                134 cells
=============================================== ======= ======= ==================================

Release 1.1
-----------

The release run (row 73, ``make signoff`` on a fresh clone of 67168e9) drew
113.76 mW on the workload: the top's own cells 53.64 mW (63.76 in release
1.0, 15.9% less) and the twelve tiles 60.13 mW. That meets both targets, at
most 54.0 mW for the top and the sign-off goal of at most 114 mW for the
block, by 0.36 and 0.24 mW. Its layout is the one of row 67 (the same DEF),
so the class figures above and the units below come from that run's power
check.

====================================== ======== ========
Unit (chains count to their source)    1.0 (mW) 1.1 (mW)
====================================== ======== ========
weight register to the tiles           (none)   8.55
group repeaters (egress, and weights   15.04    7.08
in 1.0)
ingress switches                       6.54     6.69
middle switches                        6.56     6.19
weight pipeline stages and head copy   8.28     (none)
clock tree                             7.94     5.12
read data                              3.16     3.28
route stage                            2.21     2.28
request table                          2.33     2.25
weight FIFO entries                    1.38     1.81
input-port hold and buffers,           1.08     1.35
``bank_rdata``
====================================== ======== ========

What was not done
-----------------

The 256-bit buses to the tiles keep their wire: the tile ports fix their
pins, so each bit reaches pins about 143 um apart, and the data is random.
Bus-invert coding or another lane order would need new tile ports or a new
route stage and were not tried. The input hold cells follow from the
specification's minimum input delay of 0 with 5% derates; useful skew on
the read-data registers was not tried. The tiles were not changed (5.01 mW
each).

Release 1.3: re-layout with spare cells
---------------------------------------

``make power-report`` (``scripts/power_report.py`` on sign-off's power runs of the release 1.3 run,
rows 86 and 87) gives the spares classes of their own, taken from the insertion lists. Release
1.2's column is row 73's (the ECO added 0.0016 mW of logic to it).

============================= ========= =========
Top's own cells (mW)          1.2       1.3
============================= ========= =========
spare clock gates and enables (none)    0.004 (10 gates, 10 inverters)
spare flops                   (none)    0.000 (40)
spare logic and ties          (none)    0.001 (714, leakage)
clock tree                    5.13      5.35
clock gates                   3.46      3.36
flops                         18.31     18.12
repair and wire buffers       14.66     15.85
port buffers                  0.36      0.41
hold cells                    1.96      1.64
inverters and buffers of      5.88      5.06
synthesis
other logic                   3.89      3.88
total                         53.64     53.67
hold cells (count)            6,099     5,241
============================= ========= =========

The tile reads 4.99 mW (sign-off, row 86; 5.01 in release 1.2), its 60 spare cells under 0.001
mW, so the twelve tiles take 59.90 mW and the block 113.57 mW, 0.43 mW within the goal of 114 mW
(1.2: 113.76). No recovery attempt was needed. The spare gates' clock pins load the tree's last
stage, whose switching is booked to the clock tree class: ten ``ICGx2`` pins of about 2.3 fF add
about 2 uW each by the design review's estimate, which this report does not split out. The
re-layout moved more than the spares: repair buffers rose by 1.19 mW and hold cells fell by 858
cells and 0.32 mW.
