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

============================== =================== =====================
Figure                         ECO                 Goal or 1.1
============================== =================== =====================
ring node in the 1.1 netlist   114 registers, 14   
                               clock gates, 185
                               cells in their cones
compare points changed         30 of 21,664        
cells added                    152                 at most 600
cells removed                  82                  at most 300
nets routed again              274                 at most 2,000
fill cells taken out           843                 not counted by sign-off
setup WNS (flow, slow corner)  +26.0 ps            +26.6 ps in 1.1 sign-off
hold WNS (flow, fast corner)   +12.4 ps            +11.4 ps in 1.1 sign-off
worst setup through new nets   +442.6 ps           cfg_q to out_data_q,
                                                   741 ps bound
worst hold through new nets    +32.3 ps            ring_out_ready to
                                                   out_valid_q
router violations              0                   
scan chain 8                   114 flops, traced   114
============================== =================== =====================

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
