Release 2.0 trials at 667 ps
============================

Release 2.0 closes the release 1.4 block with a 667 ps core clock in release 1.3's outline and
pins. This record follows the tile and then the top from the first trial to the build that was
signed off, with the worst paths by class. Rows are those of ``runs.csv`` (rows 111 to 121).
Every run is at ``THREADS=8`` or 6 on this checkout's scripts, and every layout figure is from the
flow's own report of the stage unless it says sign-off or flat.

Tile synthesis (row 111)
------------------------

With release 1.3's settings (SLVT priced a fifth over LVT, medium effort), synthesis at 667 ps
gives 1,219.8 um² of cells and -32.4 ps by its own estimate on ``sum_q[18]``, as the design review
found (case 22). That netlist cannot fit the frozen core at 68.5%. We synthesized the tile with
other SLVT prices and efforts, each run taking a few seconds.

================================ ============ ============= ==========
SLVT price, effort               Area (um²)   Estimate (ps) SLVT
================================ ============ ============= ==========
0.2, medium (release 1.3)        1,219.8      -32.4         7.5%
0.1, medium                      1,209.0      -35.1         13.9%
0.04, medium                     1,186.4      -36.3         25.5%
0, medium                        1,214.8      -16.2         44.5%
1, medium                        1,252.8      -58.9         0.7%
0.2, high                        1,190.1      -41.6         9.2%
0, high                          1,182.8      -36.2         42.2%
0.04, high (taken)               1,176.9      -31.6         24.9%
================================ ============ ============= ==========

The tool's own price (0.04) at high effort is below release 1.3's 1,178.4 um² and no worse by the
estimate, which read -33.1 ps for release 1.3's netlist at 741 ps and signed off at +32.1 ps
(rows 1 and 86). It is the tile's setting from release 2.0 on.

Tile layout (rows 112 to 116)
-----------------------------

The tile then went through the whole flow in under 40 seconds a run, so each idea was judged on
the routed tile. The utilization check wants 67.5% to below 68.5% of the frozen core.

==== ============================================ ======== ======= ======= ======== =========
Row  Repair                                       Setup    Hold FF Util.   SLVT     Result
==== ============================================ ======== ======= ======= ======== =========
112  release 1.3's order (LVT sizing first),      +25.1    +9.0    69.4%   20.0%    too full
     margins 10 ps
113  Vt swap in place first, margins 10 ps        +23.8    +8.8    67.2%   32.2%    too empty
114  Vt swap first, setup 15, hold 15 ps          +31.1    +13.5   69.4%   34.5%    too full
115  Vt swap first, setup 15, hold 10 ps          +33.7    +9.1    68.4%   35.5%    at the edge
116  as row 115, hold with the HB delay cells     +33.7    +9.6    67.7%   35.6%    fits
==== ============================================ ======== ======= ======= ======== =========

In row 112 the tree stage's setup repair upsized 1,074 cells and added 344 buffers, which is where
the area went. Swapping Vt first changes 2,924 cells in place and leaves the sizing little to do.
A 15 ps hold aim took 716 hold buffers against 272 at 10 ps. The delay cells give 12 to 34 ps each,
so hold costs less of the fixed area than with ``BUFx2``. Recovering power after the repair
(``area_recovery``) took the tile to 67.2% and 38.4% SLVT and was dropped.

Top trial and hold (rows 117 to 120)
------------------------------------

The first top at 667 ps (row 117, on the tile of row 116) routed with +9.4 ps setup and +8.5 ps
hold at the fast corner, 2.8% SLVT and no router violation, in about three minutes. The flat run
(``make checks``) read +16.0 ps setup and +3.2 ps hold. The hold path runs from ``desc_data[8]``
into the descriptor queue. The queue's entry registers sit behind clock gates and are clocked
34 to 40 ps after the register at the mean arrival at the fast corner, while the input's minimum
delay is 0, so the flow pads the port. The flat run takes the mean over the tiles' registers too
and places it 5.3 ps earlier, which leaves 3.2 ps where the top alone reads 8.5 ps. The tiles
kept +9.6 ps inside.

Row 118 aimed the global-route hold repair at 14 ps in the tile and 22 ps at the top. The flat
hold rose to +11.8 ps, the top's flow read +10.2 ps setup and +13.3 ps hold, and the tile +33.5
and +11.8 ps at 68.1% and 35.1% SLVT. Flat setup fell to +8.8 ps on ``desc_valid``, whose path
passes a 58 ps ``HB3`` cell placed after the gate that merges it with a data bit.

Row 119 tried to keep that padding off the valid's path by giving hold repair the setup margin
as well. It moved the cells, but onto the weight ports, where flat setup fell to +2.5 ps
(``wgt_data[233]``), so it was taken back. Row 120 is row 118 rebuilt in the main build folder,
with the same figures.

The cause of this class is the clock: at the slow corner the port registers are clocked 36 ps
before the reference register (340.5 against 376.5 ps), and at the fast corner 34 to 40 ps after
it. Their branches carry more wire and fewer cells than the average, so they scale less between
corners. The input's setup path therefore loses time at the slow corner while its hold path
needs padding at the fast one, and the padding counts about twice at the slow corner. Balancing
those branches' cell and wire mix in the clock tree was not tried in this release. The class
passes with +8.8 ps flat and +5.1 ps in sign-off, and it stays on the open list.

Worst paths by class (row 120)
------------------------------

``make path-classes`` on the signed-off build, both levels flat with every tile's parasitics.
Setup at the slow corner, hold at the fast corner. "Under 30" counts endpoints below 30 ps.

====================================== ======== ========= ========= =========
Class                                  Setup    under 30  Hold      under 30
====================================== ======== ========= ========= =========
input ports ``desc_*``                 +8.8     14        +22.4     32
input ports ``wgt_*``                  +15.2    39        +24.4     146
route stage                            +18.2    29        +20.2     468
address generators                     +27.0    3         +18.0     1,118
input ports ``psum_*``                 +28.2    2         +21.0     18
grant loop (request table)             +30.5    0         +19.0     583
tile multiply                          +33.5    0         +12.3     6,084
tile sum                               +34.4    0         +11.8     516
weight path                            +40.6    0         +13.3     928
tile accumulate                        +43.9    0         +12.4     1,572
input ports ``bank_*``                 +53.0    0         +32.0     0
egress wires to the tiles              +78.4    0         +31.8     0
ingress wires                          +86.2    0         +19.0     318
middle switch wires                    +92.6    0         +20.5     393
crossing ``clk`` to ``ring_clk``       +423.4   0         none      0
====================================== ======== ========= ========= =========

The hold figures of the top's classes other than the ports are scan shift paths (``SI`` pins),
which the capture mode times too. No class needed the free operand cycle, so it stays free and
the operand latency is unchanged (sign-off's bench reads 11 cycles from read data to the first
beat). The grant loop stays one cycle at +30.5 ps. The crossings have no hold check.

Sign-off (row 121)
------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the build of row 120. Both levels SIGNOFF
PASS, ``make checks`` and ``make own-checks`` PASS.

====================================== ============ ============ ==========
Figure                                 oxb_tile     oxb_top      Flat
====================================== ============ ============ ==========
setup slack (slow)                     +36.7 ps     +5.1 ps      +8.8 ps
hold slack (fast)                      +11.4 ps     +12.0 ps     +11.8 ps
power (typical, workload)              5.72 mW      129.85 mW    limit 130
static drop                            0.22%        1.28%        limits 1%, 2%
utilization                            68.13%       n/a          67.5-68.5%
SLVT                                   35.05%       2.46%        23.52% of 179,417 cells
``clk`` insertion / skew (slow)                                  379.8 / 37.7 ps
``ring_clk`` insertion / skew (slow)                             128.8 / 68.0 ps
====================================== ============ ============ ==========

Sign-off's worst setup path at the top is ``desc_valid`` into the descriptor queue, the class
above. Power is 0.15 mW under the goal. At the same energy a cycle as release 1.4 it would be
126.2 mW. The tiles take 68.7 mW of it against 59.9 mW in release 1.4 (5.72 against 4.99 mW
each, 14.6% more for 11.1% more clock), and the top's own cells, with the hold cells of the 22 ps
aim, the rest (61.2 against 53.7 mW).
