===========
Layout flow
===========

Each level is synthesized at the slow corner and then laid out by our own
Tcl stages, one script per stage, each reading the database of the stage
before and saving its own under ``build/LEVEL/``. The tile is built first.
Its routed database gives the LEF abstract and the timing views that the top
places twelve times. ``make place-tile`` and ``make place-top`` run the
stages up to placement, ``make route-tile`` takes the tile on to its GDS and
``make views-tile`` writes its views. A stage runs again only when the
content of its scripts, settings, constraints or RTL changes. Which tool runs
each step is listed in ``tools/README.rst``.

Releases 2.0 and 2.1 run these stages at a 667 ps core clock, and releases
1.0 to 1.4 ran them at 741 ps (specification, Speed grade, and Margins and
power at 667 ps). The figures measured on
layouts in this document come from the 741 ps releases unless a section says
otherwise.

======================= ============================== =====================================
Stage                   Script                         Result
======================= ============================== =====================================
synthesis               synthesis script in ``tools/`` ``synth.v``
floorplan               ``flow/LEVEL/floorplan.tcl``   ``1_floorplan.odb``
power grid              ``flow/LEVEL/pdn.tcl``         ``2_pdn.odb``
scan flop swap          ``flow/scan_swap.tcl``         ``3_scan_swap.odb``
first global placement  ``flow/global_place.tcl``      ``4_global.odb``
spare cells             ``flow/spares.tcl``            ``4_spares.odb``, ``spares.txt``
scan stitching          ``flow/scan_stitch.tcl``       ``5_scan_stitch.odb``, chain lengths
placement               ``flow/place.tcl``             ``6_place.odb``, ``6_place.def``
clock tree and repair   ``flow/cts.tcl``               ``7_cts.odb``
routing                 ``flow/route.tcl``             ``8_route.odb``, ``8_route.def``
Vt recovery (tile)      ``flow/vt_recover.tcl``        ``8_vt.odb``
ECO                     ``flow/eco.tcl``               ``9_eco.odb``
final                   ``flow/final.tcl``             ``final.odb``, ``final.def``,
                                                       ``final.v``, ``final.gds``
tile views              ``flow/views.tcl``             LEF, slow, typical and fast Liberty
======================= ============================== =====================================

Settings that differ between levels (sizes, layers, grid pitches, density,
chain count, tree and repair margins, routing adjustments) are in
``flow/LEVEL/settings.tcl``. The stages from the clock tree on are shared by
both levels. Besides what the earlier stages use, they read these settings:

========================== ===================================================
Setting                    Use
========================== ===================================================
``clock_wire_layer``       layer whose resistance prices clock wires (M5)
``cts_max_skew``           skew bound of the tree builder, ps
``cts_gate_buffer``,       clock gates driving fewer registers than this get
``cts_gate_buffer_below``  one buffer of that cell ahead of the tree
``setup_margin``,          repair targets after the tree and on global
``hold_margin``            routes, ps
``setup_vt_swap_first``    setup repair swaps Vt in place before it sizes
                           (tile)
``area_recovery``          share of paths, percent, whose slack above the
                           margin repair gives back as smaller cells (0 in
                           the tile)
``eco_setup_margin``,      repair targets of the ECO, ps
``eco_hold_margin``
``route_hold_margin``      hold target of the repair on global routes, ps
                           (13 in the tile, 14 at the top)
``input_hold_offset``      the flow's minimum input delay on the core inputs,
                           negated, so that their hold is aimed that much
                           higher (2 ps at the top)
``vt_recovery_margin``     setup slack, ps, that SLVT cells keep when they go
                           back to LVT after routing (22 in the tile)
``hold_cells``             delay cells freed for hold repair alone
``block_fast_libs``        fast-corner Liberty of hardened blocks (the slow
                           one comes with ``BLOCKS``)
``block_gds``              GDS of hardened blocks, for the final merge
``route_adjustments``      pairs of layer range and global-route capacity cut
``route_wns_limit``        setup miss on global routes, ps, beyond which
                           detailed routing is not started
``route_seed``             router seed
``fill_cells``             fill and decap cells for the rows
========================== ===================================================

From release 1.3 the spare stage places FIXED spare modules after the first global
placement (specification, Spare cells) and writes the list ``spares.txt`` that later stages
read: stitching puts the spare flops at the chain ends, and the top's clock tree stage leaves
the spare gates where they are, uncopied and without a tree of their own. The top's floorplan
draws every signal pin where release 1.2 has it (``flow/oxb_top/pins.txt``). From release 2.0
the tile's floorplan likewise draws its die, core and pins where release 1.3 has them
(``flow/oxb_tile/outline.txt``, see `Tile size`_).

Placement runs in this order: the stitched design is placed once more, ports
get ``BUFx2`` buffers, slew and load are repaired, the placement is legalized
and improved, and setup is repaired in each cell's own Vt. Only if a path
still fails does a second repair run with SLVT allowed. Until then sizing
keeps each cell's Vt, because a repair with Vt free sizes every cell for
slack and took the tile from 10% to 27% SLVT with no path failing. The
placement is improved before the repair because improving it afterwards
cost the top 18 ps.

From release 2.0 the tile's setup repair first swaps Vt in place on the
paths short of the margin (``setup_vt_swap_first``) and only then sizes
cells.
A swap keeps the cell's footprint, and the tile's cell area may grow by only
about 12 um² within release 1.3's outline (`Tile size`_). The same order
holds in every setup repair of the tile, after the tree and on global routes
too.

From release 2.1 the tile's routed database goes through a Vt recovery stage
(``8_vt``). Each SLVT cell, most slack first, is swapped to its LVT twin and
kept so if its own paths and the whole tile stay above
``vt_recovery_margin``. Flops are included and cells that drive a clock net
are not, so the tile's tree stays as built. The swapped flops' clock pins
load it a little differently: the tile's mean arrival moved 5.6 ps later at
the slow corner (hand-off SDC files).
Both flavors share one footprint and pin shapes, so no wire moves, and the
stage reads the router's parasitics. In release 2.1 it takes the tile from
35.3% to 10.4% SLVT and its power from 5.722 to 5.532 mW (5.588 mW with
(``runs/margins_2.1.rst``).

The ECO stage runs only when the routed database misses timing or has router
violations. It reads the routing stage's parasitics, because extracting in
the ECO stage dropped the router's patches from the database that it wrote,
and routes the nets of new, moved or resized cells again. Hold is aimed at
on global routes, not after the tree, where aims on placement estimates left
the top's inputs 5 to 8 ps over the aim once routed.

Synthesis
=========

Synthesis reads the RTL of ``designs/LEVEL.json``, the LVT and SLVT
libraries at the slow corner, and the level's capture-mode SDC. Registers
keep their RTL names and stored polarity, and equal or constant registers are
kept too, so that the scan swap, the crossing check and equivalence can pair
them with the source. ``DFFHQx4`` is barred because it has no scan twin, so
every flop comes out as a ``DFFHQN`` that the swap can replace. At the top the
tile is a black box with its slow timing view.

At the top SLVT is priced a fifth above LVT. Without that price synthesis made
23% of the tile SLVT at 741 ps, and the later timing repair would have pushed
it over the 28% that each level then had. From release 2.0 the tile is
synthesized with the default SLVT price of synthesis and at high effort,
because its cells must fit release 1.3's outline at 667 ps. That built the
tile in 1,176.9 um² of cells with 24.9% SLVT (the tile's synthesis at
667 ps, recorded in the tools' notes), smaller than at the top's price and
normal effort. The tile is held to 28% SLVT like every level (specification,
Speed grade, Vt shares by level), and its Vt recovery after routing gives back
what the repairs' Vt swaps took beyond their need.

The request table (``oxb_request_table``) is also synthesized alone by
``make synth-request-table``, with ``constraints/oxb_request_table.sdc``. That
SDC gives each side a tenth of the period, because the table's inputs come
from the intake registers beside it and its outputs go to the request
registers and the route stage's first registers.

Tile size
=========

The tile's die, core and signal pins are those of release 1.3's routed tile.
``scripts/pin_places.tcl`` wrote them with ``OUTLINE=1`` from that release's
final DEF into ``flow/oxb_tile/outline.txt``, which is committed: a line for
the die, one for the core and one for each pin with its layer and box. The
floorplan reads that file whatever the netlist's area, because the top's
floorplan, its tiles' places and the frozen tables of both levels follow
from the tile's outline and pins (design review, row 21). It checks that the
file places every port of the netlist and that the pins run west to east in
the committed order, and prints the synthesized cell area against the core.

============================ ====================
Tile                         Size
============================ ====================
core                         38.556 x 55.890 um
die                          39.636 x 57.510 um
core area                    2,154.9 um²
cells at 68.5%               1,476.1 um²
release 1.3, routed (row 86) 1,464.0 um² (67.94%)
============================ ====================

The utilization check (67.5 to 68.5%) then bounds the cells of the 667 ps
tile, scan, tree, repairs and hold cells included, to about 12 um² more
than release 1.3's. That is why the tile's repairs swap Vt before they size
and why its hold repair uses delay cells (`Clock tree`_).

Up to release 1.4 the floorplan sized the core from the synthesized area, so
that the cells filled 68% of it once scan, the clock tree and all repairs
were in. At ``OC`` = 4 the tile synthesized to 7,832 cells and 1,178 um² of
cells at 741 ps. What came on top was measured on the routed tile of
releases 1.0 to 1.2.

====================================================== =========
Addition                                               um²
====================================================== =========
scan swap, 1,493 flops at 0.073 um² each               109
port buffers, 658 ``BUFx2`` at 0.073 um²               48
sizing and buffering up to placement                   45
taps and end caps                                      15
clock tree, hold buffers and repair after the tree     72
====================================================== =========

That is a growth of 1.245 over the synthesized area. The settings kept
``area_growth`` at 1.243, so the core was 1,178 x 1.243 / 0.68 = 2,155 um²
and the routed cells and taps took 68.1% of it. With 1.23, the first routed
tile came out at 68.7%.

The core's aspect followed from the top. The die's height is two tiles plus
the spine, its width is the two columns plus six tiles and five channels, and
it must be twice the height. With a tile of width w and height h, channels of
width c and 1.08 um margins at the die's edges::

    6 w + 5 c + 48 + 16 + 2.16 = 2 (2 h + 40 + 2.16)

With about 2,260 um² of tile (the core and its margins) and channels of about
2 um this solves to a tile of about 39 x 57 um, so the settings took a core
height of 1.45 times its width. The tile's die adds 1.08 um below the core for
the pins and 0.54 um on the other sides. That tile's cells took 1,395 um²
(64.7%) at placement and 1,467 um² (68.1%) when routed.

Note that the plan's first estimate was a tile of 58 x 93 um with 10 um
channels. The tile came out at a third of the estimated cells, and the 2:1
outline then leaves about 2 um between tile columns. The channels carry no
signals, because every tile pin faces the spine, so only the 1 um halo around
each tile uses them.

Tile pins
---------

All 659 signal pins sit on the south edge, which faces the spine. The north
row is placed upright and the south row is mirrored about the x axis, so in
both rows the pins face the spine and keep their west-to-east order. The
order is committed in ``flow/oxb_tile/pin_order.txt``.

From west to east: scan inputs, the weights of channels 0 and 1, egress bits
0 to 31 of all four lanes side by side (so each bit's 4:1 lane select sees its
four inputs together), the controls and the clock in the middle, egress bits
32 to 63, the weights of channels 2 and 3, the drain toward the collector at
the east end of the spine, and the scan outputs. Pins alternate between M3 and
M5 and are spread evenly along the core's width, about 57 nm apart, so that
pins on one layer stand about 114 nm apart, more than two tracks (72 nm on M3,
96 nm on M5). Each pin is as wide as the narrowest wire of its layer (18 nm on
M3, 24 nm on M5) and 0.5 um deep. M3 allows only the widths 18, 90, 162 nm
and so on, and the router's metal is judged without the pin shapes, so wider
M3 pins left a short, narrow stub at every M3 pin (see the routing record).

Tile power grid
---------------

Rails run on M1 and M2 along the rows. Straps of 0.12 um on M5 at a 4.32 um
pitch carry them up and are the tile's supply pins. They stay inside the core,
so they never meet the signal pins in the 1.08 um strip below it. The top
reaches each strap from its M8 mesh by a via stack where the mesh crosses the
tile.

Die outline
===========

The top's floorplan reads the tile's size from its LEF and solves the outline.
The spine is 60 um tall, the west column 68 um wide and the east column 36 um
wide (see *Top routing* below for why they grew from 40, 48 and 16 um).

====================== ===========================================================
Quantity               Value
====================== ===========================================================
die height             2 x 57.51 + 60 + 2 x 1.08 = 177.18 um at first
channel                (354.36 - 2.16 - 68 - 36 - 6 x 39.636) / 5 = 2.08,
                       rounded down to 2.016 um
die width              2.16 + 68 + 36 + 6 x 39.636 + 5 x 2.016 = 354.06,
                       354.078 um on whole sites
die height             half the width on whole rows, 177.12 um
spine                  59.67 um, what the rounding leaves between the rows
====================== ===========================================================

The channel is rounded down to a 0.144 um step, where the tile's M3 and M5
tracks meet the top's, and tile columns stand on that step. Tile ``c`` sits in
column ``c / 2``, north for even ``c`` and south for odd ``c``, so group ``g``
fills columns ``2g`` and ``2g + 1``.

Top units
---------

Units are placed by unit regions, found by instance name, in the first global
placement.

================= ========================================= ==============================
Region            Place                                     Members
================= ========================================= ==============================
read_data         west edge, 8 um wide, above and below the ``u_feed.u_read_data``
                  request table
request_table     west edge at mid-height, 30 x 48 um       request table and wave intake
ingress_0 to 3    bands beside the read data, by quad       ``u_feed.g_quad[q]``
ring_reset        south-west corner                         ring, configuration, reset
                                                            synchronizers
stream_in         north-west corner                         descriptor queue, weight FIFO
middle            spine, west end                           middle switches
repeater_0 to 2   a 12 um band along the spine's middle,    group repeaters, wave
                  between the group's tile columns          repeaters, reset registers of
                                                            the group's tiles
collector         east column, 35 um beyond the spine on    ``u_collector``
                  both sides
================= ========================================= ==============================

The placer keeps a region's rows for its members alone. Buffers that port
buffering and repair add belong to no region, so after the stitched design is
placed once more we drop every region but the repeater bands. The address
generators, the route stage and the weight pipeline never get a region and
follow their loads.

Top pins
--------

The 1,168 ``bank_*`` pins take the west edge above the south-west corner,
``wgt_*`` and ``desc_*`` the north edge over the west column and the first
tile pair, and ``psum_*`` the east edge within 10 um of the spine. Clocks,
resets, ring and scan pins take the south edge under the west column. The pin
placer orders each interface within its stretch, on M4 and M6 for the side
edges and M5 and M7 for the north and south edges.

Top power grid
--------------

The top's own rows get M1 and M2 rails and 0.12 um M5 straps every 5.4 um. A
mesh covers the die every 10.8 um on M8 (east-west, 0.576 um) and M9
(north-south, 1.6 um), with M9 as the supply pins. On M8 the VSS and VDD
straps run in pairs 1 um apart, and one pair lies just inside each edge of
the spine (first straps at 59.9 and 113.9 um). The mesh reaches the rails
through stacks from M8 to M5, and each tile's M5 straps through a macro grid
with stacks from M8. The M8 to M9 cuts stand 0.114 um apart, and the cuts of
the stacks from M5 to M8 0.078 um apart, which the ASAP7 rules need (left to
itself the grid generator puts the V5 and V6 cuts 34 nm apart, against 45 nm
in the rules). Each stack lands an M6 pad as tall as the M8 strap, and M6 may
be at most 0.64 um wide across its direction, so M8 stays under that.

The top may drop 2% of the supply (the tile takes the other 1%). With M5
straps every 10.8 um and a mesh of 1.6 um straps every 21.6 um, sign-off read
4.6% (32 mV) in the upper half of the spine and the north-west corner, where
the repeaters and the weight staging draw most. Halving the mesh pitch took
VDD under 2% and left VSS at 2.16%. Halving the M5 pitch as well gave 1.1%,
and with the narrower M8 straps the final layout drops 1.44% on VDD and
1.41% on VSS (10.1 mV of the 0.7 V that sign-off assumes at the typical
corner).

The first layouts of release 1.1 still had the two nets' M8 straps
alternate at half the pitch. The spine's top rows then sat 9 um from the
nearest VDD strap and dropped 2.04%, at a row of repair buffers under tile 0
(row 60). With the pairs the top's drop was 1.12% (row 63).

Top clock tree
--------------

The clock enters at ``clk`` on the south edge, at the east end of the west
column, and the top builds the upper part of its tree by script
(``flow/oxb_top/cts.tcl``), with buffers it finds places for by query:

* a root buffer beside the pin and a riser at the west end of the spine,
  straight north of it;
* a binary tree along the middle of the spine, each node midway between the
  outer two of the taps below it, so that every tap is the same number of
  buffers and about the same wire from the riser;
* eight taps, one over each tile column pair, one for the west column and
  one for the east column.

These are ``BUFx16f`` cells named ``clk_trunk_*``, kept by ``dont_touch``,
and their nets get a rule of double width and spacing. Every sink of ``clk``
moves to the nearest tap, and the tree builder then builds the tree below
each tap (``clock_tree_synthesis -clk_nets``, skew bounded at 40 ps, clock
wires priced as M6, the layer of least resistance).

Up to release 2.0 the tiles' clock pins were sinks like the others, and the
builder balanced them by the clock-tree delay in their timing views (about
125 to 155 ps at the slow corner). It did so by delaying every register
branch of the column's tap with a chain of buffers (47 buffers for 42
registers at one column in a release 2.1 trial). From release 2.1 each
column's tap drives only its two tiles, and a late tap buffer behind it
(``clk_trunk_tap_columnN_late``) takes the top's registers by that column.
The late taps join the tap trim below, which delays each of them as a whole.
That took the top's tree from 443 to 385 buffers and the insertion delay
from 379.8 to 364.8 ps (``runs/margins_2.1.rst``).

Two things are needed on top of that. First, clock gates. A gate of the
weight pipeline clocks 256 registers spread along the whole spine, and the
builder, which builds each listed net on its own, put five levels behind it
and left its registers 200 ps after their neighbours. Each gate is therefore
copied, with the same enables, once for every cluster of its registers, and
each copy stands among its registers and hangs on the nearest tap like a
leaf buffer. Each copy's clock pin weighs as much as four or five flops on
the tree and switches every cycle, so release 1.1 takes clusters of up to 40
registers within 32 um, against 16 within 20 um in release 1.0 (1,345
copies). Larger clusters left the copies' own nets too slow for sign-off's
60 ps at the typical corner. The gates of the registers behind input ports
(read data, weight FIFO, descriptor queue) keep clusters of 16 within 20 um,
since their hold counts from the mean arrival and a large copy clocks its
registers late. The leaves aim at a 50 ps slew at the
registers instead of the libraries' 33 ps, which halved the large leaf
buffers. Second, the taps. The builder
balances each tap's tree but not the taps against each other, and right after
the tree their mean arrivals spread over 40 to 100 ps, depending on the
placement (329 to 365 ps in the final run, the west and east taps early). The
script measures them at the slow corner and puts buffers after the early tap
buffers, about 19 ps each, until no tap is more than 10 ps short of the
latest one as first measured (five buffers in the final run, leaving 355 to
374 ps). With the late taps of release 2.1 the trim puts in 18 buffers, two
to four on each late tap.

After the tree the constraints are read again, so that the port budgets
count from the registers' mean arrival, and setup and hold are repaired with
the slow and fast corners loaded. With 15 ps aimed on global routes, release
1.3's routed top kept only +4.0 ps of hold at the fast corner (row 87),
because detailed routing takes some of the margin back. Release 2.0 aimed at
22 ps there. Release 2.1 repairs setup to 20 ps, clears only hold misses
after the tree, and aims hold at 14 ps on global routes, with the core inputs
2 ps higher (``input_hold_offset``), from the measured offsets between the
top's own timing and the flat run (specification, Margins and power at
667 ps). Hold repair at the top may use the kit's delay cells HB1 to HB4,
which the dont-use list otherwise bars with the other weak ``xp`` cells, so
an input port takes one or two cells where it took four to six BUFx2. Before
the repair, the top's core scan runs are ordered again by clock leaf (see
the scan document). ``runs/top_hold.rst`` gives the counts before and after.
``scan_en`` reaches its 16,915 pins through a tree of 1,487 buffers that the
repairs build (fanout at most 59), since the flow times it like a data
input.

``flow/oxb_top/clock_flat.tcl`` measures the clock arrival at every register
of the top and the tiles, flat, on the routed netlists of both levels with
their extracted wires, and the spread of each interface's port registers
(``build/oxb_top/clock_flat.rpt``). The budget is 650 ps of insertion and
120 ps of skew, and 30 ps around each interface's mean.

Top routing
-----------

Signals route on M2 to M7 and clocks on M4 to M7, over the tiles on M6 and
M7 only, since the tiles' abstracts block M1 to M5. M8 and M9 carry only the
supply mesh. The top has its own routing stage (``flow/oxb_top/route.tcl``).
It differs from the shared one in one respect: after the repair on global
routes it routes the whole top again, repairs setup on the new routes, and
routes once more, at most twice. The router's incremental update after the
repair found the spine over its adjusted capacity, gave up, and routed all
nets anew with too few passes, which ended in overflow, and the repaired
paths also took other ways (40 to 50 ps of setup) on the new routes. ASAP7 has no antenna
rules, so the antenna check only shows that nothing needs repair.

The spine sets the routing. It carries the egress buses, the weight pipeline
and the drain buses east and west, and every tile has its 659 pins on it. At
a cut through the middle of group 1 about 3,000 nets cross, more than 1,000
of them from the group's own repeaters, which broadcast to both of the
group's tile columns. With the first outline (spine 40 um, columns 48 and
16 um) global routing overflowed up to 2.8 times at the spine's east end,
where the collector's 4,608 buffer flops were packed into the 16 um column.
The spine is now 60 um tall, the east column 36 um wide and holds the
collector, and the west column 68 um wide, which gives the middle switches
at the spine's west end more room. Placing each tile's collector entries
beside its drain pins instead was tried and rejected: the entries' outputs
then crossed the spine's middle towards the psum pins, and 3,289 nets crossed
at x = 170 um, where about 2,100 had crossed before.

Two settings of the layout tool hold for the top from the clock tree on, and
are kept with the tools (``tools/layout_hooks.tcl``). The repairs do not
buffer nets into and over the tiles against crosstalk, which no limit of ours
asks for. Left on, that added 28,000 buffers on global routes, and detailed
routing stopped with 1,694 violations. The repairs also keep each port's own
buffer alone, since sign-off fails a port that meets a gate beside it.

``make route-top`` runs the top from its placement to ``final.gds`` and the
picture ``doc/images/oxb_top_routed.png``, and ``make ci-route-top`` through
detailed routing, failing on router violations or negative slack that
``signoff/pending`` does not list.

======================================== ==========================
Top, final run at 741 ps (row 31)        Value
======================================== ==========================
setup WNS / TNS, slow, extracted         +28.1 ps / 0
hold WNS, slow / fast                    +27.6 ps / +9.6 ps
global route overflow                    none
router violations                        0
clock arrival, all 33,352 registers of   347.0 to 391.3 ps (slow),
the top and the tiles, flat              218.2 to 246.4 ps (fast)
port registers from their interface's    at most 14.2 ps (psum)
mean, slow
static drop (sign-off)                   1.44% on VDD, 1.41% on VSS
======================================== ==========================

Scan
====

After the power grid every flop except the synchronizer stages (registers
named ``stage1_q`` and ``stage2_q`` in ``oxb_sync`` and ``oxb_reset_sync``)
becomes an ``SDFH`` of the same size and Vt, with SE on ``scan_en``. ASAP7's
SDFH has only QN, so each flop inverts the shifted data. A flop rebuilt by
the swap keeps its name and its unit region.

Chains are stitched after the first global placement. Flops are split by x
into strips of equal count, and each strip is walked in bands of ten rows,
alternately east and west.

===== ========================================================== ===============
Level Chains                                                     Length
===== ========================================================== ===============
tile  4, ``scan_in[k]`` to ``scan_out[k]``                       373 or 374
top   8 core chains: a run of the top's core flops, then six     about 4,170
      tile chains in the order the RTL wires them (chain ``k``
      takes tile chains ``6k`` to ``6k+5``, tile chain ``q``
      being chain ``q mod 4`` of tile ``q / 4``)
top   chain 8, the ring domain's flops                           114
===== ========================================================== ===============

``build/LEVEL/scan_chains.txt`` lists the lengths. The flow times shift paths
too, because its SDC leaves ``scan_en`` free, so hold repair after the clock
tree covers them.

Clock tree
==========

Both levels load the slow and the fast corner together from the clock tree
on, so that setup is repaired at the slow corner and hold at the fast one in
the same pass. Clock wires are priced by the resistance of M5, on which the
tree is routed. The platform's own clock figure (51 ohm/um against 19 on M5)
makes the builder add levels that the routed tree never needs.

The tile's tree must be short, because the top's budget of 650 ps insertion
and 120 ps skew is measured flat over every flop of the top and of all
twelve tiles, and the top's trunk from the south-west corner to the east
tiles takes most of it. We bound the tree's skew at 20 ps and leave the
choice of cells to the builder. The tile's clock pin sits in the middle of
the south edge, and every flop lies within about 60 um of it.

======================================= ==========================
Tile tree (routed, extracted)           Value
======================================= ==========================
mean insertion delay at SS, TT, FF      132, 98, 78 ps
skew between registers                  9 ps
largest clock slew at a register (TT)   24 ps
clock buffers                           96, and 4 ahead of gates
levels from the pin to a register       4 to 5, the gate counted
======================================= ==========================

The builder sizes most of the 26 clock gates (``ICGx1`` in the netlist) up to
``ICGx3`` to ``ICGx5``, and takes SLVT for 24 of them. We let it, because the
gates sit on every gated branch and SLVT there saved about 20 ps of insertion
against an LVT-only tree (139 to 145 ps against 160 to 166 ps before
routing). That is 24 cells of the tile's 9,483.

The four ``sum`` gates drive 19 registers each, few enough that the builder
left them without a buffer. Sign-off wants a built tree behind every gate, so
a gate with fewer than 24 registers gets one ``BUFx4`` ahead of the tree,
held by dont_touch, and the builder then balances the branch with it. A
buffer added after the tree instead took the skew from 6 ps to 41 ps. The
stage fails if any gate still drives a register directly.

Once the tree stands, the SDC is read again with ``clock_tree_built`` set,
so that the port delays count from the mean clock arrival at the registers,
as sign-off measures them. Then slew and load are repaired and setup is
repaired with 15 ps in hand. The tile's repair swaps Vt in place first, then
sizes cells in their own Vt, and lets sizing choose SLVT only if a path
still fails, because the tile's area is fixed (`Tile size`_). Hold is
repaired with 10 ps in hand at both corners, with the kit's delay cells HB1
to HB4 (12 to 34 ps a cell), which cost less of the fixed area than
``BUFx2``. The hold margin is kept because hold inside a block can read a
few ps worse in flat timing at the top than alone. Many hold cells go on the
scan paths, where a flop's QN feeds the next flop's SI directly. In releases
1.0 to 1.4 the tile's setup was repaired in LVT with 10 ps in hand, with
SLVT only where a path still failed, and its hold with buffers.

Routing
=======

The tile routes on M2 to M5, its clock trunks on M4 and M5. Global routing
takes a quarter of each layer's capacity off for the detailed router and has
plenty of room. The tightest spot asks for about 86% of what the detailed
router fills with ease and no edge overflows. The pins along the south edge were
the only hazard, and the fix of their width is above. After global routing
the design is repaired on the global routes (slew and load, setup, hold) and
the touched nets are routed again. Hold is aimed at 13 ps there
(``route_hold_margin``, 14 ps in release 2.0), because detailed routing takes
some of it back and release 1.3's routed tile kept only +8.6 ps at the fast
corner (row 86) against the 10 ps aim. Release 2.0's tile lost 2.6 ps of its
aim in sign-off and read 0.4 ps more flat than alone, which sets 13 ps. Detailed routing starts only without overflow and
with setup within 15 ps of met.

ASAP7's technology LEF states no antenna rules and the kit has no diode cell,
so the stage only runs the antenna check, which finds nothing. Fill and decap
cells of both Vt flavors fill the rows after detailed routing, because the
gaps next to SLVT cells need SLVT fill. The stage writes ``8_route.odb`` and
``8_route.def`` before extraction, which drops the router's patches, and then
reports timing on extracted wires in ``8_route.rpt``.

ECO
===

``flow/eco.tcl`` works on the routed database. It removes the fill cells,
repairs setup and hold on extracted wires with 5 ps in hand, legalizes,
brings the global routes up to date, routes the changed nets in detail and
fills the rows again. Make runs it only when ``8_route.rpt`` shows negative
slack or router violations, and otherwise passes the routed database on as
``9_eco.odb``. The routed tile needs no ECO.

Release 1.2 ECO
===============

Release 1.2 (configuration read-back) is a functional ECO on the routed top
of release 1.1, so the 1.1 stages above stay as they are and rebuild the
ECO's start. ``eco/eco.mk`` applies the patches of ``eco/`` to copies of the
RTL, bench and constraints in ``build/oxb_top_eco/src``, synthesizes the
patched RTL with the 1.1 synthesis script and runs
``scripts/eco_patch.py`` on the routed 1.1 netlist and the new one. That
script gives each net a signature of its function (drive strength, Vt,
buffers and inverter pairs left out), finds the compare points of the ring
node whose signature changed, copies their cones gate by gate while reusing
every routed net that already has a needed signature, and lists the gates
left without loads. Its output is a Tcl file of database edits.

``flow/oxb_top/eco.tcl`` reads the routed 1.1 database, records every net's
pins, starts an incremental global route and applies the edits. Each new
cell goes to the mean place of the placed cells it connects to, in rounds so
that gates between new gates follow, and the fill cells within
``eco_fill_margin`` (4 um, ``flow/oxb_top/eco_settings.tcl``) come out. Every
other cell is locked, and the legalizer moves only the new ones, by at most
``eco_max_displacement`` (20 um). Nets whose pins changed lose their wires,
the global route is brought up to date, and the router routes those nets;
fill goes back. The stage traces scan chain 8 through the database and
writes the chain file, and ``flow/final.tcl`` then writes the final files as
for the other levels. The whole ECO takes under a minute on 8 threads
(``runs/top_eco.rst``).

The ECO's hand-off views are written by ``flow/views.tcl`` and
``flow/handoff_sdc.tcl`` unchanged, run from ``build/oxb_top_eco/root``,
where ``constraints/`` is the patched copy.

Final files and views
=====================

``flow/final.tcl`` writes ``final.odb``, ``final.def`` and ``final.v`` from the
last database and merges the GDS in KLayout with the platform's layer map.
The cells stay instances of the library's own layouts, and pin shapes are
copied from the pin layers (datatype 251) to the drawing layers, so the metal
under every pin is there for the top and for the decks. The GDS is written
without timestamps, so a rebuild gives the same file, which the top's
sign-off matches against the tile's own run.

The tile's views for the top come from the routed database, in one session
for each corner (slow, typical and fast) with that corner's libraries alone
and extracted wires, because with several corners loaded each view would
take the slow clock to output. The SDC leaves out its port drivers for views
(``block_views`` set), since the timing model would count the driver into
every arc. The LEF abstract is written in the slow session.

``make ci-route-tile``, part of ``make test``, runs the tile through detailed
routing and fails on router violations or negative slack that
``signoff/pending`` does not list. From a clean build it takes about 25 s
after synthesis.

Constraints
===========

The SDC files in ``constraints/`` are in ps and fF and are arranged by clock
and then by interface. Each level has a capture-mode file (``func``) and a
shift-mode file (``shift``). Every delay is derived from the functional
period, which each file sets once (``period`` in the capture files,
``func_period`` beside the 10 ns ``period`` in the shift files), so the
grade is one line in each file. Releases 1.0 to 1.4 wrote some delays in
picoseconds, and at 667 ps two of them broke sign-off's SDC check (design
review, row 25). Both hold ``scan_en`` by case analysis (0 in
capture, 1 in shift), as sign-off wants. The layout flow reads the capture
file with ``scan_free`` set, which leaves ``scan_en`` free and gives its own
paths the 10 ns shift period, because the tester changes it only between shift
and capture.

Clocks and crossings
--------------------

``clk`` runs at 667 ps (741 ps in releases 1.0 to 1.4) and ``ring_clk`` at
5 ns in capture, both at 10 ns in shift, with 25 ps of setup and 8 ps of
hold uncertainty and 5% derates early and late. The two clocks are
asynchronous. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` of one functional core period
(667 ps) with no hold check. The commit toggles, the ring-reset and
core-ready indications go through synchronizers, and the shadow registers
are copied only behind the synchronized commit request. The reset ports
``rst_n`` and ``ring_rst_n`` are asynchronous and enter only their reset
synchronizers beside the pins, so they get the same bound.

The shift files keep that bound (``crossing_bound``, taken from
``func_period``), because the locked limits hold the top's longest
``set_max_delay`` to 0.667 ns in both modes. Releases 1.0 to 1.4 bounded
the crossings at 741 ps in both modes.

Top port budgets
----------------

Budgets count from the mean clock arrival at each interface's registers
(``at_mean_arrival``). Drivers are ``BUFx2_ASAP7_75t_L`` and loads 4 fF.

====================== ======================= ==========================
Interface              Delay outside (max)     Clock
====================== ======================= ==========================
bank                   40%, 266.8 ps           ``clk``
wgt, desc              45%, 300.2 ps           ``clk``
psum                   50%, 333.5 ps           ``clk``
ring                   50% of 5 ns, 2.5 ns     ``ring_clk``
scan_en, scan_in 0-7   25%                     ``clk``
scan_out 0-7           5%                      ``clk``
scan_in, scan_out 8    25%, 5%                 ``ring_clk``
====================== ======================= ==========================

Every minimum delay is 0. The tester reads ``scan_out`` only while shifting,
so in capture it keeps a token 5% and the chains' last wires, which run up to
300 um from the east tiles to the south-west corner, get the rest. The shift
files use the same shares of the 10 ns period, with 25% for ``scan_out`` and
2.5 ns for the ring ports, half the functional ring period. At 741 ps
(releases 1.0 to 1.4) the same shares gave 296, 333 and 370 ps.

Tile budgets
------------

The tile's inputs all come straight from top registers in the spine beside
it, and its drain goes to a top register.

=================================================== ======= ==========
Input path at the slow corner                       ps      share
=================================================== ======= ==========
top register clock to output                        45
register's driver                                   35
about 120 um of bus to the group's four tiles       60
5% derate                                           7
total                                               147
budget given to the outside                         166.8   25%
=================================================== ======= ==========

The budget leaves the top about 20 ps over that path. The fastest launch, a
spine register's clock to output at the fast corner, is the minimum input
delay, taken as 3.4% of the period (22.7 ps), which is the lower input share
in the tile's sign-off configuration. The tile keeps 475.2 ps for its input
paths (667 ps less the 166.8 ps budget and 25 ps of uncertainty), of which
the operand register's lane select and the clock-gate enables need far
less. Releases 1.0 to 1.4 gave the outside 185 ps of 741 ps and wrote the
minimum as 25 ps.

``drain_data`` is captured by the collector, up to 360 um away at the east
end of the spine. We give the top half the period (333.5 ps, 370 ps at
741 ps) for that wire and its setup, which is the output budget. The drain
register drives the pin directly, so the tile needs only its clock to output
and the pin wire.

The scan ports share these budgets in both modes. Sign-off holds the tile's
SDC to them through the tile's ``[[timing.port]]`` entry.

Floorplan check
===============

``scripts/check_floorplan.tcl`` reads a placed DEF with OpenROAD and holds it
and the settings to the floorplan and scan targets: every cell placed,
routing layers and supply pin layers against the locked limits, every flop
but synchronizer stages a scan flop, every chain traced from ``scan_in`` to
``scan_out`` through buffers, flops and tile chains, and every scan flop on a
chain. For the tile it checks the pin edge and the committed order and a
placed utilization of 60 to 68%. For the top it checks the 2:1 outline, the
interfaces' edges, the tiles' orientation, channels of 12 um at most, no cell
within 1 um of a tile, and the group repeaters in their group's stretch of the
spine. ``make check-floorplan`` runs it on both levels, and it fails on a bad
input (see the run records).
