Top hold paths of release 1.3 by class
======================================

The release 1.3 top signs off with +4.0 ps of hold slack at the fast corner and +3.6 ps in the
flat run of ``make checks``, against the flow's 10 ps aim (release 1.2: +11.4 and +9.8 ps). The
release 1.4 ECO can repair hold only with the spare buffers and inverters, so we sorted the
worst hold endpoints of the 1.3 top by the kind of path they end, to see which paths are short
and why. Every figure here is at the fast corner (FF), and every build is the release 1.3 run
(runs.csv rows 86 to 89) unless it says release 1.2.

What was run
------------

Sign-off's timing run of the top (FF, with the tile's timing view and sign-off's own
extraction) reports only five paths a group, but its fact table gives the worst hold slack and
start point of all 37,077 endpoints, in both modes. Those slacks are the ones in the tables
below. For the clock arrivals we timed the same layout again in the layout tool with the same
libraries, parasitics and mode constraints, and listed the worst path to every endpoint under
30 ps (14,506 in the capture mode) with its launch and capture clock arrival. This rerun gives
sign-off's slack within 0.5 ps at 14,421 of those endpoints (within 0.15 ps at 14,212). It reads
0.6 to 8.5 ps lower at 64 input-port endpoints behind wide port nets, and 8 to 24 ps lower at
the 21 output ports under 30 ps, whose reference register it chooses differently. No slack in
the tables is taken from it.

The flat view was timed the same way as ``scripts/check_flat_timing.tcl`` does it, both levels
with every tile copy's parasitics, and gave the flat check's +3.59 ps again. Release 1.2's
sign-off folder no longer exists. Its top (the read-back ECO on the 1.1 layout) was timed flat
from its build folder, which gave its flat check's +9.79 ps again, and with the tile's view on
the flow's own fast extraction. The timing and sorting scripts were run outside the repository
and are not kept in ``scripts/``.

The capture mode (``func``) and the shift mode (``shift``) give the same hold endpoints and
slacks at FF. Hold is checked on one clock edge, so the shift period does not enter, and with
``scan_en`` held high only 13 endpoints change, none of them under 17 ps. The tables therefore
hold for both modes.

Classes
-------

A path is sorted by its endpoint first and its start point second, in this order: scan shift
(an ``SI`` pin, a ``scan_in`` port or a tile's scan pin), synchronizer stage, output port,
input port (by interface), clock-gate enable, tile pin, and register to register in the ring
domain or in the core. Paths inside a tile are seen only in the flat view.

===================================== ========= ========= ========= ========= =========
Class                                 sign-off  sign-off  sign-off  flat      flat
                                      < 10 ps   < 20 ps   worst     < 10 ps   worst
===================================== ========= ========= ========= ========= =========
input ports, ``desc_data``            2         23        +3.98     3         +3.59
input ports, ``wgt_data``             2         734       +6.69     2         +5.98
scan shift, within the top            1         3,034     +9.91     0         +11.72
input ports, ``bank_rdata``           0         367       +10.37    0         +10.62
input ports, ``psum_ready``           0         3         +13.12    0         +11.50
core registers of the top             0         203       +13.84    0         +14.57
scan shift, ring chain                0         59        +14.01    0         +14.32
scan shift, into or out of a tile     0         2         +14.79    0         +13.09
synchronizer stages                   0         3         +16.74    0         +16.93
input ports, ring                     0         3         +18.02    0         +18.45
ring domain registers                 0         1         +18.42    0         +18.44
tile outputs                          0         0         +22.49    0         +22.58
output ports                          0         0         +32.10    0         +23.62
tile inputs                           0         0         +34.48    0         +33.9
clock-gate enables                    0         0         +37.49    0         +46.1
scan shift, inside a tile             (view)    (view)    (view)    48        +8.95
tile registers, inside a tile         (view)    (view)    (view)    0         +10.86
===================================== ========= ========= ========= ========= =========

Sign-off has five endpoints under 10 ps, four of them input ports on the north edge. The flat
view has 53. Besides the same input ports these are the tiles' own scan links (four in each
copy, ``g_channel[3].u_channel.acc_q[2]`` and alike), which the tile signed off alone at
+8.6 ps. Among sign-off's worst 50 endpoints, 35 are ``wgt_data``, 6 ``bank_rdata`` and 4
``desc_data`` inputs, and 5 are scan links within the top:

.. code-block:: text

    3.98  u_feed.u_desc_queue.g_entry[3].value_q[20]/D <- desc_data[20]
    6.69  u_feed.u_weight_fifo.g_entry[7].value_q[126]/D <- wgt_data[126]
    9.58  u_feed.u_desc_queue.g_entry[3].value_q[10]/D <- desc_data[10]
    9.67  u_feed.u_weight_fifo.g_entry[0].value_q[134]/D <- wgt_data[134]
    9.91  u_feed.u_weight_fifo.g_entry[7].value_q[255]/SI <- u_feed.u_weight_fifo.g_entry[6].value_q[255]/QN
   10.10  u_feed.u_weight_fifo.g_entry[1].value_q[26]/D <- wgt_data[26]
   10.30  u_feed.u_desc_queue.g_entry[3].value_q[11]/D <- desc_data[11]
   10.37  u_feed.u_read_data.g_bank[12].word_q[5]/D <- bank_rdata[773]
   10.47  u_feed.u_weight_fifo.g_entry[4].value_q[83]/D <- wgt_data[83]
   10.59  u_feed.u_read_data.g_bank[12].word_q[40]/D <- bank_rdata[808]
   10.72  u_feed.u_weight_fifo.g_entry[7].value_q[24]/D <- wgt_data[24]
   10.92  u_feed.u_weight_fifo.g_entry[1].value_q[134]/D <- wgt_data[134]
   10.96  u_feed.u_weight_fifo.g_entry[7].value_q[117]/D <- wgt_data[117]
   11.00  u_feed.u_read_data.g_bank[9].word_q[29]/D <- bank_rdata[605]
   11.08  u_feed.u_weight_fifo.g_entry[7].value_q[242]/D <- wgt_data[242]
   11.30  u_feed.u_weight_fifo.g_entry[5].value_q[24]/D <- wgt_data[24]
   11.44  u_feed.u_weight_fifo.g_entry[4].value_q[113]/D <- wgt_data[113]
   11.45  u_feed.u_weight_fifo.g_entry[5].value_q[115]/D <- wgt_data[115]
   11.46  u_feed.u_weight_fifo.g_entry[0].value_q[34]/D <- wgt_data[34]
   11.48  u_feed.u_weight_fifo.g_entry[3].value_q[24]/D <- wgt_data[24]
   11.54  u_feed.u_weight_fifo.g_entry[2].value_q[24]/D <- wgt_data[24]
   11.57  u_feed.u_weight_fifo.g_entry[0].value_q[65]/D <- wgt_data[65]
   11.58  u_feed.u_weight_fifo.g_entry[6].value_q[24]/D <- wgt_data[24]
   11.60  u_feed.u_read_data.g_bank[13].word_q[40]/D <- bank_rdata[872]
   11.74  u_collector.data_q[246]/SI <- u_collector.g_entry[2].g_column[11].column_q[3]/QN
   11.94  u_feed.u_weight_fifo.g_entry[0].value_q[117]/D <- wgt_data[117]
   11.96  u_feed.u_weight_fifo.g_entry[5].value_q[134]/D <- wgt_data[134]
   12.10  u_feed.u_weight_fifo.g_entry[3].value_q[242]/D <- wgt_data[242]
   12.11  u_collector.g_entry[0].g_column[10].column_q[122]/SI <- u_collector.g_entry[1].g_column[10].column_q[119]/QN
   12.11  u_feed.u_weight_fifo.g_entry[0].value_q[242]/D <- wgt_data[242]
   12.11  u_feed.u_weight_fifo.g_entry[0].value_q[66]/D <- wgt_data[66]
   12.14  u_feed.u_weight_fifo.g_entry[2].value_q[221]/D <- wgt_data[221]
   12.16  u_feed.u_read_data.g_bank[15].word_q[4]/D <- bank_rdata[964]
   12.26  u_feed.u_desc_queue.g_entry[1].value_q[2]/SI <- u_feed.u_desc_queue.g_entry[2].value_q[15]/QN
   12.26  u_feed.u_weight_fifo.g_entry[3].value_q[251]/D <- wgt_data[251]
   12.29  u_feed.u_weight_fifo.g_entry[0].value_q[99]/D <- wgt_data[99]
   12.31  u_feed.u_weight_fifo.g_entry[4].value_q[134]/D <- wgt_data[134]
   12.31  u_feed.u_weight_fifo.g_entry[7].value_q[134]/D <- wgt_data[134]
   12.31  u_feed.u_weight_fifo.g_entry[6].value_q[134]/D <- wgt_data[134]
   12.33  u_feed.u_weight_fifo.g_entry[4].value_q[65]/D <- wgt_data[65]
   12.34  u_feed.u_read_data.g_bank[12].word_q[62]/D <- bank_rdata[830]
   12.37  u_feed.u_weight_fifo.g_entry[2].value_q[239]/D <- wgt_data[239]
   12.40  u_feed.u_weight_fifo.g_entry[1].value_q[34]/D <- wgt_data[34]
   12.42  u_feed.u_weight_fifo.g_entry[3].value_q[18]/D <- wgt_data[18]
   12.46  u_feed.u_desc_queue.g_entry[3].value_q[2]/D <- desc_data[2]
   12.48  u_feed.u_weight_fifo.g_entry[7].value_q[225]/D <- wgt_data[225]
   12.50  u_feed.u_weight_fifo.g_entry[8].value_q[157]/D <- wgt_data[157]
   12.52  u_feed.u_weight_fifo.g_entry[5].value_q[66]/D <- wgt_data[66]
   12.54  u_feed.u_weight_fifo.g_entry[8].value_q[226]/SI <- u_feed.u_weight_fifo.g_entry[6].value_q[170]/QN
   12.61  u_feed.u_weight_fifo.g_entry[8].value_q[24]/D <- wgt_data[24]

Example paths
-------------

One path for each class, the worst of its class. Launch is the early clock arrival at the
launching register (for an input port, at the register from which the port's budget counts) and
capture the late arrival at the capturing register, both in ps. The slack is sign-off's and the
arrivals are from the rerun of the same view, which listed no path over 30 ps (so the tile
inputs and gate enables have none). The last four rows are from the flat view, where the tile's
registers can be seen. Names under ``u_feed`` are given without that prefix.

=================== ============================================================ ======= ======= =======
Class               Path                                                         slack   launch  capture
=================== ============================================================ ======= ======= =======
``desc_data``       ``desc_data[20]`` to ``u_desc_queue.g_entry[3]``             +3.98   219.9   253.7
                    ``.value_q[20]/D``
``wgt_data``        ``wgt_data[126]`` to ``u_weight_fifo.g_entry[7]``            +6.69   219.9   254.6
                    ``.value_q[126]/D``
scan, top           ``u_weight_fifo.g_entry[6].value_q[255]/QN`` to              +9.91   227.6   257.7
                    ``g_entry[7].value_q[255]/SI``
``bank_rdata``      ``bank_rdata[773]`` to ``u_read_data.g_bank[12]``            +10.37  219.9   259.3
                    ``.word_q[5]/D``
``psum_ready``      ``psum_ready`` to ``u_collector.beat_q[0]/D``                +13.12  219.9   254.3
core registers      ``u_wave.u_intake.g_entry[1].value_q[240]/QN`` to            +13.84  220.0   254.9
                    ``u_wave.u_table.wave_q[240]/D``
scan, ring chain    ``u_ring.in_width_q[3]/QN`` to ``u_ring.kernel_q[0]``        +14.01  55.4    76.1
                    ``/SI``
synchronizers       ``u_ring.u_ack_sync.stage1_q/QN`` to ``stage2_q/D``          +16.74  30.2    36.7
ring inputs         ``ring_in_data[6]`` to ``u_ring.spare_q[6]/D``               +18.02  52.0    63.6
ring registers      ``u_reset.u_ring_sync.stage2_q/QN`` to                       +18.42  30.6    36.8
                    ``u_reset.ring_early_q/D``
output ports        ``u_ring.out_valid_q/QN`` to ``ring_out_valid``              +32.10  30.3    63.4
tile inputs         ``u_feed.beat_q[72]/QN`` to ``u_tile_0/wgt_data[72]``        +34.48
clock-gate enables  ``ring_in_valid`` to ``u_ring.u_spare_gate.u_icg/ENA``       +37.49
scan, tile pins     ``scan_in[1]`` to ``u_tile_1/operand_q[62]/SI``              +13.09  210.5   256.5
tile outputs        ``u_tile_11/...drain_q[16]/QN`` to ``u_collector``           +22.58  203.9   243.1
                    ``.g_entry[2].g_column[11].column_q[48]/D``
tile scan links     ``u_tile_1/g_channel[3].u_channel.drain_q[2]/QN`` to         +8.95   221.6   257.6
                    ``acc_q[2]/SI``
tile registers      ``u_tile_5/g_channel[3].u_channel``                          +10.86  202.9   236.4
                    ``.shadow_weight_q[50]/QN`` to ``active_weight_q[50]/D``
=================== ============================================================ ======= ======= =======

The worst path as sign-off reports it (clock trees folded)::

   0.2200 v input external delay
   0.2297 v desc_data[20] (in)
   0.2450 v rebuffer13/Y (BUFx2_ASAP7_75t_L)
   0.2698 v hold45624/Y (HB2xp67_ASAP7_75t_L)
   0.2700   data arrival time
   0.2538 ^ u_feed.u_desc_queue.g_entry[3].value_q[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2618   clock uncertainty
   0.2660   library hold time
   0.0040   slack (MET)

Why they are short
------------------

Input ports. A port's minimum input delay is 0 from the clock arrival of the register nearest
the mean of the top's registers, taken early (about 220 ps at FF). The capturing register is
taken late, 254 to 260 ps for the north and west edge registers. So capture follows launch by
34 to 40 ps, and no common clock path is credited. About 24 ps of that is the 5% early and
late derates on some 240 ps of tree, and the rest is these registers' own clocks lying later
than the mean. With 8 ps of uncertainty and 4 to 6 ps of library hold each such path needs
about 50 ps of data delay, and the worst ones have 50 to 54 ps, the port's driver, a repair
buffer and one delay cell. The ``desc_data`` and ``wgt_data`` bits each fan out to every
queue or FIFO entry (four and nine), and their repair buffers and delay cells are shared among
several entries (the worst path's ``HB2xp67`` drives three).

Scan links within the top. A flop's ``QN`` goes straight to the next flop's ``SI`` with no
logic, so the data delay is the flop's own clock-to-output and a wire (about 30 to 40 ps). Capture follows
launch by about 30 ps where the two flops sit on different gated clocks, and 17 to 26 ps of
that comes back as common-path credit. The worst links are in the weight FIFO, the descriptor
queue and the collector, whose entries hang on clock gates of their own.

Core registers. The worst are the wave intake entries into ``u_wave.u_table.wave_q``, a flop
and one gate (42 ps of data) across clock gates 35 ps apart, 21 ps of it credited.

Ring domain. The ring tree is short (30 to 55 ps), so its derates and skews are small. The
ring's scan links and ports keep 14 to 18 ps, and no ring path is under 14 ps.

Synchronizers. Both flops of a synchronizer sit on the same leaf, and the common-path credit
takes back nearly all of the 6.5 ps that the derates put between their clocks. The
``DFFHQNx1`` flop asks about 10 ps of hold, though, and with the 8 ps of uncertainty stage 2
keeps 17 ps over its stage 1 (28 ps from clock to output) and one gate.

Tile pins, output ports and clock-gate enables. None is under 20 ps. Tile outputs come from
tile registers through the tile's output logic (about 60 ps of data delay), the tile's views ask
for little hold at their inputs, and the output ports and the gate enables are reached through
a few gates of logic each.

Ring synchronizers and the ECO's new path
-----------------------------------------

``clk`` to ``ring_clk`` and back is a hold false path in both modes, so the first stage of a
ring synchronizer is hold-checked only from the ring's own reset logic. Sign-off's slacks (FF,
both modes):

=========================================== ==================================== ========
Endpoint                                    Worst start                          slack
=========================================== ==================================== ========
``u_ring.u_ready_sync.stage2_q/D``          ``u_ring.u_ready_sync.stage1_q``     +17.33
``u_ring.u_ack_sync.stage2_q/D``            ``u_ring.u_ack_sync.stage1_q``       +16.74
``u_ring.u_ready_sync.stage1_q/D``          ``u_reset.ring_logic_q``             +85.80
``u_ring.u_ack_sync.stage1_q/D``            ``u_reset.ring_logic_q``             +85.92
``u_reset.u_ring_sync.stage2_q/D``          ``u_reset.u_ring_sync.stage1_q``     +23.41
``u_config.u_running_sync.stage2_q/D``      ``u_config.u_running_sync.stage1_q`` +17.13
``u_reset.u_core_sync.stage2_q/D``          ``u_reset.u_core_sync.stage1_q``     +22.78
``u_config.u_req_sync.stage2_q/D``          ``u_config.u_req_sync.stage1_q``     +24.24
=========================================== ==================================== ========

The first stages of the two reset synchronizers have no hold check, because their inputs are
the asynchronous reset ports. From ``u_ring.u_ready_sync.stage2_q`` the shortest path today
runs through six gates to ``u_ring.in_ready_q/D`` (+71.8 ps, rerun). Stage 2 of the ready
synchronizer is clocked at 30.27 ps early and 36.37 ps late from ``clkbuf_leaf_3_ring_clk``.

The ring's spare flops (``spare_m0_sdfh_1`` to ``_4`` and ``spare_m1_sdfh_1`` to ``_4``) sit
behind ``spare_m0_icg_1`` and ``spare_m1_icg_1``. These gates take ``ring_clk`` straight from
``clkbuf_0_ring_clk``, in the place of a leaf buffer, so the spare flops are clocked at 30.10
to 30.16 ps early and 36.11 to 36.31 ps late. That is the same as the synchronizer, not a gate
delay behind it. The existing link from ``spare_m0_sdfh_1/QN`` to ``spare_m0_sdfh_2/SI`` has
the same clock relation and no logic, and holds +15.87 ps (``spare_m1``: +15.90 ps). The new
path from stage 2 through an inverter to a spare flop's ``D`` adds the inverter and about 25 um
of wire (stage 2 is placed at 26.0, 3.0 um, the ``spare_m0`` flops at about 10.9, 13.6 um and
the ``spare_m1`` flops at about 40.9, 13.6 um), and ``DFFHQNx1`` switches 2 ps sooner than the
spare flop. From these arrivals we expect about +20 ps. This is an estimate, and the path must
be timed once the ECO has placed it.

Against release 1.2
-------------------

Both releases were timed flat in the same way, each reproducing its own flat check. The input
ports are the class that lost the margin:

===================================== ========= ========= ========= =========
Class                                 1.2       1.2       1.3       1.3
                                      < 20 ps   worst     < 20 ps   worst
===================================== ========= ========= ========= =========
input ports, ``desc_data``            1         +19.2     44        +3.6
input ports, ``wgt_data``             0         +26.4     732       +6.0
input ports, ``bank_rdata``           0         +34.2     368       +10.6
input ports, ``psum_ready``           1         +17.0     6         +11.5
scan shift, inside a tile             9,012     +9.8      8,892     +9.0
scan shift, within the top            2,234     +12.4     2,625     +11.7
tile registers, inside a tile         2,364     +11.9     2,808     +10.9
core registers of the top             145       +14.6     159       +14.6
scan shift, ring chain                64        +15.0     55        +14.3
synchronizer stages                   3         +16.2     3         +16.9
scan shift, into or out of a tile     0         +27.1     2         +13.1
output ports                          1         +17.6     0         +23.6
===================================== ========= ========= ========= =========

The clock relation of the input ports hardly moved. Over each interface's worst 50 paths,
capture follows launch by 33.6 to 36.6 ps in release 1.2 and 34.7 to 39.6 ps in release 1.3.
What changed is the delay on the data path:

============== ============== ============== ============== ==============
Interface      data, 1.2      data, 1.3      delay cells,   delay cells,
               (ps, median)   (ps, median)   1.2 (mean)     1.3 (mean)
============== ============== ============== ============== ==============
``bank_rdata`` 86.4           66.4           3.7            2.5
``desc_data``  76.4           62.0           1.4            1.2
``wgt_data``   76.6           62.9           2.0            1.2
============== ============== ============== ============== ==============

In release 1.2 these paths were repaired well past the aim and kept 19 to 34 ps. In release
1.3 they carry one delay cell fewer and 14 to 20 ps less delay. The clock tree stage left the
``bank_rdata`` paths at +10.0 ps in both releases. The route stage's repair on global-route
wires (15 ps margin) found 1,412 violating endpoints and inserted 1,463 cells in release 1.3,
against 2,998 and 2,268 on the 1.1 layout, and ended at +12.7 ps. The stage's own report then
gives +8.5 ps after detailed routing::

   setup WNS on global routes 10.1 ps, hold WNS at the fast corner 12.7 ps
   Startpoint: desc_data[20] (input port clocked by clk)
            8.50   slack (MET)

Sign-off's extraction takes a further 4.5 ps off the same path. It puts the capturing register's
clock 8.5 ps later than the flow's timer does (253.8 against 245.3 ps) and the reference
register's only 4.6 ps later (220.0 against 215.4 ps). The top has 4,166 hold cells now against
4,926 in release 1.2. Why the route stage of release 1.3 saw half as many violators on its
global routes was not traced.

The tile's own scan links lost 0.8 ps with the tile's spare cells (tile sign-off +9.4 to
+8.6 ps), and the other classes moved by less than 1.5 ps. The ring domain, the synchronizers
and the ports of the south-west corner kept their margins.

What was not checked
--------------------

- Hold at the slow and typical corners, which were not part of this work.
- Release 1.2's sign-off slacks endpoint by endpoint, since its sign-off folder is gone. Its
  comparison rests on the flat view and on the flow's fast extraction with the tile's view,
  where release 1.2 reads +12.4 ps and release 1.3 +6.2 ps worst.
- The cause of the smaller route-stage repair of release 1.3, and the hold cells by class
  (``make hold-report`` was not run on either build).
- The ECO's new synchronizer path, which does not exist yet. Its figure above is an estimate.
- Output ports in the rerun, which uses another reference register than sign-off. Their
  sign-off slack is +32.1 ps or more.

Hold repair of releases 1.0 and 1.1
-----------------------------------

The top closed hold at sign-off with +6.9 ps at the fast corner (row 35), and
+5.3 ps in the flat run of ``make checks``, behind 8,366 hold buffers:
7,216 from the repair after the clock tree and 1,150 from the repair on
global-route wires. We counted the buffers by the paths they delay
(``make hold-report``, ``scripts/hold_buffers.tcl`` on ``7_cts.odb`` and
``8_route.odb``), found a cause in the flow for two of the classes, and
changed the flow there. The minimum input delays stay at 0, as the
specification gives them, and no RTL changed.

How the buffers are counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
