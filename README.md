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

**Building earlier releases.** Each release builds from its own commit: in
a fresh clone, check out `a94a754` (1.0), `67168e9` (1.1) or `54617ba` (1.2),
run `make signoff THREADS=8` with an empty build folder, then `signoff run
signoff/NAME.toml --release` at each level (`oxb_top_eco` too for 1.2).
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

Nothing is on the pending list. These are the known weaknesses, each with
its figure and where it is recorded. Those of release 1.3 come first.

- Hold margins fell with the re-layout: the top's sign-off hold slack is
  +4.0 ps and the flat one +3.6 ps at the fast corner (release 1.2: +11.4
  and +9.8 ps), against the flow's 10 ps target. Both pass; the flow's hold
  repair was not rerun with a larger margin.
- The power margin is 0.43 mW (113.57 mW against 114). The spares' own
  share is 0.005 mW in sign-off's power run; the load of the ten spare gates'
  clock pins on the tree is in the clock tree's switching and was not split
  out (about 2 uW a gate by the review's estimate).
- Spare gates do not have their functional enable tied low, as the plan
  first said. Each is the Q of the module's first spare flop, whose D is
  tied low: with a tied enable, capture mode has no clock at the spare flops
  and sign-off's `constrained` check failed on the ten chain links behind
  them. A later change must move that flop last.
- Spare flops end their chains because sign-off's equivalence from
  synthesis left ten spare flops inside the runs undecided. The project's
  own equivalence takes the spares as extra state and checks their number
  against the list (`tools/equiv_spares.py`), which names them by count,
  not one by one.
- The spare check takes its clock and scan traces through one-input buffers
  and inverters only, and it counts coverage to complete modules' boxes
  from cell centres.
- Design review cases 13 to 15 have no planted fault; the spare check, the
  utilization check and the power goal fail on their own figures.
- A metal-only change on this base has not been tried. Release 1.2's
  rebuilt ECO moved 10 nets it was not given, and holding the other wires
  FIXED left 57 M2 violations (`runs/eco12_routing.rst`).

- Design review case 12 (scan after the ECO) has no fault planted in the
  sign-off configuration; `make scan-sim-fault` shows the shift simulation
  failing on a cut chain. Case 10 belongs to release 1.2's ECO.
- The operand latency (5 cycles) is measured only outside sign-off, since
  its probe reaches inside the tiles (`make bench-probe`). It matches loads by
  value, so a word loaded twice in a row counts once, and padding is not
  measured.
- The release 1.2 bench runs its tests in twelve combined runs, the most
  that sign-off takes. A test later in a run sees another random stream and
  clock phase than alone, and a stall ends the whole run. Bank requests of
  the bench's own read-back windows are not compared (only their sums), and
  those windows cover output rows 0 to 3. The undefined data byte of review
  case 11 cannot be produced in simulation, so the bench checks only the
  reply's framing there. Not tried: a read behind a commit sent during a
  core reset, a core reset that meets a read while a window runs, and a held
  read cut by a core reset while a commit is pending. The existing `random`
  and `ring_reset` tests read only unmapped addresses.
- A read for a node whose core is held in reset stops the ring until that
  reset ends (review row 3.5). The plan holds a read like a commit, and the
  specification tells the sequencer not to read such a node.
- Release 1.1, which stays as built, lets one more byte in behind a write
  header that arrives in the ring cycle in which a commit goes on; nothing is
  lost. Releases 1.2 and 1.3 hold it at once.

- Hold margins stay near 10 ps at the fast corner (release 1.1: top
  +11.4 ps in sign-off, +9.8 ps flat). The top has 4,926 hold cells
  (input ports 4,192, of them `bank_rdata` 3,266 and `wgt_data` 860; scan 461; register paths 273). Those on input ports follow from the specification's
  minimum input delay of 0 with 5% derates on a path with no common clock.
  Release 1.0's 563 register-path cells were traced: six in ten sat on the
  weight pipeline, which release 1.1 no longer has (`runs/top_hold.rst`).
- The power targets are met by 0.24 mW (the block against 114 mW) and 0.36 mW (the top's own cells against 54.0 mW). The buses to the tiles keep their
  wire and random data (`runs/top_power.rst`, What was not done), the tiles
  were not changed, and the figures are estimates from a simulation without
  cell delays.
- The hand-off SDC files time output ports 3 to 17 ps more pessimistically
  than the committed SDC with sign-off's helper, since a virtual clock gets
  no common-path credit (`doc/integration.rst`).
- Sign-off's own RTL check proves all but 6 of the top's 51,115 compare
  points (bits 5 to 7 of each lane of the address generator's
  `current_row_base_q`, a product cut to 8 bits) and 452 of the tile's 4,607
  (the multipliers' product registers). Those rest on 20,000 random cycles
  in that check. The project's own equivalence run proves the top's bits,
  and the tile's netlist, against the RTL (`doc/equivalence.rst`), with the
  synthesis stages as untrusted hints.
- The DRC deck ran on 130 of the top's 648 windows at the default seed and
  on 130 more at each of seeds 11 to 14 in release 1.3, all passing. The
  report does not name the windows, so the draws' overlap is not known, and
  windows outside them were not run. The tile's deck ran on the whole tile.
- ASAP7 has no LVS deck: sign-off traced metal and vias to the cells' pins
  and extracted no devices.
- Drop is static, with ideal supplies at the M9 pins.
- One tile mutant in control logic survives (`rst_n` stuck at 1 for
  `acc_valid_q`), within the bar. It changes no output under the tile's
  input contract, where the first step after a reset is a first step: a
  k-induction proof and 68 million cycles of side-by-side random simulation
  found no difference, and both found one within 7 and 60 cycles once the
  contract was dropped. No bench test can catch it, so none was added.
  Sign-off's own analysis does not assume the contract and keeps reporting
  it. Those runs were made in a scratch folder and are not part of the
  project.
- The tile bench checks the drain during reset only from the third reset of
  its `test=reset` run on, and never drives a step while `rst_n` is low.
- The weight port's width at `OC` = 2 and 3 is seen only by
  `make port-check`, not by any simulation, since the block uses only the
  low `64 x OC` bits.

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
against release 1.2, and measures the operand latency. CI runs it through
`.ci/run`, which passed in 16 minutes 57 seconds (`make test` 1,016 s) on a
clean checkout of the release commit `a8294f6` with an empty HOME, and in 24
minutes 55 seconds (`make test` 1,495 s) on commit `9aad688` (records and
documents since), both while the release run shared the machine. It leaves out the sign-off command's layout checks and
the faults, which `make signoff` runs.

The sign-off command's faults check puts each serious case of the design
review back into a copy of the design (`tests/faults/`, one patch each) and
runs the bench run or own check that must then fail. All seventeen are
caught (`doc/design_review.rst` names the fault beside each case).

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
`make own-checks`, and `make signoff`, which builds release 1.2's layout
from its commit, rebuilds both levels from scratch to GDS, writes the
hand-off views, runs the sign-off command at `oxb_tile` and `oxb_top`, then
`make checks` and the own checks (45 minutes on 8 threads; pass
`SIGNOFF_FLAGS=--record` to record the figures). A release then runs
`signoff run signoff/NAME.toml --release` at both levels. Further targets:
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
each file's SHA-256, the commit and the run. None of them is committed.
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
