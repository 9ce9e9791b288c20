=============
Release notes
=============

Releases 1.0 to 1.4 are the 741 ps grade (1.35 GHz) of the block, and
releases 2.0 and 2.1 are the 667 ps grade (1.5 GHz). Each was signed off on a fresh
clone of its own commit, and each builds again from that commit with the
installed tools. "Row N" is a row of ``runs/runs.csv``,
and "checks" is ``make checks`` (the project's own scripts,
``doc/checks.rst``) in the run named.

Release 2.1
===========

Release 2.1 is commit ``bf5c74e``, release 2.0's block laid out again at
667 ps with more setup margin, flat hold aimed from measured offsets and
less power. It is a drop-in for release 2.0, which stays buildable from
``be19d50``.

What changed
------------

- The descriptor queue's entries select between shifting and loading
  without ``desc_valid``, which now reaches them only through their clock
  gates (``runs/rtl_2.1.patch``, applied by ``make fold-diff``). A slot at
  the push position that gets no push is empty after the pop, so nothing
  changes at the ports. The locked benches pass unchanged.
- Hold is aimed on global routes at 13 ps in the tile and 14 ps at the top,
  with the top's core inputs 2 ps higher through a minimum input delay that
  only the flow reads. Hold after the top's tree only clears misses.
- A tile stage after routing (``8_vt``) gives SLVT cells, flops included,
  back to LVT in place wherever their paths keep 22 ps (35.3% to 10.4%).
- The top's registers by each tile column take their clock from a late tap
  behind the column's tap, which the tap trim delays. The top's setup is
  repaired to 20 ps.
- The ECO stage reads the routing stage's parasitics and routes the nets of
  changed cells again. It runs only on violations.
- The power goal is 128 mW (``signoff/oxb_top.toml``), with 126.2 mW as the
  aim. ``make power-report`` gives hold cells by kind, leakage by Vt and the
  whole block's summary, and ``make path-classes`` the port classes' worst
  paths with their clock terms.

The trials are in ``runs/margins_2.1.rst`` (rows 126 to 136).

The documents of the head state these rules of release 2.1's block, which
the documents of the release gave wrongly or not at all (no RTL, constraint
or layout change):

- Each reset stays asserted for at least 8 ``ring_clk`` cycles (40 ns), and
  ``desc_ready`` and ``ring_in_ready`` rise within 8 cycles of the release
  (interface specification, Resets).
- A read-back data byte is the active register at the edge at which the
  reply header is taken downstream, or the edge after the address byte is
  taken if later, and its undefined window is counted by that edge
  (Configuration read-back, Resets).
- 12-pixel windows follow at most one every 7 cycles at ``OC`` = 3 and 4 and
  every 6 at ``OC`` = 2, set by the drain credits (Rate and latency).
- A ring reset alone is used only while no commit waits for its confirming
  read; otherwise the core is reset with it (Resets).
- Readies, descriptors beyond the queue, stopped clocks and commits after a
  ring reset alone (Valid and ready, Descriptors, Resets, Configuration
  commit).

The Vt check of the head holds the tile to 28% SLVT, as every level and the
block (specification, Vt shares by level); release 2.1's tile has 10.37%.

Figures
-------

================================== ======================== ========================
Figure                             Release 2.0              Release 2.1
================================== ======================== ========================
setup, tile / top / flat (ps)      +36.7 / +5.1 / +8.8      +25.3 / +26.7 / +21.1
hold, tile / top / flat (ps)       +11.4 / +12.0 / +11.8    +12.0 / +10.6 / +11.2
power (mW)                         129.85                   127.40
hold cells, block (cells, mW)      19,794, 4.54             13,643, 3.69
SLVT, tile / top / block (%)       35.05 / 2.46 / 23.52     10.37 / 2.81 / 7.82
``clk`` insertion / skew, slow     379.8 / 37.7 ps          364.8 / 34.9 ps
static drop, tile / top            0.22 / 1.28%             0.22 / 1.75%
================================== ======================== ========================

The figures of release 2.1 are those of row 137 (``make signoff`` on the
build of ``b76f363``); the release run below built the same layout again.

Release run
-----------

On a fresh clone of ``bf5c74e`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` took 56 min 34 s (row 138,
beside a CI run). It built release 1.3's layout from its commit with both
DEF hashes as recorded, both levels at 667 ps to GDS with the same DEF hashes
as the build of row 137 (top ``a6397244``, tile ``349b3fd5``), the hand-off
views, and ended SIGNOFF PASS at ``oxb_tile`` (29 passed) and ``oxb_top``
(31 passed), with ``make checks`` and ``make own-checks`` PASS. The recorded
figures equal those committed.

``signoff run signoff/oxb_tile.toml --release`` on that build passed (30
passed: frozen 4 of 4, faults 1 of 1, record 14 of 14; 321 s, row 139).
``signoff run signoff/oxb_top.toml --release`` after it passed too (32
passed: frozen 7 of 7, goals 3 of 3 with power 127.40 mW against 128 mW,
faults 18 of 18, record 18 of 18; 2,498 s, row 140). The deck ran on 130 of
the top's 648 windows, as in every release. CI (``.ci/run``) passed on a clean clone of ``bf5c74e`` with an
empty HOME folder (``make test`` 1,255 s, row 141).

Release 2.0
===========

Release 2.0 is commit ``be19d50``, the 1.5 GHz grade of the block and a
drop-in for release 1.4. Release 1.4 stays the 741 ps part.

What changed
------------

- Release 1.4's ring change is folded into the RTL (release 1.3's RTL with
  its patch, ``make fold-diff`` empty), and the top's bench is release 1.4's,
  run at 667 ps. The faults of review rows 3.1, 3.3 and 4 are rebased on the
  folded node, row 2.2's fault is retired, and the top's configuration holds
  those of cases 17 and 18 (eighteen in all).
- Every delay in the constraints is a share of the functional period of
  667 ps, the crossing bound and the tile's minimum input delay included.
- The tile's die, core and pins come from release 1.3's tile
  (``flow/oxb_tile/outline.txt``) and no longer from the netlist's area.
  The tile's configuration has a fault that moves its clock pin.
- The tile is synthesized at the tool's own SLVT price and high effort, and
  its layout repair swaps Vt in place before any sizing. Hold uses delay
  cells in both levels and is aimed at 14 ps (tile) and 22 ps (top) at global
  route. SLVT is budgeted by level: tile 38%, top 5%, block 28%. The tile's
  35.05% is therefore over the requirements' 28% at its level, which release
  2.1 meets (10.37%).
- The power goal is 130 mW at 667 ps.
- Release 1.4's ECO machinery left the head. The frozen tables start from
  release 1.3's layout, built from ``a8294f6`` by ``make start``.

The trials behind these choices, the worst paths by class and their causes
are in ``runs/speed_grade.rst`` (rows 111 to 121).

Release run
-----------

On a fresh clone of ``be19d50`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` took 58 min 9 s (row 122,
beside a CI run). It built release 1.3's layout from its commit with both
DEF hashes as recorded, both levels at 667 ps to GDS with the same DEF hashes
as the build of row 121 (top ``9c338b51``, tile ``c08413ae``), the hand-off
views, and ended SIGNOFF PASS at ``oxb_tile`` (29 passed) and ``oxb_top``
(31 passed), with ``make checks`` and ``make own-checks`` PASS. The recorded
figures equal those committed.

``signoff run signoff/oxb_tile.toml --release`` on that build passed (30
passed: frozen 4 of 4, faults 1 of 1, record 14 of 14; 258 s, row 123), and
``signoff run signoff/oxb_top.toml --release`` after it passed too (32
passed: frozen 7 of 7, goals 3 of 3 with power 129.85 mW, faults 18 of 18,
record 18 of 18; 2,732 s, row 124). The deck ran on 130 of the top's 648
windows, as in every release. CI (``.ci/run``) passed on a clean clone of
``be19d50`` with an empty HOME folder beside it (``make test`` 1,125 s, row
125). Later commits add documents and records only.

Figures
-------

=========================================== ===================================
Figure                                      Release 2.0 (row 121, equal in 122)
=========================================== ===================================
setup slack, slow corner                    tile +36.7 ps, top +5.1 ps,
                                            flat +8.8 ps
hold slack, fast corner                     tile +11.4 ps, top +12.0 ps,
                                            flat +11.8 ps
``clk`` insertion / skew, flat              379.8 / 37.7 ps (slow),
                                            239.2 / 24.7 ps (fast)
``ring_clk`` insertion / skew, flat         128.8 / 68.0 ps (slow),
                                            73.2 / 38.6 ps (fast)
power, workload at the typical corner       129.85 mW (goal 130)
static drop                                 tile 0.22%, top 1.28%
SLVT                                        tile 35.05%, top 2.46%,
                                            block 23.52%
tile utilization                            68.13%
cells                                       179,417 (12 x 9,662 + 63,473)
throughput, latency                         98.7%; 5 cycles to the operand
                                            register, 11 to the first beat
frozen (against release 1.3)                tile 4 of 4, top 7 of 7
=========================================== ===================================

Rebuilding
----------

In a fresh clone, ``git checkout be19d50``, ``make signoff THREADS=8``, then
``signoff run signoff/oxb_tile.toml --release`` and, once it has ended,
``signoff run signoff/oxb_top.toml --release``.

Release 1.4
===========

Release 1.4 is commit ``142cd53``. It makes one change to release 1.3, in the
metal layers alone: no packet stops the configuration ring while a node's
core is not ready.

What changed
------------

The interface specification (Configuration read-back, Configuration commit)
and the integration notes (Reading the configuration back) give the rules.

- A read for a node whose core is not ready (in reset, or not yet aligned
  after one) is answered at once in its place, and a commit for it is
  dropped. Bytes behind them pass on time. Writes, and reads and commits
  behind a pending commit, wait as before.
- The reply header's low bit tells the sequencer what the node holds.
  ``0xC0`` means the last accepted commit stands, and ``0xC1`` that no commit
  has been accepted since the ring last saw the core not ready (also after
  any ring reset), so the layer must be written and committed again. The
  sequencer may read any node at any time, confirms a commit by reading one
  register back and repeats writes and commit on ``0xC1``. A read is no
  longer a way to wait for a core reset to end.
- A ring may mix 1.3 and 1.4 nodes. A 1.3 node still stops the ring for a
  core that is not ready and always answers ``0xC0``, and it passes a 1.4
  node's ``0xC1`` unchanged.

How it was made
---------------

The change is a metal-only ECO on release 1.3's routed top (``make eco``,
``runs/top_eco.rst``).

- Release 1.3's RTL, constraints and scripts are unchanged at this commit, so
  ``make route-tile route-top`` builds release 1.3's layouts. The ECO starts
  from the 1.3 top, whose DEF hash was equal in the 1.3 release run, in a
  rebuild in an empty folder (row 90) and in this release run
  (``runs/eco_start.txt``, ``make eco-start-check``).
- The RTL and bench changes are ``eco/rtl.patch`` (``oxb_ring`` only) and
  ``eco/bench.patch``, applied to copies in ``build/oxb_top_eco/src``. ``tb/``
  equals the testbench lock.
- ``scripts/eco_spares.py`` makes the patch at the nets whose function
  changes. Four gates (AND2, two OR2, AO32), one ``ring_clk`` spare flop as
  the new register and its module's spare clock gate are each bound to the
  nearest unused spare of its function (review case 18). Two pins of
  existing gates move to an existing net.
- Only the patch's 18 nets are routed, on M1 to M5, in a scratch session
  where every other net is special wiring, and their wiring is spliced into
  the patched DEF (``scripts/def_splice.py``). ``scripts/route_diff.py`` finds
  no other net changed, and ``scripts/gds_layers.py`` finds the GDS changed
  against 1.3's on M1 to M5 and V1 to V4 only (``changed_layers.txt`` in the
  hand-off).
- ``signoff/oxb_top_eco.toml`` holds the ECO to the top's locked limits, with
  a ``[frozen]`` table against the rebuilt 1.3 top (ports, pins, pin order,
  outline, base layers, clock tree, V5 to M9), the goals below and the faults
  of review cases 17 and 18.
- The project's own checks of the ECO's top (``make eco-checks``) are flat
  timing, insertion and skew, every scan chain, the four-state reset check
  (the new register has no reset and is loaded in every ring reset), the port
  check, equivalence with every spare flop and gate named one by one, the
  spare check with the used spares listed, and the GDS comparison.
- The bench patch adds five tests and changes three that expected a stop.
  In ``core_reset`` a commit in a core reset is dropped and the packet behind
  it passes during the reset, in ``reset_writes`` every byte is taken during
  the reset, and in ``read_core_reset`` reads in a core reset are answered at
  once with ``0xC1``. The shared reply check models the header's bit.

.. image:: images/oxb_top_eco_closeup.png
   :alt: Release 1.4's wires beside the ring node: used spares red, the rest of their modules orange, the 18 rerouted nets by layer

ECO figures
-----------

Figures of the ECO's top (``oxb_top_eco``) in the release run. Sign-off's
frozen and goals checks count the cells, nets and layers against the rebuilt
1.3 top.

.. list-table::
   :header-rows: 1
   :widths: 30 28 22 20

   * - Figure
     - Release 1.4
     - Goal or limit
     - Run
   * - Cells added
     - 0
     - 0
     - rows 101 and 105, sign-off goals
   * - Cells removed
     - 0
     - 0
     - rows 101 and 105, sign-off goals
   * - Cells moved
     - 0
     - 0
     - rows 101 and 105, sign-off goals
   * - Cells resized
     - 0
     - 0
     - rows 101 and 105, sign-off goals
   * - Nets rerouted
     - 18 (4 new), no other net changed
     - at most 18
     - rows 101 and 105, ``scripts/route_diff.py``
   * - Layers changed
     - M1 to M5, V1 to V4
     - M1 to M5 and V1 to V4 only
     - ``scripts/gds_layers.py``, ``make eco-checks`` in row 101
   * - Layers unchanged
     - V5 to M9, every instance and child cell
     - frozen
     - rows 101 and 105, sign-off frozen 14 of 14
   * - Spares used
     - 4 gates (AND2, two OR2, AO32), 1 spare flop, 1 spare clock gate
     - nearest unused spare
     - row 91, ``runs/top_eco.rst``
   * - Setup, slow corner, sign-off
     - +39.6 ps, as release 1.3
     - >= 0 at 741 ps
     - row 105
   * - Hold, fast corner, sign-off
     - +4.0 ps, as release 1.3
     - >= 0
     - row 105
   * - Setup and hold, flat over both levels
     - +28.9 ps, +3.6 ps
     - >= 0
     - ``make eco-layout-checks`` in the release run, row 101
   * - ``clk`` insertion and skew, flat
     - 382.7 ps and 40.4 ps (slow), 240.6 ps and 26.6 ps (fast), as release 1.3
     - 650 ps, 120 ps
     - ``make eco-layout-checks`` in the release run, row 101
   * - ``ring_clk`` insertion and skew, flat
     - 124.6 ps and 68.0 ps (slow), 71.8 ps and 38.8 ps (fast), as release 1.3
     - 650 ps, 120 ps
     - ``make eco-layout-checks`` in the release run, row 101
   * - Power, ``test=workload`` at the typical corner
     - 113.57 mW (top's own cells 53.67 mW)
     - at most 114 mW
     - rows 101 and 105
   * - Static IR drop, top
     - 1.12%
     - 2%
     - rows 101 and 105
   * - DRC beyond the stock rules
     - 0 on the default draw; seeds 21, 27, 28 and 54 pass and cover all 537 of the ECO's shapes
     - 0
     - rows 105 and 106 to 110
   * - Flow session, both corners
     - setup +33.6 ps, hold +8.5 ps, as on the 1.3 top
     - none
     - row 91
   * - Start
     - release 1.3's top, DEF SHA-256 ``e1747bd3...``
     - the recorded hash
     - rows 90 and 100, ``make eco-start-check``

Release run
-----------

On a fresh clone of ``142cd53`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (112 minutes 40 seconds,
with other runs on the machine) built release 1.2's layout from its commit,
release 1.3's tile and top (DEF hashes as recorded), the ECO on that top and
the hand-off views of the three. It ended SIGNOFF PASS at ``oxb_tile``
(28 passed), ``oxb_top`` (31 passed) and ``oxb_top_eco`` (31 passed), with
``make checks``, the own checks and the ECO's checks passing (rows 99 to 101).
Its exit status was not kept, because the script around it was stopped to
start the top's ``--release`` early. Its log holds no make error.

``signoff run signoff/NAME.toml --release`` on that build then ended SIGNOFF
PASS at ``oxb_tile`` (29 passed, 510 s, row 102) and ``oxb_top`` (32 passed,
frozen 7 of 7, faults 17 of 17, record 18 of 18, 58 minutes, row 103). The
ECO's first ``--release`` ran beside the tile's, which rewrites the tile's run
folder, so its levels check found no tile run and its record saw the top's
53.67 mW without the tiles (row 104, FAIL). Run alone on the same build it
ended SIGNOFF PASS, 32 passed (frozen 14 of 14, goals 8 of 8, faults 2 of 2,
record 18 of 18, 1,474 s, row 105). ``runs/signoff.csv`` is as that run
recorded it, and ``runs/top_signoff.rst`` and ``runs/tile_signoff.rst`` keep
the reports. ``signoff/pending`` lists no open item.

A first release run on ``2b8cee4`` (rows 93 to 97) failed the ECO's sign-off
inside ``make signoff``, because the patched sources and their synthesis were
not yet built. ``142cd53`` builds them in ``make eco``.

The commits that followed while release 1.4 was current (up to ``2116a18``)
change only documents, run records, the pictures, CI's script (``.ci/run``),
the ECO's DRC draw targets and the budgets of the spare-naming equivalence run
in ``tools/``.

DRC coverage of the change
--------------------------

Sign-off's DRC runs on 130 of the top's 648 windows a draw, so one draw of
the ECO's GDS checks only part of the change. The windows of each draw can be
read from the clips it leaves. Four whole draws (seeds 21, 27, 28 and 54, each
passing) cover all 537 of the ECO's wire segments, vias and used cells
(``make eco-drc-cover``, rows 106 to 110). The seeds were found by reading
the windows of 35 draws, 30 of which were stopped once their windows were
known. The rest of the top is checked on each draw's windows only, as in
every release.

What the bench leaves open
--------------------------

The bench has one ring node, so a ring of mixed 1.3 and 1.4 nodes is covered
only by a hop-1 reply passing through. Headers within 10 ring edges of a
reset edge may take either value in the shared check (only the directed tests
pin them), no test commits in the first cycles after a ring reset, and data
bytes in review row 11's undefined window are not judged. The twelve runs
take about 35 s of sign-off's 40 s guidance in Verilator, where the 1.3 tests
take 31 s. Review cases 19 and 20 of this release have no fault, because the
first is a rule against a design choice and the second concerns documents.

Open items of the ECO
---------------------

These concern only release 1.4's ECO machinery.

- The patch used the ring corner's two spare modules (``spare_m0``'s only
  OR2, and ``spare_m1``'s AND2, OR2 and AO32), so the next change there has no
  complete module within 30 um. Coverage counted on the unused spares is
  52.5 um, and ``make eco-spares-check`` reports it without the 1.3 limit.
  ``spare_m0``'s enable inverter, which drove the used clock gate, now drives
  nothing.
- The router, in the scratch session, reports its own rules on the fixed
  supply shapes (21,674 RightWayOnGridOnly and 24,425 Width Table), none on a
  routed net. ``scripts/def_splice.py`` fails on any that touches one.
  Sign-off's routing and DRC checks pass.
- The project's equivalence proves the used spare flop and clock gate only
  with their RTL names given in the proof's copy of the netlist (from the
  patch's used list). Without them the equivalence tool found no relation
  between the registers. Sign-off's own equivalence and RTL checks need no
  such help.

CI after the release
--------------------

CI failed once on ``5c491d7`` (exit status 2 after 1,374 s), and the part of
its output that was kept named no target. The cause is not known. A cause
that fits is the equivalence run that names the spare registers, which had a
fixed 40 s budget and, with a third of a core, ended without its list, so the
spare check of the top and of the ECO failed. That run now retries with
120 and 360 s (``tools/README.rst``), and ``.ci/run`` names the failed
targets at its end. On clean checkouts on this machine ``.ci/run`` then
passed on ``5c491d7`` with an empty HOME folder (``make test`` 1,437 s), on
``0aed763`` with HOME unset (1,465 s), each beside other runs, on ``13b7f81``
with an empty HOME folder and MAKEFLAGS=-j4 in its environment (1,698 s,
alone, with every step 15 to 35% slower than in the first of these runs), and
on ``ed5a91f``, with the retried budgets and an empty HOME folder (1,664 s,
alone, both spare-naming runs getting their list after 23 s of the first
budget).

Rebuilding
----------

In a fresh clone of the repository, with an empty build folder::

   git checkout 142cd53
   make signoff THREADS=8
   signoff run signoff/oxb_tile.toml --release
   signoff run signoff/oxb_top.toml --release
   signoff run signoff/oxb_top_eco.toml --release

``make signoff`` took 86 minutes on 8 threads in the first release 1.4 run
(85 minutes 31 seconds, row 93) and 113 in the second beside other runs.
Start the ECO's ``--release`` only after the tile's has ended (row 104).

Release 1.3
===========

Release 1.3 is commit ``a8294f6``, the base for the chip's next base-layer
tape-out. It folds release 1.2's read-back into the RTL and lays both levels
out anew with spare cells.

What changed
------------

- The fold. ``rtl/``, ``tb/oxb_top_tb.sv`` and ``constraints/`` are release
  1.2's patched copies (``make fold-diff``, ``runs/fold_diff.txt``). The top's
  design file takes 1.2's twelve bench runs, and its sign-off configuration
  the read-back crossing and all seventeen faults (review row 16). The
  one-byte slip behind a commit of release 1.1 is gone from the base. The ECO
  machinery of 1.2 is not in this commit, but ``scripts/eco_patch.py`` and
  ``flow/oxb_top/eco.tcl`` stay for later changes.
- Spare cells (specification, Spare cells). The top has 44 modules of its
  most used gates with their own ties, 774 cells (1.33% of its 58,408), every
  top cell within 28.3 um of a complete module and none in a channel. Ten
  modules carry 40 scan flops behind ten spare clock gates (32 on ``clk``, 8
  on ``ring_clk``) at the ends of the nine chains. Each gate's test enable is
  ``scan_en``, and its functional enable is its first flop's Q with D tied
  low, so it shuts itself within a cycle. The tile has five modules of gates
  and ties, 60 cells, at 67.94% utilization. ``make spares-check`` checks
  every listed spare present, unmoved, tied, stitched and clocked and
  measures share, mix and coverage (seen failing on a moved spare and a cut
  tie). Three faults of the first trial shaped this design
  (``runs/top_signoff.rst``): the pin placer moved 1,727 pins, a gate with its
  enable tied low left ten chain links unclocked in capture, and sign-off's
  equivalence could not decide spare flops inside the runs.
- Pins and outline. The top's pins are drawn where release 1.2 has them
  (``flow/oxb_top/pins.txt``, from ``scripts/pin_places.tcl``), and the tile
  keeps its pin order. Both sign-off configurations have a ``[frozen]`` table
  against release 1.2's layout (ports, pins, pin order, outline, and the top's
  M8, V8 and M9).
- Power is 113.57 mW for the block (tiles 59.90, top 53.67), within 114 mW.
  The spares take 0.005 mW in sign-off's power run (``make power-report``).
- ``make start THREADS=8`` builds release 1.2's layout of both levels from its
  commit in a worktree under ``build/start_1.2``, and ``make start-check``
  compares its DEFs with the hashes of two earlier builds
  (``runs/start_1.2.txt``).

.. image:: images/oxb_top_spares.png
   :alt: Routed top with its spare cells: logic modules red, modules with spare flops blue

Release run
-----------

On a fresh clone of ``a8294f6`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (45 minutes 22 seconds)
built release 1.2's layout from its commit (the frozen tables' start, DEF
hashes as recorded), laid both levels out anew from the folded RTL with spare
cells, wrote the hand-off views and spare lists, and ran the whole sign-off
command at both levels. It ended SIGNOFF PASS with the tile at 28 passed and
the top at 31 passed (faults 17 of 17, frozen against release 1.2), and the
own checks all passed (rows 86 and 87). ``signoff run signoff/NAME.toml
--release`` on that build then ended SIGNOFF PASS at both levels, the tile at
29 passed (row 88) and the top at 32 passed (frozen 7 of 7, faults 17 of 17,
record 18 of 18, row 89). Sign-off's DRC on four more draws of the top's
windows (seeds 11 to 14, 130 of 648 each) passed beside it
(``runs/tile_signoff.rst``, ``runs/top_signoff.rst``). ``signoff/pending``
lists no open item. Later commits change only documents, run records, the
pictures, the script that draws the spare pictures and the power report's
class for the spare gates' enable inverters.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 22 34 14

   * - Target
     - Limit
     - Release 1.3
     - Run
   * - Core clock, slow corner
     - 741 ps, setup slack >= 0
     - tile +32.1 ps, top +39.6 ps, flat +28.9 ps
     - rows 88 and 89, checks
   * - Hold, fast corner
     - >= 0
     - tile +8.6 ps, top +4.0 ps, flat +3.6 ps
     - rows 88 and 89, checks
   * - Shift mode (10 ns)
     - slack >= 0
     - flat setup +490.5 ps, hold +3.6 ps
     - checks
   * - Clock insertion delay, flat
     - <= 650 ps
     - 382.7 ps (slow), 240.6 ps (fast), spare flops included
     - checks
   * - Clock skew, flat
     - <= 120 ps
     - 40.4 ps (slow), 26.6 ps (fast); ``ring_clk`` 68.0 ps, 38.8 ps
     - checks
   * - Sustained throughput
     - >= 85%
     - 98.7% (7,148 cycles)
     - sign-off bench, ``test=workload``
   * - Read data to operand register
     - <= 6 cycles
     - 5 cycles on 38 loads
     - ``make bench-probe``
   * - Grant and replay-mask update
     - 1 cycle
     - unchanged RTL
     - row 15
   * - SLVT share
     - <= 28% of cells
     - tile 9.57%, top 1.77%, all 6.94% of 173,416
     - checks
   * - Tile utilization
     - 68%
     - 67.94% (60 spare cells)
     - tile sign-off, checks
   * - Channels between tiles
     - <= 12 um
     - unchanged, no cells in them
     - checks
   * - Outline and die area
     - 2:1, tile <= 2,280 um², top <= 62,715 um²
     - unchanged (frozen against 1.2)
     - checks, sign-off frozen
   * - Static IR drop
     - tile 1%, top 2%
     - tile 0.33%, top 1.12%
     - sign-off
   * - Power, ``test=workload``, typical corner
     - at most 114 mW
     - 113.57 mW (tiles 59.90, top 53.67, spares 0.005)
     - sign-off
   * - Placed cells
     - about 173,000
     - 173,416 (12 x 9,584 + 58,408)
     - checks
   * - Spare cells, top
     - 1% to 2% of the top's cells, every cell within 30 um of a module, none in channels
     - 774 (1.33%), 44 modules, 28.3 um, none in channels
     - ``make spares-check``
   * - Spare cells, tile
     - at least 4 modules, gates and ties only, utilization check
     - 60 (0.63%), 5 modules, no flop or gate
     - ``make spares-check``
   * - Frozen against release 1.2
     - ports, pins, pin order, outline; top M8, V8, M9
     - unchanged at both levels
     - sign-off frozen

Rebuilding
----------

In a fresh clone of the repository, with an empty build folder::

   git checkout a8294f6
   make signoff THREADS=8
   signoff run signoff/oxb_tile.toml --release
   signoff run signoff/oxb_top.toml --release

``make signoff`` builds release 1.2's layout from its own commit first, for
the frozen tables.

Release 1.2
===========

Release 1.2 is commit ``54617ba``. It lets the sequencer read each cluster's
active configuration back over the ring. Op 2 reads a register, the node
answers in the read's place with op 3 and the value as the core uses it, and
replies pass every node (interface specification, Configuration read-back).

What changed
------------

The read-back was made as a late change to the signed-off block, a functional
ECO on the routed top of release 1.1 (``make eco`` at that commit,
``runs/top_eco.rst``). The ``eco`` targets and files named here are at commit
``54617ba``.

- The RTL, constraints and scripts of 1.1 are unchanged, so ``make`` still
  rebuilds the 1.1 top, whose DEF hash equals that of the 1.1 release run
  (``runs/eco_start.txt``, ``make eco-start-check``). The tile is not touched.
- The RTL, constraint and bench changes are patches in ``eco/``, applied to
  copies in ``build/oxb_top_eco/src``. The RTL patch changes ``oxb_ring``
  alone and adds no register, so scan chain 8 keeps 114 flops.
- ``scripts/eco_patch.py`` finds the 30 changed compare points of the ring
  node by comparing the resynthesized netlist with the routed one, copies
  their cones while reusing every routed net that already computes a needed
  signal, and sweeps the dead gates. ``flow/oxb_top/eco.tcl`` applies that to
  the routed database, places the new cells beside the ring node and routes
  only the touched nets.
- ``signoff/oxb_top_eco.toml`` has goals of at most 600 cells added, 300
  removed and 2,000 nets rerouted, and a ``[frozen]`` table that keeps ports,
  pins, pin order, outline, placement, clock tree, M8, V8 and M9.
- The bench patch adds ten tests, written from the specification (reads of
  every register after random commits, unmapped addresses, reads and replies
  passing at every hop, a read held behind a pending commit, streams,
  back-pressure, both resets mid-read, reads in the first cycle after each
  reset, and the operand latency, 5 cycles). Sign-off takes at most twelve
  runs, so the ECO's configuration runs the tests in twelve combined runs
  (``+test=A+B`` resets both domains between tests).
- The bench's ``read_commit`` found that a header arriving in the ring cycle
  in which a commit goes on let one more byte in before ``ring_in_ready``
  fell. The ECO's RTL holds it at once. Release 1.1 keeps that slip, which
  loses nothing.

The close-up of the ECO's cells is ``doc/images/oxb_top_eco_closeup.png`` at
commit ``54617ba``.

Release run
-----------

On a fresh clone of ``54617ba`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (70 minutes 17 seconds)
rebuilt both levels of release 1.1 to GDS, applied the read-back ECO, wrote
the hand-off views of both levels and of the ECO's top, and ran the whole
sign-off command at ``oxb_tile``, ``oxb_top`` (the 1.1 top, the ECO's start)
and ``oxb_top_eco``, and the own checks of both tops (all pass). The tile and
the 1.1 top ended SIGNOFF PASS there (rows 80 and 81). The ECO's
configuration passed 30 checks and failed its faults check only, because the
disk ran full while that check copied the project (row 82). With space freed,
``signoff run signoff/NAME.toml --release`` on that build ended SIGNOFF PASS
at all three: tile 28 passed (row 83), 1.1 top 31 passed with faults 13 of 13
and record 18 of 18 (row 84), and the ECO's top 32 passed with frozen 10 of
10, goals 6 of 6, faults 4 of 4 and record 18 of 18 (row 85,
``runs/top_signoff.rst``). ``signoff/pending`` lists no open item. Later
commits change only documents and run records, among them
``runs/signoff.csv`` as that run recorded it, and the routed picture of the
ECO's top.

Figures
-------

Figures of the ECO's top (``oxb_top_eco``) in the release run. The tile is
release 1.1's, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 22 34 14

   * - Target
     - Limit
     - Release 1.2
     - Run
   * - Core clock, slow corner
     - 741 ps, setup slack >= 0
     - tile +32.2 ps, top +28.0 ps, flat +25.3 ps
     - rows 83 and 85, checks
   * - Hold, fast corner
     - >= 0
     - tile +9.4 ps, top +11.4 ps, flat +9.8 ps
     - rows 83 and 85, checks
   * - Shift mode (10 ns)
     - slack >= 0
     - top setup +453.1 ps (the read-back crossing's 741 ps bound); flat setup +442.6 ps, hold +9.8 ps
     - sign-off, checks
   * - Clock insertion delay, flat
     - <= 650 ps
     - 372.1 ps (slow), 233.6 ps (fast)
     - checks
   * - Clock skew, flat
     - <= 120 ps
     - 40.9 ps (slow), 26.0 ps (fast); ``ring_clk`` 65.7 ps, 36.1 ps
     - checks
   * - Sustained throughput
     - >= 85%
     - 98.7% (7,148 cycles)
     - sign-off bench, ``test=workload``
   * - Read data to operand register
     - <= 6 cycles
     - 5 cycles at the operand register of every column (38 loads, ``test=operand_latency``); 11 to the first partial-sum beat
     - ``make eco-bench``, sign-off bench
   * - SLVT share
     - <= 28% of cells
     - tile 9.65%, top 1.86%, all 7.03% of 171,441
     - checks
   * - Tile utilization
     - 68%
     - 68.09% (tile unchanged)
     - tile sign-off
   * - Outline
     - 2:1 rectangle
     - unchanged (frozen)
     - sign-off frozen
   * - Static IR drop
     - tile 1%, top 2%
     - tile 0.24%, top 1.12%
     - sign-off
   * - Power, ``test=workload``, typical corner
     - at most 114 mW
     - 113.76 mW (top 53.640, +0.0016 mW)
     - sign-off, ``make eco-power-report``
   * - Placed cells
     - about 173,000
     - 171,441 (12 x 9,483 + 57,645)
     - checks
   * - ECO cells added, removed, moved
     - at most 600 and 300
     - 152 added, 82 removed (of the ring node's 185 cone cells), 0 start cells moved
     - sign-off frozen and goals
   * - ECO nets rerouted
     - at most 2,000
     - 366 (274 touched nets routed again)
     - sign-off frozen and goals
   * - ECO frozen
     - ports, pins, pin order, outline, placement, clock tree, M8, V8, M9
     - all unchanged, 82 listed removals
     - sign-off frozen
   * - ECO start
     - the 1.1 layout
     - DEF SHA-256 ``cdc7c868...`` as release 1.1's
     - ``make eco-start-check``

Rebuilding
----------

In a fresh clone of the repository, with an empty build folder::

   git checkout 54617ba
   make signoff THREADS=8
   signoff run signoff/oxb_tile.toml --release
   signoff run signoff/oxb_top.toml --release
   signoff run signoff/oxb_top_eco.toml --release

Release 1.1
===========

Release 1.1 is commit ``67168e9``. It takes the block's power on the workload
from 123.9 to 113.76 mW, and the top's own cells from 63.8 to 53.64 mW,
within the goal of at most 114 mW that ``signoff/oxb_top.toml`` sets from
this release on. It gives back no other figure of release 1.0.

What changed
------------

``runs/top_power.rst`` has the breakdown before and after each step.

- Weight path (RTL, commit ``48ba555``). A beat stays in its FIFO entry until
  one register for all twelve tiles loads it, where release 1.0 moved it
  through six 256-bit registers along the spine and three group copies. The
  FIFO has nine entries, the fewest that never overwrite a beat before it is
  read (plan, Weight path), and an assertion checks that in every bench run.
  Cycle behaviour at the ports is unchanged.
- Clock tree (flow). Gate copies take up to 40 registers within 32 um (16
  within 20 um before), the input-port registers' gates keep 16, and the
  leaves aim at a 50 ps slew. Larger copies broke sign-off's 60 ps clock
  slew, and uncopied collector gates its port skew (rows 60 to 71).
- Power grid (flow). The M8 straps run in VSS and VDD pairs with one pair at
  each edge of the spine, since the spine's top rows dropped 2.04% in the
  first layout of the new RTL (row 60).
- Hand-off SDC files stand alone. Each clock arrival is written as its figure
  at each corner and read back alone (``doc/integration.rst``).
- ``make power-report`` gives the power by class, unit, net and bus at both
  levels, and ``make hold-report`` traces every hold cell to its launching
  and capturing module (``runs/top_hold.rst``).

The RTL was frozen again at commit ``48ba555``. Since release 1.0 it changed
only in the weight path (``oxb_weight_fifo``, ``oxb_weight_pipe``,
``oxb_group_repeater``, ``oxb_feed``). The tile is unchanged at 39.636 x
57.510 um (2,279.5 um², 68.09% utilization), and the die is 354.078 x
177.120 um (die_area_um2 62,714.3), both within the locked die-area goals.

Release run
-----------

On a fresh clone of ``67168e9`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (34 minutes 11 seconds)
rebuilt both levels to GDS, wrote the hand-off views, ran the whole sign-off
command at both levels (SIGNOFF PASS for ``oxb_tile`` and ``oxb_top``, rows
72 and 73) and the project's own checks (all pass). ``signoff run
signoff/NAME.toml --release`` then ended SIGNOFF PASS at both levels, the
tile at 28 passed (row 74) and the top at 31 passed with faults 13 of 13 and
record 18 of 18 (row 75, ``runs/tile_signoff.rst``,
``runs/top_signoff.rst``). ``signoff/pending`` lists no open item. Later
commits change only documents and run records, among them
``runs/signoff.csv`` as that run recorded it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 22 34 14

   * - Target
     - Limit
     - Release 1.1
     - Run
   * - Core clock, slow corner
     - 741 ps, setup slack >= 0
     - tile +32.2 ps, top +26.6 ps, flat +26.4 ps
     - rows 74 and 75, checks
   * - Hold, fast corner
     - >= 0
     - tile +9.4 ps, top +11.4 ps, flat +9.8 ps
     - rows 74 and 75, checks
   * - Shift mode (10 ns)
     - slack >= 0
     - top setup +598.1 ps; flat setup +597.0 ps, hold +9.8 ps
     - sign-off, checks
   * - Clock insertion delay, flat
     - <= 650 ps
     - 372.1 ps (slow), 233.6 ps (fast)
     - checks
   * - Clock skew, flat
     - <= 120 ps
     - 40.9 ps (slow), 26.0 ps (fast) over 32,588 registers
     - checks
   * - Sustained throughput
     - >= 85%
     - 98.7% (7,148 cycles)
     - sign-off bench, ``test=workload``
   * - Read data to operand register
     - <= 6 cycles
     - 5 register stages (R0 to R4); read data to the first partial-sum beat, 11 cycles
     - sign-off bench
   * - Grant and replay-mask update
     - 1 cycle
     - 1 cycle, loop +27.4 ps in synthesis of the table alone
     - row 15
   * - SLVT share
     - <= 28% of cells
     - tile 9.65%, top 1.87%, all 7.03% of 171,371
     - checks
   * - Tile utilization
     - 68%
     - 68.09%
     - tile sign-off, checks
   * - Channels between tiles
     - <= 12 um
     - 1.98 to 2.12 um, no cells in them
     - checks
   * - Outline
     - 2:1 rectangle
     - 354.08 x 177.12 um
     - checks
   * - Die area (locked goals)
     - tile <= 2,280 um², top <= 62,715 um²
     - 2,279.5 um², 62,714.3 um²
     - sign-off
   * - Static IR drop
     - tile 1%, top 2%
     - tile 0.24%, top 1.12%
     - sign-off
   * - Power, ``test=workload``, typical corner
     - at most 114 mW
     - 113.76 mW (tiles 60.13, top 53.64)
     - sign-off
   * - Placed cells
     - about 173,000
     - 171,371 (12 x 9,483 + 57,575)
     - checks

Rebuilding
----------

In a fresh clone of the repository, with an empty build folder::

   git checkout 67168e9
   make signoff THREADS=8
   signoff run signoff/oxb_tile.toml --release
   signoff run signoff/oxb_top.toml --release

Release 1.0
===========

Release 1.0 is commit ``a94a754``, the first release, with both levels
signed off at full size.

What it holds
-------------

The RTL was frozen at commit ``e5d0668``. Before the release it changed once,
in commit ``b6d0059``: the assertion ``take_when_pending`` checks the commit
request on the cycle that decided the take, after the ``test=ring_race`` run
showed it firing where the copy was correct. Assertions are not synthesized,
and the top's synthesized netlist is byte for byte the one built before the
change. The tile measures 39.636 x 57.510 um (2,279.5 um², 68.09%
utilization) and the die 354.078 x 177.120 um (die_area_um2 62,714.3), both
within the locked die-area goals.

The plan's first estimate was about 330,000 cells. The tile synthesizes to
under a third of the 25,000 cells first estimated for it, and ``OC`` = 4 is
the upper end of the sizing parameter, so the specification gives the
measured size as the plan and keeps the first estimate as history. No logic
is added or removed for size.

Release run
-----------

On a fresh clone of ``a94a754`` with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt both levels to
GDS, wrote the hand-off views, ran the whole sign-off command at both levels
(SIGNOFF PASS for ``oxb_tile`` and ``oxb_top``, rows 42 and 43) and the
project's own checks (all pass). ``signoff run signoff/NAME.toml --release``
then ended SIGNOFF PASS at both levels, the tile at 28 passed (row 44) and
the top at 31 passed with faults 13 of 13 and record 18 of 18 (row 45,
``runs/tile_signoff.rst``, ``runs/top_signoff.rst``). ``signoff/pending``
lists no open item. Later commits change only documents and run records,
among them ``runs/signoff.csv`` as that run recorded it. A fresh clone of the
records commit ``7ffb727`` gave the same again: ``make signoff THREADS=8``
(37 minutes 20 seconds) and ``--release`` passed at both levels with the same
figures and a byte-identical routed top (rows 46 to 49).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 22 34 14

   * - Target
     - Limit
     - Release 1.0
     - Run
   * - Core clock, slow corner
     - 741 ps, setup slack >= 0
     - tile +32.2 ps, top +21.7 ps, flat +14.5 ps
     - rows 42 and 43, checks
   * - Hold, fast corner
     - >= 0
     - tile +9.4 ps, top +8.7 ps, flat +6.5 ps
     - rows 42 and 43, checks
   * - Shift mode (10 ns)
     - slack >= 0
     - top setup +596.0 ps; flat setup +594.3 ps, hold +6.5 ps
     - sign-off, checks
   * - Clock insertion delay, flat
     - <= 650 ps
     - 392.6 ps (slow), 246.7 ps (fast)
     - checks
   * - Clock skew, flat
     - <= 120 ps
     - 39.3 ps (slow), 24.3 ps (fast) over 33,352 registers
     - checks
   * - Sustained throughput
     - >= 85%
     - 98.7% (84,672 column-steps in 7,148 cycles)
     - sign-off bench, ``test=workload``
   * - Read data to operand register
     - <= 6 cycles
     - 5 register stages (R0 to R4); read data to the first partial-sum beat, 11 cycles
     - sign-off bench, ``test=latency``
   * - Grant and replay-mask update
     - 1 cycle
     - 1 cycle, loop +27.4 ps in synthesis of the table alone
     - row 15, ``runs/request_table_synthesis.rst``
   * - SLVT share
     - <= 28% of cells
     - tile 9.65%, top 2.69%, all 7.27% of 172,941
     - checks
   * - Tile utilization
     - 68%
     - 68.09%
     - tile sign-off, checks
   * - Channels between tiles
     - <= 12 um
     - 1.98 to 2.12 um, no cells in them
     - checks
   * - Outline
     - 2:1 rectangle
     - 354.08 x 177.12 um (1.9991)
     - checks
   * - Die area (locked goals)
     - tile <= 2,280 um², top <= 62,715 um²
     - 2,279.5 um², 62,714.3 um²
     - sign-off
   * - Static IR drop
     - tile 1%, top 2%
     - tile 0.24%, top 1.55%
     - sign-off
   * - Power, ``test=workload``, typical corner
     - no goal
     - 123.9 mW (twelve tiles 60.1 mW, top 63.8 mW)
     - sign-off
   * - Placed cells
     - about 173,000 (plan as built)
     - 172,941 (12 x 9,483 + 59,145)
     - checks

Rebuilding
----------

In a fresh clone of the repository, with an empty build folder::

   git checkout a94a754
   make signoff THREADS=8
   signoff run signoff/oxb_tile.toml --release
   signoff run signoff/oxb_top.toml --release

``make signoff`` takes about 37 minutes on 8 threads.
