=================
Integration notes
=================

``oxb_top`` is one convolution cluster's operand crossbar and MAC array, a
hard macro of 354.078 x 177.120 um (62,714.3 um²) in ASAP7 with twelve copies of
``oxb_tile`` inside. It runs on the core clock ``clk`` (667 ps from release 2.0, 741 ps in
releases 1.0 to 1.4) and on the
ring clock ``ring_clk`` (5 ns), asynchronous to each other. Signals route on
M1 to M7, and the power mesh takes M8 and M9, with the supply pins ``VDD``
and ``VSS`` on M9. What the ports do, cycle by cycle, is in the interface
specification. This note gives what chip integration needs on top of it.

The figures below come from the release 1.1 run (runs.csv rows 72 to 75): pin
stretches from ``scripts/pin_table.py`` on the top's ``final.def``, clock
arrivals from ``make checks``, power and drop from the sign-off command. The
pins have not moved since the floorplan of commit ``e5d0668``.

Release 1.3 lays both levels out anew with spare cells and draws every pin
where release 1.2 has it (sign-off's frozen check at both levels). Its own
figures come from the release 1.3 run (runs.csv rows 86 to 89): clock
insertion 382.7 ps and skew 40.4 ps at the slow corner (240.6 and 26.6 ps
fast) over every flop of both levels, ``ring_clk`` 124.6 and 68.0 ps, power
113.57 mW on the workload and 1.12% static drop at the top. The tables of
clock arrivals per interface below were not measured again for release 1.3;
the hand-off SDC files of each release carry that release's arrivals.

Release 2.0 is the 1.5 GHz grade: the same block, with release 1.4's ring
behaviour, closed at 667 ps in the outline, pins and upper grid of release
1.3 (sign-off's frozen check at both levels). A chip that takes release 2.0
in place of release 1.4 sees the same pins and cycle behaviour, a shorter
period with the same port shares, and the figures below. Its figures come
from the build of runs.csv row 121 (``make checks`` and the sign-off
command), and the clock arrival and power tables give release 2.0's.

Release 2.1 is release 2.0's block laid out again at 667 ps, with the same
pins, outline, tile places, upper grid and cycle behaviour. What moves for
chip integration is the clock arrivals at the interfaces and in the hand-off
SDC files (from 5 ps earlier at the top to 6 ps later in the tile, and
14 ps later on ``ring_clk``, at the slow corner), the power and the static
drop. Its figures come from the build of runs.csv row 137, which the release
run built again, and the tables below give both releases.

Ports
=====

Pins stand on the die's edge, on M4 and M6 on the west and east edges and on
M5 and M7 on the north and south edges. Positions count from the die's
south-west corner.

============== ============================================= ====== ========= ===================
Interface      Ports                                         Edge   Layers    Stretch (um)
============== ============================================= ====== ========= ===================
bank           ``bank_rdata[1023:0]``                        west   M4, M6    y 19.6 to 146.3
               ``bank_req_valid[15:0]``,                     west   M4, M6    y 71.2 to 123.5
               ``bank_req_addr[127:0]``
weights        ``wgt_valid``, ``wgt_ready``,                 north  M5, M7    x 34.2 to 67.7
               ``wgt_data[255:0]``
descriptors    ``desc_valid``, ``desc_ready``,               north  M5, M7    x 1.0 to 148.4
               ``desc_data[63:0]``
partial sums   ``psum_valid``, ``psum_ready``,               east   M4, M6    y 48.7 to 128.2
               ``psum_first``, ``psum_last``,
               ``psum_data[255:0]``
ring           ``ring_in_valid``, ``ring_in_ready``,         south  M5, M7    x 23.1 to 27.3
               ``ring_in_data[7:0]``, ``ring_out_valid``,
               ``ring_out_ready``, ``ring_out_data[7:0]``
clocks         ``clk``, ``ring_clk``                         south  M5        x 68.2, x 21.7
resets         ``rst_n``, ``ring_rst_n``                     south  M7        x 20.4, x 19.0
scan           ``scan_en``, ``scan_in[8:0]``,                south  M5, M7    x 1.0 to 69.0
               ``scan_out[8:0]``
============== ============================================= ====== ========= ===================

Every output comes straight from a register, and every input reaches its
first register through a few gates. Chains 0 to 7 belong to ``clk`` and
chain 8 to ``ring_clk``.

Drivers, loads and budgets
==========================

The block was closed with a ``BUFx2_ASAP7_75t_L`` driving every input,
clocks included, and a load of 4 fF on every output. A stronger driver or a
smaller load only helps. A longer wire outside must come out of the
outside's share of the period.

============== ================ ===========================================
Interface      Clock            Delay outside the block (max, min 0)
============== ================ ===========================================
bank           ``clk``          40%: 266.8 ps (296 ps at 741 ps)
weights,       ``clk``          45%: 300.2 ps (333 ps)
descriptors
partial sums   ``clk``          50%: 333.5 ps (370 ps)
ring           ``ring_clk``     2.5 ns
scan           both             25% in, 5% out in capture, 25% of 10 ns
                                in shift
============== ================ ===========================================

``rst_n`` and ``ring_rst_n`` are asynchronous and enter only their reset
synchronizers beside the pins.

Clock arrival at the interfaces
===============================

Port budgets count from the mean clock arrival at each interface's
registers, not from the clock pin. The cluster's clock tree should clock
each neighbour's registers at that arrival, so that the insertion delay
inside the block does not eat into the budgets. The registers of one
interface are placed together, so they stay within 30 ps of their mean.

``make check-clock`` measures the arrivals (see the project's checks). An
interface's registers are those that its input ports reach and those that
drive its output ports. Each register's arrival is taken midway between its
early and late arrival, and the mean is over the interface's registers.

Measured on the routed top of each release (``make checks``, rows 121 and
137). The last two columns give how far release 2.1 moved each mean.

================ ======== =========== ================= ================= ================= ================= ========
Interface        Clock    Registers   2.0 slow (ps)     2.0 fast (ps)     2.1 slow (ps)     2.1 fast (ps)     Moved,
                                      mean (range)      mean (range)      mean (range)      mean (range)      slow /
                                                                                                              fast
================ ======== =========== ================= ================= ================= ================= ========
``bank_rdata``   clk      1,024       354.4 (345.7 to   224.9 (218.4 to   349.4 (341.6 to   221.8 (216.9 to   -5.0 /
                                      363.5)            231.3)            353.1)            225.4)            -3.1
``bank_req_*``   clk      144         361.9 (356.8 to   225.9 (222.5 to   351.8 (350.3 to   221.5 (217.8 to   -10.1 /
                                      366.1)            228.9)            355.1)            224.1)            -4.4
``wgt_*``,       clk      2,405       360.2 (348.2 to   228.4 (220.5 to   348.5 (340.5 to   222.8 (218.6 to   -11.7 /
``desc_*`` in                         376.7)            237.6)            353.9)            226.3)            -5.6
``wgt_ready``,   clk      2           362.6             227.9             353.0             225.4             -9.6 /
``desc_ready``                                                                                                -2.5
``psum_ready``   clk      23          358.7 (355.7 to   230.8 (228.8 to   356.2 (354.9 to   222.5 (222.0 to   -2.5 /
                                      361.0)            232.9)            357.2)            223.3)            -8.3
``psum_*`` out   clk      259         363.0 (350.9 to   233.0 (224.0 to   356.5 (348.2 to   227.2 (221.3 to   -6.5 /
                                      368.3)            237.8)            364.6)            230.5)            -5.8
ring in          ring_clk 24          91.0 (61.3 to     52.9 (36.0 to     89.3 (59.8 to     52.0 (35.2 to     -1.7 /
                                      106.0)            61.5)             104.3)            60.7)             -0.9
ring out         ring_clk 10          103.9 (61.5 to    59.4 (36.2 to     99.3 (59.9 to     57.3 (35.3 to     -4.6 /
                                      114.7)            65.4)             109.2)            62.9)             -2.1
================ ======== =========== ================= ================= ================= ================= ========

Clock pins
==========

The flat check times every register of the top and of the twelve tiles
from the clock pin, on the routed netlists and parasitics of both levels.

============ ====================== ===================== =====================
Clock pin    Registers              Slow corner           Fast corner
============ ====================== ===================== =====================
``clk``      32,620 (top and tiles) insertion 379.8 ps,   insertion 239.2 ps,
             release 2.0            skew 37.7 ps          skew 24.7 ps
``clk``      32,620, release 2.1    insertion 364.8 ps,   insertion 231.5 ps,
                                    skew 34.9 ps          skew 22.6 ps
``ring_clk`` 129, release 2.0       insertion 128.8 ps,   insertion 73.2 ps,
                                    skew 68.0 ps          skew 38.6 ps
``ring_clk`` 129, release 2.1       insertion 127.2 ps,   insertion 72.4 ps,
                                    skew 68.3 ps          skew 39.1 ps
============ ====================== ===================== =====================

At the slow corner release 2.0's own ``clk`` registers at the top arrive from
343.7 to 379.8 ps (mean 361.5 ps), and each tile's over about 8 ps, from
366.5 to 374.1 ps in ``u_tile_0`` to 342.1 to 349.7 ps in ``u_tile_10``. In
release 2.1 the top's arrive from 329.9 to 364.8 ps (mean 349.8 ps), and the
tiles' from 348.7 to 356.6 ps in ``u_tile_0`` to 341.6 to 349.5 ps in
``u_tile_11``. Insertion is
the latest arrival and skew the spread over all registers of the clock,
limits 650 ps and 120 ps. Both clock pins take a ``BUFx2_ASAP7_75t_L`` as
driver in the block's timing.

Note that the input registers of the weights and descriptors include the
weight FIFO's nine entries, which the ports write directly.

Reset and bring-up
==================

Both clocks must run while either reset is asserted, and each reset must
stay asserted for at least 8 ``ring_clk`` cycles (40 ns). The ring's port
reset acts at the fifth edge that samples ``ring_rst_n`` low and the
synchronizer may take one cycle more, so a reset of that length has every
ready and ``ring_out_valid`` low when it ends. Ready outputs fall before the
logic behind them enters reset and rise after it has left, ``desc_ready``
and ``ring_in_ready`` no more than 8 cycles of their clock after the
release, so a transfer offered in the first cycle with ready high is taken
as usual. Either clock may be stopped while
neither reset is asserted; the other domain goes on, and what needs the
stopped one waits for it.

A first start goes as follows.

#. Start ``clk`` and ``ring_clk``, and hold ``scan_en`` low.
#. Assert ``rst_n`` and ``ring_rst_n`` together for at least 40 ns, then
   release both.
#. Send the layer's writes over the ring, one packet each (header with
   ``op`` 0 and the node's ``hop``, address, data). For example,
   ``0x00 0x07 0x05`` writes 5 into ``skew`` of the first node on the ring.
#. Send a commit packet (``0x40`` for the first node). Release 1.3 and
   earlier hold it with ``ring_in_ready`` low until the core has left reset.
   From release 1.4 a node drops a commit that arrives before its ring has
   seen the core ready, so the commit is confirmed in the last step.
#. Offer the first descriptor with ``new_config`` set, and start the weight
   stream at step 0 of that window. ``wgt_ready`` stays low until that
   descriptor has been taken.
#. From release 1.4, read one register of each node back (``0x80 0x03`` for
   the first node). A reply header of ``0xC0`` confirms the commit. After
   ``0xC1``, send the writes and the commit again and read once more.

After a core reset alone, the shadow registers keep their values, so a
fresh commit and a flagged descriptor restore the running layer. From
release 1.4 that commit is confirmed by a read, as in the first start. A
ring reset alone clears the shadow registers but leaves the active
configuration, and is meant for the whole ring at once. Whether a commit
pending at a ring reset was copied, and so whether its flagged descriptor
still waits, cannot be seen at the ports; the copy can happen until 5
``ring_clk`` cycles after ``ring_rst_n`` falls, never later. A sequencer
therefore resets the ring alone only while no commit waits for the read that
confirms it, and otherwise resets the core with it and starts as after a
core reset. The interface specification lists each port's behaviour under
each reset.

Programming the ring and committing
===================================

The ring carries packets of a header byte (``op`` in bits 7:6, ``hop`` in
bits 5:0), then for a write an address byte and a data byte. A packet with
``hop`` other than 0 passes on with ``hop`` less one. The block's node takes
a packet with ``hop`` 0. Writes land in the shadow registers, which the core
does not read. A commit packet (``op`` 1, header alone) asks the core to copy
the whole shadow in one core cycle. The ring holds a commit back with
``ring_in_ready`` low while an earlier commit is unacknowledged, and it holds
back every later write until the core has acknowledged the copy, so a
layer's writes can follow its commit at once. Release 1.3 and earlier also
hold a commit until the core is ready. From release 1.4 a commit sent to a
node whose core is not ready is dropped, and the next read of that node
shows it (see below).

The copy itself happens when the layer's first descriptor, the one with
``new_config`` set, reaches the head of the descriptor queue and no window
is in flight. That descriptor's window runs on the new configuration, and
every window before it on the old one. The register map and packet format
are in the interface specification (Configuration ring, Configuration
registers, Configuration commit).

Reading the configuration back
==============================

From release 1.2 the sequencer can read each cluster's active configuration
back over the ring, for example after every commit to compare it with what
it wrote. A read is two bytes, a header with ``op`` 2 and the node's ``hop``
and a register address. The node with ``hop`` 0 answers in the read's place
with a reply header and the register's value as the core uses it, and every
node passes that reply on unchanged, so it arrives at the end of the ring.
Unlisted bits and addresses outside the map read 0.

#. Write the layer's registers and send the commit, as above.
#. Offer the flagged descriptor, since the copy waits for it.
#. Send one read per register, for example ``0x80 0x03`` for the kernel
   register of the first node.
#. Take the replies at the end of the ring and compare them. With a 3 x 3
   kernel active, ``0x80 0x03`` returns ``0xC0 0x12``. From release 1.4 a
   header of ``0xC1`` means that the layer must be written and committed
   again.

Releases 1.2 and 1.3 always answer with the header ``0xC0``. From release
1.4 the header's low bit says whether the node's last commit still stands.
``0xC0`` means that a commit has been taken since the ring last saw the core
not ready, and for a read sent after a commit, that this commit has been
copied. ``0xC1`` means that no commit has been taken since then. The node
may have lost its configuration to a core or ring reset, a commit may have
been dropped, or none was ever sent. The sequencer then writes the layer's
registers and commits again. After a core reset alone the shadow registers
would still hold the layer, but the header cannot tell that case from a
ring reset, which clears them.

In every release with reads, a read waits at its node's head while a commit
for that node is unacknowledged. It therefore returns the configuration
after the copy, and it stops the ring meanwhile, every byte behind it
included. A read sent before the flagged descriptor holds the ring until
that descriptor arrives. The data byte is loaded at the ``ring_clk`` edge at
which the reply header is taken downstream, or at the edge after the one
that takes the address byte if that is later. A reply whose data byte is
loaded at an edge while a core reset is on its way in (from ``rst_n``
falling until the ring has seen the core ready again, at most 8
``ring_clk`` cycles after it rises) can carry any value and is read again
after the reset.

Release 1.3 and earlier also hold a read, like a commit, while the core is
in reset or not yet aligned after a reset. A read for a node whose core is
held in reset then holds the ring until that reset ends, so with these
releases the sequencer reads only nodes whose core runs.

From release 1.4 nothing waits for the core. The sequencer may read any node
at any time, and a node whose core is not ready answers at once with
``0xC1``. A commit sent to such a node is dropped, and the next read of the
node shows it with ``0xC1``. A read is therefore no longer a way to wait for
a core reset to end. After resetting a core, the sequencer commits, reads
back, and repeats the writes and the commit until the header is ``0xC0``.

Every node on a ring that carries reads must be of release 1.2 or later,
because a release 1.1 node takes a reply's second byte as a header. Ops 2
and 3 are no longer fillers.

A ring may mix release 1.3 and 1.4 nodes, and each node answers by its own
release. A 1.3 node still stops the ring for a core that is not ready, with
every packet behind it, including those for 1.4 nodes. It always answers
``0xC0``, so its header says nothing about a lost configuration, and the
sequencer keeps the release 1.3 rules for such a node. A 1.4 node never
stops the ring for its core, and a 1.3 node passes its ``0xC1`` replies on
unchanged. Release 1.2 nodes behave as release 1.3 nodes here.

Release 1.2 was made as an ECO on the routed top of release 1.1. The ports,
pins, outline and supply mesh are those of 1.1, and the hand-off views of
the ECO's top are in ``build/handoff/oxb_top_eco``. The patch adds no
register, so scan chain 8 keeps 114 flops, as the ECO stage's trace of the
chain finds, and chains 0 to 7 are unchanged.

The ECO's top, measured in the release 1.2 run (``make eco-layout-checks``),
has the ``clk`` arrivals, insertion and skew of the tables above. Only the
ring's figures moved, by less than 1 ps:

================ ======== =========== ================= =================
Figure           Clock    Registers   Slow (ps)         Fast (ps)
================ ======== =========== ================= =================
ring in          ring_clk 24          71.1 (40.8 to     40.4 (23.3 to
                                      86.5)             49.0)
ring out         ring_clk 10          78.5 (40.9 to     44.4 (23.4 to
                                      88.0)             49.7)
clock pin        ring_clk 120         insertion 106.5,  insertion 59.4,
                                      skew 65.7         skew 36.1
================ ======== =========== ================= =================

The ECO's hand-off SDC files carry these arrivals. Its power on the workload
is 113.76 mW for the block, as in release 1.1 (the top's own cells take
0.0016 mW more), and its static drop is 1.12%.

Release 1.4 is a metal-only ECO on the routed top of release 1.3, made with
release 1.3's spare cells. No cell is added, removed, moved or resized, and
the ports, pins, outline and supply mesh are those of release 1.3. The
commit record behind the reply header's low bit is a spare flop on
``ring_clk``, which already sits on chain 8, so no chain changes length.
The hand-off views of the release 1.4 top are in
``build/handoff/oxb_top_eco``.

Routing layers and the power grid
=================================

Signals and clocks route on M1 to M7, and nothing of the block's own wiring
lies on M8 or M9 except the supply mesh. The tiles route on M1 to M5 and take
their supply on M5 pins, which the top's mesh reaches through stacked vias.

================ ========== ===================================================
Layer            Direction  Supply in the block
================ ========== ===================================================
M1, M2           rails      followpins, 18 nm
M5               vertical   straps of 0.12 um every 5.4 um over the top's cells
M8               horizontal straps of 0.576 um every 10.8 um, VSS and VDD in
                            pairs 1 um apart
M9               vertical   straps of 1.6 um every 10.8 um per net, the pins
================ ========== ===================================================

The supply pins are the M9 straps themselves: ``VDD`` at x = 10.0 um plus
multiples of 10.8 um (32 straps, the last at 344.8 um) and ``VSS`` at
x = 4.6 um plus multiples of 10.8 um (33 straps, the last at 350.2 um), each
1.6 um wide and running from y = 1.071 to 176.049 um, counted from the
die's south-west corner. The M8 straps are inside the block and are not
pins. The chip's grid joins the block on M9: its VDD and VSS straps continue
the block's at the same x positions and 10.8 um pitch across the north and
south edges, or bumps land on the straps directly. The static drop below was
taken with every M9 pin shape as an ideal source.

Power and static drop
=====================

The sign-off command computes power at the typical corner from the activity
of the bench run ``test=workload`` (the dilation-2 and stride-2 3x3 layer
mix, 5.57 us of simulated time at a sustained throughput of 98.7%):

======================== =============== =============== ===============
Part                     Release 2.1     Release 2.0     Release 1.4
======================== =============== =============== ===============
top's own cells          61.01 mW        61.19 mW        53.67 mW
twelve tiles             66.39 mW        68.66 mW        59.90 mW
                         (5.53 mW each)  (5.72 mW each)  (4.99 mW each)
whole block              127.40 mW       129.85 mW       113.57 mW
goal                     at most 128 mW  at most 130 mW  at most 114 mW
======================== =============== =============== ===============

At the same energy a cycle, release 1.4's block would take 126.2 mW at
667 ps; release 2.0 takes 3.6 mW more, for its tiles' larger netlist and
SLVT share and the top's hold cells. Release 2.1 takes 1.2 mW more than that
(``runs/power_2.1.tsv`` beside ``runs/power_2.0.tsv`` by class).
``runs/top_power.rst`` gives the top's power by class and unit before and
after each step of release 1.1.

The static drop is judged against a 3% budget for the supply, split as 2%
for the top and 1% for the tile. In release 2.0 the top measured 1.28%
(9.0 mV on VSS), with ideal supplies at every M9 pin shape, and each tile
0.22% (1.5 mV) from its M5 pins, so the block uses 1.50% of the 3%
(release 1.4: 1.12% and 0.24%). Release 2.1's top measures 1.75%
(12.3 mV) and its tile 0.22%, 1.97% of the 3%. The chip's grid and bumps come
on top of that.

Spare cells and metal-only changes
==================================

Release 1.3 is a base for later changes in the metal layers alone. Both levels hold spare
modules placed FIXED by the layout flow (specification, Spare cells), and each level's hand-off
folder has its spare list, ``spares.csv`` (instance, cell, place, orientation, module, role,
clock), written by the spare check from the insertion list and the final DEF.

========================== ======================================== ============================
Figure                     ``oxb_top``                              ``oxb_tile``
========================== ======================================== ============================
modules                    44 (10 with flops)                       5
spare cells, share         774, 1.33%                               60, 0.63%
spare flops, gates         32 on ``clk`` behind 8 gates, 8 on       none
                           ``ring_clk`` behind 2 gates
farthest cell from a       28.3 um                                  22.3 um
complete module
========================== ======================================== ============================

The figures are from the release 1.3 run (``make spares-check``). To use a spare gate, a later
change disconnects its inputs from the module's tie net and connects them, and its output, by new
wires. A spare flop is used by moving its D from the tie and its gate's enable from the module's
enable inverter to the new enable. The flop already sits in a chain (at the end of chains 0 to 7,
or of chain 8 for ``ring_clk``) and on a clocked gate, so neither a chain nor the clock tree
changes. The module's first flop drives the enable inverter, so it is the last flop of a module to
take into use.

The release 1.2 ECO, rebuilt from its commit, shows what the router does in such a change
(``scripts/route_diff.py`` on its start and final tops). The stage destroyed and routed 274 nets.
The router also rebuilt 10 signal nets that it was not given, each with an M2 piece where a new
wire, via or patch now lies, all in the ring and configuration corner, and jogged them over M3
and M4. No clock or supply net moved. Sign-off's ``nets_rerouted`` of 366 also counts the 82 nets
that the patch deleted. Setting the other nets ``dont_touch`` changed nothing, and setting their
wires FIXED left 57 M2 violations and one open at four places with more nets than tracks. A
metal-only change therefore needs a list of neighbours that may move, agreed before the run and
counted in its ``[frozen]`` table, or new connections kept away from crowded M2, and every run is
checked with ``route_diff.py``.

The flat worst setup path of release 1.2 moved to ``wgt_data[234]`` into the weight FIFO (+25.3
ps, 1.26 ps less than on the 1.1 top), on a path the ECO did not touch. Every cell, net and the
capture clock of that path are the same in both layouts. The port budgets refer to the register
nearest the mean clock arrival, and re-extraction around the ECO's wires changed 29 clock nets'
capacitance by up to 0.4 fF, which moved the mean by 0.85 fs and picked another register, 1.26 ps
later in its late arrival. Every input port moved by the same 1.26 ps. An ECO's port slacks are
therefore compared with the start's against the same reference register.

What was not checked
====================

- The deck ran on the sample of windows that the sign-off command draws at
  its default seed, and in release 1.3 on four more seeds
  (``runs/top_signoff.rst``). In release 1.4, draws of the ECO's GDS at
  seeds 21, 27, 28 and 54 together covered every window that holds a shape
  of the ECO (its wires, vias and used spares). Other windows outside those
  samples were not run.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins, extracted no devices, and did not look inside the tiles at the
  top.
- The drop is static, with ideal supplies at every M9 pin shape, and the
  tiles' share of power is what their Liberty states. No dynamic drop,
  electromigration or package was analysed.
- Power comes from a simulation without cell delays, so glitch power is left
  out.
- Timing at the top uses the tiles' Liberty views. The flat run of
  ``make checks`` times both levels together at the slow and fast corners,
  not the typical one.
- Crossings between ``clk`` and ``ring_clk`` are judged by structure in the
  sign-off command and by the benches, not by any formal proof of the
  handshake.
- The release has no silicon behind it, and no chip-level timing was run.

Hand-off views
==============

Every view is built from a clean checkout by ``make handoff`` (part of
``make signoff``), and gathered in ``build/handoff/oxb_tile`` and
``build/handoff/oxb_top`` with a ``MANIFEST`` of hashes and the commit.
Nothing built is committed.

=============== ================================================ ===========================
View            File in ``build/handoff/LEVEL/``                 Made from
=============== ================================================ ===========================
GDS             ``LEVEL.gds``                                    the final stage (with the
                                                                 tiles' GDS at the top)
LEF             ``LEVEL.lef``                                    abstract of the routed level
Liberty         ``LEVEL_{slow,typical,fast}.lib``                one corner a session, SDC
                                                                 without port drivers
netlist         ``LEVEL.v``                                      the final stage
SPEF            ``LEVEL_{slow,typical,fast}.spef``               extraction of the routed
                                                                 level
SDC             ``LEVEL.{func,shift}.{slow,typical,fast}.sdc``   committed constraints with
                                                                 the clock arrival resolved
pin order       ``pin_order.txt`` (tile only)                    committed
=============== ================================================ ===========================

The committed SDC files give each port budget against the mean clock
arrival at the level's registers, which sign-off's helper measures on the
built tree (``at_mean_arrival``). The hand-off SDC files stand alone: for
each mode and corner, ``flow/handoff_sdc.tcl`` measures that arrival on the
routed layout and writes it as a virtual clock (``clk_ports``,
``ring_clk_ports``) with that source latency, early and late apart by the
derates at the register nearest the mean, and the clock's uncertainty. The
exceptions that name a clock name its virtual clock too, and a comment
gives the figure, the corner, the commit and the make command. Each file is
read back in a fresh timing session with only its Liberty, netlist and SPEF
(``flow/handoff_readback.tcl``), and any message fails ``make handoff``.

On release 1.0's layout (row 50), input paths timed within 0.1 ps of the
helper's, but for the top's hold at the slow corner (4.4 ps less), and
output paths lost 3 to 17 ps against it. With the helper the capture
register shares clock tree with the launching one and the timer credits
that common path, which no virtual clock can get, so the hand-off files are
the more conservative. The arrivals below are those of the release run.

========= ========== ========= ===================== ===================== =====================
Level     Clock      Release   Slow (ps)             Typical (ps)          Fast (ps)
                                mean (early, late)    mean (early, late)    mean (early, late)
========= ========== ========= ===================== ===================== =====================
tile      clk        2.0       133.8 (121.5, 146.1)  98.7 (89.9, 107.4)    78.7 (71.7, 85.7)
tile      clk        2.1       139.4 (126.5, 152.2)  103.3 (94.2, 112.4)   83.1 (76.8, 89.4)
top       clk        2.0       355.1 (326.7, 383.4)  271.3 (249.8, 292.8)  224.2 (208.5, 240.0)
top       clk        2.1       349.8 (322.7, 376.8)  267.9 (247.6, 288.2)  222.0 (205.8, 238.2)
top       ring_clk   2.0       88.3 (79.7, 97.0)     63.8 (57.8, 69.7)     49.7 (45.4, 54.1)
top       ring_clk   2.1       101.8 (92.0, 111.6)   74.3 (66.6, 82.0)     58.5 (52.8, 64.2)
========= ========== ========= ===================== ===================== =====================

Release 2.1 moved the tile's mean 5.6, 4.6 and 4.4 ps later (slow, typical,
fast), since the flops that went back to LVT load its tree differently, the
top's ``clk`` mean 5.3, 3.4 and 2.2 ps earlier, with the late column taps,
and the ``ring_clk`` mean 13.5, 10.5 and 8.8 ps later.

All twelve files (two levels, two modes, three corners) read back alone in
the release run.

Tile pin order
==============

``flow/oxb_tile/pin_order.txt`` holds the tile's 659 signal pins, one bit a
line, from west to east along its south edge, which faces the spine. The
north row is placed upright and the south row mirrored about the x axis, so
both rows keep this order from west to east. The order runs: scan inputs,
weights of channels 0 and 1, egress bits 0 to 31 of all four lanes side by
side, the controls and the clock in the middle, egress bits 32 to 63,
weights of channels 2 and 3, the drain, and the scan outputs. Pins alternate
between M3 and M5.
