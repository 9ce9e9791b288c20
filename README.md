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

**Both levels are signed off.** `make signoff` on a clean checkout of
commit `e5d0668` rebuilt both levels to GDS and ended SIGNOFF PASS for
`oxb_tile` (26 checks passed) and SIGNOFF PASS for `oxb_top` (29 checks
passed), and the project's own checks passed (`runs/tile_signoff.rst`,
`runs/top_signoff.rst`, rows 34 and 35 of `runs/runs.csv`). `signoff/pending`
lists no open item. The one result short of the plan is the cell count (see
below).

**RTL freeze.** The RTL is frozen at commit `e5d0668`; the last change to
`rtl/` is commit `b519956`. From here on an RTL change needs a reason from a
report, a review or a failing test. At freeze the tile measures
39.636 x 57.510 um (2,279.5 um², 68.09% utilization) and the die
354.078 x 177.120 um (die_area_um2 62,714.3).

## Targets and results

Figures come from the routed databases. "Row N" is a row of `runs/runs.csv`;
"checks" is `make checks` (the project's own scripts, `doc/checks.rst`) on
the routed build of row 33, which is the same layout as rows 34 and 35.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty) | 741 ps, setup slack >= 0 | tile +32.2 ps, top +30.7 ps; flat across both levels +25.3 ps | sign-off rows 34 and 35, checks |
| Hold, fast corner | >= 0 | tile +9.4 ps, top +6.9 ps; flat +5.3 ps | sign-off rows 34 and 35, checks |
| Shift mode (10 ns) | slack >= 0 | flat setup +596.1 ps, hold +5.3 ps | checks |
| Clock insertion delay, flat over every flop | <= 650 ps | 386.9 ps (slow), 242.0 ps (fast) | checks |
| Clock skew, flat over every flop | <= 120 ps | 38.4 ps (slow), 23.0 ps (fast) | checks |
| Sustained throughput, dilation-2 and stride-2 3x3 mix | >= 85% | 98.7% (84,672 column-steps in 7,148 cycles) | `make bench`, run `test=workload` |
| Read data to operand register | <= 6 cycles | 5 cycles | `make bench`, run `test=latency` |
| Grant and replay-mask update | 1 cycle | 1 cycle, loop +27.4 ps in synthesis of the table alone | row 15, `runs/request_table_synthesis.rst` |
| SLVT share | <= 28% of cells | tile 9.65%, top 2.47%, all levels 7.01% of 180,035 cells | checks |
| Tile utilization | 68% | 68.09% | tile sign-off, checks |
| Channels between tiles | <= 12 um | 1.98 to 2.12 um, no cells in them | checks |
| Outline | 2:1 rectangle | 354.08 x 177.12 um (1.9991) | checks |
| Static IR drop | tile 1%, top 2% | tile 0.24%, top 1.47% | sign-off rows 34 and 35 |
| Placed cells | about 330,000 | 180,035 (12 x 9,483 + 66,239) at `OC` = 4, the largest size allowed | checks, rows 34 and 35 |

The cell count falls short of the plan's estimate because the tile
synthesizes to under a third of the estimated 25,000 cells. `OC` = 4 is the
upper end of the sizing parameter, so no allowed size comes closer, and no
logic is added to reach a size.

## Building and testing

The test command is

    make test

which runs the sign-off command's design, bench, coverage and mutant checks at both
levels, builds both levels at full size through detailed routing, runs the
sign-off command's early checks on each placed DEF, checks the placed design
against the floorplan and scan targets, proves the last netlist of each level
equal to the RTL and shifts a pattern through every scan chain. CI runs it
through `.ci/run`.

Other targets: `make bench` (both testbenches in the simulator),
`make bench-verilator`, `make bench-oc2`, `make route-proof`, `make model`
(model checks, outside CI), `make synth-tile synth-top synth-request-table`,
`make place-tile place-top`, `make route-tile route-top`, `make early`,
`make check-floorplan`, `make checks` (flat timing, clock, utilization,
channels, outline, Vt), `make reset-check`, `make equiv`, `make scan-sim`,
`make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in
`build/handoff`, `doc/integration.rst`), and `make signoff`, which rebuilds
both levels from scratch to GDS, writes the hand-off views, runs the
sign-off command at both levels and then the own checks (35 minutes on 8
threads). `make help` lists the targets.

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
