# Visaginas-OXB

Visaginas-OXB is the operand crossbar and MAC array of one convolution
cluster of an automotive perception NPU, built in ASAP7 for 1.35 GHz (741 ps).
A control top (`oxb_top`) reads 8-channel INT8 pixel vectors from the 16
banks of the cluster's activation buffer, sends them through a folded Clos
network (four 4x4 ingress switches, four 4x3 middle switches, three 256-bit
egress buses) and feeds twelve copies of one hardened tile (`oxb_tile`). Each
tile is one MAC column of 8 x 4 INT8 multipliers with INT32 accumulators.
Weights arrive as a 256-bit stream shared by all tiles, window descriptors as
64-bit words, and partial sums leave as 256-bit beats. A byte-wide ring on its
own clock writes the configuration. The design holds no SRAM.

![Routed top: twelve tiles north and south of the spine](doc/images/oxb_top_routed.png)

**Release 1.4** is commit `142cd53`. It makes one change to release 1.3,
in the metal layers alone: no packet stops the configuration ring while a
node's core is not ready. On a fresh clone of it with an empty build folder,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` (112 minutes 40 seconds,
with other runs on the machine) built release 1.2's layout from its commit,
release 1.3's tile and top (DEF hashes as recorded), the ECO on that top,
the hand-off views of the three, and ran the whole sign-off command: SIGNOFF
PASS at `oxb_tile` (28 passed), `oxb_top` (31 passed) and `oxb_top_eco` (31
passed), with `make checks`, the own checks and the ECO's checks all
passing. Its exit status was not kept, because the script around it was
stopped to start the top's `--release` early; its log holds no make error.
`signoff run signoff/NAME.toml --release` on that build then ended SIGNOFF
PASS at `oxb_tile` (29 passed, 510 s) and `oxb_top` (32 passed: frozen 7 of
7, faults 17 of 17, record 18 of 18; 58 minutes), and SIGNOFF PASS at `oxb_top_eco` (32 passed: frozen 14 of 14, goals 8 of 8, faults 2 of
2, record 18 of 18; 24 minutes 34 seconds, run alone after a first
`--release` beside the tile's had failed levels and record, because the
tile's run folder was being rewritten as the ECO's run read it) (rows
99 to 105 of `runs/runs.csv`, `runs/top_signoff.rst`, `runs/signoff.csv` as
that run recorded it). A first release run on `2b8cee4` (rows 93 to 97)
failed the ECO's sign-off inside `make signoff`, because the patched sources
were not yet built; `142cd53` builds them in `make eco`. Later commits change
only documents, run records, the pictures, CI's script (`.ci/run`) and the
ECO's DRC draw targets.

![Release 1.4's wires beside the ring node: used spares red, the rest of their modules orange, the 18 rerouted nets by layer](doc/images/oxb_top_eco_closeup.png)

What release 1.4 changes (interface specification, Configuration read-back
and Configuration commit; integration notes, Reading the configuration
back):

- A read for a node whose core is not ready (in reset, or not yet aligned
  after one) is answered at once in its place, and a commit for it is
  dropped. Bytes behind them pass on time. Writes, and reads and commits
  behind a pending commit, wait as before.
- The reply header's low bit tells the sequencer what the node holds:
  `0xC0` means the last accepted commit stands, `0xC1` that no commit has
  been accepted since the ring last saw the core not ready (also after any
  ring reset), so the layer must be written and committed again. The
  sequencer's rule: it may read any node at any time, and it confirms a
  commit by reading one register back and repeats writes and commit on
  `0xC1`. A read is no longer a way to wait for a core reset to end.
- A ring may mix 1.3 and 1.4 nodes. A 1.3 node still stops the ring for a
  core that is not ready and always answers `0xC0`; it passes a 1.4 node's
  `0xC1` unchanged.

How it was made (`runs/top_eco.rst`, `make eco`):

- Release 1.3's RTL, constraints and scripts are unchanged, so `make`
  rebuilds its layouts, and the ECO's start is the 1.3 top, whose DEF hash
  was equal in the 1.3 release run, a rebuild in an empty folder and this
  release run (`runs/eco_start.txt`, `make eco-start-check`). The RTL and
  bench changes are `eco/rtl.patch` (`oxb_ring` only) and `eco/bench.patch`,
  applied to copies in `build/oxb_top_eco/src`; `tb/` equals the testbench
  lock.
- `scripts/eco_spares.py` makes the patch at the nets whose function
  changes: four gates (AND2, two OR2, AO32), one `ring_clk` spare flop as
  the new register and its module's spare clock gate, each bound to the
  nearest unused spare of its function (review case 18). Two pins of
  existing gates move to an existing net. No cell is added, removed, moved
  or resized.
- Only the patch's 18 nets are routed, on M1 to M5, in a scratch session
  where every other net is special wiring, and their wiring is spliced into
  the patched DEF. No other net changed (`scripts/route_diff.py`), and the
  GDS differs from 1.3's on M1 to M5 and V1 to V4 only
  (`scripts/gds_layers.py`, `changed_layers.txt` in the hand-off).
- `signoff/oxb_top_eco.toml` holds the ECO to the top's locked limits with
  `[frozen]` ports, pins, pin order, outline, base layers, clock tree and V5
  to M9 against the rebuilt 1.3 top, goals of 0 cells added, removed, moved
  and resized, at most 18 nets rerouted and 114 mW, and the faults of review
  cases 17 and 18. The project's own checks on the ECO's top: flat timing,
  insertion and skew, every scan chain, the four-state reset check (the new
  register has no reset and is loaded in every ring reset), the port check,
  equivalence with every spare flop and gate named one by one, the spare
  check with the used spares listed, and the GDS comparison
  (`make eco-checks`).
- The bench patch adds five tests and changes three that expected a stop:
  `core_reset` (a commit in a core reset is dropped, the packet behind it
  passes during the reset), `reset_writes` (every byte is taken during the
  reset) and `read_core_reset` (reads in a core reset are answered at once
  with `0xC1`). The shared reply check models the header's bit.

The ECO's top in the release run (sign-off of `oxb_top_eco`): setup
+39.6 ps and hold +4.0 ps, as release 1.3; power 113.57 mW within 114;
drop 1.12%; DRC 0 on the default draw. Flat over both levels (`make
eco-layout-checks`): setup +28.9 ps, hold +3.6 ps; `clk` insertion 382.7 ps
(slow) and 240.6 ps (fast) with skew 40.4 and 26.6 ps, `ring_clk` insertion
124.6 and 71.8 ps with skew 68.0 and 38.8 ps, all as release 1.3.

**Building earlier releases.** Each release builds from its own commit: in
a fresh clone, check out `a94a754` (1.0), `67168e9` (1.1), `54617ba` (1.2)
or `a8294f6` (1.3), run `make signoff THREADS=8` with an empty build folder,
then `signoff run signoff/NAME.toml --release` at each level (`oxb_top_eco`
too for 1.2). Release 1.3's layouts are also what this commit's `make
route-tile route-top` builds, unchanged.

**Release 1.3** is commit `a8294f6`, the base for the chip's next
base-layer tape-out. On a fresh clone of it with an empty build folder,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` (45 minutes 22 seconds)
built release 1.2's layout from its commit (the frozen tables' start, DEF
hashes as recorded), laid both levels out anew from the folded RTL with
spare cells, wrote the hand-off views and spare lists, ran the whole
sign-off command at both levels (SIGNOFF PASS: tile 28 passed, top 31
passed with faults 17 of 17 and frozen against release 1.2) and the own
checks (all pass). `signoff run signoff/NAME.toml --release` on that build
then ended SIGNOFF PASS at both levels: tile 29 passed, top 32 passed
(frozen 7 of 7, faults 17 of 17, record 18 of 18), and sign-off's DRC on
four more draws of the top's windows (seeds 11 to 14, 130 of 648 each)
passed (rows 86 to 89 of `runs/runs.csv`,
`runs/tile_signoff.rst`, `runs/top_signoff.rst`). `signoff/pending` lists
no open item. Later commits change only documents, run records, the
pictures, the script that draws the spare pictures and the power report's class
for the spare gates' enable inverters.

![Routed top with its spare cells: logic modules red, modules with spare flops blue](doc/images/oxb_top_spares.png)

What changed in release 1.3:

- The fold. `rtl/`, `tb/oxb_top_tb.sv` and `constraints/` are release 1.2's
  patched copies (`make fold-diff`, `runs/fold_diff.txt`). The top's design
  file takes 1.2's twelve bench runs, and its sign-off configuration the
  read-back crossing and all seventeen faults (review row 16). The one-byte
  slip behind a commit of release 1.1 is gone from the base. The ECO
  machinery of 1.2 has left the head; `scripts/eco_patch.py` and
  `flow/oxb_top/eco.tcl` stay for later changes.
- Spare cells (specification, Spare cells). The top has 44 modules of its
  most used gates with their own ties, 774 cells (1.33% of its 58,408),
  every top cell within 28.3 um of a complete module, none in a channel.
  Ten modules carry 40 scan flops behind ten spare clock gates (32 on
  `clk`, 8 on `ring_clk`) at the ends of the nine chains. Each gate's test
  enable is `scan_en`, and its functional enable is its first flop's Q with
  D tied low, so it shuts itself within a cycle. The tile has five modules
  of gates and ties, 60 cells, at 67.94% utilization. `make spares-check`
  checks every listed spare present, unmoved, tied, stitched and clocked
  and measures share, mix and coverage (seen failing on a moved spare and a
  cut tie). Three faults of the first trial shaped this design
  (`runs/top_signoff.rst`): the pin placer moved 1,727 pins, a gate with its
  enable tied low left ten chain links unclocked in capture, and sign-off's
  equivalence could not decide spare flops inside the runs.
- Pins and outline. The top's pins are drawn where release 1.2 has them
  (`flow/oxb_top/pins.txt`, from `scripts/pin_places.tcl`); the tile keeps
  its pin order. Both sign-off configurations have a `[frozen]` table
  against release 1.2's layout (ports, pins, pin order, outline, and the
  top's M8, V8 and M9).
- Power: 113.57 mW for the block (tiles 59.90, top 53.67), within 114 mW.
  The spares take 0.005 mW in sign-off's power run (`make power-report`).

`make start THREADS=8` builds release 1.2's layout of both levels from its
commit in a worktree under `build/start_1.2`, and `make start-check` compares
its DEFs with the hashes of two earlier builds (`runs/start_1.2.txt`).

**Release 1.2** is commit `54617ba`. On a fresh clone of it with an empty
build folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` (70 minutes 17
seconds) rebuilt both levels of release 1.1 to GDS, applied the read-back ECO,
wrote the hand-off views of both levels and of the ECO's top, ran the whole
sign-off command at `oxb_tile`, `oxb_top` (the 1.1 top, the ECO's start) and
`oxb_top_eco`, and the own checks of both tops (all pass). The tile and the
1.1 top ended SIGNOFF PASS there. The ECO's configuration passed 30 checks and
failed its faults check only, because the disk ran full while that check
copied the project (no space left on device). With space freed, `signoff run
signoff/NAME.toml --release` on that build ended SIGNOFF PASS at all three:
tile 28 passed, 1.1 top 31 passed (faults 13 of 13, record 18 of 18), ECO's
top 32 passed (frozen 10 of 10, goals 6 of 6, faults 4 of 4, record 18 of 18)
(rows 80 to 85, `runs/top_signoff.rst`). `signoff/pending` lists no open
item. Later commits change only documents and run records, among them
`runs/signoff.csv` as that run recorded it, and the routed picture of the
ECO's top. The close-up of the ECO's cells is
`doc/images/oxb_top_eco_closeup.png`.

Release 1.2 lets the sequencer read each cluster's active configuration back
over the ring (op 2 reads a register, the node answers in the read's place
with op 3 and the value as the core uses it, and replies pass every node;
interface specification, Configuration read-back). It was made as a late
change to the signed-off block, as a functional ECO on the routed top of
release 1.1 (`make eco` at that commit, `runs/top_eco.rst`; the `eco` targets
and files named here are at commit `54617ba`):

- The RTL, constraints and scripts of 1.1 are unchanged, so `make` still
  rebuilds the 1.1 top, whose DEF hash equals that of the 1.1 release run
  (`runs/eco_start.txt`, `make eco-start-check`). The tile is not touched.
- The RTL, constraint and bench changes are patches in `eco/`, applied to
  copies in `build/oxb_top_eco/src`. The RTL patch changes `oxb_ring` alone
  and adds no register, so scan chain 8 keeps 114 flops.
- `scripts/eco_patch.py` finds the 30 changed compare points of the ring node
  by comparing the resynthesized netlist with the routed one, copies their
  cones while reusing every routed net that already computes a needed
  signal, and sweeps the dead gates; `flow/oxb_top/eco.tcl` applies that to
  the routed database, places the new cells beside the ring node and routes
  only the touched nets. 152 cells added, 82 removed, 366 nets rerouted, no
  start cell moved (goals 600, 300 and 2,000 in
  `signoff/oxb_top_eco.toml`, whose `[frozen]` table keeps ports, pins, pin
  order, outline, placement, clock tree, M8, V8 and M9).
- The bench patch adds ten tests, written from the specification (reads of
  every register after random commits, unmapped addresses, reads and
  replies passing at every hop, a read held behind a pending commit,
  streams, back-pressure, both resets mid-read, reads in the first cycle
  after each reset, and the operand latency, 5 cycles). Sign-off takes at
  most twelve runs, so the ECO's configuration runs the tests in twelve
  combined runs (`+test=A+B` resets both domains between tests).
- The bench's `read_commit` found that a header arriving in the ring cycle
  in which a commit goes on let one more byte in before `ring_in_ready` fell.
  The ECO's RTL holds it at once. Release 1.1 keeps that slip, which loses
  nothing.

**Release 1.1** is commit `67168e9`. On a fresh clone of it with an empty
build folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` (34 minutes 11 seconds)
rebuilt both levels to GDS, wrote the hand-off views, ran the whole sign-off
command at both levels (SIGNOFF PASS for `oxb_tile` and `oxb_top`) and the project's own checks
(all pass), and `signoff run signoff/NAME.toml --release` then ended
SIGNOFF PASS at both levels (tile 28 passed; top 31 passed, faults 13 of 13, record 18 of 18) (rows 72 to 75 of `runs/runs.csv`, `runs/tile_signoff.rst`,
`runs/top_signoff.rst`). `signoff/pending` lists no open item. Later commits
change only documents and run records, among them `runs/signoff.csv` as that
run recorded it.

Release 1.1 takes the block's power on the workload from 123.9 to
113.76 mW, the top's own cells from 63.8 to 53.64 mW, within the goal
of at most 114 mW that `signoff/oxb_top.toml` now sets, and gives back no
other figure of release 1.0 (table below). What changed and why
(`runs/top_power.rst` has the breakdown before and after each step):

- Weight path (RTL, commit `48ba555`). A beat stays in its FIFO entry until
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
  first layout of the new RTL.
- Hand-off SDC files stand alone: each clock arrival is written as its
  figure at each corner and read back alone (`doc/integration.rst`).
- `make power-report` gives the power by class, unit, net and bus at both
  levels, and `make hold-report` traces every hold cell to its launching and
  capturing module (`runs/top_hold.rst`).

**Release 1.0** is commit `a94a754`. To rebuild it, clone the repository,
check out `a94a754` and run `make signoff THREADS=8` with an empty build
folder (37 minutes on 8 threads), then `signoff run signoff/NAME.toml
--release` at each level; rows 42 to 49 hold its figures.

**RTL freeze.** The RTL is frozen again at commit `48ba555`. Since release
1.0 it changed only in the weight path (`oxb_weight_fifo`,
`oxb_weight_pipe`, `oxb_group_repeater`, `oxb_feed`). The tile is unchanged:
39.636 x 57.510 um (2,279.5 um², 68.09% utilization), and the die 354.078 x
177.120 um (die_area_um2 62,714.3), both within the locked die-area goals.

## Targets and results

Release 1.3's figures come from its release run (rows 86 to 89); ECO rows
do not apply to it. Release 1.2's come from its release run (rows 80 to
85), for the ECO's top (`oxb_top_eco`); the tile is release 1.1's,
unchanged. Release
1.1's come from its release run (rows 72 to 75), and release 1.0's are in
rows 42 to 45. "Row N" is a row of `runs/runs.csv`; "checks" is `make
checks` (the project's own scripts, `doc/checks.rst`) in that run, on the
ECO's top through `make eco-layout-checks`.

| Target | Limit | Release 1.1 | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|---|---|
| Core clock, slow corner (SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty) | 741 ps, setup slack >= 0 | tile +32.2 ps, top +26.6 ps, flat +26.4 ps | tile +32.2 ps, top +28.0 ps, flat +25.3 ps | tile +32.1 ps, top +39.6 ps, flat +28.9 ps | sign-off, checks |
| Hold, fast corner | >= 0 | tile +9.4 ps, top +11.4 ps, flat +9.8 ps | tile +9.4 ps, top +11.4 ps, flat +9.8 ps | tile +8.6 ps, top +4.0 ps, flat +3.6 ps | sign-off, checks |
| Shift mode (10 ns) | slack >= 0 | top setup +598.1 ps; flat setup +597.0 ps, hold +9.8 ps | top setup +453.1 ps (the read-back crossing's 741 ps bound); flat setup +442.6 ps, hold +9.8 ps | flat setup +490.5 ps, hold +3.6 ps | sign-off, checks |
| Clock insertion delay, flat over every flop | <= 650 ps | 372.1 ps (slow), 233.6 ps (fast) | 372.1 ps (slow), 233.6 ps (fast) | 382.7 ps (slow), 240.6 ps (fast), spare flops included | checks |
| Clock skew, flat over every flop | <= 120 ps | 40.9 ps (slow), 26.0 ps (fast) over 32,588 registers | 40.9 ps (slow), 26.0 ps (fast); `ring_clk` 65.7 ps, 36.1 ps | 40.4 ps (slow), 26.6 ps (fast); `ring_clk` 68.0 ps, 38.8 ps | checks |
| Sustained throughput, dilation-2 and stride-2 3x3 mix | >= 85% (goal `bench_sustained_pct`) | 98.7% (7,148 cycles) | 98.7% (7,148 cycles) | 98.7% (7,148 cycles) | sign-off bench, `test=workload` |
| Read data to operand register | <= 6 cycles | 5 register stages (R0 to R4); read data to the first partial-sum beat, 11 cycles | 5 cycles measured at the operand register of every column (38 loads, `test=operand_latency`); 11 to the first partial-sum beat | 5 cycles on 38 loads (`make bench-probe`) | `make eco-bench`, sign-off bench |
| Grant and replay-mask update | 1 cycle | 1 cycle, loop +27.4 ps in synthesis of the table alone | unchanged RTL | unchanged RTL | row 15 |
| SLVT share | <= 28% of cells | tile 9.65%, top 1.87%, all 7.03% of 171,371 | tile 9.65%, top 1.86%, all 7.03% of 171,441 | tile 9.57%, top 1.77%, all 6.94% of 173,416 | checks |
| Tile utilization | 68% | 68.09% | 68.09% (tile unchanged) | 67.94% (60 spare cells) | tile sign-off, checks |
| Channels between tiles | <= 12 um | 1.98 to 2.12 um, no cells in them | unchanged | unchanged, no cells in them | checks |
| Outline | 2:1 rectangle | 354.08 x 177.12 um | unchanged (frozen) | unchanged (frozen against 1.2) | checks, frozen |
| Die area (locked goals) | tile <= 2,280 um², top <= 62,715 um² | 2,279.5 um², 62,714.3 um² | unchanged | unchanged | sign-off |
| Static IR drop | tile 1%, top 2% | tile 0.24%, top 1.12% | tile 0.24%, top 1.12% | tile 0.33%, top 1.12% | sign-off |
| Power, `test=workload` at the typical corner | at most 114 mW (goal from 1.1) | 113.76 mW (tiles 60.13, top 53.64) | 113.76 mW (top 53.640, +0.0016 mW) | 113.57 mW (tiles 59.90, top 53.67; spares 0.005) | sign-off, `make eco-power-report` |
| Placed cells | about 173,000 | 171,371 (12 x 9,483 + 57,575) | 171,441 (12 x 9,483 + 57,645) | 173,416 (12 x 9,584 + 58,408) | checks |
| Spare cells, top | 1% to 2% of the top's cells, every cell within 30 um of a module, none in channels | | | 774 (1.33%), 44 modules, 28.3 um, none in channels | `make spares-check` |
| Spare cells, tile | at least 4 modules, gates and ties only, utilization check | | | 60 (0.63%), 5 modules, no flop or gate | `make spares-check` |
| Frozen against release 1.2 | ports, pins, pin order, outline; top M8, V8, M9 | | | unchanged at both levels | sign-off frozen |
| ECO: cells added, removed, moved | at most 600 and 300 (the ECO's goals) | | 152 added, 82 removed (of the ring node's 185 cone cells), 0 start cells moved |  | sign-off frozen and goals |
| ECO: nets rerouted | at most 2,000 | | 366 (274 touched nets routed again) |  | sign-off frozen and goals |
| ECO: frozen | ports, pins, pin order, outline, placement, clock tree, M8, V8, M9 | | all unchanged, 82 listed removals |  | sign-off frozen |
| ECO: start | the 1.1 layout | | DEF SHA-256 `cdc7c868...` as release 1.1's |  | `make eco-start-check` |

The plan's first estimate was about 330,000 cells. The tile synthesizes to
under a third of the 25,000 cells first estimated for it, and `OC` = 4 is
the upper end of the sizing parameter, so the specification now gives the
measured size as the plan and keeps the first estimate as history. No logic
is added or removed for size.

Sign-off's figures are also in `runs/signoff.csv`, which the sign-off
command compares with each later run.

## What is open

Nothing is on the pending list (`signoff/pending` is empty). This is the one
current list of known weaknesses, for release 1.4 and what it keeps of 1.3,
each with its figure and where it is recorded.

Release 1.4 (the metal-only ECO)

- Sign-off's DRC runs on 130 of the top's 648 windows a draw, so one draw
  of the ECO's GDS checks only part of its change. The windows of each draw
  can be read from the clips it leaves: four whole draws (seeds 21, 27, 28
  and 54, each passing) cover all 537 of the ECO's wire segments, vias and
  used cells (`make eco-drc-cover`, rows 106 to 110 of `runs/runs.csv`,
  `runs/top_signoff.rst`). The seeds were found by reading the windows of
  35 draws, 30 of which were stopped once their windows were known. The
  rest of the top is checked on each draw's windows only, as in every
  release.
- The patch used the ring corner's two spare modules (`spare_m0`'s only OR2,
  `spare_m1`'s AND2, OR2 and AO32), so the next change there has no
  complete module within 30 um: coverage counted on the unused spares is
  52.5 um, and `make eco-spares-check` reports it without the 1.3 limit.
  `spare_m0`'s enable inverter, which drove the used clock gate, now drives
  nothing.
- The router, in the scratch session, reports its own rules on the fixed
  supply shapes (21,674 RightWayOnGridOnly and 24,425 Width Table), none on
  a routed net; `scripts/def_splice.py` fails on any that touches one.
  Sign-off's routing and DRC checks pass.
- The project's equivalence proves the used spare flop and clock gate only
  with their RTL names given in the proof's copy of the netlist (from the
  patch's used list); without them eqcheck found no relation between the
  registers. Sign-off's own equivalence and RTL checks need no such help.
- The bench has one node, so a ring of mixed 1.3 and 1.4 nodes is covered
  only by a hop-1 reply passing through. Headers within 10 ring edges of a
  reset edge may be either value in the shared check (only the directed
  tests pin them), no test commits in the first cycles after a ring reset,
  and data bytes in review row 11's undefined window are not judged. The
  twelve runs take about 35 s of sign-off's 40 s guidance in Verilator,
  where the 1.3 tests take 31 s.
- Review cases 19 and 20 have no fault (the first is a rule against a
  design choice, the second concerns documents).
- CI failed once on `5c491d7` (exit status 2 after 1,374 s), and the part of
  its output that was kept named no target; the same commit passed `.ci/run`
  on this machine. The cause is not known. One that fits was found: the
  equivalence run that names the spare registers had a fixed 40 s budget,
  and with a third of a core it ended without its list, which fails the
  spare check of the top and of the ECO. It now retries with 120 and 360 s
  (`tools/README.rst`). `.ci/run` now names the failed targets at its end
  (Building and testing).

Kept from release 1.3

- Hold: the top's sign-off hold slack is +4.0 ps and the flat one +3.6 ps
  at the fast corner, against the flow's 10 ps aim. The worst classes are
  the `desc_data` and `wgt_data` input ports (`runs/top_hold.rst`); the
  flow's hold repair was not rerun with a larger margin, and the ECO added
  no hold cell.
- Power: 113.57 mW against 114 mW (margin 0.43 mW). The spare gates'
  clock-pin load is in the clock tree's switching and not split out.
- Each spare clock gate's functional enable is its first spare flop's Q,
  with D tied low, not a tie, because a tied enable left chain links
  unclocked in capture. The spare flops end their chains, since sign-off's
  equivalence could not decide them inside.
- The spare check takes its clock and scan traces through one-input buffers
  and inverters only, and counts coverage from cell centres to module boxes.
- Review cases 12 to 15 have no planted fault; their checks fail on their
  own figures, and `make scan-sim-fault` shows the shift simulation failing
  on a cut chain.
- The operand latency (5 cycles) is measured only outside sign-off, since
  its probe reaches inside the tiles (`make bench-probe`). It matches loads
  by value, so a word loaded twice in a row counts once.
- The bench runs its tests in twelve combined runs, the most that sign-off
  takes, so a test later in a run sees another random stream and clock
  phase than alone. Bank requests of the bench's own read-back windows are
  not compared (only their sums).
- The hand-off SDC files time output ports 3 to 17 ps more pessimistically
  than the committed SDC with sign-off's helper (`doc/integration.rst`).
- Sign-off's RTL check proves all but 35 of the ECO top's 51,119 compare
  points (bits of the address generator's `current_row_base_q`, a product
  cut to 8 bits), which rest on 20,000 random cycles there. The project's
  own equivalence proves them.
- ASAP7 has no LVS deck: sign-off traces metal and vias to the cells' pins
  and extracts no devices. Drop is static, with ideal supplies at the M9
  pins.
- One tile mutant in control logic survives (`rst_n` stuck at 1 for
  `acc_valid_q`), within the bar; it changes no output under the tile's
  input contract (a k-induction proof and 68 million random cycles in a
  scratch folder, not part of the project). No bench test can catch it.
- The tile bench checks the drain during reset only from the third reset of
  its `test=reset` run on. The weight port's width at `OC` = 2 and 3 is seen
  only by `make port-check`.
- Release 1.1, which stays as built, lets one more byte in behind a write
  header that arrives in the ring cycle in which a commit goes on; later
  releases hold it at once. Releases 1.2 and 1.3 stop the ring for a read
  or commit to a node whose core is not ready (review row 3.5); 1.4 does
  not.

## Building and testing

The test command is

    make test

which checks the top's ports at every allowed `OC`, runs the sign-off
command's design, bench, coverage and mutant checks at both levels, builds
both levels at full size to GDS with their spares, runs the sign-off
command's early checks on each placed DEF, checks the placed design against
the floorplan and scan targets, proves the last netlist of each level equal
to the RTL (the spare registers counted against the list) and sees a fault
found, shifts a pattern through every scan chain, builds release 1.2's
layout from its commit and checks its DEF hashes, runs the spare check and
sees it fail on a bad copy, runs sign-off's frozen check at both levels
against release 1.2, measures the operand latency, and builds release 1.4's
ECO on the top with its start check, equivalence and fault, scan shift,
spare check, GDS layer comparison, bench in the simulator, and sign-off's
lock, design and frozen checks of the ECO. CI runs it through `.ci/run`,
which installs the Debian packages it calls when they are missing, keeps
make's output in `build/ci_test.log` and ends by naming every make target
that failed. CI failed once on `5c491d7` (exit status 2 after 1,374 s); the
part of its output that was kept did not name the target, and the cause is
not known. On clean checkouts on this machine `.ci/run` then passed on
`5c491d7` with an empty HOME folder (`make test` 1,437 s) and on `0aed763`
with HOME unset (1,465 s), each beside other runs, on `13b7f81` with
an empty HOME folder and MAKEFLAGS=-j4 in its environment (1,698 s, alone,
with every step 15 to 35% slower than in the first of these runs), and on
`ed5a91f`, with the spare-naming run's retried budgets, with an empty HOME
folder (1,664 s, alone; both spare-naming runs got their list after 23 s
of the first budget). `make test` leaves out the
sign-off command's layout checks, the faults and the ECO's Verilator bench,
which `make signoff` runs.

The sign-off command's faults check puts each serious case of the design
review back into a copy of the design (`tests/faults/`, one patch each) and
runs the bench run or own check that must then fail. All seventeen are
caught, and the ECO's configuration has the two of review cases 17 and 18
(`doc/design_review.rst` names the fault beside each case).

Other targets: `make bench` (both testbenches in the simulator, every test
in a run of its own), `make bench-probe` (operand latency),
`make bench-verilator`, `make bench-oc2`, `make route-proof`, `make model`
(model checks, outside CI), `make synth-tile synth-top synth-request-table`,
`make place-tile place-top`, `make route-tile route-top`, `make early`,
`make check-floorplan`, `make checks` (flat timing, clock, utilization,
channels, outline, Vt), `make reset-check`, `make equiv`, `make scan-sim`,
`make spares-check`, `make spares-images`, `make start`, `make start-check`,
`make fold-diff`, `make handoff` (GDS, LEF, Liberty, netlist, SPEF, SDC and
spare list of both levels in `build/handoff`, `doc/integration.rst`),
`make own-checks`, `make eco` and `make eco-checks` (release 1.4's ECO and
its checks), `make eco-drc-draw SEED=N`, `make eco-drc-windows` and `make eco-drc-cover`, and
`make signoff`, which builds release 1.2's layout from its commit, rebuilds
both levels from scratch to GDS, makes the ECO, writes the hand-off views of
the three, runs the sign-off command at `oxb_tile`, `oxb_top` and
`oxb_top_eco`, then `make checks`, the own checks and the ECO's checks
(86 minutes on 8 threads in the first release 1.4 run, 113 in the second beside other runs; pass `SIGNOFF_FLAGS=--record` to record the
figures). A release then runs `signoff run signoff/NAME.toml --release` at
the three. Further targets:
`make port-check`, `make hold-report` (the top's hold cells by class and by
launching and capturing module), `make power-report` (power of both levels
by class, unit, net and bus, spares named, `runs/top_power.rst`). `make
help` lists them all.

## Hand-off

`make handoff` (part of `make signoff`) writes the views that chip
integration takes over into `build/handoff/oxb_tile` and
`build/handoff/oxb_top`: GDS, LEF, Liberty at the slow, typical and fast
corners, the netlist, SPEF at each corner, stand-alone SDC files of each
mode at each corner (each clock arrival written as its figure), the tile's
pin order, each level's spare list (`spares.csv`), and a `MANIFEST` with
each file's SHA-256, the commit and the run. `make eco-handoff` writes the
same views of release 1.4's top into `build/handoff/oxb_top_eco` (the cell
keeps its name, `oxb_top`), with the spare list after the change
(`spares.csv`, used spares marked) and the layer-by-layer comparison with
release 1.3's GDS (`changed_layers.txt`). None of them is committed.
`doc/integration.rst` gives the pins, clocks, budgets, resets, the ring, the
power grid, the spares and their use in a metal-only change, and what was
not checked.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level counts as signed off. Synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are
listed in `tools/README.rst`. OpenROAD draws the pictures and runs the
floorplan check, KLayout merges the GDS, Verilator builds the benches as
sign-off does, and `rumur` (Debian) runs the model checks.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches of the top and the tile, the route stage's proof |
| `model/` | reference model, Murphi models of the request table |
| `tests/cases/` | generated vectors and their generator |
| `doc/` | specification (`plan.rst`), interface, design review, flow |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and settings |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and run records |
| `scripts/` | the project's own checks and generators |
| `tools/` | everything that names a tool |
