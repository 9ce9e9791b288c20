# Visaginas-OXB

Visaginas-OXB is the operand crossbar and MAC array of one convolution cluster of an automotive
perception NPU, built in ASAP7. A control top (`oxb_top`) reads 8-channel INT8 pixel vectors from
the 16 banks of the cluster's activation buffer, sends them through a folded Clos network (four 4x4
ingress switches, four 4x3 middle switches, three 256-bit egress buses) and feeds twelve copies of
one hardened tile (`oxb_tile`). Each tile is one MAC column of 8 x 4 INT8 multipliers with INT32
accumulators. Weights arrive as a 256-bit stream shared by all tiles, window descriptors as 64-bit
words, and partial sums leave as 256-bit beats. A byte-wide ring on its own clock writes the
configuration. The design holds no SRAM. Releases 1.0 to 1.4 run at 1.35 GHz (741 ps), and release
2.0 is the 1.5 GHz grade (667 ps).

![Routed top: twelve tiles north and south of the spine](doc/images/oxb_top_routed.png)

## Targets and results

Release 1.4's figures come from its release run on a fresh clone of `142cd53` (rows 99 to 105 of
`runs/runs.csv`), for the tile and for the ECO's top (`oxb_top_eco`), which is the top that release
1.4 delivers. Its cells are release 1.3's, rebuilt to the recorded DEF hashes, and figures marked
(1.3) are release 1.3's on those cells (rows 86 to 89). "Row N" is a row of `runs/runs.csv`, and
"checks" is `make checks` (the project's own scripts, `doc/checks.rst`), run on the ECO's top as
`make eco-layout-checks`. Release 2.0 has not been run yet.

| Target | Limit | Release 1.4 | Release 2.0 | Run |
|---|---|---|---|---|
| Core clock, slow corner (SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty) | 741 ps (667 ps in 2.0), setup slack >= 0 | tile +32.1 ps, top +39.6 ps, flat +28.9 ps | not yet run | rows 102 and 105, checks |
| Hold, fast corner | >= 0 | tile +8.6 ps, top +4.0 ps, flat +3.6 ps | not yet run | rows 102 and 105, checks |
| Shift mode (10 ns) | slack >= 0 | passes in sign-off, no figure kept (1.3: flat setup +490.5 ps, hold +3.6 ps) | not yet run | row 105 |
| Clock insertion delay, flat over every flop | <= 650 ps | `clk` 382.7 ps (slow), 240.6 ps (fast); `ring_clk` 124.6 ps, 71.8 ps | not yet run | checks |
| Clock skew, flat over every flop | <= 120 ps | `clk` 40.4 ps (slow), 26.6 ps (fast); `ring_clk` 68.0 ps, 38.8 ps | not yet run | checks |
| Sustained throughput, dilation-2 and stride-2 3x3 mix | >= 85% (goal `bench_sustained_pct`) | 98.7% (7,148 cycles) | not yet run | sign-off bench, `test=workload` (row 101, `runs/signoff.csv`) |
| Read data to operand register | <= 6 cycles | 5 cycles on 38 loads (1.3, a path the ECO leaves alone); 11 cycles to the first partial-sum beat | not yet run | `make bench-probe`, sign-off bench (row 101) |
| Grant and replay-mask update | 1 cycle | 1 cycle, loop +27.4 ps in synthesis of the table alone, RTL unchanged since | not yet run | row 15 |
| SLVT share | <= 28% of cells | tile 9.57%, top 1.77%, all 6.94% of 173,416 | not yet run | rows 99 and 100, checks |
| Tile utilization | 68% | 67.94% (1.3, 60 spare cells) | not yet run | tile sign-off, checks |
| Channels between tiles | <= 12 um | 1.98 to 2.12 um, no cells in them | not yet run | checks |
| Outline | 2:1 rectangle | 354.08 x 177.12 um, frozen | not yet run | checks, sign-off frozen |
| Die area (locked goals) | tile <= 2,280 um², top <= 62,715 um² | 2,279.5 um², 62,714.3 um² | not yet run | sign-off (`runs/signoff.csv`) |
| Static IR drop | tile 1%, top 2% | tile 0.33% (1.3), top 1.12% | not yet run | sign-off |
| Power, `test=workload` at the typical corner | at most 114 mW | 113.57 mW (tiles 59.90, top 53.67) | not yet run | rows 101 and 105 |
| Placed cells | about 173,000 | 173,416 (12 x 9,584 + 58,408) | not yet run | rows 99 and 100 |
| Spare cells, top | 1% to 2% of the top's cells, every cell within 30 um of a module, none in channels | 774 (1.33%), 44 modules, none in channels, 28.3 um (1.3); after the ECO used 6, 52.5 um, not held to 30 um | not yet run | `make spares-check`, `make eco-spares-check` |
| Spare cells, tile | at least 4 modules, gates and ties only, utilization check | 60 (0.63%), 5 modules, no flop or gate | not yet run | `make spares-check` |
| Metal-only change | 0 cells added, removed, moved or resized, at most 18 nets rerouted, V5 to M9 unchanged | 0, 0, 0 and 0, 18 nets, M1 to M5 and V1 to V4 changed | not yet run | row 105, release notes |

The plan's first estimate was about 330,000 cells, but the tile synthesizes to under a third of
its estimate at `OC` = 4, the upper end of the sizing parameter, and no logic is added for size.
Sign-off's figures are also in `runs/signoff.csv`, which the command compares with each later run.

## Release 1.4

Release 1.4 is commit `142cd53`, the current release. It changes release 1.3 in the metal layers
alone, with its spare cells, so that no packet stops the configuration ring while a node's core is
not ready. A read for such a node is answered at once with the header `0xC1`, which tells the
sequencer to write and commit the layer again, and a commit for it is dropped (interface
specification, Configuration read-back and Configuration commit).

On a fresh clone, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` ended SIGNOFF PASS at `oxb_tile`,
`oxb_top` and `oxb_top_eco` with every own check passing (rows 99 to 101). `signoff run
signoff/NAME.toml --release` then passed at all three (rows 102, 103 and 105), the ECO's run alone
after one beside the tile's had failed (row 104). The release notes (`doc/releases.rst`) give the
change, the ECO's figures and the release run in full.

## Release 2.0

Release 2.0 is the 1.5 GHz grade of the same block, closed with a 667 ps core clock for the chip's
next derivative. It is a drop-in for release 1.4, with the same function, ports and cycle
behaviour, pins, pin order, outline and upper power grid, laid out anew with release 1.4's change
folded into the RTL. It is in progress on the head of this repository and has not been through
sign-off yet. Release 1.4 stays the 741 ps part and builds from its commit.

## What is open

Release 1.4 left nothing on the pending list (`signoff/pending` is empty). Its known weaknesses,
with what it keeps of release 1.3, are these.

- Hold: sign-off reads +4.0 ps at the top and +3.6 ps flat, under the flow's 10 ps aim, worst on
  `desc_data` and `wgt_data` inputs (`runs/top_hold.rst`). Repair was not rerun with more margin.
- Power is 113.57 mW against 114 mW (margin 0.43 mW). The spare gates' clock-pin load is in the
  clock tree's switching and not split out.
- Sign-off's DRC runs on 130 of the top's 648 windows a draw, so the top is checked on each draw's
  windows only. How the ECO's own 537 shapes were all covered is in the release 1.4 notes.
- Open items of release 1.4's ECO machinery alone (the ring corner's spare coverage and idle
  enable inverter, the router's reports, the proof's names for used spares) are in its notes.
- ASAP7 has no LVS deck, so sign-off traces metal and vias to the cells' pins and extracts no
  devices. Drop is static, with ideal supplies at the M9 pins.
- Sign-off's RTL check leaves 35 of the ECO top's 51,119 compare points (`current_row_base_q`
  bits) on 20,000 random cycles. The project's own equivalence proves them.
- One tile mutant survives (`rst_n` stuck at 1 for `acc_valid_q`), within the bar. It changes no
  output under the tile's input contract (k-induction and 68 million random cycles, outside the
  project), so no bench test can catch it.
- The bench has one ring node and leaves some reset-edge cases of the ring unjudged (release 1.4
  notes, What the bench leaves open). Its twelve runs take about 35 s of sign-off's 40 s guidance.
- The bench's twelve runs are combined (sign-off's most), so a later test sees another random
  stream and clock phase than alone. Bank requests of its read-back windows are not compared.
- The operand latency (5 cycles) is measured only outside sign-off (`make bench-probe`), and a word
  loaded twice in a row counts once.
- The tile bench checks the drain during reset only from the third reset of `test=reset` on. The
  weight port's width at `OC` = 2 and 3 is seen only by `make port-check`.
- Review cases 12 to 15 have no planted fault, and their checks fail on their own figures
  (`make scan-sim-fault` on a cut chain). Cases 19 and 20 have none (a design rule, and documents).
- Spare clock gates take their enable from their first spare flop (D tied low), because a tied
  enable left chain links unclocked in capture. Spare flops end their chains, since sign-off's
  equivalence could not decide them inside.
- The spare check traces clock and scan through one-input buffers and inverters only, and counts
  coverage from cell centres to module boxes.
- The hand-off SDC files time output ports 3 to 17 ps more pessimistically than the committed SDC
  with sign-off's helper (`doc/integration.rst`).
- Release 1.1 lets one more byte in behind a write header that meets a commit. Releases 1.2 and 1.3
  stop the ring for a read or commit to a node whose core is not ready (review row 3.5).
- CI failed once on `5c491d7` (exit 2 after 1,374 s, no target named, cause not known). A fitting
  cause now retries (`tools/README.rst`), and `.ci/run` has passed four times since (release notes).

## Building and testing

The test command is

    make test

which checks the top's ports at every allowed `OC`, runs the sign-off command's design, bench,
coverage and mutant checks at both levels, builds both levels at full size to GDS with their spares,
runs the sign-off command's early checks on each placed DEF, checks the placed design against the
floorplan and scan targets, proves the last netlist of each level equal to the RTL (the spare
registers counted against the list) and sees a fault found, shifts a pattern through every scan
chain, builds release 1.2's layout from its commit and checks its DEF hashes, runs the spare check
and sees it fail on a bad copy, runs sign-off's frozen check at both levels against release 1.2,
measures the operand latency, and builds release 1.4's ECO on the top with its start check,
equivalence and fault, scan shift, spare check, GDS layer comparison, bench in the simulator, and
sign-off's lock, design and frozen checks of the ECO. It leaves out the sign-off command's layout
checks, the faults and the ECO's Verilator bench, which `make signoff` runs. CI runs it through
`.ci/run`, which installs the Debian packages it calls when they are missing, keeps make's output in
`build/ci_test.log` and ends by naming every make target that failed.

The sign-off command's faults check puts each serious case of the design review back into a copy of
the design (`tests/faults/`, one patch each) and runs the bench run or own check that must then
fail. All seventeen are caught, and the ECO's configuration has the two of review cases 17 and 18
(`doc/design_review.rst` names the fault beside each case).

Other targets: `make bench` (both testbenches in the simulator, every test in a run of its own),
`make bench-probe` (operand latency), `make bench-verilator`, `make bench-oc2`, `make route-proof`,
`make model` (model checks, outside CI), `make synth-tile synth-top synth-request-table`,
`make place-tile place-top`, `make route-tile route-top`, `make early`, `make check-floorplan`,
`make checks` (flat timing, clock, utilization, channels, outline, Vt), `make reset-check`,
`make equiv`, `make scan-sim`, `make spares-check`, `make spares-images`, `make start` (release
1.2's layout of both levels from its commit, in a worktree under `build/start_1.2`),
`make start-check` (its DEFs against the hashes of two earlier builds, `runs/start_1.2.txt`),
`make fold-diff`, `make handoff` (GDS, LEF, Liberty, netlist, SPEF, SDC and spare list of both
levels in `build/handoff`, `doc/integration.rst`), `make own-checks`, `make eco` and
`make eco-checks` (release 1.4's ECO and its checks), `make eco-drc-draw SEED=N`,
`make eco-drc-windows` and `make eco-drc-cover`, and `make signoff`, which builds release 1.2's
layout from its commit, rebuilds both levels from scratch to GDS, makes the ECO, writes the hand-off
views of the three, runs the sign-off command at `oxb_tile`, `oxb_top` and `oxb_top_eco`, then
`make checks`, the own checks and the ECO's checks (86 minutes on 8 threads in the first release 1.4
run, 113 in the second beside other runs; pass `SIGNOFF_FLAGS=--record` to record the figures). A
release then runs `signoff run signoff/NAME.toml --release` at the three. Further targets:
`make port-check`, `make hold-report` (the top's hold cells by class and by launching and capturing
module), `make power-report` (power of both levels by class, unit, net and bus, spares named,
`runs/top_power.rst`). `make help` lists them all.

## Hand-off

`make handoff` (part of `make signoff`) writes the views that chip integration takes over into
`build/handoff/oxb_tile` and `build/handoff/oxb_top`: GDS, LEF, Liberty at the slow, typical and
fast corners, the netlist, SPEF at each corner, stand-alone SDC files of each mode at each corner
(each clock arrival written as its figure), the tile's pin order, each level's spare list
(`spares.csv`), and a `MANIFEST` with each file's SHA-256, the commit and the run. `make
eco-handoff` writes the same views of release 1.4's top into `build/handoff/oxb_top_eco` (the cell
keeps its name, `oxb_top`), with the spare list after the change (used spares marked) and the
layer-by-layer comparison with release 1.3's GDS (`changed_layers.txt`). None of them is committed.
`doc/integration.rst` gives the pins, clocks, budgets, resets, the ring, the power grid, the spares
and their use in a metal-only change, and what was not checked.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at
every level counts as signed off. Synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in `tools/README.rst`. OpenROAD draws the pictures and
runs the floorplan check, KLayout merges the GDS, Verilator builds the benches as sign-off does, and
`rumur` (Debian) runs the model checks.

## Building releases 1.0 to 1.4

Each release builds from its own commit. In a fresh clone with an empty build folder, run
`git checkout COMMIT`, then `make signoff THREADS=8`, then `signoff run signoff/NAME.toml --release`
for each level below. The release notes (`doc/releases.rst`) give each release's changes, release
run and figures under its own heading.

| Release | Commit | Levels for `--release` | Release run |
|---|---|---|---|
| 1.4 | `142cd53` | `oxb_tile`, `oxb_top`, then `oxb_top_eco` once the tile's run has ended | rows 99 to 105 |
| 1.3 | `a8294f6` | `oxb_tile`, `oxb_top` | rows 86 to 89 |
| 1.2 | `54617ba` | `oxb_tile`, `oxb_top`, `oxb_top_eco` | rows 80 to 85 |
| 1.1 | `67168e9` | `oxb_tile`, `oxb_top` | rows 72 to 75 |
| 1.0 | `a94a754` | `oxb_tile`, `oxb_top` | rows 42 to 45 |
