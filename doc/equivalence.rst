===========
Equivalence
===========

The netlist of each level's last layout stage is proved equal to that
level's RTL by a sequential equivalence check. It is the last step of CI
(``make equiv``), so every landing checks what synthesis, the scan swap,
stitching and every repair of the flow have done to the logic. Which tool
runs it, its job files and its messages are in ``tools/``.

The last stage is a make variable for each level, ``LAST_STAGE_oxb_tile`` and
``LAST_STAGE_oxb_top`` (``6_place`` until the clock tree and routing stages
set them to their own databases, before ``tools/equiv.mk`` is read).
``scripts/write_netlist.tcl`` writes a netlist from any stage's database, so
no stage has to write one itself.

The proof can take two steps. The netlist of a base stage
(``EQUIV_BASE_oxb_tile``, ``EQUIV_BASE_oxb_top``) is proved against the RTL,
and when the last stage is a later one, its netlist is proved against the
base netlist register by register. The tile's base is its last stage, so the
tile is proved against the RTL directly. The top's base is ``6_place``,
because the top's clock tree copies clock gates, which the proof from the RTL
does not get through (see below).

What is compared
================

Against the RTL, the reference is the RTL of ``designs/LEVEL.json`` at
``OC`` = 4, read flat into word-level cells with nothing optimized. The
netlist is the stage's database written out as Verilog, without cells that
have only supply pins (taps, fillers and decaps).

======================== ========================= ==============================
                         ``oxb_tile``              ``oxb_top``
======================== ========================= ==============================
clocks                   ``clk``                   ``clk``, ``ring_clk``
outputs compared         128 (``drain_data``)      415 (every output but
                                                   ``scan_out``)
tile pins compared       none                      6,324 (527 inputs of each of
                                                   the 12 tiles)
state elements (RTL)     1,519                     15,732
held at a constant       ``scan_en`` = 0           ``scan_en`` = 0
left out on both sides   ``scan_out``              ``scan_out``
======================== ========================= ==============================

The claim is that every power-up state of the netlist behaves, from the first
cycle and for every input sequence, as some power-up state of the RTL does.
No reset sequence is assumed, and registers need not pair one to one with
the RTL's, so merged, copied or moved registers are allowed. The synthesis
stages of the level are given to the checker as hints, which guide its search
but are not trusted.

The step from the base netlist to a later one pairs registers by name and
compares them from the first cycle, which is the stricter claim. Copies of a
clock gate are assumed to power up alike, because their latches start equal
in the base netlist's single gate. Together the two steps give the first
step's claim for the last netlist.

At the top the tile is a black box, compared at its pins. Every tile input is
a compare point, and every tile output is a free input that both sides share.
The tile's inside is proved by the tile's own check, so the two results hold
together only when both levels are checked at the same stage.

Scan
----

``scan_en`` is held at 0, so the check covers capture mode, with every scan
flop taking its D input and every clock gate's test enable low. The scan
outputs have no counterpart in the RTL (it ties them low or wires them through
the tiles), so they are taken off both sides.

At the top the tiles' scan pins are compared like their other inputs.
Stitching puts the top's own run of each core chain behind the chain's last
tile, ahead of the ``scan_out`` port, so every tile ``scan_in`` pin keeps the
driver that the RTL gives it. (An earlier stitching put the run ahead of the
first tile, and those eight pins were taken off both sides;
``tools/equiv_boxes.py --strip-scan`` keeps that option.)

The chains themselves are covered by the scan shift simulation (see the scan
section of the documentation).

Two clocks
----------

The top has two asynchronous clocks, and the checker's guard against glitches
and crossings works only with one. It is switched off at the top, so glitches
on clocks and resets, and the crossings between ``clk`` and ``ring_clk``, are
not judged here. The crossings are judged by sign-off's clock-domain check.

Results
=======

All runs used four threads. Each line pairs a netlist with the RTL it was
built from. The last three are the latest databases, with the tile routed
(``8_route``) and the top through its clock tree. ``final`` is the tile's
database after the ECO stage.

=========================== ====================== ========= ============ =====
Netlist                     Proved against         Time      Result       Exit
=========================== ====================== ========= ============ =====
tile ``6_place``            RTL                    4 s       equivalent   0
tile ``final``              RTL                    4 s       equivalent   0
tile ``final``              tile ``6_place``       1 s       equivalent   0
top ``7_cts``               RTL                    795 s     no answer    2
tile ``8_route``            RTL                    4 s       equivalent   0
top ``6_place``             RTL                    8 s       equivalent   0
top ``7_cts``               top ``6_place``        2 s       equivalent   0
=========================== ====================== ========= ============ =====

``make equiv`` on the last three took 17 s in all, with writing the netlists
and both references, so it adds well under a minute to CI. The checker has a wall-clock budget of 600 s for the tile and each step from the
base, and 1,200 s for the top against the RTL. A run that reaches it fails.

Only exit 0 passes. Exit 1 means a difference was found, and exit 2 means no
answer. A real fault can end either way, as the second bad input below shows,
so a run with no answer is treated as a failure.

The clock tree at the top
-------------------------

The top's clock tree stage copies each clock gate so that every copy sits
among a small cluster of its registers. That took the top from 202 gates to
976. Against the RTL, the checker then found no relation between the
registers and gave up after 795 s. Adding the placed netlist to the hints,
reading the gates as enables, and comparing only after a few settling cycles
each ended the same way after about 14 minutes, and pairing registers by name
with the RTL failed on registers that have no partner of that name. Against
the placed netlist, with registers paired by name and gate copies allowed,
the proof takes 2 s. Hence the top's base stays at ``6_place``.

In release 1.1 the copies cluster up to 40 registers, and the repair buffers
the enables of some copies. The same job then found 274 copies without a
partner and gave no answer (exit 2). The top's layout job now also reads
each library clock gate as the enable it stands for, which proves the routed
top against its placement register by register in 4 s. It still finds one
gate of the routed netlist made OR2 (exit 1). The entry read of the weight
FIFO had left the RTL check without an answer too (590 s, exit 2): an index
past the last of the nine entries gave an open value in the reference. The
RTL now reads zero there, and the check proves the placed top in 7 s.

Bad inputs
==========

Each check was run once on a private copy of a netlist with one gate changed,
made by ``scripts/netlist_fault.py gate``. ``make equiv-fault`` repeats the
tile case and passes only when the check finds the difference (exit 1).

======================================= ========= ====== ====================================
Input                                   Time      Exit   Outcome
======================================= ========= ====== ====================================
tile, ``_09092_`` AND2 made an OR2      18 s      1      ``drain_data[7]`` differs, the
                                                         changed gate named as a suspect
top, ``_51934_`` AND2 made an OR2       662 s     2      no answer, which fails
======================================= ========= ====== ====================================

Note that the top's fault cost eleven minutes before the checker gave up, so
a broken top netlist makes CI slow as well as red.

A real difference was also found. The top's placed netlist was built before a
change to ``rtl/oxb_ring.sv`` landed, and against the changed RTL the check
reported that ``ring_in_ready`` differs (exit 1, 66 s). An earlier placement,
which had passed against the RTL before the change, failed the same way. In
CI this cannot happen, because the flow rebuilds every level when its RTL
changes.

Hints at the top
================

The first run at the top copied the synthesis stages unchanged. The checker
could not read them, because they instantiate the tile without defining it,
and it ended after 533 s with no answer. With the tile's box appended to each
stage and the same scan pins taken off, the stages were read and the proof
took 10 s. ``tools/equiv_boxes.py`` makes both edits on a copy of the stages.

The address generators' row base
=================================

Sign-off's own RTL check (``rtl``) passes on the top with a note: 6 of its
53,407 compare points are not proved but rest on 20,000 random cycles. They
are bits 5 to 7 of each lane of ``u_feed.u_addr_gen.current_row_base_q``,
which holds ``row_base + y * row_pitch`` cut to 8 bits. Sign-off proves each
point with a SAT solver under a fixed conflict budget, and the top bits of a
multiplier are the classic case where such a proof runs out of budget, since
synthesis builds the product as a different tree of partial products from the
one that the RTL reader writes. The lower five bits, with shorter carry
chains, are proved.

The project's own run does prove them. The reference holds
``current_row_base_q`` as one 16-bit register word, which is one of the 528
register words among the top's 7,267 compare points, and ``make equiv`` on
the top of runs/runs.csv row 40, the release layout (top ``6_place``
against the RTL, 7 s, then ``8_route`` against ``6_place`` register by
register, 3 s) ended equivalent with the certificate accepted. The synthesis stages, whose adder ladder
names the partial products, guided the search there. They are hints that the
checker does not trust, so the result rests on the certificate alone. The two
checks still differ in what they read: sign-off's check reads the RTL with
its own reader and proves those six bits only by simulation, and the
README lists that.

Release 1.2 ECO
===============

``make eco-equiv`` proves the read-back ECO in two steps, as the top's
layout is proved from its base. The patched RTL is proved against its own
synthesis (job ``equiv_top.yaml``, scan outputs as the RTL has them, 10 s),
and the ECO's routed netlist against that synthesis register by register
(job ``equiv_top_layout.yaml``, scan outputs left out of both, 4 s). The
routed netlist keeps release 1.1's gates outside the ring node, which came
from another synthesis run and the 1.1 layout's repair, so the second step
also proves that the patch left every other register's function alone. A
direct proof of the routed netlist against the patched RTL ended without an
answer (exit 2, no relation between the registers found), which is why the
steps are split. ``make eco-equiv-fault`` makes one of the ECO's own AND2
gates an OR2, and the second step then finds the netlists unequal (exit 1).

What is not covered
===================

- Shift mode (``scan_en`` at 1), the scan outputs and the chain wiring. These
  are covered by the scan shift simulation.
- Glitches and crossings at the top, as above.
- Timing of any kind, and the behaviour of the synchronizers beyond their
  logic.
- The tile's inside at the top, which rests on the tile's own check.
- Power-up of copied clock gates. The step after the base assumes that copies
  of a gate start alike.
- Reset behaviour as such. The claim covers every power-up state, so it
  includes the states after reset, but the check does not show that reset
  reaches a known state.

Running it
==========

``make equiv-tile``, ``make equiv-top`` or ``make equiv``. Each step works in
its own folder under ``build/equiv/`` (``oxb_tile``, ``oxb_top`` and
``LEVEL_layout`` for the step from the base), a real folder with its inputs
copied into ``in/`` below it, because the checker refuses inputs reached
through a link and inputs in its own folder. The folder keeps the job, the
reference, the netlists, the checker's log and its report.
