Top hold repair
===============

The top closed hold at sign-off with +6.9 ps at the fast corner (row 35), and
+5.3 ps in the flat run of ``make checks``, behind 8,366 hold buffers:
7,216 from the repair after the clock tree and 1,150 from the repair on
global-route wires. We counted the buffers by the paths they delay
(``make hold-report``, ``scripts/hold_buffers.tcl`` on ``7_cts.odb`` and
``8_route.odb``), found a cause in the flow for two of the classes, and
changed the flow there. The minimum input delays stay at 0, as the
specification gives them, and no RTL changed.

How the buffers are counted
---------------------------

A hold buffer is a cell named ``holdN`` at the top level. The script follows
each chain of them back to its start and forward to its loads:

- scan shift paths: a load is a flop's ``SI``, or the start is a ``scan_in``
  port;
- input ports: the start is an input port (through its port buffer);
- tile inputs: a load is a tile pin;
- output ports: a load is an output port;
- registers: the rest, register to register, by the load's module.

The tiles' own hold buffers are inside the tile (306, nearly all on its shift
paths) and are not counted here.

Causes
------

Input ports (6,239 buffers, 4,895 of them on ``bank_rdata``). An input port
counts from the mean clock arrival of the top's registers, 0 ps at the
minimum. With the 5% early derate on the reference and the 5% late derate on
the capturing register's own arrival (about 235 ps each at the fast corner),
no common path to credit, 8 ps of uncertainty, about 6 ps of library hold and
the flow's 10 ps margin, each input needs 35 to 50 ps of delay. BUFx2 gives
about 10 ps, so each bit took four to six. The register arrivals themselves
are tight (standard deviation 2.5 ps at the fast corner, and a register at
the mean of both corners exists), so neither the tree nor the tap trim adds
to it. The cause the flow can change is the repair cell: the kit's delay
cells (HB1 to HB4, 12 to 34 ps each at the fast corner) were barred with the
other weak ``xp`` cells. The flow now frees them for hold repair alone
(``hold_cells`` in the top's settings, ``repair_hold`` in the stage scripts).

Scan shift paths (1,579). Every buffered shift link joined two flops on
different clock leaves, and no link within one leaf needed a buffer: 1,422
of the 7,717 links across leaves, none of the 3,727 within one. The chains
were stitched by location after global placement, before the leaves existed.
The clock tree stage now walks each of the top's eight core runs again once
the tree is built (``flow/oxb_top/scan_order.tcl``): leaves in the order of
their mean place in the run, and the flops of a leaf in run order, with the
run's last flop kept last. Run and chain lengths do not change, and
``make scan-sim`` shifts every chain as before. Links across leaves fell from
10,627 to 2,078.

Registers (545). Register-to-register paths, most of them into group 0's
repeater (129), the weight pipeline's stages (about 200) and the route stage
of the wave (48). We did not trace their cause, and the flow is unchanged for
them.

Tile inputs (0). The tiles' views ask for no hold delay at the top.

Margins. The route stage repaired to 5 ps, the ECO to 5 ps. With the delay
cells a thicker margin is cheap, so both were raised. At 10 ps the final
slack hardly moved, because the second global route after the repair takes
some of it back. At 15 ps the route stage added 155 cells and the routed
database closed at +11.4 ps. At 20 ps it took 5,700 more buffers and 9 ps of
setup, so 15 stays.

Results
-------

Counts from ``make hold-report`` on each build, slacks from the route stage's
report (fast corner) and the flat run of ``make checks``. Rows are rows of
``runs/runs.csv``.

============================== ======== ======== ======== ======== ========
Build                          row 33   row 36   row 37   row 38   row 40
============================== ======== ======== ======== ======== ========
change                         before   delay    route    scan     route
                                        cells    margin   order by margin
                                                 10 ps    leaf     15 ps
hold buffers after the tree    7,216    3,776    3,776    2,850    2,850
hold buffers after routing     8,366    5,197    5,182    3,757    3,912
  input ports                  6,239    3,017    2,968    2,901    2,693
  scan shift paths             1,579    1,629    1,678    318      656
  registers                    545      550      535      536      563
  tile inputs                  0        0        0        0        0
  output ports                 3        1        1        2        0
top cells (placed, no tiles)   66,239   62,744   62,729   58,990   59,145
route setup WNS (ps)           +25.3    +18.9    +17.7    +15.2    +14.5
route hold WNS, fast (ps)      +7.7     +8.6     +8.8     +9.2     +11.4
flat hold WNS, fast (ps)       +5.3                       +4.0     +6.5
============================== ======== ======== ======== ======== ========

Row 33 is the layout of the last landing, rebuilt at the start of this work
with the same flow (66,239 cells again). Sign-off on the row 38 build (row
39) gave hold +6.6 ps at the fast corner, on ``scan_in[1]`` into
``u_tile_1/scan_in[2]``, whose hold requirement in the tile's view is 51.7
ps. The route margin of 15 ps followed from that.

The flat run's 20 worst hold endpoints of ``clk`` (func mode, fast corner)
before the changes, row 33::

   u_feed.u_read_data.g_bank[8].word_q[58]/D      5.3
   u_tile_1/operand_q[62]/SI                      6.3
   u_feed.u_read_data.g_bank[8].word_q[62]/D      6.3
   u_feed.u_read_data.g_bank[10].word_q[20]/D     6.3
   u_feed.u_read_data.g_bank[9].word_q[17]/D      6.4
   (15 more bank_rdata registers and one descriptor register, 6.4 to 7.2)

and after them, row 40::

   u_feed.u_read_data.g_bank[8].word_q[29]/D      6.5
   u_feed.u_read_data.g_bank[9].word_q[38]/D      7.1
   u_feed.u_read_data.g_bank[12].word_q[23]/D     7.2
   u_feed.u_read_data.g_bank[11].word_q[62]/D     7.7
   u_feed.u_read_data.g_bank[9].word_q[3]/D       7.8
   u_feed.u_read_data.g_bank[10].word_q[52]/D     7.8
   u_feed.u_read_data.g_bank[9].word_q[45]/D      8.0
   u_feed.u_read_data.g_bank[9].word_q[53]/D      8.0
   u_feed.u_read_data.g_bank[8].word_q[20]/D      8.0
   u_feed.u_read_data.g_bank[9].word_q[43]/D      8.1
   u_feed.u_read_data.g_bank[10].word_q[62]/D     8.1
   u_feed.u_read_data.g_bank[8].word_q[60]/D      8.2
   u_feed.u_read_data.g_bank[8].word_q[54]/D      8.2
   u_feed.u_read_data.g_bank[10].word_q[50]/D     8.2
   u_feed.u_read_data.g_bank[9].word_q[29]/D      8.2
   u_feed.u_read_data.g_bank[9].word_q[0]/D       8.2
   u_feed.u_read_data.g_bank[8].word_q[0]/D       8.3
   u_feed.u_read_data.g_bank[9].word_q[20]/D      8.3
   u_feed.u_read_data.g_bank[11].word_q[22]/D     8.3
   u_feed.u_read_data.g_bank[9].word_q[58]/D      8.3

All twenty are input-port paths into the bank read registers. The flat run
is about 5 ps tighter than the top alone on these, because its mean clock
arrival, from which the input budgets count, takes in the tiles' registers
as well and lies earlier.

What stays open
---------------

- Input ports still take 2,693 delay cells, about 1.4 per input bit. Their
  need comes from the specification's minimum input delay of 0, the 5%
  derates on a path with no common clock and the hold uncertainty, and no
  flow setting removes it.
- Register-to-register buffers (563) were not traced to a cause here; see
  the next section.
- The scan reorder keeps each run's last flop last and leaves the ring chain
  as stitched.
- Hold at sign-off and flat stays under 10 ps at the fast corner (see the
  release run in ``runs/top_signoff.rst``).

Register-to-register hold cells traced (release 1.1)
----------------------------------------------------

``make hold-report`` now follows a hold cell's chain back through port,
repair and hold buffers and inverters alike, and names the launching and
the capturing module of each register path. Release 1.0 counted 563 cells
on register paths because it stopped at the first repair buffer, so 59 of
them were input-port cells behind such a buffer. On row 50, which rebuilt
release 1.0's layout, the 504 cells of real register paths were:

=================================================== =======
Launch to capture                                   cells
=================================================== =======
weight pipeline stage 5 to group 0's repeater       90
weight pipeline stage 3 to stage 4                  76
weight pipeline stage 1 to stage 2                  73
weight pipeline stage 4 to stage 5                  50
other weight pipeline links                         18
middle switches to group 0's repeater               27
route stage, request table and wave, among them     46
top-level logic into the wave, queue and collector  97
address generators, configuration, resets, other    27
=================================================== =======

Six in ten sat on the weight pipeline, where each stage is a plain copy of
the one before, a flop, an inverter and a wire, and consecutive stages hung
on different gate copies of their own, whose arrivals differed by more than
that short path. These cells toggled with the weights (0.48 a cycle) and
drew about 0.1 mW; all the top's hold cells drew 1.40 mW, 1.22 mW of it on
input ports. Release 1.1 no longer has the weight pipeline's stages (see
``runs/top_power.rst``), so these links and their cells are gone.

In the release run (row 73) the top has 4,926 hold cells: input ports 4,192
(``bank_rdata`` 3,266, ``wgt_data`` 860, ``desc_data`` 57), scan shift
paths 461 and register paths 273, the largest groups within the route stage
(29), from top-level logic into the route stage, request table and
descriptor entries (28, 27, 21) and from the middle switches to group 0's
repeater (18). The input ports took more cells than in release 1.0 (2,752):
nine FIFO entries now take each weight bit, and the gate copies of up to 40
registers moved the read-data registers' arrival. Hold at sign-off is +11.4
ps at the fast corner (+8.7 ps in release 1.0), and +9.8 ps flat.
