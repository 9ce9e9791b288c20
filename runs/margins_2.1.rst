Release 2.1 trials: margins and power at 667 ps
===============================================

Release 2.1 lays release 2.0's block out again at 667 ps, to reach +15 ps of setup at both levels
and flat, +10 ps of hold flat and at most 128 mW. This record follows the power breakdown, the
input-port classes, the hold aims, the tile's Vt recovery and the top's clock tree through the
trials (rows 126 to 136 of ``runs.csv``). Every trial ran at ``THREADS=8`` in a build folder of
its own. Flat figures are ``make checks`` and ``make path-classes``, and power is sign-off's
power check of that build at the typical corner on the workload.

Power of release 2.0 by class (row 126)
---------------------------------------

``make power-report`` on release 2.0's sign-off runs (row 121) adds up to 129.849 mW, the figure
that sign-off reports. The whole table is ``runs/power_2.0.tsv``.

========================================= ======== ========= ============ ==========
Class (mW)                                Top      One tile  Block        Planned
========================================= ======== ========= ============ ==========
clock tree                                5.312    0.683     13.505
clock gates                               3.949    0.111     5.279
flops                                     20.365   2.261     47.492
repair and wire buffers                   16.988   0.247     19.950
port buffers                              0.703    0.341     4.792
hold cells, input ports                   1.620    0.124     3.109        step 2, 3
hold cells, scan ``SI``                   0.389    0.044     0.920        step 3
hold cells, core                          0.412    0.008     0.506        step 3
inverters and buffers of synthesis        6.709    0.328     10.646
logic                                     4.730    1.576     23.643       step 4
total                                     61.184   5.722     129.849
leakage of SLVT cells                     0.048    0.034     0.451        step 4
========================================= ======== ========= ============ ==========

The planned savings were about 1.3 mW from the top's hold cells (an aim well under 22 ps, case
28), 0.25 to 0.6 mW of tile leakage from the Vt recovery, and the input ports' padding once it
left the setup paths. That named about 2 mW against the 1.85 mW that 128 mW needs, which is why
the tree (below) was looked at as well.

Input-port classes (case 26)
----------------------------

Both port classes were read by their clock terms in the flat run. The reference register is
launched late (5%) and the port register captured early (5%), with no common-path credit, and
at the fast corner the other way round. The hold padding sat on the setup path.

=============================== ============ ============ ============ ============
Worst path, flat                Ref. / cap.  Hold cells   Other cells  Slack
                                clock (ps)   (ps)         (ps)         (ps)
=============================== ============ ============ ============ ============
release 2.0, ``desc_*`` setup   384.5/325.0  58.2         194.0        +8.8
release 2.0, ``wgt_*`` setup    384.5/347.7  245.0        27.2         +15.2
release 2.0, ``desc_*`` hold    208.3/241.6  40.9         23.0         +22.4
release 2.0, ``wgt_*`` hold     208.3/247.5  50.8         22.8         +24.4
release 2.1, ``desc_*`` setup   376.5/326.4  0.0          135.9        +52.1
release 2.1, ``wgt_*`` setup    376.5/324.0  168.6        61.1         +37.7
release 2.1, ``desc_*`` hold    204.6/237.8  31.3         18.4         +13.3
release 2.1, ``wgt_*`` hold     204.6/237.4  42.3         12.2         +13.4
=============================== ============ ============ ============ ============

Release 2.0's ``desc_valid`` path ran through the push, the slot compare and the entry mux, and
then through a 58 ps ``HB3`` that hold repair had put on the mux output for the data bits. The
descriptor queue's shift select now compares the push slot alone (``runs/rtl_2.1.patch``), so
``desc_valid`` reaches the entries only through their clock gates and the data bits carry the
padding alone. The locked top bench passes with it (16 of 16, 98.7%, 11 cycles to the first
beat) and equivalence is unchanged in kind. The weight ports were padded 20 ps past what flat
hold needed, which the aims below take back. The gated entry registers were 4.5 ps late at
the fast corner against the top's mean in trial D and 5.9 ps late at the slow one, so their
lateness was not taken further out of the tree.

Hold aims (case 27)
-------------------

Release 2.0 aimed at 14 ps in the tile and 22 ps at the top. The top's own classes read the
same hold flat as alone (10.6 ps on the address generators in row 133), while the inputs' flat
hold sat from 5 ps under to 1 ps over the top's own in the trials, depending on where the flat
reference fell. The top now
aims at 14 ps on global routes, and at 16 ps on the core inputs, through a minimum input delay
of -2 ps that only the flow reads (``input_hold_offset``). Hold after the tree only clears
misses: aimed there on placement estimates, the inputs ended 5 to 8 ps over the aim (trials D
and E). The tile aims at 13 ps, since its flat hold is its own plus 0.4 ps and routing took 2.6
ps of a 14 ps aim.

Detailed routing moved the top's worst hold by up to 4 ps against global routes, either way.
An ECO on hold under a floor was tried (rows 129 to 131 and 135). Its hold repair put in 696 to
1,583 hold cells each time, where in row 135 five endpoints were under the floor, took the
inputs' setup down with them (flat +18.9 ps in row 135) and cost about 0.2 mW, so the floor was
taken back. The ECO stage now reads the
routing stage's parasitics, because extracting in it dropped the router's patches, and routes
the nets of changed cells again. It runs only on violations.

Tile Vt recovery
----------------

A stage after detailed routing (``flow/vt_recover.tcl``, ``8_vt``) swaps each SLVT cell to its
LVT twin in place, the cells with most slack first, and keeps a swap only if the cell's paths
and the whole tile keep 22 ps. Cells that drive a clock net stay, so the tile's tree is the
one built, though the swapped flops' clock pins moved its mean arrival 5.6 ps later at the slow
corner. Both flavors share their footprint, so utilization and wires are unchanged. The tile's boundary paths were judged flat (egress and weight path classes).

=============================== ========= =========== ======== =========== ==========
Tile                            Setup     Hold fast   SLVT     Util.       Power
=============================== ========= =========== ======== =========== ==========
release 2.0 (row 121)           +33.5     +11.8       35.1%    68.13%      5.722 mW
logic only, margin 22 (row 128) +22.0     +11.2       12.7%    67.95%      5.588 mW
flops too (rows 135, 136)       +22.0     +12.1       10.4%    67.95%      5.532 mW
=============================== ========= =========== ======== =========== ==========

A margin of 18 ps swapped 85 more cells (row 135's tile) and was not taken, since it would
leave the flat tile classes 3 ps over the target.

Top clock tree
--------------

With the tile's new views the top's placement changed, and the tree builder built 443 buffers
where release 2.0's had 343, 1.3 mW more (rows 128 to 132). Each column's tap drives two tiles
and the top's registers near them. The tiles' trees arrive about 140 ps after their pins, so the
builder delayed every register branch of the tap by a chain of buffers (47 buffers for 42
registers at one column). The registers by each column now hang from a late tap behind the
column's tap, which the tap trim delays as a whole with two to four trunk buffers, and the
column's tap drives only the tiles. That took the tree to 385 buffers and the insertion from
379.8 to 364.8 ps at the slow corner, with skew 34.9 ps (row 136). The builder's option not to
delay one tree for another changed nothing (row 134): the east tap keeps 72 to 164 buffers for
its 322 sinks, behind the collector's clock gates, depending on the placement.

Trials
------

=== =============================================== ======== ======== ======== ======== =======
Row Change                                          Route    Flat     Flat     Top's    Block
                                                    setup/   setup    hold     cells    (mW)
                                                    hold                       (mW)
=== =============================================== ======== ======== ======== ======== =======
127 queue change, top aims 13 ps, inputs +5 ps      +16.2/   +22.5    +11.2    60.245   (old
    (release 2.0's tile)                            +11.2                               tile)
128 tile aim 13 ps, Vt recovery of logic            +19.6/   +19.6    +9.2     62.222   129.28
                                                    +10.6
129 top aim 14 ps, inputs +6 ps, hold ECO           +14.4/   +14.4    +11.2    61.151   128.21
                                                    +13.6
130 setup repaired to 20 ps                         +14.8/   +18.1    +11.2
                                                    +13.3
131 inputs +2 ps                                    +17.4/                     61.603   128.66
                                                    +13.3
132 hold after the tree clears misses only          +17.8/   +17.8    +10.2    61.384   128.44
                                                    +11.7
133 late taps for the columns' registers            +27.1/   +22.0    +10.6    61.872   128.93
                                                    +10.6
134 builder not to delay trees (same layout)        as 133
135 flops in the tile's recovery, hold ECO          +17.7/   +18.9    +12.1    61.228   127.62
                                                    +13.1
136 row 135 without the hold ECO (taken)            +21.1/   +21.1    +11.2    61.007   127.40
                                                    +9.6
=== =============================================== ======== ======== ======== ======== =======

Route figures are the top's own after the ECO where one ran, with the inputs' offset in the hold
figure. Block figures add twelve tiles of the tile run of their row (5.588 mW, then 5.532 mW).
The top's own power moved by up to 1 mW between trials with the same settings for the tree,
because the builder's tree followed the placement. That spread is as large as the margin to the
goal, and it is the reason the aim of 126.2 mW was not reached.

Not tried
---------

The tile's minimum input delay was left at 3.4% of the period, although the flat egress class
keeps 30 ps or more of hold, because the common clock path that makes up the difference belongs
to the top's layout. Balancing the tiles' registers to the top's mean arrival, which would make
the flat and the top's own references agree, was not tried. The top's clock gates are upsized
to ``ICGx5`` in SLVT by the repair after the tree, which was read but not changed.
