Release 1.4: the ring node's new rules as a metal-only ECO
==========================================================

Release 1.4 answers a read for a node whose core is not ready at once, drops
a commit for it, and flags in the reply header whether a commit has been
accepted since the ring last saw the core not ready (interface
specification, Configuration read-back and Configuration commit). Release
1.3's base layers are on the masks, so the change is made in M1 to M5 and V1
to V4 with 1.3's spare cells, and no cell is added, removed, moved or
resized. "Row N" is a row of ``runs/runs.csv``. Figures below are from the
build of this checkout (``make eco``) unless they name a row.

Start
-----

The start is ``build/oxb_top/final.def`` as this checkout's unchanged RTL,
constraints and scripts rebuild release 1.3's top at 8 threads. Its SHA-256
was the same in the release 1.3 run (rows 86 to 89) and in a rebuild into an
empty build folder (``make route-top``, 2 min 32 s):
``e1747bd316ad3dbf0ff8b070fc5179fecaeeacd54d4ace4abb65d9e90d913700``
(``runs/eco_start.txt``, ``make eco-start-check``).

Patch
-----

``eco/rtl.patch`` changes ``oxb_ring`` only. Reading the routed netlist, the
old condition "core seen ready and no commit unacknowledged" is one AND2
whose output feeds two hold terms (the read and commit part of ``allowed``
and of ``held_next``), and the commit toggle's condition is one AND4 behind
an inverter that feeds both the toggle and the pending terms. So the patch
is made at those nets, and all logic behind them stays:

============================== ==========================================================
Change                          Netlist edit
============================== ==========================================================
hold terms of reads, commits    the two loads of the old AND2 move to the existing
                                "no commit unacknowledged" OR2
commit needs the core ready     spare AND2 (old commit, ready) drives the inverter
new register and its load       spare flop on chain 8, D from the ready inverter; its
                                module's spare clock gate takes a spare OR2 (not ready,
                                or commit) as enable
reply header's low bit          spare OR2 (no commit kept, or not ready) and spare AO32
                                (answer at a header, bit; or the old bit 0, tie high)
                                drive output register bit 0
============================== ==========================================================

``scripts/eco_spares.py`` finds each net by a query from registers that
synthesis keeps by name (the core-ready synchronizer, ``req_q``, ``body_q``,
``out_data_q[0]``) and stops if a cell on the way is not the expected kind.
It bound each gate to the nearest unused spare of its function before the
first run (``build/oxb_top_eco/patch/patch.rpt``): within 50 um of the ring
node's centre there are 5 AND2 (1 used), 5 OR2 (2), 5 AO32 (1), 12 ring or
core spare flops (1) and 3 spare clock gates (1). A cone copy, as in release
1.2, would have taken 140 to 240 gates (review row 18). The register is
``spare_m0_sdfh_2``, not its module's first flop, and the gates are in
modules ``spare_m0`` and ``spare_m1``. The enable inverter of ``spare_m0``,
which drove the clock gate before, now drives nothing.

Routing
-------

``flow/oxb_top/eco.tcl`` makes the connections on the routed 1.3 database
and takes the wires off the 18 nets whose pins changed (4 new). In a
scratch session from that DEF, ``flow/oxb_top/eco_route.tcl`` turns every
other routed net (61,218 nets, 1,840,821 wire and via shapes) into special
wiring, so the router takes them as fixed, and routes the 18 nets on M1 to
M5 in 11 s. ``scripts/def_splice.py`` puts their wiring into the patched DEF.
The router's report lists 46,099 violations, all on the fixed supply shapes
(21,674 RightWayOnGridOnly and 24,425 Width Table, rules it applies to
special wiring) and none on a routed net; sign-off's routing and DRC checks
pass. ``scripts/route_diff.py`` finds exactly the 18 nets changed, no other
net and no special net; no neighbour had to move. ``scripts/gds_layers.py``
finds M1 to M5 and V1 to V4 changed, V5 to M9 unchanged, and every instance
and child cell the same. The first attempt kept the masks, so no further
attempt was needed.

Timing
------

In the flow's own session (both corners loaded, the flow's extraction),
setup and hold read +33.6 and +8.5 ps on both the 1.3 top and the ECO's top.
The ECO's paths hold at least +28 ps at the fast corner, and the path from
the core-ready synchronizer into the new register +65.6 ps, so no hold
repair with spare buffers was needed. Sign-off and the flat check give the
release figures (README).

Equivalence
-----------

The project's equivalence (``make eco-equiv``) reruns the patch script on
release 1.3's placed netlist, bound to the same spares, and proves that copy
against the patched RTL, then the ECO's routed netlist against it register
by register. The first proof found no relation between the registers until
the used spare flop and clock gate carried their RTL names in the proof's
copy of the netlist (``scripts/rename_used.py``); it then passed in 10 s.
``tools/equiv_spares.py`` names every spare flop and gate: 48 unused, and
the two used ones paired with ``u_ring.commit_kept_q`` and
``u_ring.u_kept_gate.u_icg``. ``make eco-equiv-fault`` turns the ECO's AND2
into an OR2 and sees the proof fail.

Release 1.2: the read-back ECO on the routed top
=================================================

Release 1.2 lets the sequencer read each cluster's active configuration back
over the ring. We made it the way a released block takes a late change: the
RTL, constraints and scripts of release 1.1 stay as they are, ``make``
rebuilds the 1.1 top, and ``make eco`` changes that routed database. "Row N"
is a row of ``runs/runs.csv``.

Start
-----

The start is ``build/oxb_top/final.def`` as the 1.1 scripts rebuild it at 8
threads. Its SHA-256 was the same in the release 1.1 run (rows 72 to 75, a
fresh clone of ``67168e9``) and in the rebuild of row 76:
``cdc7c868f8bfeb18ec7fb35ecf5291961711059aeb5e87d1d41611d54d7fcfab``.
``runs/eco_start.txt`` keeps it, and ``make eco-start-check`` compares every
new start with it.

Method
------

The RTL patch (``eco/rtl.patch``) touches ``oxb_ring`` and the port list of
its instance. A local read's address byte is the spare code 3 of the packet
counter, so the patch adds no register, and the data byte samples the active
configuration straight into the ring's output register, whose clock gate
opens only behind the synchronized acknowledge. The patched copy is
synthesized with the 1.1 synthesis script.

No tool computes a functional patch, so ``scripts/eco_patch.py`` does. It
gives every net of both netlists a signature (the driving gate's function
over its inputs' signatures, with drive strength, Vt, buffers and inverter
pairs taken out) and compares the compare points (register D pins, clock
gate enables, outputs) of the ring node and the ring ports. A changed
point's cone is copied gate by gate from the new netlist, but every gate
whose signature a routed net already carries is reused, so unchanged parts
of a cone stay in place, port buffers and hold cells included. Gates left
without loads are swept.

Outside the ring node the two netlists differ in structure at 2,991 points,
because synthesis and the 1.1 layout's repair shaped the same logic
differently. The RTL diff leaves those registers' functions unchanged, and
the equivalence runs below prove it, so the patch keeps them as routed.

``flow/oxb_top/eco.tcl`` sources the patch into the routed database, puts
each new cell at the mean place of its placed neighbours, takes out the fill
cells within 4 um, locks every other cell and legalizes. Only the nets whose
pins changed lose their wires and are routed again, and fill goes back.

Results
-------

The stage takes 37 s on 8 threads (row 78).

============================== ==================== =====================
Figure                         ECO                  Goal or 1.1
============================== ==================== =====================
ring node in the 1.1 netlist   114 registers, 14
                               clock gates, 185
                               cells in their cones
compare points changed         30 of 21,664
cells added                    152                  at most 600
cells removed                  82                   at most 300
nets routed again              274                  at most 2,000
fill cells taken out           843                  not counted by sign-off
setup WNS (flow, slow corner)  +26.0 ps             +26.6 ps in 1.1 sign-off
hold WNS (flow, fast corner)   +12.4 ps             +11.4 ps in 1.1 sign-off
worst setup through new nets   +442.6 ps            cfg_q to out_data_q,
                                                    741 ps bound
worst hold through new nets    +32.3 ps             ring_out_ready to
                                                    out_valid_q
router violations              0
scan chain 8                   114 flops, traced    114
============================== ==================== =====================

Sign-off figures of the ECO's configuration are in ``runs/top_signoff.rst``
(section Release 1.2 run): SIGNOFF PASS at ``--release``, setup +28.0 ps,
hold +11.4 ps, 152 cells added, 82 removed, none moved, 366 nets rerouted.

The close-up (``doc/images/oxb_top_eco_closeup.png``) shows the new cells in
red among the ring node's cells. The legalizer moved 25 of them over up to
12 rows (6.7 um at most) to free sites.

Trials
------

Row 77 ran the first patch: 152 cells added, 78 removed, 276 nets routed,
same timing. The new bench's ``read_commit`` then found that a header
arriving in the ring cycle in which a commit goes on let one more byte in
before ``ring_in_ready`` fell, because the request toggle flips only at the
next edge. Release 1.1 has the same slip for a write right behind a commit,
with nothing lost since the byte waits in the spare entry. The patch now
counts a commit that goes on in that cycle as unacknowledged (row 78: 152
added, 82 removed, 274 nets).

Power
-----

``make eco-power-report`` on the ECO's database against the table of the 1.1
release run: the top's own cells take 53.6396 mW against 53.6380 mW, so the
ECO adds 0.0016 mW, all of it logic (3.893 to 3.894 mW). The ring is idle in
the power workload apart from the layer's writes. 61 logic gates and 9
inverters or buffers of synthesis are added net, and 24 fill cells fewer
stand.

Equivalence and scan
--------------------

``make eco-equiv``: the patched RTL against its synthesis, equivalent in
10 s; the ECO's routed netlist against that synthesis register by register,
equivalent in 4 s. ``make eco-equiv-fault`` turns one of the ECO's own AND2
gates into an OR2 and is found unequal (exit 1). ``make eco-scan-sim``
shifts through all nine chains of the ECO's top (chains 0 to 7 with 4,072 to
4,074 flops, chain 8 with 114): pass.

What was not done
-----------------

The patch script restricts its comparison to the ring node and the ring
ports. A functional change elsewhere would need a wider scope; the
equivalence runs would catch a miss. The flat timing check of the ECO's top
reads the committed constraints, which differ from the patched copies only
in a comment.
