Top clock tree and routing
==========================

The top was taken from placement through its clock tree, routing and GDS on
the routed tile's views (LEF, slow and fast Liberty, GDS). Every stage ran at
full size with 6 threads. Trials ran in scratch folders from the same
scripts, and the final run is ``make route-top`` in ``build/oxb_top``. The
tool messages behind this record are in ``tools/logs/top_route.txt``.

Clock tree
----------

The first tree listed only the eight tap nets, which were under
``dont_touch`` with the rest of the trunk, and the tree builder built
nothing below them. With the taps free and the clock gates' nets listed, the
top's registers spread over 291 ps. The gates were still those of synthesis,
and one gate of the weight pipeline clocks 256 registers along the whole
spine::

   517 ps  u_feed.u_weight_pipe.first_q[141]   (tap, 2 buffers, gate, 5 buffers)
   226 ps  u_tile_10/clk

Each gate is now copied once for every cluster of at most 16 of its
registers within 20 um, and the copies hang on the nearest tap. That took
the top's registers to 275 to 346 ps. What was left was the taps themselves:
the builder balances the tree below each tap but not the taps against each
other. The script now measures each tap's registers and puts buffers after
the early tap buffers. A first version aimed at the latest tap as it moved,
and since one buffer adds about 19 ps against a tolerance of 10 ps it kept
raising the latest tap (24 buffers, 391 to 428 ps). The target now stays
where the latest tap was at first.

============================================ ========== ========== ==========
Top registers, slow corner, placement wires  first      gates at   taps
                                             tree       leaves     trimmed
============================================ ========== ========== ==========
earliest (ps)                                226        275        350
latest (ps)                                  517        346        370
tap means (ps)                                          323 to 362 354 to 365
============================================ ========== ========== ==========

Global routing
--------------

The first global route, on the first outline (spine 40 um, west column 48 um,
east column 16 um), overflowed up to 2.8 times at the spine's east end and
over the east column, where 6,860 nets had to leave an area that 4,337
tracks cross. The collector's 4,608 buffer flops and the beat multiplexer
sat there, and 1,536 drain wires came in along the spine.

We tried the collector's entries beside each tile's drain pins first. The
overflow moved to the middle of the spine: the entries' outputs then
travelled to the psum pins, and 3,289 nets crossed x = 170 um, where about
2,100 had crossed before. Counting the nets that cross the spine showed that
the spine carries about 3,000 nets at each group's middle whatever we do
with the collector (the group repeaters' broadcast to both tile columns of a
group alone is over 1,000), so the spine had to grow.

============================= ============== ============== ==============
Outline                       first route    after repair   result
============================= ============== ============== ==============
spine 40, east 16             2.8x overflow                 stopped
spine 40, entries at tiles    2.4x overflow                 stopped
spine 50, east 36             40,110 edges   overflow       stopped
                              over adjusted
spine 60, east 36             6,752 edges    overflow       stopped
                              over adjusted
spine 60, west 68, east 36    no overflow    no overflow    routed
============================= ============== ============== ==============

On the two middle outlines the first global route closed, but the repair on
it made the router's incremental update give up and route everything anew
with too few passes, which ended in overflow. The top's routing stage now
routes the whole top again after the repair, with the passes of the first
route, and repairs setup on the new routes once or twice more, since the
repaired paths took other ways (53 ps short on the first new route, 15 ps on
the second, then met).

Repairs against crosstalk
-------------------------

The first run through ``make`` on the final outline added 27,000 buffers in
one ``repair_design`` on global routes, almost all on nets into and over the
tiles. No limit of ours asks for that, and the buffers crowded the spine.
Detailed routing stopped after 11 minutes with 1,694 violations and the
extraction refused the layout. The tool's cures of nets over hardened blocks
are now off (``tools/layout_hooks.tcl``), and the same repair adds 49
buffers. Detailed routing then ends without violations in about a minute.

The sign-off's netlist reader refused the routed netlist, because the trunk
buffers and the copied clock gates had nets of their own names. The nets are
now named ``clknet_trunk_*`` and ``*_gclk``.

Sign-off fixes
--------------

The first sign-off (see ``runs/top_signoff.rst``) sent the flow back three
times, and the second once more.

The flow had given ``scan_in`` the shift period on top of ``scan_en``, since
its paths only feed the chains' first flops. Sign-off times them in capture
all the same, and the unrepaired wire from the south-west corner to a
collector flop missed by 192 ps, so that exception is gone again.

The static drop was 4.6% against the top's 2%, in the upper half of the spine
and the north-west corner. The deck also found the grid's stacks from M5 to
M8 with M6 pads 1.6 um tall, where M6 may be 0.64 um wide across its
direction (136 markers in the windows it checked), and 22 V7 cuts short of
their M7 enclosure at the ends of those stacks. A denser mesh and M5 straps
brought the drop down, and M8 straps of 0.576 um took both kinds of markers
away.

In the second run one input, ``desc_data[0]``, met a gate beside its port
buffer, which a repair after the tree had hung there. The repairs now keep
each port's buffer alone (also in ``tools/layout_hooks.tcl``).

================================= ========== ========== ========== ==========
Grid (drop as sign-off reads it)  first      mesh       and M5     and M8
                                             10.8 um    5.4 um     0.576 um
================================= ========== ========== ========== ==========
VDD drop                          4.62%      under 2%   1.11%      1.39%
VSS drop                          4.60%      2.16%      1.06%      1.39%
================================= ========== ========== ========== ==========

Result
------

On 6 threads the top takes 2 minutes 10 seconds from synthesis to detailed
routing (9 s of synthesis, 34 s to placement, 33 s of clock tree, 51 s of
routing). ``make route-top`` from the placed database to the GDS and the
picture takes under 2 minutes.

====================================== ================
Figure                                 final run
====================================== ================
die                                    354.08 x 177.12 um
setup WNS, slow, extracted (ps)        +28.1
setup TNS (ps)                         0
hold WNS slow / fast (ps)              +27.6 / +9.6
global route                           no overflow
router violations                      0
cells (top's own, no fill)             65,917
SLVT                                   2.5%
clock gates (copies)                   162 (+1,183)
hold buffers (tree stage, routes)      7,423, 1,512
====================================== ================

Clock arrival flat over the top's and all tiles' registers, on the routed
netlists of both levels with their extracted wires
(``flow/oxb_top/clock_flat.tcl``, ``build/oxb_top/clock_flat.rpt``):

====================== =========== =========== ===========
Scene                  earliest    latest      skew
====================== =========== =========== ===========
slow (33,352 regs)     347.0 ps    391.3 ps    44.3 ps
fast                   218.2 ps    246.4 ps    28.2 ps
====================== =========== =========== ===========

The registers of each interface stay within 14.2 ps of their own mean (bank
6.3, wgt and desc 7.3, psum 14.2 at the slow corner), and those means lie
within 6 ps of the mean of all the top's registers (375.8 ps).

Not checked here: sign-off's own figures (see ``runs/top_signoff.rst``).
Most of the 9,000 hold buffers sit on the input ports, whose minimum delay
is 0 from the mean arrival, and on scan paths; we did not try to lower that
count. The tap trim is measured on placement wires only, and it leaves the
taps within 19 ps of each other, not 10, because one buffer adds 19 ps.

Worst flat setup path of release 1.0
------------------------------------

Release 1.0's worst path in the flat run (+14.5 ps at the slow corner) ran
from ``u_feed.u_wave.u_table.edge_quad[17]`` to
``u_feed.u_wave.u_route.left_second[7]``. The two registers sat 23 um apart
in the west column, but under different branches of the tree below
``clk_trunk_tap_west``, which clocks the column's 5,435 sinks. The builder
splits those sinks by place at its first level, and the split ran between
the request table's region and the route stage. Both clock paths shared the
trunk and the two trim buffers of that tap (36.5 ps of common-path credit)
and then went through three buffers each (row 50, which rebuilt the release
layout, timing with the flat check's session)::

   launch   clkbuf_1_3 45.1, leaf_24 36.9, leaf_72 35.4, pin 2.4  = 119.8 ps (late)
   capture  clkbuf_1_4 37.4, leaf_31 31.1, leaf_75 28.2, pin 0.8  =  97.5 ps (early)

Of the 22.3 ps between them, about 11 ps is the 5% derates on the part that
is not shared and the rest is the launch branch running about 10 ps late
against the capture branch, within the tree's 40 ps bound. The cause lay
in the tree, so it was not taken to the RTL.

With release 1.1's tree (release run, row 73) the pair shares the trunk,
the tap and two levels below it (42.3 ps of credit), but the launch side
then passes three more buffers (72.9 ps late) and the capture side two
(52.3 ps early), so 20.6 ps remain against 22.3 ps in release 1.0. The path
has +80.7 ps at the slow corner, because its logic is shorter in the new
placement, and the worst flat setup path of the block is now inside the
tiles (+26.4 ps). The gap between the branches is the builder's, within its
40 ps bound; keeping the pair on one branch would take a placement
constraint that the builder does not offer, and was not tried. The finding
stays open as far as the tree goes.
