====================
The project's checks
====================

Sign-off judges each level on its own. It times the top against the tile's
Liberty view and counts only the top's own registers for clock latency and
skew, and it has no limit for utilization, channels or the Vt mix. The
scripts below measure those targets on both levels together. Each one prints
a line per item with its figure and limit, ends with a PASS or FAIL line
and exits with 1 on a miss. A check that cannot run fails as well: a missing
input is named in a FAIL line, and a crash or a file that does not parse
stops the run, which ``make`` reports as a failure because the script's own
PASS line is missing.

``make checks`` runs them all, and each has its own target. Logs and path
reports go to ``build/checks/``. Which tool runs the flat timing is set in
``tools/``.

========================= ================================= ====================================== ==================
Target                    Script                            Measures                               Limit
========================= ================================= ====================================== ==================
``check-flat-timing``     ``scripts/check_flat_timing.tcl`` worst setup and hold slack and their   0 ps
                                                            totals, both levels flat, modes
                                                            ``func`` and ``shift``, slow and fast
                                                            corners
``check-clock``           ``scripts/check_clock.tcl``       clock insertion delay and skew over    650 ps, 120 ps
                                                            every flop of the top and all twelve
                                                            tiles, flat, slow and fast corners
``check-utilization``     ``scripts/check_utilization.tcl`` cells and taps over the tile's core    68% (67.5 to
                                                                                                   68.5)
``check-channels``        ``scripts/check_channels.tcl``    width of the ten channels between      12 um, 0 cells
                                                            neighbouring tiles, and cells in them
``check-outline``         ``scripts/check_outline.tcl``     die aspect, two rows of six tiles,     2:1 (within
                                                            their orientation and alignment        0.1%)
``check-vt``              ``scripts/check_vt.tcl``          SLVT share of cells in the tile, the   tile 28%, top 5%,
                                                            top, and all levels (12 tiles and the  all levels 28%
                                                            top)
========================= ================================= ====================================== ==================

The sustained throughput needs no script of ours. The top testbench prints
``FIGURE sustained_pct`` and sign-off holds it to at least 85 as the goal
``bench_sustained_pct``.

Inputs
======

Each level's inputs are its routed results as soon as its ``final.def``
exists: ``final.def``, ``final.v`` and the parasitics of its last routing
step (``9_eco.spef`` where the ECO ran after the routing, else
``8_route.spef``). Until then the placed ``6_place.def`` is used, and
``check_estimate.tcl`` writes a netlist and parasitics estimated from the
placement into ``build/checks/placed/``. Every result line names the build
it judged, for example ``tile-routed-top-placed``. Only ``routed`` counts
for sign-off.

Every input can be given on the command line (``CHECK_TILE_DEF``,
``CHECK_TOP_DEF``, ``CHECK_TILE_LEF``, ``CHECK_TILE_NETLIST``,
``CHECK_TOP_NETLIST``, ``CHECK_TILE_SPEF``, ``CHECK_TOP_SPEF``), and so can
each limit (``UTIL_MIN``, ``UTIL_MAX``, ``CHANNEL_MAX``, ``SLVT_MAX`` for
all levels, ``TILE_SLVT_MAX``, ``TOP_SLVT_MAX``, ``INSERTION_MAX``,
``SKEW_MAX``). ``CHECK_CLOCK_TREE`` says whether the
inputs have a clock tree. It is 1 only when both levels are routed, or when
given by hand.

How each check measures
=======================

Flat timing
-----------

The tile's netlist is read under each of the top's twelve copies and the
design is linked as ``oxb_top`` with its hierarchy kept. The top's
parasitics are read first, then the tile's for each copy with ``read_spef
-path u_tile_N``, and then the top's SDC of the mode. Parasitics go in ahead
of the SDC because the SDC takes its port budgets from the mean clock
arrival, which must be measured on loaded nets. With a tree the clocks are
propagated, without one they stay ideal and a note says so.

Before any slack is read, the check counts tile copies (12) and drivers
without parasitics. A driver counts only where its net has loads and can
switch, because the reserved descriptor bits, unused outputs and tie cells
get none. Note that the flat run takes the mean clock arrival over the tile
registers too, because they are no longer macros. Port paths can therefore
differ slightly from sign-off's top-level run, which remains the judge of
the port budgets.

Clock
-----

In the ``func`` mode, each rising-edge flop's clock arrival is taken midway
between its early and late arrival, so that the 5% derates are not counted
as skew. Insertion delay is the latest of these arrivals, and skew is the
latest less the earliest over all flops of the clock. ``clk`` covers the top
and all twelve tiles, and ``ring_clk`` is held to the same limits. Clock
gates and latches are no sinks. The check also prints the spread of each tile
and of the top, and the mean arrival at each interface's registers for the
integration notes. Inputs without a clock tree fail the check at once.

Utilization
-----------

Cell and tap area over the tile's core area, with fill and decap left out,
as sign-off counts its ``utilisation_pct``. The requirement gives one figure
in whole percent, so we hold the final tile to that precision: the figure
must round to 68. Above 68.5% the tile is fuller than the routing was
planned for, and below 67.5% the tile, and with it the outline, is larger
than the logic needs. Note that a placed tile is expected to sit a few
points under the target, because the clock tree and hold repair come later.

From release 2.0 the tile's core is release 1.3's (2,154.9 um²) and does not
follow the netlist, so the check also bounds the cell area of the 667 ps
tile. 68.5% of that core is 1,476.1 um², about 12 um² above release 1.3's
routed tile (67.94%, row 86), and every repair, hold cells included, must
fit in that.

Channels and outline
--------------------

Tiles are grouped into rows by their bottom edge. A channel runs between two
neighbours of a row over the row's height, and any standard cell that
reaches into it (taps and fill aside) makes it no longer plain. The outline
check wants a 2:1 die to within 0.1% (the edges are snapped to rows and
sites), six tiles north of the die's middle, all upright (``R0``), six south,
all mirrored about the x axis (``MX``), each row on one bottom edge, the
north and south tile of each column at the same x, and an open spine
between the rows. The widths of the west column, the spine and the east
column are printed next to the specification's sizes of 68, 60 and 36 um
(widened from the first plan's 48, 40 and 16 um for routing), with no limit,
because they are settings of the floorplan and not targets.

Vt mix
------

SLVT cells are those whose master ends in ``_SL``. Taps, fill, decap and end
caps are left out of the count. The share over all levels counts the tile's
cells twelve times, and the check first counts the tile copies in the top's
layout.

The limits are the requirements' 28% at each level and of all levels
together, and 5% of the top's cells (specification, Speed grade, Vt shares
by level). ``scripts/checks.mk`` passes them in ``CHECK_VT_BUDGETS``.
Release 2.0's tile, with 35.05% SLVT (row 121), is over the tile's 28%.

Overlap with the floorplan check
--------------------------------

``scripts/check_floorplan.tcl`` belongs to the layout flow and holds the
placed layout and its settings to the floorplan targets in CI. It checks a
placed utilization of 60 to 68%, the outline and the channels as well. The
checks here judge the final layouts of both levels together.

Results on the current build
============================

The figures below come from the build folder at commit ``cc702ac``, where
the tile is routed (``final.def``, with ``8_route.spef`` since the ECO did
not run) and the top is placed (``6_place.def``). The top's figures come
from parasitics estimated on its placement, and its clocks are ideal.

================= ============================================= ======================
Check             Figure                                        Result
================= ============================================= ======================
flat timing       setup 23.61 ps (func slow), 179.88 ps (func   pass, clocks ideal
                  fast), hold 11.23 ps (slow), 0.23 ps (fast)
clock             no clock tree in the top's inputs             FAIL
utilization       68.09% (1,467.3 um² on 38.56 x 55.89 um)      pass
channels          1.836 um (8), 1.692 um (2), no cells          pass
outline           2.0007 (312.768 x 156.330 um), rows correct   pass
Vt mix            tile 9.65%, top 0.62%, all 6.04% of 189,568   pass
================= ============================================= ======================

The channels are narrower than the floorplan made them (about 2.05 um),
because the top was placed with the tile's placed abstract and the routed
tile's LEF is 0.216 um wider. The spine shrinks for the same reason, from
39.42 to 39.15 um. Both come right once the top is floorplanned again with
the routed tile.

The top's clock tree database (``7_cts.odb``, with parasitics estimated
from its placement) was measured with the routed tile by overriding
``CHECK_TOP_NETLIST``, ``CHECK_TOP_SPEF`` and ``CHECK_CLOCK_TREE=1``. It is
an intermediate result, but the first flat look at the tree.

================= ============================== ==============================
Item              slow                           fast
================= ============================== ==============================
clk insertion     483.1 ps                       301.0 ps
clk skew          233.8 ps (FAIL)                147.4 ps (FAIL)
top flops         249.2 to 483.1 ps              153.6 to 301.0 ps
tile flops        338.0 to 379.3 ps              205.7 to 231.8 ps
ring_clk          112.5 ps, skew 58.2 ps         64.4 ps, skew 32.8 ps
flat setup        -2.32 ps (FAIL)                135.76 ps
flat hold         -59.39 ps (FAIL)               -42.27 ps (FAIL)
================= ============================== ==============================

The skew comes from the top's own flops, which spread over 234 ps while
every tile stays within 41 ps. The worst hold paths lie inside the top, in
the read-data registers (``u_feed.u_read_data.answer_q[0]`` to
``g_bank[1].word_q[33]``, -59.4 ps) and the middle switches, and were not
repaired yet at that stage.

Seen to fail
============

Each check was run once on a bad input, on copies made in
``build/checks/bad/``, which are build products and not kept.

================= ================================================ ==========================================
Check             Bad input                                        Outcome
================= ================================================ ==========================================
flat timing       tile SPEF with every second net removed          ``unannotated_loaded_nets`` 61,184, FAIL
flat timing       tile SPEF cut off at 3 MB                        ``read_spef`` syntax error, run stopped,
                                                                   FAIL
flat timing       ``CHECK_TOP_STAGE=routed``, top not routed       ``inputs: missing``, naming the top's
                                                                   ``final.v`` and ``8_route.spef``, FAIL
clock             placed databases, tree claimed                   insertion 16,960 ps, skew 15,759 ps on
                  (``CHECK_CLOCK_TREE=1``)                         the unbuffered clock nets, FAIL
clock             placed databases                                 ``clock_tree none``, FAIL
utilization       ``UTIL_MAX=60``                                  68.09% against 60, FAIL
utilization, Vt   tile DEF cut off after 1.2 MB                    DEF parser error (ODB-0421), run stopped,
                                                                   FAIL
channels          ``u_tile_2`` moved 12 um east                    channels 13.836 um and -10.164 um, FAIL
outline           ``u_tile_1`` turned from ``FS`` to ``N``         ``south_orientation`` 1 not ``MX``, FAIL
outline           ``u_tile_2`` moved 12 um east                    ``columns_stacked`` 1 column offset, FAIL
Vt mix            ``SLVT_MAX=4``                                   tile 9.65% and all 6.04% against 4%, FAIL
Vt mix            ``TILE_SLVT_MAX=10`` on release 2.1's layout     tile 10.37% against 10%, FAIL (row 142)
start             the start's top DEF cut off after 1,000 bytes    hash differs from the recorded one, FAIL
                  (copy, ``START_DIR`` naming it)                  (row 146)
start             ``START_THREADS=6``, no hash recorded at that    ``no hash recorded at START_THREADS=6``,
                  count                                            FAIL (row 146)
eco-except        a removed-cell list with one cell more and the   names listed but not swept, FAIL
                  last cells missing
================= ================================================ ==========================================

Release 1.2 adds the ECO's own checks (``make eco-checks``, part of ``make
signoff``): the ECO's bench in the simulator with the operand latency,
equivalence and its fault, the scan shift of every chain, the four-state
reset check and the port check on the patched RTL, the frozen list
(``eco-except-check``: the removed cells listed in the ECO's sign-off
configuration equal those that the patch sweeps), and the checks above on
the ECO's top (``eco-layout-checks``). The flat timing there reads the
committed constraints, which differ from the patched copies in a comment
alone. ``make eco-start-check`` compares the start's DEF hash with
``runs/eco_start.txt``.

Not run yet: any check on a routed top, since none exists. The flat timing
and clock figures for sign-off must come from the routed top with extracted
parasitics.
