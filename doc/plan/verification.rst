Verification
============

Two self-checking testbenches check the RTL against a reference model
written from the interface specification. The top bench (``oxb_top_tb``)
drives every port of ``oxb_top`` and the tile bench (``oxb_tile_tb``) drives
the ports of one ``oxb_tile`` as Unit boundaries (Tile ports) gives them.
Neither bench looks inside the design, and both run in our simulator and
in Verilator (``--binary --timing``), which is how sign-off builds them.

Reference model and vectors
---------------------------

``model/oxb_model.py`` is plain Python. From a layer configuration (the
register values), a descriptor, a bank image and the weight beats it gives
the exact INT32 sums of every column of a window, the partial-sum beats as
the port sends them at any ``OC``, the bank and word of any pixel, and the
grant cycles of every wave under the request table's rule (Interface,
Grants). Running it alone checks it against the examples of the interface
specification: the descriptor ``0x8296``, the bank mapping table, the
multicast that replays column 8, and the 5-pixel beat layout.

``tests/cases/generate.py`` uses the model to write the vector files that
the benches read with ``$readmemh`` (``make vectors``). A top case has five
files and the expected beats for each ``OC`` it runs at:

================= =======================================================
File              Contents
================= =======================================================
``.layers.hex``   register values 0x00 to 0x09 of each layer, as written
``.windows.hex``  descriptor, steps ``R``, layer, flags and first weight
                  beat of each window, in send order
``.wgt.hex``      weight beats
``.bank.hex``     the 16 x 256 words of the activation buffer
``.req.hex``      every expected request cycle: banks, words, window,
                  step, and whether it replays the cycle before
``.psum_ocN.hex`` every expected partial-sum beat at ``OC`` = N
================= =======================================================

Activations are a bank image, not a function of the pixel, so aliased
pixels (``row_pitch`` = 0, or rows that wrap at word 256) read whatever the
buffer holds at that word, as the hardware does. The tile cases hold, for
every step, the flags, lane, operand word and weight beat, and the expected
drain word of every window. Every file starts with a line that names the
command that wrote it. The first data line is the entry count, and a bench
that finds no vectors fails.

Checks in every top run
-----------------------

The bench drives and samples both clock domains at the falling edge, so
that process order on the rising edge never matters. The activation buffer
model answers each request two cycles later with the word of the bank
image and puts random data on every bank that was not requested. The
following checks run in every top run.

* Every partial-sum beat is compared with the model, with ``psum_first``
  and ``psum_last`` checked against the beat's place in its window.
* Every cycle with a bank request is compared with the model's grant cycles
  in order: the set of banks, each bank's word, and, for a replay, that it
  comes in the very next cycle. This checks the one-cycle grant and replay
  update and counts bank reads.
* No wave is requested before its weight beat was taken (at least two
  cycles earlier).
* An offered partial-sum beat or ``ring_out`` byte stays, unchanged, until it
  is taken.
* A flagged window sends no beat before the commit of its layer was taken
  by the ring.
* Bytes for other nodes come out downstream with one hop less, and nothing
  else comes out.
* While a reset is asserted, from the fifth cycle on, the readies and valids
  of that domain are low, no transfer happens and no bank is requested.
* After a core reset, ``wgt_ready`` stays low until a flagged descriptor is
  taken, unflagged descriptors are dropped, and the first beat is a
  ``psum_first`` beat.
* Control outputs are never unknown outside reset (four-state runs only).
  No beat is taken or judged before the power-up reset has ended, because
  a netlist run may start with every register at a random value.
* At the end every descriptor, weight beat and expected request was used.

Top runs
--------

Every run has a watchdog of about three times the cycles it needs and a
backstop of 100 us of simulated time.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Run
     - Drives
     - Checks beyond the common ones
     - Review rows
   * - ``workload``
     - The sustained mix: dilation-2 3x3 layers 28 (2 groups) and 56 wide,
       stride-2 3x3 layers 56 to 28 (2 groups) and 112 to 56, whole layers
       with padded edges, each at the skew with fewest grant cycles.
       Every source always offers and ``psum_ready`` stays high.
     - ``FIGURE sustained_pct`` at least 85
     - 1, 2.5
   * - ``random``
     - 7 random layers (kernels to 5 x 7, strides 1 to 4, dilations to 8,
       random skew, ``skew_half``, ``row_pitch`` 0 or small so that words
       alias) with random windows, some past the last input row. Random
       gaps on every port, ring registers in random order with stale
       writes, writes outside the map, reserved packets and packets for
       other nodes. Descriptor bits 63:21 random.
     - as common
     - 2, 4
   * - ``backpressure``
     - 132 windows of two layers. ``psum_ready`` low for 2,500 cycles,
       weights withheld for 800, descriptors for 800, then every port
       at random rates.
     - With partial sums blocked, requests stop and both readies fall. With
       weights withheld, requests stop.
     - 6
   * - ``depth``
     - ``R`` = 512 (8 x 8 kernel, 8 groups): activations all -128 with
       weights all -128, all 127 and mixed by channel, then random extreme
       values.
     - sums of +67,108,864 and -66,584,576 exactly
     - none
   * - ``core_reset``
     - Core reset while a window is half sent with ``psum_ready`` toggling,
       valid held on every source across both reset edges, then unflagged
       descriptors (dropped), a flagged one and a commit alone. A second
       reset of about 300 cycles after two commits, during which the next
       layer's ten writes, its commit and a packet for another node are
       sent.
     - A cut window never gets ``psum_last``. A descriptor is offered in
       the first cycle ``desc_ready`` is high. The run fails if no window
       was cut. In the second reset every byte up to the commit is taken,
       and the byte behind the held commit is taken only after ``rst_n``
       has risen.
     - 3, 5, 6, 2.2, 2.3
   * - ``ring_reset``
     - Ring reset in mid-traffic after one commit and after two, with bytes
       in flight and valid held across both edges, and a ring reset while a
       commit is pending with no flagged descriptor to take it.
     - Windows running through a ring reset, and windows sent after the
       reset that dropped the pending commit, keep their layer. A flagged
       descriptor sent after the reset waits 400 to 600 cycles without
       output until a fresh commit.
     - 3, 5, 2.1, 2.4
   * - ``commit``
     - Layers back to back with the commit ahead of and behind the flagged
       descriptor. The weights of the first layer's last window are
       withheld for 400 cycles while the next layer's commit becomes
       pending, so that window waits in the address generators with the
       request stage idle. Then a commit sent during a core reset, and a
       write of the next layer sent right behind a commit while a 256-step
       window with 768 grant cycles runs.
     - The commit sent in reset is held or discarded, never lost (if no
       window runs 800 cycles later, a second commit must start it). The
       held write is taken only after the long window's last request, and
       the two layers behind it, which differ in every register, both
       match the model. Packets for other nodes sent behind the pending
       commit come out before the long window ends.
     - 3, 4, 2.2
   * - ``grant``
     - Windows found by search over the model: one bank with three words, a
       merge within a group, a merge across groups, a fifth delivery from a
       quad, a multicast split between groups, a three-cycle wave, and a
       3x nearest-neighbour upsample (``row_pitch`` = 0, 6 wide). The four
       counterexample waves of the model check (``quad_limit``,
       ``quad_split``, ``replay_wait``, ``zero_after_merge``), built exactly
       with aliased rows. Twelve waves in which one quad sends four words
       to one group and nothing else moves, one for each quad and group.
       Sixty-six waves in which exactly one pair of columns fights over a
       bank, one for each pair (11 layers of 1 x 1 kernels, see below).
     - as common; the upsample runs 27 waves in 51 grant cycles
     - 2
   * - ``latency``
     - One-step windows, one at a time, including one whose wave replays
       twice.
     - First beat at most 12 cycles after the last read data of the
       window. With the 6 cycles from the operand register to the first
       beat this bounds the port-to-operand latency at 6.
     - none
   * - ``skew_half``
     - Stride-2 layers 56 to 28, 112 to 56 and 40 to 20 with ``skew_half``,
       the last 10 output rows each (the bottom padding).
     - as common
     - 2.5

Tile runs
---------

The tile bench drives one step at a time. A step's operand and weights are
loaded in any cycle from the previous step's cycle to the one before its
own, with random data on the other lanes and on ``wgt_data`` in every other
cycle, and some runs load a decoy first and the real value later. The drain
register is compared with the model in every cycle from ``s+4`` (``s`` the
window's last step) until the next window's value is due, so a value that
comes a cycle early or late, or changes while held, fails.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Drives
     - Checks
   * - ``mac_random``
     - 40 windows of 1 to 64 steps, random operands, weights, lanes and
       padding zeros, up to 3 idle cycles between steps, decoy loads
     - every drain value
   * - ``depth``
     - four windows of 512 steps: all -128 by -128, all -128 by 127,
       extreme values at random, random values; a step every cycle
     - +67,108,864 and -66,584,576 exactly
   * - ``timing``
     - a step every cycle with both loads in the previous step's cycle,
       one-step windows back to back (``step_first`` right after
       ``step_last``), every lane and zeros; then the same with gaps
     - every drain value, each held for exactly its window's interval
   * - ``reset``
     - reset in the middle of a window, then steps from the first cycle
       after it; a second reset while a drained value is held; then five
       resets whose first low cycle is ``s``, ``s+1``, ``s+2``, ``s+3`` and
       again ``s+2`` of a window's last step, one to three cycles long
     - the windows after each reset; in the last part the drain also
       through every reset, holding the earlier window for ``s`` to ``s+2``
       and landing the new one in ``s+4`` for ``s+3``

Throughput
----------

The workload run counts the column-steps of every window it receives
(pixels times ``R``, padding included) and the cycles from the cycle in
which the first descriptor is taken to the cycle of the last partial-sum
beat, both included. It prints

   ``FIGURE sustained_pct`` = 100 x column-steps / (12 x cycles)

and fails below 85. The first layer's configuration is committed before the
first descriptor is offered, so the ring's 31 bytes (about 210 cycles) are
not counted. The later layers' configurations travel while the earlier
layers run, so each layer change costs only the drain of the request stage.
On the current RTL the run gives 84,672 column-steps in 7,148 cycles, which
is 98.7%. The model puts every wave of the mix at one grant cycle with the
chosen skews (0, 1, 11, and 5 with ``skew_half``), so the loss is the tails
of the 28-wide layers (784 pixels in 66 windows) and four layer changes.
The same run gives the switching activity for power.

The ``OC`` = 2 run
------------------

``make bench-oc2`` builds the top with ``OXB_OC`` = 2 (a define that
``oxb_pkg`` reads, not a parameter override) and runs ``test=random`` against
``random.psum_oc2.hex``, in which each beat carries four columns of two
channels. The weight beats are the same as at ``OC`` = 4, with random bits
above bit 127 that the block must ignore.

Results
-------

Both simulators give the same verdicts and the same error lines. Times are
for one run at 741 ps on a loaded machine (the simulator's time includes
its compile, Verilator's excludes a build of about a minute). The ten top
runs take 7 to 9 s together in Verilator, and the four tile runs 0.1 s.

============================ ========= =========== ============ ==========================
Run                          Verdict   Simulator   Verilator    Figure
============================ ========= =========== ============ ==========================
top ``workload``             pass      0.8 s       1.6 s        ``sustained_pct`` 98.7
top ``random``               pass      0.7 s       1.1 s
top ``backpressure``         pass      1.3 s       1.8 s
top ``depth``                pass      0.6 s       1.5 s
top ``core_reset``           pass      0.8 s       0.6 s
top ``ring_reset``           pass      1.2 s       0.7 s
top ``commit``               pass      1.0 s       0.9 s
top ``grant``                pass      0.6 s       0.9 s        upsample 27 waves, 51 cycles
top ``latency``              pass      0.3 s       0.2 s        11 cycles, so 5 to the operand
top ``skew_half``            pass      0.3 s       0.6 s
top ``random`` at ``OC`` = 2 pass      0.3 s       1.1 s
top ``reset_writes``         pass      0.6 s       0.4 s        design finding 4, fixed
tile (all four)              pass      0.4 s       under 0.1 s
============================ ========= =========== ============ ==========================

The first bench runs found three faults, which the RTL has since fixed:
``bank_req_valid`` and ``ring_out_valid`` fell one cycle after their logic
entered reset, and the ring took the address byte of a local write behind a
pending commit. ``core_reset``, ``ring_reset`` and ``commit`` now check the
fixed behaviour.

``reset_writes`` found a fourth fault (design finding 4 below). The ring
now ignores a pending commit for writes while it sees the core not ready,
and the run passes and stands in both run lists.

4. After an odd number of commits, a core reset stalls the ring for every
   local write. The core holds its acknowledge toggle at 0 in reset, the
   ring's request toggle is still 1, so the ring sees a commit pending and
   holds the first write header with ``ring_in_ready`` low until the core
   has left reset and aligned. Packets for other nodes queued behind it wait
   too. Resets in the interface specification says that writes and passing
   packets flow during a core reset alone. The run shows it as
   ``30 of 31 ring bytes of writes and a commit still wait 446 cycles into a
   core reset after one commit``. After an even number of commits all 31
   bytes are taken, which ``core_reset`` checks. Either the core keeps its
   acknowledge through its own reset (forcing it only while the ring is
   seen in reset), or the ring ignores a pending commit for writes while
   the core is not ready. The windows after the reset match the model, so
   the fault costs ring time, not data. The RTL now takes the second way.

Seeing the benches fail
-----------------------

Both benches take ``+cases=DIR`` in place of ``tests/cases``, so a corrupted
copy of the vectors can be run without touching the real ones. Each of
these was run once on the current RTL and failed as shown, and the copies
were deleted afterwards.

=================================================== ===========================================
Corruption in a copy under ``build/``               Result
=================================================== ===========================================
bit 37 of the second drain word of tile ``depth``   ``BENCH FAIL 512 errors``, every cycle of
                                                    that window's drain interval
one bit of beat 4 of window 167, top ``workload``   ``window 167 beat 4: ... expected ...``,
                                                    ``BENCH FAIL 1 errors``
one bank bit of step 3 of window 3, top ``grant``   ``window 3 step 3: banks 00f8 requested,
                                                    expected 00f0``, ``BENCH FAIL 1 errors``
=================================================== ===========================================

Five single edits of copies of the RTL were also run through all ten top
runs. A quad limit of 5 deliveries failed ``grant``, no hop decrement on the
ring failed ``random``, a commit taken with windows still in the request
stage failed ``workload``, ``backpressure``, ``depth`` and ``skew_half``,
and ``psum_last`` on every beat failed all ten. Taking descriptors without
dropping them after a core reset showed only as 30 errors instead of one in
``core_reset`` and ``commit``, which then failed for other reasons.

Coverage and mutants
--------------------

Sign-off measures coverage and draws mutants from the RTL with all runs of
a level's bench. The bars are 90% of lines and of branches, 26 of 30
mutants over all modules and 14 of 20 in control logic. Each level was run
alone with its own output folder, the mutants with 4 cores::

   signoff run build/verif/oxb_tile.toml --only coverage --out build/verif/cov_tile_1 -j 4
   signoff run build/verif/oxb_top.toml --only mutants --out build/verif/mut_top_3 -j 4

and likewise for the other level and check.

``build/verif/NAME.toml`` is a copy of ``signoff/NAME.toml`` whose include
list also names ``signoff/NAME.bench.toml``. Those two fragments hold what
the benches need from sign-off. Neither level needs a coverage exclusion or
a kept module at present, so they hold no entry yet.

=========== =================== =================== ================ ================
Level       Lines               Branches            Mutants, all     Mutants, control
=========== =================== =================== ================ ================
tile before 100% (41 of 41)     100% (6 of 6)       30 of 30         18 of 20
tile after  100% (41 of 41)     100% (6 of 6)       30 of 30         19 of 20
top before  100% (750 of 750)   100% (187 of 187)   28 of 30         18 of 20
top after   100% (750 of 750)   100% (187 of 187)   30 of 30         20 of 20
=========== =================== =================== ================ ================

At the top, 3 points in constant functions are not counted. Besides the 30
and 20, the top draw had two mutants proved equivalent (a reset of the
read-data valid pipe, which the request valids already clear, and the ring's
address-byte test, whose extra load of the address register at a data byte
is never read) and one set aside (a clock gate's test pin), each replaced by
another draw.

Every survivor of the first draw now fails a run:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Test that catches it
   * - tile 98
     - ``acc_last_q`` loses its reset
     - ``reset``, last part: a reset whose first low cycle is ``s+2`` of a
       last step must drop the window, but the mutant lands it in ``s+4``.
   * - top 6
     - the first route matching never picks the candidate that matches only
       group 1 with quad 3
     - ``grant``: quad 3 sends four words to group 1 and nothing else moves.
       Only that candidate covers both full vertices, so colour 3 stays
       empty and a word reaches the wrong tile.
   * - top 15
     - the other-word flag of columns 3 and 10 is lost at A3
     - ``grant``, lone-conflict waves: column 10 wants a second word of
       column 3's bank and would fit its quad, so the mutant serves it with
       column 3's word in the first cycle.
   * - top 97
     - ``pending_q[9]`` reads 0 in the conflict term of columns 9 and 10
     - ``grant``, lone-conflict waves: with columns 9 and 10 the only pair
       on one bank, the mutant completes the wave a cycle early and
       column 10 is never read.
   * - top 101
     - the ready logic tests a commit header against op 0, so
       ``ring_in_ready`` stays high behind a held commit
     - ``core_reset``, second reset: the byte behind the held commit is
       taken while the core is still in reset.

The lone-conflict waves are built to catch every mutant of their kind, not
only the drawn one. For every pair of columns ``j < c`` there is a wave in
which ``j`` and ``c`` are the only columns on one bank with two words, ``j``
comes first on that bank, and ``c`` would fit its quad's four deliveries.
Column ``c`` is the only pixel of the second output row (``x`` = 0), so a
1 x 1 layer whose skew puts the second row's bank on column ``j`` gives all
pairs with ``c - j = d`` as the window start moves along the row. The
generator searches stride, skew and output width for each ``d``, and
stride 2 keeps the quads under four leads for ``d`` from 4 to 8. The first
try used stride 1 for all ``d`` and missed mutant 15, because column 10 was
then also the fifth delivery of its quad and stayed pending for that reason
alone.

One survivor remains, inside the bars:

* tile 92, ``acc_valid_q`` without its reset. The mutant adds one more sum
  into the accumulator in the cycle after a reset begins. The next window
  the tile may see after a reset starts with ``step_first``, which ignores
  the accumulator, so no legal input shows the change. The proof that
  sign-off tries finds a difference only with a step that is not a first
  step after the reset.

A second draw (``--seed 2``) was run as a review of the benches. The tile
caught 30 of 30 and 20 of 20. The top first caught 29 of 30 and 16 of 20,
and 29 of 30 and 17 of 20 after the change to ``commit`` below. The
survivors were:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - top 105
     - the descriptor queue sees the address generators as always empty
     - Now caught by ``commit``. With a window waiting in the generators for
       its weights and the request stage idle, the mutant takes the next
       layer's commit, and the waiting window's later waves use the new
       configuration.
   * - top 30
     - column 8 is lost from the first route matching's test of which quad
       reaches group 2
     - Survives. It only drops candidates that use quad ``q`` for group 2
       through column 8 alone, and another candidate that covers every full
       vertex then always exists. A search over every matrix of per-quad,
       per-group delivery counts (each group at most 4, each quad at most
       4) found no demand without one. The route stage takes any
       such matching, so the outputs do not change.
   * - top 93
     - tile 8 never sees the core reset
     - Survives. The tile's reset clears only its step flags, which the
       top's step controls (low during reset) flush within three cycles. A
       window that lands in tile 8 alone at a reset is overwritten by the
       next window's last step before the collector reads the drain. The
       tile's own draw covers its reset.
   * - top 110
     - tile 5's ``sum_last_q`` resets to 1
     - Survives for the same reason as 93: the extra drain load after the
       reset is overwritten before it is read. The tile bench sees this
       kind, because there the drain is checked in every cycle.
   * - top 102
     - the ring treats the byte after a write's address byte as a header
       when the address is 0x40 or above
     - Survives. It only lowers ``ring_in_ready`` for one ring cycle when
       that byte looks like a local write or commit header while a commit
       is pending. The interface sets no rate for the ring, so the bench
       cannot call the gap wrong.


Four-state reset check
----------------------

``make reset-check`` runs ``scripts/reset_check.sv`` in the simulator with
every register starting unknown, once with ``oxb_top`` and once with
``oxb_tile`` (``reset-check-top``, ``reset-check-tile``). It is a short
script of its own, apart from the benches, because sign-off runs the benches
in two states only. The design files are the make variables
``RESET_CHECK_TOP_FILES`` and ``RESET_CHECK_TILE_FILES``, which default to
the RTL of the design files and the clock gate model, so a netlist can be
given together with the kit's cell models. The simulator's options for it
are in ``tools/reset_check.mk``. A level passes when the simulator exits 0
and prints ``RESET CHECK PASS``, and the logs go to ``build/reset_check/``.

The top check holds both resets low from time 0 for 20 ns with both clocks
running (4 ``ring_clk`` cycles, half of the shortest reset that Resets in
the interface specification allows, 8 cycles or 40 ns). It then resets the
core alone and the ring alone, 20 ns each. No input is offered, so a reset
shorter than allowed still has to leave every judged output known;
``RESET_CHECK_PLUSARGS=+reset_ns=40`` runs it at the shortest legal reset
(passed, row 143). Every valid and ready input stays low, and
the data inputs (``bank_rdata``, ``wgt_data``, ``desc_data``,
``ring_in_data``) stay unknown throughout, so unknown data must not reach a
control output. The judged outputs are:

======================================= ============ =======================
Output                                  Clock        Value 300 ns after each
                                                     release
======================================= ============ =======================
``desc_ready``                          ``clk``      1
``wgt_ready``                           ``clk``      0
``psum_valid``, ``psum_first``,         ``clk``      0
``psum_last``
``bank_req_valid[15:0]``                ``clk``      0
``ring_in_ready``                       ``ring_clk`` 1
``ring_out_valid``                      ``ring_clk`` 0
======================================= ============ =======================

Each is checked at every falling edge of its clock, from 8 cycles after its
reset was asserted (the longest fall the interface allows) or from the
release, whichever is later, to the end of the run. So the check covers the
power-up, both resets alone and the other domain while one is reset. The
data buses are not judged, and neither is ``scan_out``, because after scan
stitching it carries the last flop of each chain, which is a data flop with
no reset.

The tile has no control output. We check what its reset is there for,
which is that no step in flight at the reset reaches the drain register.
The tile sees its reset as the top's tree gives it: ``rst_n`` is unknown for
4 cycles, then low for 27 cycles (20 ns), and ``step``, ``step_first`` and
``step_last`` are unknown until the reset's second cycle, as the group
repeaters are. After the reset a one-step window (operand bytes 1 in lane 2
with the other lanes unknown, weight byte ``8o+i`` = ``o+1``) must land
exactly, 8 x (o+1) in channel o, in cycle ``s+4`` and then hold for 100
cycles. Then the step controls are driven unknown in the two cycles before
a second reset and in its first cycle. The drain must keep the known value
in every cycle through the reset and for 100 cycles after it, and a second
window must land after that.

Both levels pass on the current RTL, in about a second each.

The check was seen to fail on private copies of the RTL under ``build/``,
given through the file variables:

=============================================== ================================================
Copy                                            Result
=============================================== ================================================
``oxb_collector`` with the port reset of        ``ERROR 20.034 ns: psum_valid is unknown`` in
``valid_q`` removed                             every cycle, ``FAIL reset check top``
``oxb_tile`` with the reset of ``acc_last_q``   ``during the reset: drain_data xxxx...``
removed                                         ``expected 0000002000000018...`` from
                                                104.622 ns, ``FAIL reset check tile``
=============================================== ================================================

For example::

   make reset-check-top RESET_CHECK_DIR=build/verif/rc_bad \
       RESET_CHECK_TOP_FILES="<RTL with build/verif/rc_bad/oxb_collector.sv> tb/models/ICGx1_ASAP7_75t_L.v"

A reset cut short did not make it fail. The script releases a reset at a
falling edge of its clock, so at least one rising edge has sampled it, and
one sampled edge is enough here, because every reset in the design is
synchronous and passes one chain of registers. Resets in the plan's
periphery section says the same. A 1 ns reset (``RESET_CHECK_PLUSARGS=
+reset_ns=1``) passes.

What is not covered
-------------------

* The multicast of the interface example (column 8 on word g behind
  a, b, c, d and a, x, e, f) cannot be produced through the bank mapping, so
  it is checked in the model only. The ``grant`` run covers a fifth
  delivery and a multicast split between groups with other words.
* The defaults that a core reset puts into the active configuration cannot
  be seen at the ports, because every flagged window copies the shadow
  registers. The runs check only that unflagged descriptors are dropped.
* That a ready rises only after the logic behind it has left reset is seen
  only through the first transfer after the reset being handled right.
* The weight check allows a wave's request two cycles after its beat is
  taken, one cycle less than the block needs.
* A commit taken by the ring during a core reset is accepted as held or as
  discarded. A held commit that the ring took as a byte cannot be told from
  a discarded one.
* Unrequested banks carry random data, never X.
* Latency is measured only with an empty collector and ``psum_ready`` high.
* ``scan_en`` stays 0. Scan shift is covered by its own simulation.
* ``OC`` = 3 is not run, and at ``OC`` = 2 only the random run.
* The tile bench runs at ``OC`` = 4 only.
* From an all-ones start the RTL's own assertions ``credits_bounded`` and
  ``no_overrun`` fire in the first cycles, before the reset tree has
  reached them, and the simulator then exits 1 although the bench passes.
  Sign-off's netlist runs carry no assertions, and three random starts of
  every top run pass in the simulator.
* The reset check judges ports only. State that no port shows until later,
  such as the shadow registers or the active configuration, is left to the
  benches.
