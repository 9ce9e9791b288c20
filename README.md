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

**Release 1.0** is commit `a94a754`. On a fresh clone of it with an empty
build folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
rebuilt both levels to GDS, wrote the hand-off views, ran the whole sign-off
command at both levels (SIGNOFF PASS for `oxb_tile` and `oxb_top`) and the
project's own checks (all pass), and `signoff run signoff/NAME.toml --release`
then ended SIGNOFF PASS at both levels (`runs/tile_signoff.rst`,
`runs/top_signoff.rst`, rows 42 to 45 of `runs/runs.csv`). `signoff/pending`
lists no open item. Later commits change only documents and run records
(`doc/`, `runs/`, this README), among them `runs/signoff.csv` as that run
recorded it. A fresh clone of the records commit `7ffb727` gave the same
again: `make signoff THREADS=8` (37 minutes 20 seconds) and
`signoff run signoff/NAME.toml --release` passed at both levels with the
same figures and a byte-identical routed top (rows 46 to 49).

**RTL freeze.** The RTL is frozen at commit `e5d0668`. Since then `rtl/` has
changed once, in commit `b6d0059`: the assertion `take_when_pending` now
checks the commit request on the cycle that decided the take, after the new
`test=ring_race` run showed it firing where the copy was correct. Assertions
are not synthesized, and the top's synthesized netlist is byte for byte
the one built before the change. The tile measures 39.636 x 57.510 um
(2,279.5 um², 68.09% utilization) and the die 354.078 x 177.120 um
(die_area_um2 62,714.3), both within the locked die-area goals.

## Targets and results

Figures come from the release run. "Row N" is a row of `runs/runs.csv`;
"checks" is `make checks` (the project's own scripts, `doc/checks.rst`) in
that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty) | 741 ps, setup slack >= 0 | tile +32.2 ps, top +21.7 ps; flat across both levels +14.5 ps | sign-off rows 42 and 43, checks |
| Hold, fast corner | >= 0 | tile +9.4 ps, top +8.7 ps; flat +6.5 ps | sign-off, checks |
| Shift mode (10 ns) | slack >= 0 | top setup +596.0 ps; flat setup +594.3 ps, hold +6.5 ps | sign-off, checks |
| Clock insertion delay, flat over every flop | <= 650 ps | 392.6 ps (slow), 246.7 ps (fast) | checks |
| Clock skew, flat over every flop | <= 120 ps | 39.3 ps (slow), 24.3 ps (fast) over 33,352 registers | checks |
| Sustained throughput, dilation-2 and stride-2 3x3 mix | >= 85% (goal `bench_sustained_pct`) | 98.7% (84,672 column-steps in 7,148 cycles) | sign-off bench, run `test=workload` |
| Read data to operand register | <= 6 cycles | 5 register stages (R0 to R4 in the specification's pipeline); not measured on its own. The bench measures read data to the first partial-sum beat: 11 cycles | sign-off bench, run `test=latency` (`FIGURE latency_data_to_psum`) |
| Grant and replay-mask update | 1 cycle | 1 cycle, loop +27.4 ps in synthesis of the table alone | row 15, `runs/request_table_synthesis.rst` |
| SLVT share | <= 28% of cells | tile 9.65%, top 2.69%, all levels 7.27% of 172,941 cells | checks |
| Tile utilization | 68% | 68.09% | tile sign-off, checks |
| Channels between tiles | <= 12 um | 1.98 to 2.12 um, no cells in them | checks |
| Outline | 2:1 rectangle | 354.08 x 177.12 um (1.9991) | checks |
| Die area (locked goals) | tile <= 2,280 um², top <= 62,715 um² | 2,279.5 um², 62,714.3 um² | sign-off |
| Static IR drop | tile 1%, top 2% (3% in all) | tile 0.24%, top 1.55% | sign-off |
| Power, `test=workload` at the typical corner | none | 123.9 mW (twelve tiles 60.1 mW, top 63.8 mW) | sign-off |
| Placed cells | about 173,000 (plan as built) | 172,941 (12 x 9,483 + 59,145) at `OC` = 4 | checks |

The plan's first estimate was about 330,000 cells. The tile synthesizes to
under a third of the 25,000 cells first estimated for it, and `OC` = 4 is
the upper end of the sizing parameter, so the specification now gives the
measured size as the plan and keeps the first estimate as history. No logic
is added or removed for size.

Sign-off's figures are also in `runs/signoff.csv`, which the sign-off
command compares with each later run.

## What is open

Nothing is on the pending list. These are the known weaknesses, each with
its figure and where it is recorded:

- Hold margins stay under 10 ps at the fast corner: top +8.7 ps in
  sign-off and +6.5 ps flat, all on input-port paths into the bank read
  registers and the tiles' scan inputs. The top's hold buffers fell from
  8,366 to 3,912 (delay cells for hold repair, scan runs ordered by clock
  leaf, a 15 ps route margin). The 2,693 left on input ports follow from the
  specification's minimum input delay of 0 with 5% derates on a path with no
  common clock; 563 register-to-register buffers were not traced to a cause
  (`runs/top_hold.rst`).
- Sign-off's own RTL check proves all but 6 of the top's 53,407 compare
  points (bits 5 to 7 of each lane of the address generator's
  `current_row_base_q`, a product cut to 8 bits) and 452 of the tile's 4,607
  (the multipliers' product registers). Those rest on 20,000 random cycles
  in that check. The project's own equivalence run proves the top's bits,
  and the tile's netlist, against the RTL (`doc/equivalence.rst`), with the
  synthesis stages as untrusted hints.
- The DRC deck ran on 130 of the top's 648 windows, the sample that the
  sign-off command draws at its default seed. Its "0 violations beyond the
  stock rules" covers those windows only; the other 518 were not run. The
  tile's deck ran on the whole tile.
- ASAP7 has no LVS deck: sign-off traced metal and vias to the cells' pins
  and extracted no devices.
- Power and drop are estimates from a simulation without cell delays, with
  static drop and ideal supplies at the M9 pins.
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
both levels at full size through detailed routing, runs the sign-off
command's early checks on each placed DEF, checks the placed design against
the floorplan and scan targets, proves the last netlist of each level equal
to the RTL and shifts a pattern through every scan chain. CI runs it through
`.ci/run`, which took 9 minutes 27 seconds on a clean checkout of commit `52b333f` with an
empty HOME. It leaves out the sign-off command's layout checks and the
faults, which `make signoff` runs.

The sign-off command's faults check puts each serious case of the design
review back into a copy of the design (`tests/faults/`, one patch each) and
runs the bench run or own check that must then fail. All thirteen are
caught (`doc/design_review.rst` names the fault beside each case).

Other targets: `make bench` (both testbenches in the simulator),
`make bench-verilator`, `make bench-oc2`, `make route-proof`, `make model`
(model checks, outside CI), `make synth-tile synth-top synth-request-table`,
`make place-tile place-top`, `make route-tile route-top`, `make early`,
`make check-floorplan`, `make checks` (flat timing, clock, utilization,
channels, outline, Vt), `make reset-check`, `make equiv`, `make scan-sim`,
`make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in
`build/handoff`, `doc/integration.rst`), and `make signoff`, which rebuilds
both levels from scratch to GDS, writes the hand-off views, runs the
sign-off command at both levels and then the own checks (37 minutes on 8
threads; pass `SIGNOFF_FLAGS=--record` to record the figures). A release then
runs `signoff run signoff/NAME.toml --release` at both levels. Further
targets: `make port-check`, `make hold-report` (the top's hold buffers by
class). `make help` lists them all.

## Hand-off

`make handoff` (part of `make signoff`) writes the views that chip
integration takes over into `build/handoff/oxb_tile` and
`build/handoff/oxb_top`: GDS, LEF, Liberty at the slow, typical and fast
corners, the netlist, SPEF at each corner, the SDC of each mode, the tile's
pin order, and a `MANIFEST` with each file's SHA-256, the commit and the run.
None of them is committed. `doc/integration.rst` gives the pins, clocks,
budgets, resets, the ring, the power grid and what was not checked.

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
