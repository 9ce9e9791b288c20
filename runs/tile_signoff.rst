Tile sign-off
=============

Sign-off was run on the routed tile with
``signoff run signoff/oxb_tile.toml --out build/signoff/oxb_tile -j 6``, on
``final.def``, ``final.gds`` and the synthesized netlist. A run takes about
5.5 minutes.

First run
---------

The first run failed, but only on the pending list. Every check of a routed
layout passed, and each row that stood for the missing layout now had
nothing under it::

   FAIL  slack        30 of 31 items passed, 53 s
           fail pending/*: nothing fails under the pending row oxb_tile:slack: remove the row
   SIGNOFF FAIL oxb_tile (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; open: record; ...

All 23 ``oxb_tile`` rows were taken out of ``signoff/pending``, the row for
the record among them, and the run was repeated with ``--record``. It
passed. The GDS was then written again without timestamps, because the top's
levels check matches the tile's GDS against this run and a rebuild had
changed its hash, and the recorded run was repeated on that file.

Result
------

::

   SIGNOFF PASS oxb_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

======================================= ==============
Figure                                  Value
======================================= ==============
setup slack, func, SS / TT / FF         +32.2 / +211.3 / +242.4 ps
hold slack, func, SS / TT / FF          +13.4 / +11.8 / +9.4 ps
mean clock arrival, SS / TT / FF        132 / 98 / 78 ps
clock skew                              8.8 ps
port skew                               4.9 ps
clock slew (TT)                         24 ps
utilization                             68.09%
placed cells (no fill, no taps)         9,483
router violations, DRC violations       0, 0
static IR drop                          0.24% (limit 1%)
power (workload)                        5.0 mW
wire length                             44,473 um
======================================= ==============

Notes that the run printed and that matter for the tile:

* drc: 9,235 markers lie in nine rules that stock blocks break too, and are
  not judged. ASAP7 has no LVS deck, so lvs traced metal and vias to the
  cells' pins and extracted no device.
* rtl: 452 of 4,607 compare points (the product registers of the multipliers)
  rest on 20,000 random cycles, not on a proof. equiv proved the routed
  netlist against the synthesized one.
* equiv and rtl compare with ``scan_en`` at 0 and leave ``scan_out`` out.
  The scan chains are not traced by sign-off.
* mutants: one survivor in control logic (``rst_n`` stuck at 1 in the logic
  of ``acc_valid_q``), within the bar.

Nothing of the tile stays on the pending list.

Clean-checkout run (row 34)
---------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``e5d0668`` rebuilt the tile and ran the whole command: SIGNOFF PASS, 26
passed, with the same figures as above (setup +32.2 ps SS, hold +9.4 ps FF,
utilization 68.09%, drop 0.24%, die 39.636 x 57.510 um, 2,279.5 um2).

Release candidate run: clean checkout of ``a94a754`` (rows 42 and 44)
----------------------------------------------------------------------

The same clean run as the top's (``runs/top_signoff.rst``):
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 27
passed, and ``signoff run -j 8 signoff/oxb_tile.toml --release`` on the same
build gave::

   PASS  mutants      2 of 2 items passed, 208 s
           note: survivor 92 (control): rtl/oxb_tile.sv:79: rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of acc_valid_q
   PASS  rtl          6 of 6 items passed, 223 s
           note: not a full proof: 452 of 4607 compare points rest on 20000 random cycles (g_channel[0].u_channel.product_q[100], ...
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS oxb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures are unchanged from row 34: setup +32.2 ps SS, hold +9.4 ps FF,
utilization 68.09%, drop 0.24% (1.7 mV), power 5.01 mW, 9,483 placed cells,
die 39.636 x 57.510 um (2,279.5 um², goal at most 2,280 um²). Coverage 100%
of lines and branches, mutants 100% and 95% in control logic. The deck ran
on the whole tile. The tile has no fault of its own: no serious case of the
design review lies inside it.

Confirmation on the records commit (rows 46 and 48)
----------------------------------------------------

On a fresh clone of commit ``7ffb727``, ``make signoff THREADS=8`` and then
``signoff run -j 8 signoff/oxb_tile.toml --release`` both gave SIGNOFF PASS
(28 passed) with the same figures.

Release 1.1 run (rows 72 and 74)
--------------------------------

The tile did not change in release 1.1. On a fresh clone of ``67168e9``,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ended
``SIGNOFF PASS oxb_tile: 27 passed`` with the release 1.0 figures (setup
+32.2 ps, hold +9.4 ps, power 5.01 mW, drop 0.24%), and
``signoff run -j 8 signoff/oxb_tile.toml --release`` on that build passed
(28 passed, record 14 of 14, 215 s).

Release 1.2 run (rows 80 and 83)
--------------------------------

The tile did not change in release 1.2. On a fresh clone of ``54617ba``,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ended
``SIGNOFF PASS oxb_tile: 27 passed`` with the same figures, and
``signoff run -j 8 signoff/oxb_tile.toml --release`` on that build passed
(28 passed, record 14 of 14, 273 s).

Release 1.3 run: clean checkout of ``a8294f6`` (rows 86 and 88)
----------------------------------------------------------------

The tile was laid out anew with five spare modules (60 cells: gates and ties, inputs tied low,
FIXED, ``dont_touch``) inserted after global placement. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS (28 passed), and ``signoff run signoff/oxb_tile.toml
--release`` SIGNOFF PASS (29 passed), frozen against release 1.2's tile::

   PASS  frozen       4 of 4 items passed
   figures: synth_cells=7832 die_area_um2=2279.5 core_area_um2=2154.9 cell_area_um2=1448.9 power_mw=4.9916 setup_slack_ns=0.032073 hold_slack_ns=0.008577
   SIGNOFF PASS oxb_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Own checks on the same build: utilization 67.94% (68.09% before), spare check PASS (5 of 5
modules complete, no clocked spare, 22.3 um from any cell to a module), equivalence with the RTL
(0 spare registers, none listed), scan shift through the four chains.

Release 2.0 run: clean checkout of ``be19d50`` (rows 122 and 123)
-----------------------------------------------------------------

The tile at 667 ps, in release 1.3's outline and pins, synthesized at high effort and repaired by
Vt swaps first (``runs/speed_grade.rst``). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ended
SIGNOFF PASS (29 passed), and ``signoff run signoff/oxb_tile.toml --release`` SIGNOFF PASS (30
passed, 258 s), frozen against release 1.3's tile and with the fault of case 21 caught::

   PASS  frozen       4 of 4 items passed, 25 s
   PASS  faults       1 of 1 items passed, 49 s
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=7720 die_area_um2=2279.5 core_area_um2=2154.9 cell_area_um2=1452.9 power_mw=5.7221 period_ns=0.667 setup_slack_ns=0.036672 hold_slack_ns=0.011428
   SIGNOFF PASS oxb_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels

The worst setup path runs from ``active_operand_q[3]`` into ``product_q[14]`` (+36.7 ps), and the
worst hold path from ``scan_in[1]`` into ``operand_q[63]`` (+17.5 ps at the slow corner, +11.4 ps
at the fast one). Own checks on the same build: utilization 68.13%, SLVT 35.05% against the
tile's 38% budget, spare check PASS (5 of 5 modules complete, 60 cells, 22.2 um from any cell to a
module), equivalence with the RTL, scan shift through the four chains.

Release 2.1 run: clean checkout of ``bf5c74e`` (rows 138 and 139)
-----------------------------------------------------------------

The tile laid out again with a 13 ps hold aim and SLVT given back to LVT after routing wherever
paths keep 22 ps (``runs/margins_2.1.rst``). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
ended SIGNOFF PASS (29 passed), and ``signoff run signoff/oxb_tile.toml --release`` SIGNOFF PASS
(30 passed, 321 s)::

   PASS  frozen       4 of 4 items passed, 31 s
   PASS  faults       1 of 1 items passed, 52 s
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=7720 die_area_um2=2279.5 core_area_um2=2154.9 cell_area_um2=1449.1 wire_length_um=44906 power_mw=5.5324 period_ns=0.667 setup_slack_ns=0.025347 hold_slack_ns=0.012016
   SIGNOFF PASS oxb_tile: 30 passed; not applicable: macros, antenna, rebuilt, levels

From the same run::

   setup/func/SS 0.025347 ns (at least 0), active_operand_q[9]$_DFF_P_/QN to g_channel[3].u_channel.product_q[30]$_DFF_P_/D
   hold/func/FF 0.012016 ns (at least 0), g_channel[3].u_channel.shadow_weight_q[60]$_DFF_P_/QN to g_channel[3].u_channel.sum_q[10]$_DFF_P_/SI
   drop/VSS 0.21729 % (at most 1), 1.52 mV at clkbuf_leaf_0_clk (13.176, 29.7)
   port_skew/func/SS/clk 0.0041658 ns (at most 0.03335), 0 of 459 port registers over

Own checks on the same build: utilization 67.95%, SLVT 10.37% (the check's tile budget was then 38%; 28% from row 142),
spare check PASS (5 of 5 modules complete, 60 cells, 22.2 um), equivalence of the Vt-recovered
netlist with the RTL, scan shift through the four chains.
