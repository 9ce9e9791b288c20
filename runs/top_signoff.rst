Top sign-off
============

Sign-off was run on the routed top with
``signoff run signoff/oxb_top.toml --out build/signoff/oxb_top -j 6``, on
``final.def``, ``final.gds``, the synthesized netlist and the routed tile's
LEF, GDS and slow, typical and fast views. A whole run takes about 35
minutes, most of it in the deck (DRC), and up to 16 GB.

First run
---------

Most checks of the routed layout passed at once, and their pending rows had
nothing under them any more. Five checks had real misses::

   fail setup/func/SS: -0.1917 ns (at least 0), scan_in[5] to u_collector.g_entry[0].g_column[11].column_q[11]$_DFF_P_/SI
   fail drop/VDD: 4.6209 % (at most 2), 32.3 mV at rebuffer12368 (134.271, 94.77)
   fail rule/M6.W.2: 136 of 'Max. vertical width of M6 : 640nm' at (327.24, 27.00) in oxb_top, ...
   fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (24.84, 49.38) in oxb_top, ...
   fail unread_input: 43 unread inputs not listed under [[allow]] what = "unread_input": desc_data[21], ...
   fail reasons: 2 of 14 exceptions have no reason (...): set_false_path at constraints/oxb_top.func.sdc:95, ...

The setup miss came from the flow's own exception for ``scan_in``, which
sign-off does not share, and the drop and the M6 markers from the top's
power grid. ``runs/top_route.rst`` has the fixes. The 43 inputs are the
reserved descriptor bits 63:21, now listed under ``[[allow]]``. The two
false paths had their comments, but each comment stood right after the
``set_max_delay`` above it, and the check gave it to that line. A blank line
now parts them, in both SDC files.

The netlist checks (rtl, equiv, structure, crossings) had not run at all on
the very first attempt, because the netlist reader refused a net and a cell
of one name, which the clock trunk's script had made.

Two misses stay:

* equiv and rtl: 8 of 6,324 macro inputs differ from the synthesized netlist
  and from the RTL, all of them tile ``scan_in`` pins. Scan stitching puts
  the top's own run of chain ``k`` ahead of tile chain ``6k``, so these pins
  are driven by a top flop instead of the tile chain before. With
  ``scan_en`` = 0 they only reach the tiles' scan muxes, but the check
  compares a macro's inputs as outputs, and ``[[inserted]]`` takes only the
  top's ports (``u_tile_*/scan_in*`` there is refused as matching no port).
  In rtl, 237 registers of the address generators stay undecided next to
  that difference.

Second run
----------

On the layout with the new power grid and without the ``scan_in`` exception,
every check passed or failed only on its pending row, except three::

   OPEN  equiv        5 of 6 items passed
   OPEN  rtl          4 of 6 items passed
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: desc_data[0]
   FAIL  drc          3 of 4 items passed, 2062 s
           fail pending/*: nothing fails under the pending row oxb_top:drc: remove the row
   FAIL  ir           2 of 3 items passed, 861 s
           fail pending/*: nothing fails under the pending row oxb_top:ir: remove the row

The deck ran on 130 of the die's 648 windows, as it does on a die this size,
and found nothing beyond the rules that stock blocks break (82,735 markers
in 14 such rules). The drop was 1.39% on both nets. The port buffer miss was
a repair after the tree, which now keeps each port's buffer alone. The
pending rows of every check that passed were taken out, and equiv and rtl
keep a row each with the cause above.

Third run
---------

The layout was built again with the port buffers kept, and the run was made
with ``--record``, which wrote the top's figures to ``runs/signoff.csv``::

   PASS  electrical   13 of 13 items passed, 380 s
   PASS  slack        36 of 36 items passed, 383 s
   PASS  ir           2 of 2 items passed, 1113 s
   PASS  drc          3 of 3 items passed, 1993 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN oxb_top (not signed off): 27 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

The top is not signed off: equiv and rtl stay open on the tile ``scan_in``
pins, as listed in ``signoff/pending``. The run took 34 minutes.

============================================ ============================
Figure                                       Value
============================================ ============================
setup slack, func, SS / TT / FF              +36.2 / +131.9 / +178.4 ps
hold slack, func, SS / TT / FF               +26.6 / +15.2 / +9.1 ps
setup slack, shift, SS                       +601 ps
clock latency (mean, SS / TT / FF)           379 / 291 / 240 ps
clock skew (top's registers)                 58.4 ps
port skew                                    41.4 ps
clock slew                                   25.7 ps
static drop, VDD / VSS                       1.44% / 1.41% (10.1 mV)
power                                        127.2 mW
DRC markers beyond stock rules               0 (130 of 648 windows)
die, core, cell area                         62,714 / 61,572 / 10,597 um²
wire length                                  1.29 m
all levels' cells                            133,516
============================================ ============================

Sign-off's skew counts the top's own registers only and its port skew all
port registers against one mean. The flat arrival at every register of the
top and the tiles (``runs/top_route.rst``) spreads over 44 ps at the slow
corner, with a latest arrival of 391 ps, and each interface's registers lie
within 14 ps of their own mean.

Not run: the deck on the other 518 windows of the die.

Fourth run: clean checkout, ``make signoff`` (rows 33 and 35)
-------------------------------------------------------------

Scan stitching now puts the top's own run of chain ``k`` behind tile chain
``6k+5``, ahead of the ``scan_out[k]`` port, so every tile ``scan_in`` pin
keeps the driver that the RTL gives it. A first
``signoff run signoff/oxb_top.toml --only equiv,rtl`` on the rebuilt top
passed both checks, and the two pending rows were removed.

Then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ``e5d0668`` with an empty build folder: both levels synthesized,
placed, routed to GDS, their hand-off views written, the whole sign-off
command run at both levels and the own checks run, in 35 minutes 14 seconds
of wall time. Excerpt of the top's run::

   PASS  equiv        6 of 6 items passed, 143 s
   PASS  rtl          7 of 7 items passed, 428 s
   PASS  slack        36 of 36 items passed, 271 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  drc          3 of 3 items passed, 1248 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS oxb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``runs/signoff.csv``): setup +30.7 ps (func, SS), hold +6.9 ps
(FF, both modes), shift setup +597.5 ps, static drop 1.47% (10.3 mV), clock
latency 375.8 ps and skew 51.1 ps at the top's own registers, 0 router
violations, 0 deck violations beyond the stock rules in the windows that the
deck ran (see below), 66,239 placed cells, die
354.078 x 177.120 um (62,714.3 um2). rtl notes that 6 of its 53,407 compare
points (address generators' ``current_row_base_q`` bits) rest on random runs
of 20,000 cycles rather than a proof; the check passes with that note. The
deck ran on the sample of windows that the command draws at its default
seed. This run's note was not copied; the runs whose note was read ran 130 of
the die's 648 windows, and the other 518 were not run.

Fifth run: hold repair with delay cells and scan order by leaf (row 39)
-----------------------------------------------------------------------

``signoff run signoff/oxb_top.toml -j 8`` on the build of row 38, in the
working copy (23 minutes). The bench files were being extended for the
review's faults at the time, so its bench result is not counted. Excerpt::

   PASS  rtl          7 of 7 items passed, 415 s
   PASS  slack        36 of 36 items passed, 245 s
   PASS  drc          3 of 3 items passed, 1383 s
           note: the deck ran on 130 of the die's 648 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail oxb_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 10008, recorded as 10621 (within 212)
           fail power_mw: 63.801, recorded as 127.34 (within 2.55)
   SIGNOFF FAIL oxb_top (not signed off): 28 passed; failed: levels, record

Setup +21.9 ps and hold +6.6 ps. The worst hold path runs from ``scan_in[1]``
to ``u_tile_1/scan_in[2]``, whose view asks 51.7 ps of hold. levels failed
because the tile had not been signed off in that build folder, and with no
tile run the power of the twelve tiles counted as 0, hence the lower power.
record failed on the smaller cell area and that power. Both were expected;
the release run below starts from a clean checkout. The deck ran 130 of 648
windows; the other 518 were not run.

Release candidate run: clean checkout of ``a94a754`` (rows 43 and 45)
----------------------------------------------------------------------

On a fresh clone of commit ``a94a754`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt both levels to GDS,
wrote the hand-off views, ran the whole command at both levels with the
figures recorded, and ran the own checks (all pass). Then
``signoff run -j 8 signoff/oxb_top.toml --release`` ran on the same build.
A first try with ``--release --record`` together stopped at once, since the
command records only in a run of its own. Excerpt of the release run::

   PASS  bench        16 of 16 items passed, 267 s
   PASS  rtl          7 of 7 items passed, 328 s
           note: not a full proof: 6 of 53407 compare points rest on 20000 random cycles (u_feed.u_addr_gen.current_row_base_q[13], ...
   PASS  slack        36 of 36 items passed, 255 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  mutants      2 of 2 items passed, 1365 s
   PASS  drc          3 of 3 items passed, 1394 s
           note: the deck ran on 130 of the die's 648 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       13 of 13 items passed, 188 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS oxb_top: 31 passed; not applicable: frozen, antenna, rebuilt

============================================ ============================
Figure                                       Value
============================================ ============================
setup slack, func, SS / TT / FF              +21.7 / +131.0 / +173.1 ps
hold slack, func, SS / TT / FF               +32.7 / +19.9 / +8.7 ps
setup slack, shift, SS                       +596.0 ps
clock latency (mean, SS / TT / FF)           381.5 / 293.6 / 243.9 ps
clock skew (top's registers)                 51.2 ps
port skew                                    39.8 ps
clock slew                                   26.5 ps
static drop, VDD                             1.55% (10.9 mV)
power (typical, ``test=workload``)           123.9 mW (tiles 60.1 mW)
router violations                            0
DRC markers beyond stock rules               0 in the 130 of 648 windows
                                             that the deck ran
die, core, cell area                         62,714.3 / 61,571.6 / 10,019 um²
placed cells (top's own)                     59,145
goals                                        die_area_um2 62,714.3 (at
                                             most 62,715), sustained
                                             98.7% (at least 85%)
============================================ ============================

The deck ran on 130 of the die's 648 windows, the sample that the command
draws at its default seed; the other 518 windows were not run. rtl leaves 6
compare points on random cycles (see the equivalence document). faults put
each of the thirteen review faults into a copy and saw the named run or
check fail.

Confirmation on the records commit (rows 47 and 49)
----------------------------------------------------

The release candidate's commit was followed by commits of documents and run
records only, ``runs/signoff.csv`` among them. On a fresh clone of commit
``7ffb727`` with an empty build folder, ``make signoff THREADS=8`` (not
recording, so its record check compared with the committed file) took 37
minutes 20 seconds and ended SIGNOFF PASS at both levels, with the own
checks passing, and ``signoff run -j 8 signoff/NAME.toml --release`` then
passed at both levels (top: 31 passed, faults 13 of 13, record 18 of 18,
drc on 130 of 648 windows). The routed top's DEF is byte-identical to the
release candidate's, and every recorded figure is the same. The hand-off
manifest names the commit without local changes.

Release 1.1 run: clean checkout of ``67168e9`` (rows 73 and 75)
----------------------------------------------------------------

On a fresh clone of commit ``67168e9`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` took 34 minutes 11 seconds
and ended SIGNOFF PASS at both levels, with the own checks passing. The top's
run: 30 passed, faults 13 of 13, goals 3 of 3; frozen, antenna and rebuilt
had nothing to judge, and record wrote 16 figures. Excerpt::

   PASS  clocks       16 of 16 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  drc          3 of 3 items passed, 1329 s
           note: the deck ran on 130 of the die's 648 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       13 of 13 items passed, 184 s
   figures: ... power_mw=113.76 period_ns=0.741 setup_slack_ns=0.02656 hold_slack_ns=0.011356 ...
   SIGNOFF PASS oxb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

============================================ ============================
Figure                                       Value
============================================ ============================
setup, func, slow corner                     +26.6 ps
hold, fast corner                            +11.4 ps
power (typical, ``test=workload``)           113.76 mW (goal at most 114;
                                             tiles 60.13 mW)
drop                                         VDD 1.12% (at most 2%)
placed cells (top's own)                     57,575
goals                                        power_mw 113.76, die_area_um2
                                             62,714.3, sustained 98.7%
============================================ ============================

The candidate before it, a clean clone of ``a93e1b4`` (row 71), passed every
check but clocks: its port skew left 278 of 3,855 port registers up to 117
ps ahead of the mean (``runs/top_power.rst``). The deck ran on 130 of the
die's 648 windows; the other 518 were not run.

``signoff run -j 8 signoff/oxb_top.toml --release`` on that build (row 75,
30 minutes 27 seconds) ended::

   PASS  faults       13 of 13 items passed, 202 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS oxb_top: 31 passed; not applicable: frozen, antenna, rebuilt

Release 1.2 run: clean checkout of ``54617ba`` (rows 81, 82, 84 and 85)
=======================================================================

On a fresh clone of commit ``54617ba`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` took 70 minutes 17 seconds.
It rebuilt the 1.1 top, whose DEF hash equals release 1.1's
(``make eco-start-check``), applied the read-back ECO and signed off three
configurations. The 1.1 top ended SIGNOFF PASS as in its own release (30
passed, faults 13 of 13). The ECO's configuration passed 30 checks and ended
FAIL on faults alone::

   ERROR faults       0 of 4 items passed, 1 s
           error eco_copy_on_realign: the project could not be copied: [Errno 28] No space left on device: ...

The disk had filled with old trial layouts. They were deleted, and the
``--release`` runs that followed on the same build ran every check again.
The own checks passed: ``checks: PASS`` for the 1.1 top and the ECO's top,
``eco-start: PASS`` and ``eco-checks: PASS``.

``signoff run -j 8 signoff/oxb_top.toml --release`` (31 minutes 25 seconds)
ended as in release 1.1::

   PASS  faults       13 of 13 items passed, 209 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS oxb_top: 31 passed; not applicable: frozen, antenna, rebuilt

``signoff run -j 8 signoff/oxb_top_eco.toml --release`` (31 minutes 37
seconds, beside the top's run)::

   PASS  equiv        6 of 6 items passed, 163 s
   PASS  frozen       10 of 10 items passed, 284 s
   PASS  bench        16 of 16 items passed, 431 s
   PASS  gatesim      24 of 24 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1654 s
           note: the deck ran on 130 of the die's 648 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 1667 s
   PASS  mutants      2 of 2 items passed, 1678 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 208 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS oxb_top_eco: 32 passed; not applicable: antenna, rebuilt

============================================ ============================ ============================
Figure                                       1.1 top (start)              ECO's top
============================================ ============================ ============================
setup, func, slow corner                     +26.6 ps                     +28.0 ps
setup, shift, slow corner                    +598.1 ps                    +453.1 ps (the read-back
                                                                          sample's 741 ps bound)
hold, fast corner                            +11.4 ps                     +11.4 ps
power (typical, ``test=workload``)           113.76 mW                    113.76 mW (top +0.0016 mW)
drop                                         VDD 1.12%                    VDD 1.12%
placed cells (top's own)                     57,575                       57,645
cells added, removed, moved                                               152, 82, 0 (goals 600, 300)
nets rerouted                                                             366 (goal 2,000)
frozen                                                                    ports, pins, pin order,
                                                                          outline, placement (82 listed
                                                                          removals), clock tree, M8,
                                                                          V8, M9 unchanged
============================================ ============================ ============================

The ECO's own checks on the same build gave a flat setup slack of +25.3 ps
(``wgt_data[234]`` into the weight FIFO, an input port path that the ECO
does not touch) against +26.4 ps on the 1.1 top, where the worst flat path
lies inside the tiles. The clock arrival that the port budget counts from is
the same in both (the hand-off SDC files agree to 0.4 ps on ``ring_clk``
alone). The 1.1 ps were not traced further. The deck ran on 130 of the die's
648 windows; the other 518 were not run.

Release 1.3: first trials
-------------------------

The first build of the folded design, without spares, ran ``--only faults,crossings``: faults 17
of 17 (423 s) and crossings 8 of 8, the read-back crossing among them. The first trial with
spares (a whole run, ``--out build/signoff/t_top1``) failed four checks::

   error registers: 10 of 14802 registers' next states are undecided: spare_m0_sdfh_3, spare_m12_sdfh_3, ...
   fail pins: 1727 changes: bank_rdata[0] (was M6 0.0 33.92 0.069 33.952, is M4 0.0 23.328 0.084 23.352), ...
   fail endpoints/func: 10 endpoints are unconstrained: u_collector.g_entry[0].g_column[8].column_q[100]$_DFF_P_/SI, ...
   fail excepted_endpoints: 336, recorded as 304 (within 0.02)

The undecided registers were the spare flops whose QN fed a functional flop's scan input; spare
runs now end their chains. The pin placer had placed every pin anew for the folded netlist; the
floorplan now draws each pin as release 1.2 has it. The unconstrained endpoints were the scan
inputs behind spare flops, which had no clock in capture because their gate's enable was tied
low (and none in shift either, where the timer passes no edge through a gate held open); the
gate's enable is now its first flop's Q, with that flop's D tied low. The record miss was the
figure of the release 1.2 record. A second trial (``--only equiv,frozen,constrained,slack,clocks,
electrical``) passed all but frozen, where ``place_pin`` had rounded 738 pins 0.069 um wide to
0.070 um; the floorplan now draws the pin shapes directly.

Release 1.3 run: clean checkout of ``a8294f6`` (rows 87 and 89)
----------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (45 minutes 22 seconds) ended SIGNOFF PASS at
the top, 31 passed, the own checks all passing::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  faults       17 of 17 items passed, 418 s
   figures: ... cell_area_um2=9674.3 power_mw=113.57 setup_slack_ns=0.039648 hold_slack_ns=0.003984 timed_endpoints=74158
   SIGNOFF PASS oxb_top: 31 passed; not applicable: antenna, rebuilt, record

``signoff run signoff/oxb_top.toml --release`` on that build (38 minutes 54 seconds, beside the
DRC draws below) ended SIGNOFF PASS, 32 passed, with ``frozen`` 7 of 7, ``faults`` 17 of 17 and
``record`` 18 of 18. The tile's ``--release`` run ended SIGNOFF PASS, 29 passed (267 s).

DRC draws
---------

Beside the release run, ``signoff run signoff/oxb_top.toml --only drc --seed N --out
build/signoff/oxb_top.drcN`` ran on the same GDS at four more seeds. Each drew 130 of the die's
648 windows and passed; the markers of the 14 or 15 stock rules that stock blocks break too are
not judged::

   seed 11: PASS drc 3 of 3, 258 rules, 81,261 stock markers, 2,401 s
   seed 12: PASS drc 3 of 3, 258 rules, 77,965 stock markers, 2,395 s
   seed 13: PASS drc 3 of 3, 258 rules, 79,325 stock markers, 2,420 s
   seed 14: PASS drc 3 of 3, 258 rules, 84,227 stock markers, 2,424 s

The report gives the number of windows but does not name them, so how far the five draws
(the default seed and these four) overlap is not known; at most 650 window runs were made over
648 windows, and windows outside every draw were not run.

Release 1.4: the ECO's top (``signoff/oxb_top_eco.toml``)
---------------------------------------------------------

Before the release, ``--only`` runs on the checkout's build of the ECO (rows 91 and 92) passed
every check they ran::

   PASS  frozen       14 of 14 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  rtl          7 of 7 items passed, 299 s
   PASS  routing      6 of 6 items passed, 509 s
   PASS  bench        16 of 16 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 639 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  faults       2 of 2 items passed, 284 s

``goals`` failed there only because ``frozen`` was not part of that run, so its figures
(``cells_added`` and the rest) were missing.

The first release run, on a clean clone of ``2b8cee4`` (rows 93 to 97), reached the ECO's
sign-off inside ``make signoff`` before anything had built the patched sources and their
synthesis, which only the later own checks made::

   FAIL  design       2 of 4 items passed, 0 s
           fail files: 29 named files do not exist: build/oxb_top_eco/src/rtl/oxb_pkg.sv, ...
   SIGNOFF FAIL oxb_top_eco (not signed off): 17 passed; failed: design, bench, coverage, ...

``142cd53`` makes them part of ``make eco``. ``--release`` on that build, run once the own
checks had built the sources, passed every check but the record, whose figures came from the
failed run::

   PASS  frozen       14 of 14 items passed, 178 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 313 s
   PASS  drc          3 of 3 items passed, 1992 s
   FAIL  record       12 of 13 items passed, 0 s
   SIGNOFF FAIL oxb_top_eco (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

Its figures: cells added, removed, moved and resized 0, nets rerouted 18, setup +39.6 ps,
hold +4.0 ps, power 113.57 mW, drop 1.12%, DRC 0.

DRC draws of the ECO's GDS (``make eco-drc-draw SEED=N``, on the checkout's build, whose GDS
has the release run's SHA-256), each on 130 of 648 windows, all passing::

   seed 21: PASS drc 3 of 3, 84,210 stock markers, 1,064 s
   seed 22: PASS drc 3 of 3, 82,095 stock markers, 1,067 s
   seed 23: PASS drc 3 of 3, 85,191 stock markers, 1,369 s
   seed 24: PASS drc 3 of 3, 82,300 stock markers, 1,321 s
   seed 25: PASS drc 3 of 3, 80,453 stock markers, 1,452 s
   seed 26: PASS drc 3 of 3, 82,987 stock markers, 1,588 s

Each draw leaves the clips it ran on, so ``scripts/drc_windows.py`` reads each draw's windows
(the box around its clip's vias) and counts the ECO's wire segments, vias and used cells that
they cover: 158, 158, 119, 119, 158 and 316 of 537, and 462 together. The other 75 are
segments that reach beyond the drawn windows, most between x 20 and 30 um and y 10 and 20 um.

Release 1.4 run: clean checkout of ``142cd53`` (rows 99 to 105)
---------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (112 minutes 40 seconds, with the top's
``--release`` and two DRC draws on the machine in its last hour) ended SIGNOFF PASS at the three
levels, and ``make checks``, the own checks and the ECO's checks passed::

   SIGNOFF PASS oxb_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oxb_top: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS oxb_top_eco: 31 passed; not applicable: antenna, rebuilt, record
   figures (oxb_top_eco): power_mw=113.57 setup_slack_ns=0.039648 hold_slack_ns=0.003984 timed_endpoints=74160
   own-checks: PASS
   eco-checks: PASS

The script that wrapped it was stopped to start the top's ``--release`` early, so make's exit
status was not kept; the log holds no make error. ``--release`` on that build::

   SIGNOFF PASS oxb_tile: 29 passed (510 s)
   SIGNOFF PASS oxb_top: 32 passed (58 min; frozen 7/7, faults 17/17, record 18/18)
   SIGNOFF FAIL oxb_top_eco: 30 passed; failed: levels, record (beside the tile's --release)
           fail oxb_tile: no run of its own has judged this GDS
           fail power_mw: 53.671, recorded as 113.57 (within 2.27)
   SIGNOFF PASS oxb_top_eco: 32 passed; not applicable: antenna, rebuilt (alone, 1,474 s)

The first ``--release`` of the ECO ran beside the tile's, which empties and rewrites
``build/signoff/oxb_tile``; the ECO's levels check then found no tile run, and without it the
tiles' power was left out of the block's (53.67 mW), which failed the record. Run alone on the
same build it passed every check, with frozen 14/14, goals 8/8, faults 2/2 and record 18/18.

DRC draws covering the ECO (rows 106 to 110)
--------------------------------------------

The checkout's build of ``5c491d7`` (release 1.3's top DEF with the recorded SHA-256 e1747bd3;
the ECO's GDS SHA-256 51dc9403a58d...) was drawn again. The clips of a draw are all written in
its first five minutes, so each seed's windows were read from them (``scripts/drc_windows.py``)
before the draw went on. The ECO's 537 shapes lie in seven of the 648 windows (x 10 to 43 um,
y 2.6 to 14 um, at the die's south edge). Of seeds 21 to 54, only 27 drew the window at x 29 to
39 um, y 0 to 10 um, and only 54 the one at x 39 to 49 um beside it. Seeds 21 to 26 and 28 to 53
were started and stopped once their windows were known, so their DRC did not run to the end
(seeds 21 to 26 had passed whole in row 98). Seed 21 (window x 10 to 20 um, y 10 to 20 um) was
then run again whole, and so was seed 28, which holds the window at x 20 to 30 um,
y 10 to 20 um (so do 32, 35, 38, 41, 44, 45, 47, 48, 50, 52 and 53; the script that read the
windows stopped 28, 32 and 35 by an error in its list of windows already covered). Seeds 21, 27,
28 and 54 ran whole, each in its own folder::

   seed 21: PASS drc 3 of 3, 84,210 stock markers, 1,373 s (row 98 had the same count)
   seed 27: PASS drc 3 of 3, 83,086 stock markers, 1,266 s
   seed 28: PASS drc 3 of 3, 81,962 stock markers, 1,243 s
   seed 54: PASS drc 3 of 3, 78,769 stock markers, 2,472 s (on 2 threads)

``make eco-drc-windows`` over those four folders::

   draw  build/signoff/oxb_top_eco.drc21: 130 windows, 158 of 537 ECO shapes inside them
   draw  build/signoff/oxb_top_eco.drc27: 130 windows, 165 of 537 ECO shapes inside them
   draw  build/signoff/oxb_top_eco.drc28: 130 windows, 341 of 537 ECO shapes inside them
   draw  build/signoff/oxb_top_eco.drc54: 130 windows, 35 of 537 ECO shapes inside them
   drc-windows: PASS, 537 of 537 ECO shapes in drawn windows

Every wire segment, via and used cell of the ECO has thus been in a window that sign-off's DRC
checked. ``make eco-drc-cover`` runs the four draws and the count again. This covers only the
ECO's own shapes; the rest of the top is checked on each draw's 130 windows as before.

Release 2.0 run: clean checkout of ``be19d50`` (rows 122 and 124)
-----------------------------------------------------------------

The top at 667 ps, laid out anew from the folded RTL with 774 spare cells, frozen against release
1.3's top built from its commit. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ended SIGNOFF
PASS (31 passed), and ``signoff run signoff/oxb_top.toml --release``, after the tile's, SIGNOFF
PASS (32 passed, 2,732 s)::

   PASS  frozen       7 of 7 items passed, 238 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 616 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=7148 bench_sustained_pct=98.7 bench_latency_data_to_psum=11 synth_cells=37500 die_area_um2=62714 cell_area_um2=10130 power_mw=129.85 period_ns=0.667 setup_slack_ns=0.005115 hold_slack_ns=0.012008 max_delays_ns=0.667
   SIGNOFF PASS oxb_top: 32 passed; not applicable: antenna, rebuilt

From the same run::

   setup/func/SS: 0.005115 ns (at least 0), desc_valid to u_feed.u_desc_queue.g_entry[0].value_q[0]$_DFF_P_/D
   power_mw: 129.85 (at most 130)
   drop/VSS: 1.2833 % (at most 2), 8.98 mV at u_tile_11 (296.244, 29.572)
   port_skew/func/SS/clk: 0.016061 ns (at most 0.03335), 0 of 3862 port registers over

The worst setup path is the input-port class of ``runs/speed_grade.rst``. The bench's twelve runs
took 53 s in all, which sign-off notes as over its 40 s guidance. DRC ran on 130 of the die's 648
windows (87,092 stock markers not judged), as in every release.

Release 2.1 run: clean checkout of ``bf5c74e`` (rows 138 and 140)
-----------------------------------------------------------------

The top at 667 ps laid out again with late column taps and hold aims from the flat offsets
(``runs/margins_2.1.rst``). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS
(31 passed), and ``signoff run signoff/oxb_top.toml --release``, after the tile's, SIGNOFF PASS
(32 passed, 2,498 s)::

   PASS  frozen       7 of 7 items passed, 231 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 579 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=7148 bench_sustained_pct=98.7 bench_latency_data_to_psum=11 synth_cells=37592 die_area_um2=62714 cell_area_um2=9819.8 power_mw=127.4 period_ns=0.667 setup_slack_ns=0.026745 hold_slack_ns=0.010569 max_delays_ns=0.667
   SIGNOFF PASS oxb_top: 32 passed; not applicable: antenna, rebuilt

From the same run::

   setup/func/SS 0.026745 ns (at least 0), u_feed.u_wave.u_table.edge_quad[21]$_DFF_P_/QN to u_feed.u_wave.u_route.three_second[1]$_DFF_P_/D
   hold/func/FF 0.010569 ns (at least 0), u_collector.g_entry[2].g_column[3].column_q[81]$_DFF_P_/QN to u_collector.g_entry[1].g_column[7].column_q[89]$_DFF_P_/SI
   power_mw 127.4 (at most 128)
   drop/VSS 1.7511 % (at most 2), 12.3 mV at _40286_ (97.74, 116.64)
   port_skew/func/SS/clk 0.021204 ns (at most 0.03335), 0 of 3862 port registers over

The worst setup path is now the route stage's, and no input port is among the five worst paths
(all above +33.7 ps). The worst drop moved from beside ``u_tile_11`` into the spine at x = 98 um, and was not
traced further. The bench's twelve runs took 52 s in all. DRC ran on 130 of the die's 648 windows
(84,472 stock markers not judged), as in every release.

Head after the document fixes: clean checkout of ``63ef467`` (row 144)
----------------------------------------------------------------------

Release 2.1's layout built again (DEFs equal, top ``a6397244``, tile ``349b3fd5``) with the lock's
new die-area goal of release 3.0 and its pending row. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS at the tile (29 passed) and SIGNOFF OPEN at the top,
on that row alone::

   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 62714 (at most 55000) [open: 62,714.3 um² (release 2.1's outline, 354.078 x 177.120 um) against release 3.0's 55,000 um²; ...]
   PASS  faults       18 of 18 items passed, 536 s
   SIGNOFF OPEN oxb_top (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, record

Plain ``make signoff`` on a clean checkout of ``11fb855`` (row 148)
-------------------------------------------------------------------

No thread count given, so synthesis and layout ran on 6 threads and release 1.3's start on 8
(``START_THREADS``). The DEFs of both levels and of the start came out equal to those built at 8,
and make ended with exit 0 after 86 min 32 s::

   SIGNOFF PASS oxb_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels
   PASS  faults       18 of 18 items passed, 998 s
   SIGNOFF OPEN oxb_top (not signed off): 31 passed; open: goals; not applicable: antenna, rebuilt
   checks: PASS (routed build)
   pass  oxb_top build/start_1.3/build/oxb_top/final.def e1747bd316ad3dbf0ff8b070fc5179fecaeeacd54d4ace4abb65d9e90d913700
   start-check: PASS
       expected: chain 0: 374 flops, 64 of 64 bits wrong, first at bit 0: FAIL
   PASS  scan shift fault (fail as expected)
   own-checks: PASS

The top's goals stay open on the pending die-area row alone, as in row 144.
