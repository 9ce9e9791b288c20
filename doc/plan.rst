============================
Visaginas-OXB specification
============================

Visaginas-OXB is the operand crossbar and MAC array of one convolution
cluster. A control top (``oxb_top``) reads 8-channel INT8 pixel vectors from
the 16 banks of the activation buffer, routes them through a folded Clos
network and feeds twelve copies of one hardened tile (``oxb_tile``), each
of which is one MAC column. The block is built in ASAP7 with a core clock of
667 ps (1.5 GHz) in release 2.0 and 741 ps (1.35 GHz) in releases 1.0 to
1.4, and a configuration ring clock of 5 ns. It holds no SRAM. What is seen
at the ports is specified in the interface specification, and this document
explains how the block does it and where it sits on the die.

Computation
===========

The cluster sequencer cuts a layer's output into windows of up to 12
consecutive output pixels in raster order. A window may continue into the
next output row, and each address generator carries its own output row and
column. Column ``c`` computes pixel ``c`` of the window for ``OC`` output
channels. In every step all columns take one 8-channel input vector for the
same tap (kernel row, kernel column, channel group), and all tiles take the
same weights for that tap. A step is therefore ``8 x OC`` multiply-accumulates
per column, and a window of ``R = KH x KW x G`` steps ends with one INT32 sum
per output channel in every column. The index arithmetic is in the interface
specification (Computation).

Products of two INT8 values fit in 16 bits, and at most 512 steps of 8
products (4,096 products, each at most 2^14 in size) stay below 2^26. INT32
accumulation therefore never saturates or wraps, and we need no guard bits.

``OC`` is the sizing parameter, 4 as planned and 2 to 4 allowed. The MAC
array and the drain scale with it (``8 x OC`` MACs, ``64 x OC`` weight bits
per tap, ``32 x OC`` drain bits), and both 256-bit ports keep their width.
``OC`` is fixed once, after the first synthesis, to bring the placed total
nearest the planned size. The first plan estimated about 330,000 cells. The
design as built sets the plan at about 171,000 placed cells in release 1.1:
twelve tiles of about 9,500 and the top's own about 57,600, of which about
4,900 are hold cells (Tile and die size).

A small example
---------------

Take a 4 x 4 input with one channel group, a 3x3 kernel at stride 1 with
padding 1, and a window of two pixels, (0, 0) in column 0 and (1, 0) in
column 1. Let byte 0 of pixel ``(x, y)`` be ``x + 4y`` and every other byte
0. Output channel 0 has weight 1 on input channel 0 at every tap, and output
channel 1 has weight 2 on input channel 0 at the centre tap (``t`` = 4)
only.

The window has ``R`` = 9 steps. Column 0 reads ``ix = kx - 1``,
``iy = ky - 1``, so the five taps with ``kx`` = 0 or ``ky`` = 0 are
padding and it reads pixels (0, 0), (1, 0), (0, 1) and (1, 1). Column 1 has
three padding steps (``ky`` = 0) and reads six pixels.

====== ============================= ================ ================
Column Values of the pixels read      Channel 0        Channel 1
====== ============================= ================ ================
0      0, 1, 4, 5                    0+1+4+5 = 10     2 x 0 = 0
1      0, 1, 2, 4, 5, 6              18               2 x 1 = 2
====== ============================= ================ ================

The window counts 18 column-steps (2 columns x 9 steps), padding included,
and makes 10 bank requests. It leaves as one partial-sum beat at ``OC`` = 4.

Throughput
----------

Throughput is counted in column-steps, one input vector taken into one
column's MAC array, from a bank or as a padding zero. The peak is 12 a
cycle. The figure ``sustained_pct`` is defined in the interface
specification and must reach 85 on the sustained mix of dilation-2 3x3 and
stride-2 3x3 layers 28 and 56 wide with padded edges. Three things cost
cycles: bank conflicts (see the bank mapping and its skew table), waves held
for weights or drain credits, and the tail of the last window. With the best
skew the grant cycles of the mix are conflict-free.

.. include:: plan/bank_mapping.rst

.. include:: plan/skew_table.rst

Units and pipeline
==================

A wave is the set of 12 column requests for one step. The descriptor queue
feeds the address generators, which compute each column's bank and word
three cycles ahead of the request table, together with the same-bank and
same-word matrices of the next wave. The request table grants one wave at a
time. The granted words come back two cycles later and cross the Clos
network to the tiles with a fixed latency, while the weight beat of the wave
travels its own fixed pipeline to arrive one cycle before the step.

====== ======================== =============================== =====================================
Stage  Unit                     Place                           Work
====== ======================== =============================== =====================================
D      descriptor queue         north-west                      4 descriptors of 64 bits
A1-A3  12 address generators    west column                     tap counters, padding test, bank and
                                                                word per column, pairwise same-bank
                                                                and same-word matrices
G      request table            west edge, by the request pins  grant, merge and replay-mask update in
                                                                one cycle, request registers
T1-T3  route stage              west column                     middle switch for each delivery
R0     read-data registers      west edge                       ``bank_rdata``, two cycles after the
                                                                request
R1     ingress switches         west column                     four 4x4 switches, one for each quad
                                                                of banks
R2     middle switches          spine, west end                 four 4x3 switches, output ``g`` of
                                                                switch ``m`` is lane ``m`` of egress
                                                                bus ``g``
R3     group repeaters          spine, at each group            three 256-bit egress buses, each to
                                                                four tiles
R4     operand register         tile                            4:1 lane select, 64-bit register
P1-P3  MAC array                tile                            multiply, 8-input sum, INT32
                                                                accumulate
C      collector                east column                     drain capture, window buffer,
                                                                ``psum_*`` register
====== ======================== =============================== =====================================

Cycle by cycle
--------------

The table follows one wave through the block. ``G`` is the cycle in which
the request table grants a bank's word, and ``L`` is the cycle of the wave's
last grant, equal to ``G`` when the wave has no conflict. The unit
boundaries below give the same contract signal by signal.

============= =================================================================
Cycle         Event
============= =================================================================
G-3 to G-1    address generators A1 to A3 compute the wave's banks, words and
              matrices, and the wave is loaded into the table at the end of
              the previous wave's last grant cycle
G             grant, merge and replay-mask update
G+1           request at the ports (``bank_req_valid``, ``bank_req_addr``),
              route stage T1
G+2           activation buffer reads, route stage T2
G+3           ``bank_rdata`` at the ports, R0 loads at the end, route stage T3
G+4           ingress switches (R1) select and load
G+5           middle switches (R2) select and load
G+6           group repeaters (R3) load the egress buses
G+7           egress bus and operand controls at the tile, R4 loads
L             the weight beat is popped from the staging FIFO
L+7           ``wgt_load`` at the tiles, shadow weights load at the end
L+8           ``step``, active weights and active operand load at the end
L+9 to L+11   multiply (P1), sum (P2), accumulate (P3)
L+12          on the window's last step, the drain register holds the sums
              and the collector copies them into a buffer entry
              (``drain_valid``)
L+13          the first beat loads into the ``psum_*`` output register
L+14          earliest ``psum_valid`` of the window's first beat
============= =================================================================

From the read-data register to the operand register is 5 cycles (R0 to R4),
within the 6 allowed. The spare cycle is kept for a second spine repeater if
placement needs one, and every column would then get it. An operand that
arrived early for a replayed wave waits in its operand register, because
the next wave's data only arrives after this wave's step.

.. include:: plan/boundaries.rst

.. include:: plan/feed.rst

.. include:: plan/request_table.rst

.. include:: plan/tile.rst

.. include:: plan/periphery.rst

Flow control and credits
========================

Nothing after the request table stalls, so every hold is made before a wave
enters the table. A wave is loaded only when its weight beat is staged in the
4-entry weight FIFO and, for the last wave of a window, a drain credit is
free. The feed starts with ``DRAIN_CREDITS`` = 3 credits, takes one when it
loads a window's last wave, and gets it back when the collector has loaded
the window's last beat into its output register and so freed the buffer
entry.

The credits cover the round trip from that load to the slot becoming free.
With one-cycle waves the last wave loads one cycle before ``L``, its sums
reach the collector at ``L+12``, and six beats at ``OC`` = 4 load into the
output register at the earliest from ``L+13`` to ``L+18``. With the credit
pulse registered, the round trip is 21 cycles (``15 + B`` for a window of
``B`` beats; Periphery of the top, Collector, Credits). Windows of ``R``
steps follow every ``R`` cycles, so ``ceil(21 / R)`` credits keep the stream
at full rate. Three credits cover ``R`` = 7 and up, which includes the 3x3
layers of the mix, and below ``R`` = 7 the credits set the rate, one
12-pixel window every 7 cycles (every 6 at ``OC`` = 2).

When ``psum_ready`` is low the collector fills, the credits run out and the
last wave of the next window waits. Earlier waves of that window still run,
so the address generators, the descriptor queue and the weight FIFO fill in
turn and their readies fall. Nothing is dropped, and no unit needs to know
why it is held.

Clocks, resets and modes
========================

============= ============ =============================== ===========================
Clock         Port         Period                          Domain
============= ============ =============================== ===========================
core          ``clk``      667 ps (func), 10 ns (shift),   everything but the ring
                           741 ps (func) in releases 1.0
                           to 1.4
ring          ``ring_clk`` 5 ns (func), 10 ns (shift)      configuration ring,
                                                           asynchronous to ``clk``
============= ============ =============================== ===========================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz. Capture is timed in ``func``, where ``scan_en`` is 0.
Every clock gate takes ``scan_en`` as its test enable, so all gated clocks
run during shift.

Crossings
---------

Four control signals cross between the domains, each through an
``oxb_sync`` of two stages. The commit request toggle and the ring-reset
indication go into the core, and the acknowledge toggle and the core-ready
indication go into the ring. The copy of the shadow registers into the
active configuration is a qualified crossing. The ring keeps the shadow
registers still from the moment it flips the request until the acknowledge
returns. The flipped request needs two core cycles to pass its
synchronizer, and every crossing path is bounded at one functional core
period (667 ps, 741 ps in releases 1.0 to 1.4) with clock latency ignored,
in both modes, so the shadow values have settled at the core before it can
take the commit.

Resets
------

Each domain has one reset port, asserted low and taken through an
``oxb_reset_sync``. The logic uses synchronous resets, because ASAP7 has no
scan flop with an asynchronous reset. ``u_reset`` derives two stages from
each synchronizer. The port stage resets the ready registers and the output
valids. It asserts one cycle before the logic stage and releases one cycle
after it, so a port never accepts a transfer while the logic behind it is in
reset. Tiles take the core logic reset through a registered tree from the
top. In the ring domain the ring-reset indication to the core comes from
the earliest stage, at least one ``ring_clk`` cycle before the shadow
registers and the request toggle are cleared.

Core reset alone
   The descriptor queue, the address generators, the request table, the
   switches, the weight FIFO and pipeline, the tiles' accumulators and the
   collector are cleared, so every window in flight is dropped. The active
   configuration returns to its defaults. While it is in reset the core
   holds the core-ready indication low, and when it leaves reset it copies
   the synchronized request into its seen-request value and its acknowledge
   toggle, so a commit that was pending is absorbed without a copy. It then
   raises core-ready. Until a descriptor with ``new_config`` arrives, the
   queue drops descriptors without it and ``wgt_ready`` stays low. The ring
   and its shadow registers are not touched.

Ring reset alone
   The shadow registers and the request toggle return to 0, the packet
   decoder waits for a header and the forwarding register is emptied. While
   the core sees the ring in reset it forces its seen-request value and its
   acknowledge toggle to 0, so no commit is pending afterwards. The active
   configuration is never changed, and windows keep running on it.

Both resets
   Every register of both domains returns to its reset value. The two
   releases may come in either order. A commit that the ring takes before it
   sees the core ready is dropped and shows as ``0xC1`` in the next reply
   header, so the sequencer's read after the commit finds it and the commit
   is sent again.

Scan
====

Full scan covers every flop but the synchronizer stages (``oxb_sync`` and
``oxb_reset_sync``), which stay out to keep their settling time. Each tile
has 4 chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top has 8 core
chains and one ring chain on ``scan_in[8:0]`` and ``scan_out[8:0]``, with
chain 8 in the ring domain. The 48 tile chains are joined into the 8 core
chains, six to a chain. Chains 0 to 3 pass the north row and chains 4 to 7
the south row, and chain ``k`` takes tile chain ``k mod 4`` of each of the
six tiles in its row. Each chain then continues through its share of the
top's own core flops. The order within a chain is
set by placement when the chains are stitched.

We estimate about 1,500 flops per tile at ``OC`` = 4 and about 12,500 in the
top's core domain, so a core chain holds about 3,800 flops, which is 38 us of shift
per pattern at 10 ns. The ring chain holds the ring's few hundred flops and
finishes first.

Spare cells
===========

From release 1.3 both levels carry spare cells, so that a later fix can be made in the metal
layers alone. They are inserted by the layout flow after the first global placement and never
seen by synthesis. Each spare module is a small block of cells placed FIXED side by side in two
rows, with its own tie cells. Every input of a spare gate is tied low and every output is open,
and the gates and ties are ``dont_touch``, so no later stage resizes or removes them. The mix
follows each level's cell histogram:

===== ==========================================================================================
Level Cells of one module
===== ==========================================================================================
top   ``TIEHIx1``, ``TIELOx1``, ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``, ``AND2x2``,
      ``AND3x1``, ``OR2x2``, ``NAND2x1``, ``NOR2x1``, ``AO21x1``, ``AO32x1``, ``OA22x2``,
      ``OA331x1``, ``OA332x1`` (16 cells, 2.70 x 0.54 um)
tile  ``TIEHIx1``, ``TIELOx1``, ``INVx1``, ``INVx2``, ``BUFx2``, ``AND2x2``, ``OR2x2``,
      ``NAND2x1``, ``NOR2x1``, ``AO21x1``, ``AO32x1``, ``XOR2x2`` (12 cells, 0.98 um²)
===== ==========================================================================================

At the top one module sits in every 30 um square of the core that holds rows, and more are
added wherever a row point is still more than 28 um from a module, so that every standard cell
of the top lies within 30 um of a complete module. Channels between tiles hold no rows and so no
spares. A module that falls inside a unit region joins that region.

Eight top modules, where the top has the most flops within reach, also carry four scan flops
(``SDFHx1``) behind a spare clock gate (``ICGx2``) on ``clk``, and the two modules nearest the
ring node carry four on ``ring_clk``. The gate's test enable is ``scan_en``, so the flops shift
with their chain. Its functional enable is the output of the module's first spare flop through an
inverter, and that flop's D is tied low, so the gate shuts itself within one cycle of power-up or
of a scan load and stays shut, and the flops draw no clock power while unused. A gate with its
enable tied low would leave the flops without a clock in capture mode and the chain links behind
them untimed. The spare flops of a module sit at the end of one chain, ahead of its ``scan_out``
port, so that no functional register's scan input depends on a register that synthesis never
made. A later change that uses a spare flop rewires the gate's enable in metal, and neither the
tree nor a chain changes.

The tile takes only spare gates and ties, in five modules at fixed places of the core, because
its core may not grow and its utilization must stay below 68.5%. It has no spare flop and no
spare clock gate, so no chain link and no clock load is added.

The spare stage writes each level's list of spares (module, instance, cell, place, role,
clock), which the clock tree and stitching stages, the spare check, the power report and the
hand-off read. Spares are found from that list and never by name.

Floorplan and clocking
======================

The die is a rectangle twice as wide as it is tall. The activation buffer
sits on the west, weights and descriptors arrive on the north, partial sums
leave on the east, and the clock and ring enter at the south-west corner.
The tiles sit in two rows of six, north and south of a spine that carries
the egress buses east.

============= ========================== ==========================================
Region        Size                       Contents
============= ========================== ==========================================
west column   68 um wide, full height    read-data and request registers on the
                                         west edge, ingress switches by quad,
                                         request table at mid-height, address
                                         generators, descriptor queue and weight
                                         staging in the north-west, ring, resets
                                         and clock entry in the south-west
spine         60 um tall, west column to middle switches at the west end, egress
              east column                buses and group repeaters, weight
                                         register
tile rows     two rows of six tiles      groups are 2 x 2 blocks of tiles, group 0
                                         the two western tile columns, group 2 the
                                         two eastern ones
east column   36 um wide                 collector and ``psum_*`` registers
============= ========================== ==========================================

The first plan gave the west column 48 um, the spine 40 um and the east
column 16 um. Global routing of that outline overflowed up to 2.8 times at
the spine's east end, and the regions were widened to the sizes above (the
layout flow document, section *Top routing*, has the runs). The outline
check prints the built widths: west column 69.12 um, spine 59.67 um and east
column 37.10 um on the routed top, whose die is 354.08 x 177.12 um.

Channels between tiles are plain and about 2 um wide. South-row tiles are
mirrored about the x axis, so every tile's pins lie on its spine-facing
edge. Tiles route on M1 to M5 with their supply pins on M5. The top routes
signals on M1 to M7, over the tiles on M6 and M7, and carries its power mesh
on M8 and M9, joined to the tiles' M5 straps by via stacks. The drain bus
runs east on M6 over the tile rows, each row's drains over its own row.

The clock enters at the south-west corner. A placed trunk with a non-default
rule runs north to the spine and east along it, and taps off to each tile
column pair at equal delay. The tree builder balances the leaves below the
trunk, taking each tile's own insertion from its timing view. Flops of the
west column sit close to the root and are delayed to match the tiles.

Speed grade
===========

The block comes in two grades. Releases 1.0 to 1.4 run the core at 741 ps
(1.35 GHz). Release 2.0 is release 1.4's block laid out anew and closed at
667 ps (1.5 GHz) for the chip's next derivative, at the same corner (SS,
0.63 V, 100 C, 5% OCV, 25 ps setup and 8 ps hold uncertainty, hold also at
FF). It drops in where release 1.4 sits, so what the chip sees stays as in
release 1.4: the function, the ports and their cycle behaviour, the pins and
their order, the outline, the tiles' places and the top's supply straps on
M8, V8 and M9. The ring clock of 5 ns, the shift period of 10 ns, the
insertion delay of 650 ps and the skew of 120 ps do not change.

Every delay in the constraints is a share of the functional period or is
derived from it, the shift mode's crossing bound and the tile's minimum
input delay included, so the budgets below follow from 667 ps. The 741 ps
grade's figures are kept under Sizes and margins. Power is held to about
release 1.4's energy a cycle, so the goal becomes 130 mW on the workload at
the typical corner, which is 86.7 pJ a cycle against the 84.1 pJ of release
1.4 (113.57 mW at 741 ps in its sign-off run, row 101).

Port budgets at 667 ps
----------------------

The shares of the period stay as the specification gives them, counted from
the mean clock arrival at each interface's registers as before.

======================= ====== ============ ===========
Interface               Share  Outside (ps) Inside (ps)
======================= ====== ============ ===========
bank                    40%    266.8        400.2
weights, descriptors    45%    300.2        366.9
partial sums            50%    333.5        333.5
ring                    50%    2,500        2,500
======================= ====== ============ ===========

The inside share covers the same paths as in the 741 ps grade, and the
uncertainty, the 5% derate and the 30 ps spread of each interface's
registers still come out of it. The partial-sum port loses about 37 ps and
stays the tightest, with 333.5 ps for the clock-to-output of ``psum_*`` and
for the ``psum_ready`` input. The ring ports keep half of their 5 ns clock.

Grant loop at 667 ps
--------------------

The loop stays one cycle. The deductions are those of the 741 ps table, with
the same library, clock slew and load.

================================== ========
Item                               ps
================================== ========
clock period                       667
setup uncertainty                  -25
5% OCV on the period               -33
clock-to-output of the mask flop   -80
setup of the capturing flop        -14
left for logic and wire            515
================================== ========

The estimate of the loop's steps is 560 ps (Sizes and margins, Grant loop),
45 ps more than this. That estimate counts 30 ps for every gate stage, and
the table built for speed alone at 741 ps reached ``pending_q`` 524 ps after
the clock, its clock-to-output included (run record Request table
synthesis), which is within the 595 ps that 667 ps leaves for
clock-to-output and logic. Only synthesis at 667 ps can tell, so the request
table is again synthesized alone at the slow corner before the rest of the
top, and its worst path is recorded in ``runs/``. The narrower merge rule is
no fallback in this grade, because it would change the cycle behaviour at
the ports, which stays as in release 1.4. The table stays beside the request
pins and uses the registered matrices from A3.

Tile paths at 667 ps
--------------------

The tile's inputs come from spine registers beside it and its drain goes to
the collector, as in the 741 ps grade (layout flow document, section *Tile
budgets*).

=================================================== ====== =========
Path                                                Share  ps
=================================================== ====== =========
input, latest arrival outside                       25%    166.8
input, earliest arrival outside                     3.4%   22.7
input, left inside after the 25 ps uncertainty             475.2
drain and scan outputs, outside                     50%    333.5
=================================================== ====== =========

The latest arrival is a spine register's launch, its driver and the bus to
the group's four tiles, about 147 ps at the slow corner, so the input budget
leaves the top about 20 ps. The earliest arrival is the clock-to-output of
a spine register at the fast corner. The 741 ps grade wrote it as 25 ps,
which is above 3.4% of 667 ps, the lower input share in the tile's sign-off
configuration (design review, row 25), so it is now a share of the period
as well.

The tile keeps release 1.3's outline, and its cells must keep the 68%
utilization of that core (67.5 to 68.5% in the utilization check). 68.5% of
the 2,154.9 um² core is 1,476.1 um², about 12 um² above the 1,464.0 um²
(67.94%) of release 1.3's routed tile (row 86). The tile therefore gains its
speed from Vt swaps in place and useful skew, not from area, and any
upsizing is paid for by area taken out elsewhere in the tile, hold cells
included. Useful skew is taken only where the flat skew stays within 120 ps
and the insertion delay within 650 ps. Release 1.3's tile signs off at
+32.1 ps at 741 ps (row 86). The same paths lose 74 ps of period at 667 ps,
which leaves them at about -42 ps.

No register is added in the tile's MAC path. The drain register holds a
window's sums 4 cycles after its last step, and that timing is part of the
tile's interface, which the tile bench checks.

Latency at the top
------------------

The interface allows 12 cycles from read data at the ports to the first
partial-sum beat, and the block uses 11 (``G+3`` to ``L+14`` in the cycle
table, for a wave without conflicts). One cycle is kept free. After the
first trial at 667 ps it may be given to at most one named class of top
paths, and the operand latency must stay within the 6 cycles allowed.

Vt shares by level
------------------

The requirements allow SLVT for at most 28% of cells, and every target holds
at each level. The Vt check therefore holds the tile, the top and the whole
block (twelve tiles and the top) each to 28%, and the top to a stricter 5%,
since it needs little SLVT (1.77% in release 1.4, row 100). The tile stays
within 28% through its Vt recovery after routing (see Margins and power at
667 ps).

=================== ========== ======== ==================
Level               Cells      Budget   SLVT, release 2.1
=================== ========== ======== ==================
tile                9,597      28%      10.37%
top                 58,679     5%       2.81%
block               173,843    28%      7.82%
=================== ========== ======== ==================

The figures are those of the release run's checks (row 138).

Margins and power at 667 ps
===========================

Release 2.1 is release 2.0's block laid out again at 667 ps, with what the chip sees unchanged
(function, ports and their cycle behaviour, pins, pin order, outline, tile places, M8, V8 and
M9). It keeps more margin and draws less power.

Margins
-------

Setup must keep at least +15 ps at the slow corner, in each level's sign-off and flat. Hold
must be at least 0 in each level's sign-off and at least +10 ps flat at the fast corner. The
flat figure is the one that counts for hold, because only it sees both levels' clock arrivals
together. The layout aims a little higher than these figures, as the table shows.

==================================== ======== ======== ==============================================
Aim (ps)                             Tile     Top      Derivation
==================================== ======== ======== ==============================================
setup repair                         15       20       15 ps target; at 10 ps the top's route stage
                                                       ended at 14.4 ps once routed
SLVT back to LVT above               22                target plus 7 ps, so that the flat tile
                                                       classes keep 15 ps
hold, on global routes               13       14       10 ps flat, less the level's flat offset
                                                       (tile +0.4 ps), plus the routing loss (tile
                                                       2.6 ps, top up to 4 ps)
hold, core inputs, on global routes           16       the top's aim plus 2 ps for the inputs' flat
                                                       offset (0.4 ps in the layout taken, up to
                                                       5 ps in the trials)
hold after the tree                           misses   aims on placement estimates left the inputs
                                              only     5 to 8 ps over them once routed
==================================== ======== ======== ==============================================

An input's hold counts from the reference register's early arrival to the port register's late
one, with no common-path credit, so the padding at the fast corner pays for the 5% derate on both
branches (about 23 ps) as well as the aim. The padding then costs about twice its fast-corner
delay at the slow corner, so every picosecond of aim on an input is about two off its setup.
Inputs therefore reach their registers through as little logic as the interface allows. The
descriptor queue's entries select between shifting and loading without ``desc_valid``, which
reaches them only through their clock gates. A slot at the push position that gets no push is
empty after the pop, so loading the port's bits there in place of its empty neighbour's is not
seen at the ports.

Power
-----

The goal is at most 128 mW on the workload at the typical corner (85.4 pJ a cycle), with
release 1.4's 84.1 pJ a cycle (126.2 mW at 667 ps) as the aim. Power is broken down by class,
hold cells by kind and leakage by Vt, for the top, the tile and the block (``make
power-report``), before the first change and after the last. The tile gives back SLVT where
its paths keep the margin above, flops included and clock cells excepted, which changes no
footprint. The top's registers by each tile column take their clock from a late tap behind the
column's tap, so that the tree builder does not delay each of their branches to the tiles'
insertion with its own chain of buffers.

Sizes and margins
=================

Grant loop
----------

The grant loop cannot be pipelined, so its budget sets what the request
table may do in one cycle. This section gives the 741 ps grade (releases 1.0
to 1.4), and Speed grade gives the same deductions at 667 ps. They use the ASAP7 LVT slow library at
a 40 ps clock slew and about 5 fF of load on the pending-mask flop.

================================== ========
Item                               ps
================================== ========
clock period                       741
setup uncertainty                  -25
5% OCV on the period               -37
clock-to-output of the mask flop   -80
setup of the capturing flop        -14
left for logic and wire            585
================================== ========

The estimates below count about 30 ps for a gate stage, which is what a
2-input NAND gives in that library with a 20 to 40 ps input slew and 3 fF of
load. The steps form one chain, because each needs the result of the one
before.

=========================================================== ====== ========
Step                                                        Stages ps
=========================================================== ====== ========
first pending column for each bank (registered same-bank
matrix, 11-input OR)                                        4      120
merge, the winner's word against each column (registered
same-word matrix)                                           3      90
delivery count per quad in column order, saturating at 4    5      150
grant and replay-mask update                                1      30
wave complete, 12-input NOR of the new mask                 2      60
next-wave load, buffered select into about 300 table flops  4      110
total                                                       19     560
=========================================================== ====== ========

The estimate leaves about 25 ps, too little to trust before synthesis. The
request table is therefore synthesized alone at the slow corner first, and
its worst path is recorded in ``runs/``. If the delivery count does not fit,
the narrower rule (cross-group merges only for a word alone in its quad)
replaces it and saves about 100 ps, and the interface specification changes
with it. The request address select (one word of 12 for each bank) runs
beside the merge and the count and is not on the chain.

Port budgets
------------

The budget is the outside's share of the period, counted from the mean clock
arrival at the interface's registers. The rest is ours. The table gives the
741 ps grade (releases 1.0 to 1.4), and Speed grade gives the 667 ps
figures.

============== ============ =========== ======================================
Interface      Outside (ps) Inside (ps) Inside covers
============== ============ =========== ======================================
bank           296          445         clock-to-output and edge buffer of
                                        ``bank_req_*``, a few gates and setup
                                        of ``bank_rdata``
weights,       333          408         the same for ``wgt_*``, ``desc_*``
descriptors
partial sums   370          371         clock-to-output of ``psum_*`` and the
                                        ``psum_ready`` input
ring           2,500        2,500       ring ports at 5 ns
============== ============ =========== ======================================

Uncertainty (25 ps), the 5% derate and the 30 ps spread of each interface's
registers around their mean come out of the inside share. The partial-sum
port is the tightest, so its registers sit in the east column right at the
pins.

Tile and die size
-----------------

The planned size is the measured one. The first estimate, kept here as
history, was 25,000 cells per tile at ``OC`` = 4 and about 330,000 in all,
which gave a tile of 58 x 93 um and a die of about 462 x 231 um. The first synthesis
came out far below it, at 7,832 cells and 1,178 um² of cells for the tile
(``OC`` = 4 is the largest size allowed, so the estimate cannot be reached by
the sizing parameter). Up to release 1.4 the layout flow sized the tile's
core from the synthesized area so that the final cells filled 68% of it.
That gave a tile of 39.42 x 57.24 um at synthesis, and the routed tile
measured 39.636 x 57.510 um (2,279.5 um², 68.09% utilization).

From release 2.0 the tile's die, core and pin places are read from release
1.3's routed tile, whose outline is committed with the layout settings, and
no longer from the synthesized area. A netlist synthesized for 667 ps
differs in area, and sizing from it would change the tile, move its 659 pins
and grow the die, so that neither would match release 1.3's, which the
frozen tables of both levels require (design review, row 21). The tile stays 39.636 x 57.510 um with a core of
38.556 x 55.890 um (2,154.9 um²) in both grades.

The die's width is the west column, six tiles, five channels and the east
column. Its height is two tiles and the spine, with a 1.08 um margin at each
edge. With the first plan's regions (48, 40 and 16 um) a 2:1 die measured
312.77 x 156.33 um. With the regions widened for routing (68, 60 and 36 um)
and the routed tile, it measures 354.08 x 177.12 um (62,715 um², aspect
1.9991), and the channels between tile columns are what is left, 1.98 to
2.12 um. The layout flow document gives the arithmetic.

The tile's spine-facing edge carries 659 pins (256 egress, 256 weight, 128
drain, scan, clock, reset and controls). On its 39.42 um they alternate
between M3 and M5, 114 nm apart on each layer, so at this size the pins and
not the cells come close to setting the tile's width.

The west edge carries 1,168 bank pins. Spread over M4 and M6 along the
200 um above the south-west corner block, 584 pins a layer sit on one track
in seven on M4 and one in five on M6.

Spine and channels
------------------

The spine's height is set by routing, not by cells. Its registers (middle
switches, group repeaters and, in release 1.0, part of the weight pipeline,
about 3,000 flops) fill little more than 10% of its area. The busiest cut, just east of
the middle switches, carries the three egress buses, the weights and the
step controls, about 1,070 signals. Over 40 um, M2, M4 and M6 give about
2,570 horizontal tracks, so the cut would use about 42% of them; with the
repeaters' and switches' own pins and the weight fan-out this was not enough,
and the spine was widened to 60 um (see the floorplan above). The drain bus
(128 bits from each tile, up to 1,280 bits near the east end) would not fit
as well, which is why it runs on M6 over the tile rows.

The channels between tiles are what is left of the width, about 2.1 um
each. They carry no buses, only the clock taps to the tile columns and the scan joins
between neighbouring tiles, and stay under the 12 um limit.

IR drop
-------

Static IR drop may reach 3% per rail in total. Because the two levels'
drops add, the tile gets 1% (from its M5 pins to its cells, over a short
grid) and the top gets 2% (the M8 and M9 mesh that carries all twelve tiles'
current to their via stacks).

Clock insertion and skew
------------------------

Insertion delay is at most 650 ps and skew at most 120 ps, over every flop
of the top and all tiles, measured flat. We split the budget as below, and
the clock tree scripts hold each part to it.

=============================================== ============== ==========
Part                                            Insertion (ps) Skew (ps)
=============================================== ============== ==========
trunk from the corner to each tile column pair  350            40
tile tree, from the tile's timing view          250            40
top leaf trees from the trunk                   300            40
=============================================== ============== ==========

A tile flop's insertion is the trunk plus the tile tree, 600 ps at most,
which leaves 50 ps of margin. Top flops hang off the trunk at the nearest
tap and take their leaf tree from there, so they match the tiles within the
skew budget.

.. include:: plan/model_check.rst

.. include:: plan/verification.rst
