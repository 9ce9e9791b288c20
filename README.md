# Visaginas-OXB

Visaginas-OXB is the operand crossbar and MAC array of one convolution cluster of an automotive
perception NPU, built in ASAP7. A control top (`oxb_top`) reads 8-channel INT8 pixel vectors from
the 16 banks of the cluster's activation buffer, sends them through a folded Clos network (four 4x4
ingress switches, four 4x3 middle switches, three 256-bit egress buses) and feeds twelve copies of
one hardened tile (`oxb_tile`). Each tile is one MAC column of 8 x 4 INT8 multipliers with INT32
accumulators. Weights arrive as a 256-bit stream shared by all tiles, window descriptors as 64-bit
words, and partial sums leave as 256-bit beats. A byte-wide ring on its own clock writes the
configuration. The design holds no SRAM. Releases 1.0 to 1.4 run at 1.35 GHz (741 ps), and releases
2.0 and 2.1 are the 1.5 GHz grade (667 ps).

![Routed top: twelve tiles north and south of the spine](doc/images/oxb_top_routed.png)

## Targets and results

Release 2.1's figures come from `make signoff` on the build of commit `b76f363` (row 137 of
`runs/runs.csv`, `runs/margins_2.1.rst`), which the release run on a fresh clone of the release
commit built again (rows 138 to 141). Release 2.0's come from its release run on a fresh clone of
`be19d50` (rows 121 to 124). "Checks" is `make checks`, the project's own scripts
(`doc/checks.rst`), with both levels timed flat.

| Target | Limit | Release 2.0 (667 ps) | Release 2.1 (667 ps) | Run |
|---|---|---|---|---|
| Core clock, slow corner (SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty), setup slack | >= 0 (2.0), >= +15 ps at each level and flat (2.1) | tile +36.7 ps, top +5.1 ps, flat +8.8 ps | tile +25.3 ps, top +26.7 ps, flat +21.1 ps | sign-off, checks |
| Hold, fast corner | >= 0 (2.0); 2.1: >= 0 in sign-off, >= +10 ps flat | tile +11.4 ps, top +12.0 ps, flat +11.8 ps | tile +12.0 ps, top +10.6 ps, flat +11.2 ps | sign-off, checks |
| Shift mode (10 ns), flat | slack >= 0 | setup +423.4 ps, hold +11.8 ps | setup +428.5 ps, hold +11.2 ps | checks |
| Clock insertion delay, flat over every flop | <= 650 ps | `clk` 379.8 / 239.2 ps (slow / fast), `ring_clk` 128.8 / 73.2 ps | `clk` 364.8 / 231.5 ps, `ring_clk` 127.2 / 72.4 ps | checks |
| Clock skew, flat over every flop | <= 120 ps | `clk` 37.7 / 24.7 ps, `ring_clk` 68.0 / 38.6 ps | `clk` 34.9 / 22.6 ps, `ring_clk` 68.3 / 39.1 ps | checks |
| Sustained throughput, dilation-2 and stride-2 3x3 mix | >= 85% | 98.7% (7,148 cycles) | 98.7% (7,148 cycles) | sign-off bench, `test=workload` |
| Read data to operand register | <= 6 cycles | 5 cycles on 38 loads, 11 to the first beat | 5 cycles on 38 loads, 11 to the first beat | `make bench-probe`, sign-off bench |
| Grant and replay-mask update | 1 cycle | 1 cycle, loop +30.5 ps flat | 1 cycle, loop +30.4 ps flat | `make path-classes` |
| SLVT share of cells | <= 28% at each level and of the block; top 5% | tile 35.05% (over 28%), top 2.46%, all 23.52% of 179,417 | tile 10.37%, top 2.81%, all 7.82% of 173,843 | checks |
| Tile utilization | 68% (67.5% to below 68.5%) | 68.13% | 67.95% | checks |
| Channels between tiles | <= 12 um | 1.98 to 2.12 um, empty | 1.98 to 2.12 um, empty | checks |
| Outline, pins, pin order, M8, V8, M9 | as release 1.3 | frozen, unchanged at both levels | frozen, unchanged at both levels | sign-off frozen |
| Die area (locked goals) | tile <= 2,280 um²; top <= 62,715 um² (2.0, 2.1), <= 55,000 um² (release 3.0, now locked) | 2,279.5 um², 62,714.3 um² | 2,279.5 um², 62,714.3 um² (over 55,000, pending) | sign-off |
| Static IR drop | tile 1%, top 2% | tile 0.22%, top 1.28% | tile 0.22%, top 1.75% | sign-off |
| Power, `test=workload`, typical corner | 130 mW (2.0), 128 mW (2.1, aim 126.2 mW) | 129.85 mW (tiles 68.66, top 61.19) | 127.40 mW (tiles 66.39 = 12 x 5.53, top 61.01) | sign-off, `make power-report` |
| Placed cells | about 173,000 | 179,417 (12 x 9,662 + 63,473) | 173,843 (12 x 9,597 + 58,679) | checks |
| Spare cells, top | 1% to 2%, every cell within 30 um of a module, none in channels | 774 (1.22%), 44 of 44 modules whole, 28.2 um | 774 (1.32%), 44 of 44 modules whole, 28.2 um | `make spares-check` |
| Spare cells, tile | at least 4 modules, gates and ties only | 60 (0.62%), 5 of 5 modules whole | 60 (0.63%), 5 of 5 modules whole, 22.2 um | `make spares-check` |

The plan's first estimate was about 330,000 cells, but the tile synthesizes to under a third of
its estimate at `OC` = 4, the upper end of the sizing parameter, and no logic is added for size.
Sign-off's figures are also in `runs/signoff.csv`, which the command compares with each later run.
Release 1.4's figures and its metal-only change are tabulated in its notes (`doc/releases.rst`).

## Release 2.1

Release 2.1 is commit `bf5c74e`, the current release, and a drop-in for release 2.0: the same
function, ports and cycle behaviour, pins, pin order, outline, tile places and M8, V8 and M9 (held
against release 1.3's layout built from its commit), at 667 ps, laid out again with more margin and
less power. On a fresh clone with an empty build folder, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` ended SIGNOFF PASS at `oxb_tile` and `oxb_top` with every own check passing
and the same DEFs as row 137 (row 138, 57 minutes), and `signoff run signoff/NAME.toml --release`
then passed at `oxb_tile` (row 139) and, after it, at `oxb_top` (row 140: frozen, goals with
127.40 mW, faults 18 of 18, record). CI passed on a clean clone of the same commit (row 141, `make
test` 1,255 s).

After release 2.1 the head changes documents, the Vt check's tile bar (28%) and the lock's top
die-area goal only. On a fresh clone of `63ef467`, `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
built the same DEFs and ended SIGNOFF PASS at `oxb_tile` and SIGNOFF OPEN at `oxb_top` on the
pending die-area row (row 144); CI passed beside it (row 145, `make test` 1,284 s). On a fresh
clone of `11fb855`, plain `make signoff` (6 threads) built the same DEFs and ended with exit 0:
SIGNOFF PASS at `oxb_tile`, SIGNOFF OPEN at `oxb_top` on the pending row, checks and own checks
PASS (row 148); CI passed on it (row 149, `make test` 1,386 s).

Each port class was first read by its clock terms. The descriptor queue's entries no longer read
`desc_valid` in their shift select, so the valid reaches them only through their clock gates and
the hold padding of the data bits is off its path (`runs/rtl_2.1.patch`, `make fold-diff`). Hold
is aimed from the measured offsets between each level's own timing and the flat run: 13 ps in the
tile, 14 ps at the top and 16 ps on its core inputs, on global routes. The tile gives SLVT back to
LVT in place after routing wherever its paths keep 22 ps (35.3% to 10.4%), and the top's registers
by each tile column hang from a late tap, so that the tree builder no longer chains buffers to meet
the tiles' insertion. `make power-report` gives the block's power by class, hold cells by kind and
leakage by Vt beside release 2.0's (`runs/power_2.0.tsv`, `runs/power_2.1.tsv`). The trials are in
`runs/margins_2.1.rst` and the margins' derivation in the specification (`doc/plan.rst`).

Release 2.0 (`be19d50`) stays buildable from its commit; it signed off at +5.1 ps setup at the top
and 129.85 mW.

## What is open

`signoff/pending` holds one row, `oxb_top:goals:die_area_um2`: the lock now carries release 3.0's
top die-area goal of 55,000 um², and release 2.1's outline is 62,714.3 um² (354.078 x 177.120
um). Release 3.0, which recovers that area, is deferred, so full sign-off of the head ends SIGNOFF
OPEN at the top on that row alone until then (row 144; the tile passes). No locked limit misstates the requirements. These weaknesses are
known.

- Power is 127.40 mW against the 128 mW goal, 1.2 mW over the aim of 126.2 mW (release 1.4's
  energy a cycle). The top's own power moved by up to 1 mW between trials with the same settings,
  as the tree builder's tree followed the placement, so the margin to the goal is no larger than
  that spread (`runs/margins_2.1.rst`).
- Flat hold is +11.2 ps against the 10 ps target. The top's core inputs are aimed 2 ps higher
  than the rest, but their flat offset against the top's own timing ranged from 1 ps over to 5 ps
  under in the trials, so another layout could need a different offset. An ECO on hold misses
  under a floor put in 696 to 1,583 hold cells for a handful of endpoints and was taken back.
- The top's static drop rose from 1.28% to 1.75% (limit 2%) with the new layout; its cause was not
  traced.
- The tile's minimum input delay stays 3.4% of the period, though flat egress hold keeps 30 ps or
  more; the top's clock gates are upsized to SLVT `ICGx5` by repair and were left so.
- Sign-off's DRC runs on 130 of the top's 648 windows a draw, so the top is checked on each draw's
  windows only. ASAP7 has no LVS deck, so sign-off traces metal and vias to the cells' pins and
  extracts no devices. Drop is static, with ideal supplies at the M9 pins.
- The scripts for a metal-only change (`scripts/eco_spares.py`, `def_splice.py`, `route_diff.py`,
  `gds_layers.py`) stay for the next change, but no target of the head runs them; they were last
  run in release 1.4 (`142cd53`).
- One tile mutant survives (`rst_n` stuck at 1 for `acc_valid_q`), within the bar. It changes no
  output under the tile's input contract, so no bench test can catch it.
- The bench has one ring node and leaves some reset-edge cases of the ring unjudged (release 1.4
  notes). Its twelve runs are combined (sign-off's most), so a later test sees another random
  stream and clock phase than alone, and bank requests of read-back windows are not compared.
  At 667 ps they take 52 to 53 s in sign-off, over its 40 s guidance, which slows its gate
  simulation and mutants but fails nothing (the watchdogs count core cycles).
- The interface's rules on the shortest reset (8 `ring_clk` cycles), the read-back sample edge,
  the rate of windows below `R` = 7 and recovery after a ring reset that meets an unconfirmed
  commit rest on the cases filed against release 2.1's documents and on the plan's tables. No test
  was added for them (the benches are locked), the bench's throughput figure comes from the
  workload mix alone, and which locked tests reach the other cases was not traced. The reset
  check holds 20 ns by default, half the shortest legal reset, with no input offered; at 40 ns it
  passed once (row 143).
- The operand latency is measured only outside sign-off (`make bench-probe`), and a word loaded
  twice in a row counts once.
- The tile bench checks the drain during reset only from the third reset of `test=reset` on. The
  weight port's width at `OC` = 2 and 3 is seen only by `make port-check`.
- Review cases 12 to 15, 22 and 23 have no planted fault: their checks fail on their own figures,
  or the locked benches are the check. Cases 19, 20, 25 and 26 to 28 have none (a design rule,
  documents, constraints, and figures that sign-off and the own checks judge).
- Spare clock gates take their enable from their first spare flop (D tied low), because a tied
  enable left chain links unclocked in capture. Spare flops end their chains, since sign-off's
  equivalence could not decide them inside.
- The spare check traces clock and scan through one-input buffers and inverters only, and counts
  coverage from cell centres to module boxes.
- The hand-off SDC files time output ports 3 to 17 ps more pessimistically than the committed SDC
  with sign-off's helper (`doc/integration.rst`).
- Release 1.1 lets one more byte in behind a write header that meets a commit. Releases 1.2 and 1.3
  stop the ring for a read or commit to a node whose core is not ready (review row 3.5).

## Building and testing

The test command is

    make test

which checks the top's ports at every allowed `OC`, runs the sign-off command's lock, design,
bench, coverage and mutant checks at both levels, builds both levels at full size at 667 ps to
GDS with their spares (failing on router violations or negative slack), runs the sign-off command's early
checks on each placed DEF, checks the placed design against the floorplan and scan targets, proves
the last netlist of each level equal to the RTL (every spare register named) and sees a fault
found, shifts a pattern through every scan chain, builds release 1.3's layout from its commit and
checks its DEF hashes, runs the spare check and sees it fail on a bad copy, runs sign-off's frozen
check at both levels against release 1.3, and measures the operand latency. It leaves out the
sign-off command's layout checks and the faults, which `make signoff` runs. CI runs it through
`.ci/run`, which installs the Debian packages it calls when they are missing, keeps make's output
in `build/ci_test.log` and ends by naming every make target that failed.

The sign-off command's faults check puts each serious case of the design review back into a copy of
the design (`tests/faults/`) and runs the bench run, own check or sign-off check that must then
fail: eighteen at the top and one at the tile (a moved tile pin, caught by the frozen check), all
caught (`doc/design_review.rst` names the fault beside each case).

`make signoff` builds release 1.3's layout from its commit, rebuilds both levels from scratch to
GDS, writes the hand-off views, runs the sign-off command at `oxb_tile` and `oxb_top`, then `make
checks` and the own checks (pass `SIGNOFF_FLAGS=--record` to record the figures). A release then
runs `signoff run signoff/oxb_tile.toml --release` and, once it has ended, the same for `oxb_top`.

Synthesis and layout run on `THREADS` threads, 6 unless given; a layout repeats exactly at a fixed
thread count. The releases were built and recorded at 8. On a clean clone of `7e3b5c1` with an
empty build folder, `make signoff` at 6 (row 147) built both levels' DEFs equal to release 2.1's at
8 (rows 138 and 144) and release 1.3's equal to the hashes recorded at 8; other counts were not
tried. Release 1.3's layout (`make start`) is always built at 8 (`START_THREADS`), the count at
which `runs/start_1.3.txt` recorded its hashes, whatever `THREADS` is. The own checks that must
fail on a planted fault (`equiv-spares-fault`, `scan-sim-fault`, `spares-check-fault`) print the
lines of that failure marked `expected:`, and `make own-checks` ends with a line that names every
own check that failed.

Other targets: `make bench` (both testbenches in the simulator, every test in a run of its own),
`make bench-probe` (operand latency), `make bench-verilator`, `make bench-oc2`, `make route-proof`,
`make model` (model checks, outside CI), `make synth-tile synth-top synth-request-table`,
`make place-tile place-top`, `make route-tile route-top`, `make early`, `make check-floorplan`,
`make checks` (flat timing, clock, utilization, channels, outline, Vt), `make path-classes` (worst
path of each class, flat), `make reset-check`, `make equiv`, `make scan-sim`, `make spares-check`,
`make spares-images`, `make start` (release 1.3's layout of both levels from its commit, in a
worktree under `build/start_1.3`), `make start-check` (its DEFs against `runs/start_1.3.txt`),
`make fold-diff`, `make handoff` (below), `make own-checks`, `make port-check`, `make hold-report`
and `make power-report`. `make help` lists them.

## Hand-off

`make handoff` (part of `make signoff`) writes the views that chip integration takes over into
`build/handoff/oxb_tile` and `build/handoff/oxb_top`: GDS, LEF, Liberty at the slow, typical and
fast corners, the netlist, SPEF at each corner, stand-alone SDC files of each mode at each corner
(each clock arrival written as its figure), the tile's pin order, each level's spare list
(`spares.csv`), and a `MANIFEST` with each file's SHA-256, the commit and the run. None of them is
committed.
`doc/integration.rst` gives the pins, clocks, budgets, resets, the ring, the power grid, the spares
and their use in a metal-only change, and what was not checked.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at
every level counts as signed off. Synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in `tools/README.rst`. OpenROAD draws the pictures and
runs the floorplan check, KLayout merges the GDS, Verilator builds the benches as sign-off does, and
`rumur` (Debian) runs the model checks.

## Building releases 1.0 to 2.0

Each release builds from its own commit. In a fresh clone with an empty build folder, run
`git checkout COMMIT`, then `make signoff THREADS=8`, then `signoff run signoff/NAME.toml --release`
for each level below. The release notes (`doc/releases.rst`) give each release's changes, release
run and figures under its own heading.

| Release | Commit | Levels for `--release` | Release run |
|---|---|---|---|
| 2.0 | `be19d50` | `oxb_tile`, then `oxb_top` once the tile's run has ended | rows 122 to 125 |
| 1.4 | `142cd53` | `oxb_tile`, `oxb_top`, then `oxb_top_eco` once the tile's run has ended | rows 99 to 105 |
| 1.3 | `a8294f6` | `oxb_tile`, `oxb_top` | rows 86 to 89 |
| 1.2 | `54617ba` | `oxb_tile`, `oxb_top`, `oxb_top_eco` | rows 80 to 85 |
| 1.1 | `67168e9` | `oxb_tile`, `oxb_top` | rows 72 to 75 |
| 1.0 | `a94a754` | `oxb_tile`, `oxb_top` | rows 42 to 45 |
