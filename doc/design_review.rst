Design review
=============

The plan was reviewed against the requirements before design work, and the
fixed plan was reviewed once more. Each row gives the failing case that was
shown, the fix now in the specification and the test or run that covers it.
Rows 1 to 9 are the first review and rows 2.1 to 2.5 the second. Rows 10
to 12 come from the review of the release 1.2 plan (configuration read-back
as an ECO) and rows 3.1 to 3.6 from a review of its specification, made
before the RTL patch by a reviewer who had only the requirements and the
specification. Each serious case also has a fault: a patch under
``tests/faults/`` that puts the failing behaviour back into a copy of the
design, and the bench run or own check that must then fail (the
``[[fault]]`` entries of the top's sign-off configuration, run by the
sign-off command's faults check). Rows 13 to 16 come from the review of the release 1.3 plan
(the fold, and spare cells in a base-layer re-layout), and rows 17 to 20 from
the review of the release 1.4 plan (no ring stop for a core that is not
ready, as a metal-only ECO with the spare cells). Release 1.4 kept its faults
in the ECO's own sign-off configuration. Release 2.0 folds its ring change
into the RTL and moves them into the top's, which then holds eighteen faults
(row 24). Rows 21 to 25 come from the review of the release 2.0 plan (the
1.5 GHz grade at 667 ps), and the tile's configuration holds the fault of
row 21. Rows 26 to 28 come from the review of the release 2.1 plan (margins
and power at 667 ps). The model
checks (``make model``) cover the request table's grant, merge and replay
rules only, not the commit handshake. Top bench
runs are named by their ``test=`` plusarg and tile bench runs by ``tile``
before it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Fault
   * - 1
     - With windows kept inside one output row, a 28-wide dilation-2 3x3
       layer and a 56-to-28 stride-2 layer keep at most 77.8% of the columns
       busy, and 40-wide layers 83.3%, with no bank conflict at all.
     - serious
     - Windows are 12 consecutive output pixels in raster order and may
       wrap into the next row. The bank mapping has a per-layer row skew,
       and the specification tabulates the best skew for widths 16 to 256.
     - ``test=workload`` (``FIGURE sustained_pct``), the skew table and
       ``scripts/skew_table.py``
     - ``no_row_wrap``
   * - 2
     - Column 0 wants word A of bank 1, and columns 3 (group 0) and 4
       (group 1) want word B of bank 0. The one-word-per-quad rule refused
       column 4 although three deliveries route easily, so a 3x nearest
       neighbour upsample took two cycles a wave.
     - serious
     - Cross-group merges are allowed while a quad makes at most 4
       deliveries, counted in column order, and later ones replay. The
       multicast that the network cannot carry is shown in the interface
       specification. The narrower rule stays as the fallback if the count
       misses the grant-loop budget.
     - ``test=grant`` (sign-off run ``depth+grant``), ``make route-proof``,
       ``make model``
     - ``narrow_merge``
   * - 3
     - After one commit the request toggle and the core's copy are both 1.
       A ring reset alone clears the toggle, and the core copies reset
       values. A core reset alone makes the core copy a half-written shadow,
       and a commit made during a core reset is lost.
     - serious
     - Request and acknowledge toggles, each synchronized. The core ignores
       the request while it sees the ring in reset and takes the request as
       seen when it leaves its own reset. A core reset returns the active
       configuration to its defaults and needs a fresh commit.
     - ``test=core_reset``, ``test=ring_reset``, ``test=commit``
     - ``ring_reset_toggles``, and ``commit_in_core_reset`` up to release
       1.4 (row 2.2)
   * - 4
     - Back-to-back windows leave no moment with nothing in flight, so a
       new layer runs with the old row base. Without an acknowledge the ring
       can rewrite the shadow during a long wait (an ``R`` = 512 window on
       one bank takes 6,144 cycles), and the copy mixes two layers.
     - serious
     - The ``new_config`` descriptor flag marks a layer's first window,
       which waits at the queue head for a pending commit and an empty
       request stage. The core acknowledges the copy, and the ring holds
       back shadow writes until then.
     - ``test=commit``
     - ``writes_during_commit``, rebased in release 2.0 on the folded ring
       node, where one hold term covers writes, commits and reads
   * - 5
     - The ring had no ready, so bytes sent during a ring reset and in the
       cycle after it were lost. Core ready registers were still high at the
       edge where the synchronous reset took effect, so a handshake
       completed into logic being reset.
     - serious
     - The ring has valid and ready on both sides. Every ready falls at
       least one cycle before the logic behind it enters reset and rises
       after it has left.
     - ``test=core_reset``, ``test=ring_reset``, tile ``test=reset``
     - ``core_ready_late``, ``ring_ready_late``
   * - 6
     - A core reset after beats 0 to 2 of a window leaves a receiver that
       was not reset counting beats three behind for good, and the data
       bits leave no room for a marker.
     - serious
     - ``psum_first`` and ``psum_last`` frame each window, and a receiver
       drops a window cut short.
     - ``test=core_reset`` (``psum_ready`` toggling), ``test=backpressure``
     - ``psum_first_late``
   * - 7
     - At ``OC`` = 2 the weight port shrank to 128 bits against the
       required 256-bit stream, and partial-sum beats went out half empty.
     - serious at ``OC`` below 4
     - Both 256-bit ports keep their width. Weights use the low
       ``64 x OC`` bits, and each partial-sum beat carries
       ``floor(256 / (32 OC))`` columns.
     - ``make bench-oc2``
     - ``oc2_half_beats``, ``oc2_narrow_weights``
   * - 8
     - 741 ps less uncertainty, setup, clock-to-output and 5% OCV leaves
       about 585 ps for the grant loop, not 650 ps, and the loop does more
       than a select and a mask update.
     - minor
     - The specification lists each step of the loop with an estimate
       against 585 ps, and the request table is synthesized alone at the
       slow corner before the rest.
     - the request-table synthesis record in ``runs/``
     - none (minor)
   * - 9
     - With every flop balanced to the far tiles (up to 650 ps of
       insertion), the bank, ready and partial-sum outputs would miss their
       budgets measured from the clock port.
     - none, rejected
     - Port budgets count from the mean clock arrival at each interface's
       registers, as sign-off measures them, so insertion delay cancels.
       Each interface's registers stay within 30 ps of their mean, and the
       integration notes give that mean.
     - the top's sign-off timing run after the clock tree
     - none (rejected)
   * - 2.1
     - After a commit the request and acknowledge toggles are both 1. A
       ring reset clears the request to 0, and the ring then sees the
       acknowledge differ from it, so it holds every later write as if a
       commit were pending, or the core sees a new request and copies the
       cleared shadow.
     - serious
     - While the core sees the ring in reset it forces its seen-request
       value and its acknowledge toggle to 0, the request's reset value.
     - ``test=ring_reset``
     - ``ring_reset_toggles``
   * - 2.2
     - A commit packet arrives while the core is in reset, or before it has
       aligned its toggles. The core takes the flipped request as already
       seen, the commit is lost, and the layer's flagged descriptor waits
       for good. A second commit sent while the first is pending flips the
       request back, and both are lost.
     - serious
     - A core-ready indication crosses into the ring domain. Up to release
       1.3 the ring held back commit packets until the core was ready. From
       release 1.4 a commit for a core that is not ready is dropped, as the
       interface specification says, and the reply header's low bit reports
       it (row 17). A commit still waits while an earlier one is
       unacknowledged.
     - ``test=core_reset``, ``test=commit`` (a commit sent during a core
       reset is dropped and sent again), ``test=commit_lost``
     - none from release 2.0. ``commit_in_core_reset`` planted a commit
       taken during a core reset, which release 1.4 drops on purpose, so it
       was retired, and ``kept_set_on_ready`` (row 17) covers a drop that
       goes unreported.
   * - 2.3
     - After a core reset in mid-layer the sequencer keeps sending the
       layer's remaining descriptors, which run on the default
       configuration, while the weight source keeps sending beats of
       dropped windows. Weights and steps stay out of step from then on.
     - serious
     - After a core reset the queue takes and drops descriptors without
       ``new_config``, and ``wgt_ready`` stays low, until a flagged
       descriptor arrives. The weight source restarts at that window.
     - ``test=core_reset``
     - ``weights_before_flag``
   * - 2.4
     - A ring reset clears the shadow registers in the ring cycle in which
       the core takes a pending commit, because the core sees the reset two
       core cycles late through its synchronizer. The active configuration
       then mixes cleared and old values.
     - serious
     - The ring-reset indication to the core comes from a stage that
       asserts at least one full ``ring_clk`` cycle before the shadow
       registers and the request toggle are cleared.
     - ``test=ring_reset`` (reset during a pending commit) and
       ``test=ring_race`` (sign-off run ``reset_writes+ring_race``), which
       offers the flagged descriptor at twenty offsets after the ring reset
       while a commit is pending
     - ``ring_indication_late``
   * - 2.5
     - A stride-2 layer reads input rows two apart in a wrapped window, so
       ``skew * y`` turns them by an even amount. At output widths 40 and
       56 every skew then costs one extra cycle on each wave of a wrapped
       window, leaving 83.3% and 87.5% of the grant cycles.
     - serious
     - The ``skew_half`` bit makes the row term ``skew * floor(y/2)``. With
       an odd skew such as 5 both widths reach 100%.
     - ``test=skew_half`` (sign-off run ``latency+skew_half``),
       ``test=workload``, the skew table
     - ``skew_half_ignored``
   * - 10
     - Answering a read changes ``pop`` and ``write`` in the ring node, and
       ``pop`` reaches the next state of almost every register there. A copy
       of whole cones with gate names that never match sweeps about 140 of
       the node's gates by a count from the RTL.
     - serious
     - Removals are allowed only inside the ring node, listed in the
       ECO's ``[frozen]`` table, with goals of at most 600 added and 300
       removed cells. The patch reuses every routed net that already
       computes what a new gate needs. The node holds 114 registers, 14
       clock gates and 185 cells in their fan-in cones in the 1.1 netlist,
       and the ECO removes 82 of them and adds 152 cells.
     - the ECO's sign-off checks ``frozen`` and ``goals``,
       ``make eco-except-check``
     - none planted. The frozen check and the goals fail on their own
       figures, and ``eco-except-check`` was seen to fail on a wrong list.
       The case belongs to release 1.2's ECO; release 1.3 lays the top out
       anew from the folded RTL.
   * - 11
     - A reply header has left, ``ring_out_ready`` is low and the address
       byte waits. ``rst_n`` clears the active registers on one core edge
       that the ring sees two ring edges later, so the data byte can be
       sampled while the bits clear (``0x3c`` as ``0x14``). Simulation shows
       only all-old or all-zero.
     - serious
     - The specification declares the data byte undefined when the edge
       that loads it (the one at which the reply header is taken
       downstream, or the one after the edge that takes the address byte if
       that is later) falls in the window from the assertion of ``rst_n``
       until the ring has seen the core ready again, at most 8 ``ring_clk``
       cycles after ``rst_n`` rises, and keeps the reply's framing.
     - ``test=read_core_reset`` accepts any data byte there and checks the
       framing
     - ``reply_cut_in_core_reset``
   * - 12
     - The ECO rewires scan inputs and sweeps gates in a database with nine
       chains, and a shift simulation of the ring chain alone would miss a
       broken core chain.
     - serious
     - The shift simulation runs through every chain of the ECO's netlist,
       and the ECO stage traces chain 8 and writes its length into the
       chain file (114, since the patch adds no register).
     - ``make eco-scan-sim`` in release 1.2; from release 1.3 on,
       ``make scan-sim`` through every chain of the re-laid top
     - none planted in the sign-off configuration, which is open.
       ``make scan-sim-fault`` shows the shift simulation failing on a
       chain with one flop cut out.
   * - 3.1
     - A release 1.1 node on the ring takes a reply's data byte or a read's
       address byte as a header. ``0xC0 0x00 0x00 0x08 0x40`` from a 1.2
       node makes a 1.1 node downstream write ``in_width_m1`` and commit.
     - serious
     - Reads may be sent only on a ring whose nodes all handle ops 2 and 3
       as specified. Replies pass every node unchanged at any ``hop``.
     - ``test=reply_pass``, ``test=read_pass``
     - ``reply_decremented``, rebased in release 2.0 on the folded ring
       node
   * - 3.2
     - A core reset discards a pending commit, which is never acknowledged,
       so a write or read held behind it reads as held for good, and a read
       behind it was said to return the committed values.
     - serious
     - A core reset ends the commit without a copy. The ring takes the
       core's realignment as the acknowledge, a held write goes on, and a
       held read returns the defaults.
     - ``test=read_core_reset``
     - ``copy_on_realign``
   * - 3.3
     - The reply header was said to leave when the read's header is taken,
       so a held read could leave ``0xC0`` alone on the ring for as long as
       a commit waits for its flagged descriptor.
     - serious
     - A held read sends nothing. Its reply header leaves when the hold
       ends, and the hold conditions are tested only while the header
       waits at the head.
     - ``test=read_commit``
     - ``read_not_held``, rebased in release 2.0 on the folded ring node
   * - 3.4
     - The window of an undefined data byte was given in terms that no port
       shows.
     - minor
     - The window ends at most 8 ``ring_clk`` cycles after ``rst_n``
       rises, and the specification says that only a loading edge in the
       first two ring cycles after ``rst_n`` falls can give a mix.
     - ``test=read_core_reset``
     - none
   * - 3.5
     - A read for a node whose core is held in reset stops the whole ring
       until that reset ends.
     - minor
     - Kept in releases 1.2 and 1.3, since the plan holds a read like a
       commit, and the specification told the sequencer never to read such
       a node. Release 1.4 answers such a read at once (row 17).
     - ``test=read_core_reset`` (a read held during a core reset; answered
       at once from release 1.4)
     - none
   * - 3.6
     - Four rows of the reset table still described the ring ports of
       release 1.1.
     - minor
     - The rows now give held reads and commits, the undefined data byte,
       and the first byte after each reset.
     - ``test=read_ring_reset``, ``test=read_core_reset``
     - none
   * - 13
     - With whole spare modules ``dont_touch``, scan stitching connects SI
       and QN by database edits that a ``dont_touch`` instance refuses, and
       the top's clock tree stage moves every sink to a tap and swaps gate
       masters there. Both levels stop at stitching or at the tree.
     - serious
     - ``dont_touch`` on spare gates, ties and the enable inverter only.
       Spare flops and gates stay free. The top's tree stage leaves spare
       gates where they are, uncopied and without a tree of their own.
     - both levels built through routing, and ``make spares-check`` on
       the final DEFs (every listed spare present, unmoved, tied, and
       flops stitched and clocked)
     - none planted. ``make spares-check-fault`` shows the check failing
       on a moved spare and a cut tie.
   * - 14
     - The tile core is at 68.09% and the utilization check allows up to
       68.5%, about 8.8 um² in an outline that cannot grow. Eight lean
       modules (96 cells, 10.5 um²) already read 68.58%, before hold
       buffers on new chain links.
     - serious
     - Tile spares are gates and ties only (no flop, no gate, so no chain
       link and no clock load), five modules of 0.98 um².
     - the utilization check and the spare check on the final tile
     - none planted (the utilization check fails on its own figure)
   * - 15
     - A clocked scan flop draws about 2 uW at 1.35 GHz whatever its data,
       so about 410 clocked spare flops at both levels add about 0.8 mW
       against a margin of 0.24 mW, and a disabled clock gate still loads
       the tree (2.27 fF, about 2 uW).
     - serious
     - Spare flops only at the top, 40 of them behind ten spare gates that
       shut themselves. Power by class with the spares named.
     - ``make power-report`` by class on the final layouts, the power goal
       in sign-off
     - none planted (the power goal fails on its own figure)
   * - 16
     - With the read-back in ``rtl/``, two faults of release 1.1 (rows 2.2
       and 4) no longer apply to the ring node, the four faults of release
       1.2 patch copies in the build folder that the bench no longer
       reads, the combined runs of release 1.2 replace run names that
       faults name (``grant``, ``skew_half``, ``ring_race``), and the
       read-back crossing is only in the ECO's configuration. Release
       sign-off fails on faults and crossings.
     - serious
     - The fold merges the configurations: the top's design file takes
       release 1.2's twelve runs, and its sign-off configuration the
       read-back crossing and all seventeen faults, the two ring faults
       rebased on the new ring node, the four read-back faults pointed at
       ``rtl/``, every ``fails`` naming a run that exists.
     - sign-off ``--only faults,crossings`` on the first build of the
       folded design, then faults 17 of 17 at release
     - the seventeen faults themselves
   * - 17
     - A commit dropped during a core reset reads back as accepted once the
       reset has ended, and the flagged descriptor then waits for good.
     - serious
     - The reply header's low bit: ``0xC1`` while no commit has been
       accepted since the ring last saw the core not ready, ``0xC0`` after
       one, from a new ``ring_clk`` register on a spare flop.
     - ``test=commit_lost``, ``test=core_reset_ring``,
       ``test=core_release_edges`` (release 1.4 bench)
     - ``kept_set_on_ready``: the bit clears when the core becomes ready
   * - 18
     - A copy of the changed registers' cones takes 140 to 240 gates,
       against about six spare modules within 50 um of the ring node.
     - serious
     - The patch is made at the nets whose function changes, keeping all
       logic behind them: four gates, one flop and its clock gate, counted
       by function against the spares within reach before the first run
       (``patch.rpt``: AND2 1 of 5, OR2 2 of 5, AO32 1 of 5, SDFH 1 of 12,
       ICG 1 of 3). Sign-off's goals hold cells added, removed, moved and
       resized at 0.
     - the goals and frozen check of the ECO's sign-off, the project's
       equivalence of the patched netlist
     - ``read_held_in_core_reset``: one changed net left as in 1.3
   * - 19
     - A reply decision held from the header cannot be tested, because the
       data byte is ``0x00`` either way.
     - minor
     - No such bit and no data mask: the header's bit is the commit record
       alone.
     - ``test=commit_lost`` (an all-default layer, told apart by the header
       only)
     - none
   * - 20
     - The specification kept as a patch contradicts the released block.
     - minor
     - The interface specification and the integration notes are edited in
       place and say which release behaves which way. Only the RTL and the
       bench are patches in ``eco/``.
     - reading the documents
     - none
   * - 21
     - The tile's floorplan sized its core from the synthesized area, so a
       667 ps netlist of 1,219.8 um² draws a 40.230 x 58.590 um tile, the
       top's die follows it and the tile's 659 pins move. Both frozen tables
       and both die-area goals fail.
     - serious
     - The tile's die, core and pin shapes are read from release 1.3's tile
       (``flow/oxb_tile/outline.txt``, written from its routed DEF), and the
       pins must run in the committed order.
     - sign-off's frozen check at both levels against release 1.3's layout
       built from its commit (tile 4 of 4, top 7 of 7, runs.csv row 121)
     - ``tile_pin_moved`` (the clock pin moved 1.44 um, caught by
       ``frozen:pins``)
   * - 22
     - The frozen tile leaves about 12 um² under the 68.5% ceiling, and
       synthesis for speed reads 1,219.8 um² (about 70.4% routed) and still
       -32.4 ps on ``sum_q[18]``.
     - serious
     - The tile is synthesized at the tool's own SLVT price and high effort
       (1,176.9 um², below release 1.3's 1,178.4). Layout repair swaps Vt in
       place before any sizing, and hold uses the delay cells. Each level
       and the block are held to 28% SLVT and the top to 5%; the tile's Vt
       recovery after routing keeps it within that (10.37%, row 138).
     - the tile-only trials (runs.csv rows 111 to 116), sign-off at
       +36.7 ps and 68.13% (row 121), and the Vt check at 28% by level
       (``make checks``, row 142)
     - none (the utilization and Vt checks fail on their own figures)
   * - 23
     - The tile bench fixes the drain 4 cycles after the last step, and the
       top's latency test allows 12 cycles from read data to the first beat
       (11 used), so a MAC register or a sixth operand cycle with a collector
       register fails the locked benches.
     - serious
     - No register is added. No class needed the one free cycle after the
       trial, so it stays free.
     - the locked benches in sign-off at 667 ps (tile 7 of 7, top 16 of 16,
       11 cycles from read data to the first beat, row 121)
     - none (the locked benches are the check)
   * - 24
     - With release 1.4's ring change folded into the RTL, the fault patches
       of rows 2.2, 3.1, 3.3 and 4 fail to apply in every hunk, so the
       release sign-off fails its faults check. Row 2.2's fault also plants
       what release 1.4 does on purpose.
     - serious
     - The faults of rows 3.1, 3.3 and 4 are rebased on the folded ring
       node and plant the same defects. Row 2.2's fault is retired, because
       a commit sent during a core reset is now dropped by rule and the
       fault of row 17 covers a drop that goes unreported. The faults of
       rows 17 and 18 move from the ECO's configuration into the top's.
     - sign-off ``--only faults`` on the folded RTL: 18 of 18 faults caught,
       and the unpatched bench 16 of 16
     - none planted (a patch that no longer applies fails the faults check
       by itself)
   * - 25
     - The shift SDC kept a 741 ps crossing bound, above the locked 0.667 ns
       longest ``set_max_delay``, and the tile's 25 ps minimum input delay is
       above 3.4% of 667 ps.
     - minor
     - Every delay in the constraints is a share of the functional period:
       the shift files take the crossing bound from it and the tile's
       minimum input delay is 3.4% of it (22.7 ps).
     - sign-off's sdc check in both modes (tile 20 of 20, top 23 of 23, row 121)
     - none
   * - 26
     - The input-port class is the 5% derate on the reference's and the port
       register's clock paths, which share no credited path (a midway arrival
       of 358.5 ps taken at 0.95 and 1.05), and up to 13 ps of lateness of
       the gated entry registers at the fast corner, not a branch imbalance.
     - serious
     - Each port class was read by its clock terms first. The descriptor
       queue's entries no longer read ``desc_valid`` in their shift select,
       so the padding of the data bits is off the valid's path, and the
       inputs' hold aim is 16 ps in place of 22. The entry registers were
       about 5 ps late at both corners, so their lateness was left.
     - the class record before and after (``runs/margins_2.1.rst``):
       ``desc_*`` setup +8.8 to +52.1 ps and ``wgt_*`` +15.2 to +37.7 ps flat
       (rows 121 and 136), the top's sign-off at +26.7 ps (row 137)
     - none (the path-class and sign-off figures are the check)
   * - 27
     - With a 10 ps hold aim at both levels, flat hold reads about +3.2 ps,
       because the flat reference sits 5.3 ps earlier than the top's at the
       fast corner.
     - serious
     - Each level's aim comes from the measured offset between its own
       timing and the flat run, plus the routing loss: tile 13 ps (offset
       +0.4, loss 2.6 ps), top 14 ps and the core inputs 16 ps (offset up to
       2 ps in the layout taken). Hold after the top's tree only clears
       misses.
     - ``make checks`` flat hold +11.2 ps, hold cells by kind before and
       after in ``make power-report`` (rows 126 and 137)
     - none
   * - 28
     - 126.2 mW has no named path at the typical corner: about 2 mW of the
       3.65 mW can be found (the top's hold cells, the tile's SLVT leakage).
     - serious
     - The goal is 128 mW, with 126.2 mW as the aim. Power was broken down
       by class before the first change and after the last. The tile's Vt
       recovery, flops included, the lower hold aims and the late column taps
       in the top's tree are the savings.
     - ``runs/power_2.0.tsv`` and ``runs/power_2.1.tsv``, sign-off's goals
       check at 128 mW (row 137); the aim of 126.2 mW is not met
     - none
