====
Scan
====

Every flop of both levels is a scan flop, except the synchronizer stages
(``stage1_q`` and ``stage2_q`` in ``oxb_sync`` and ``oxb_reset_sync``). After
the floorplan each ``DFFHQN`` is rebuilt as an ``SDFH`` of the same size and
Vt, with its SE pin on ``scan_en``. The chains are stitched by location after
the first global placement, as the layout flow describes. ASAP7's ``SDFH`` has
only a QN output, so each flop inverts the bit it shifts. A chain of N flops
therefore hands its bit out inverted when N is odd and unchanged when N is
even. The chain wiring itself holds only buffers.

In shift mode ``scan_en`` is 1 and ``clk`` and ``ring_clk`` both run at
100 MHz. The clock gates take ``scan_en`` as their test enable, so every
gated flop is clocked while shifting.

Chains
======

The stitching stage writes each level's chain lengths to
``build/LEVEL/scan_chains.txt``. The lengths below are those of the current
placement.

Tile
----

===== ================================== ======= ==========
Chain Ports                              Flops   Inverting
===== ================================== ======= ==========
0     ``scan_in[0]`` to ``scan_out[0]``  374     no
1     ``scan_in[1]`` to ``scan_out[1]``  373     yes
2     ``scan_in[2]`` to ``scan_out[2]``  373     yes
3     ``scan_in[3]`` to ``scan_out[3]``  373     yes
===== ================================== ======= ==========

That is 1,493 flops, every flop of the tile.

Top
---

Core chain ``k`` starts at ``scan_in[k]``, passes through tile chains ``6k``
to ``6k+5``, where tile chain ``q`` is chain ``q mod 4`` of tile ``q / 4``,
and ends with a run of the top's own core flops ahead of ``scan_out[k]``.
Chain 8 holds the ring domain's flops alone, so no chain crosses between
``clk`` and ``ring_clk``.

From release 1.3 each core chain ends with the four spare flops of one spare
module, the modules dealt to the chains from west to east, and chain 8 ends
with the eight spare ``ring_clk`` flops of the two modules beside the ring
node (specification, Spare cells). The spare flops sit behind their own clock
gate, whose test enable is ``scan_en``, so they shift like every other flop.
They go last because no functional register may have a register that
synthesis never made in its scan input: sign-off's equivalence from synthesis
could not decide ten spare flops placed within the runs. The tile has no spare
flop, and its chains are as before.

The runs are stitched by location after global placement, before the clock
tree exists. A shift link between flops on two clock leaves needs hold delay
at the fast corner where one within a leaf does not, so the clock tree stage
orders each run again by leaf once the tree is built
(``flow/oxb_top/scan_order.tcl``). Leaves follow their mean place in the run,
the flops of a leaf keep their run order, and the run's last flop stays last.
Lengths do not change. Links across leaves fell from 10,627 to 2,078 and the
shift paths' hold buffers from 1,579 to 318 (``runs/top_hold.rst``).

The lengths below are release 1.3's (release 1.3 run, ``build/oxb_top/scan_chains.txt``). Top
flops include the four spare flops at the end of each core chain and the eight at the end of
chain 8. Inversion follows from each chain's length and the inverter pairs of its links, as the
shift simulation reports it.

===== ========= ================================= ======= ==========
Chain Top flops Tile chains (tile.chain)          Flops   Inverting
===== ========= ================================= ======= ==========
0     1,838     0.0 0.1 0.2 0.3 1.0 1.1           4,078   no
1     1,837     1.2 1.3 2.0 2.1 2.2 2.3           4,076   no
2     1,837     3.0 3.1 3.2 3.3 4.0 4.1           4,077   yes
3     1,837     4.2 4.3 5.0 5.1 5.2 5.3           4,076   no
4     1,838     6.0 6.1 6.2 6.3 7.0 7.1           4,078   no
5     1,837     7.2 7.3 8.0 8.1 8.2 8.3           4,076   no
6     1,837     9.0 9.1 9.2 9.3 10.0 10.1         4,077   yes
7     1,837     10.2 10.3 11.0 11.1 11.2 11.3     4,076   no
8     122       none (ring domain)                122     no
===== ========= ================================= ======= ==========

The top has 14,820 scan flops of its own (40 of them spares) and the tiles 17,916, so the nine
chains hold 32,736 flops. Releases 1.1 and 1.2 had 4,167 to 4,169 flops in the core chains and
114 in chain 8.

Results
-------

Every chain handed back all 64 bits, on the placed netlists of both levels
and again on the latest ones, the routed tile (``8_route``) and the top after
its clock tree (``7_cts``, with the routed tile inside).

====== ========== ===== ========================================== ==========
Level  Stage      Chain Flops                                      Time
====== ========== ===== ========================================== ==========
tile   6_place    0-3   374, 373, 373, 373                         under 1 s
top    6_place    0-7   4,169, 4,168, 4,169, 4,167, 4,169, 4,168,  3 s
                        4,169, 4,167
top    6_place    8     114                                        same run
tile   8_route    0-3   as above                                   under 1 s
top    7_cts      0-8   as above                                   5 s
====== ========== ===== ========================================== ==========

The top's run takes 4,233 shift cycles. ``make scan-sim`` took 4 s in all on
the placed netlists and 6 s on the latest ones, with the cell models and the
netlists written afresh, so it adds seconds to CI. The tile's bench was also
run once in Verilator (two states, random start) on the placed netlist, with
the same result. The top's was not.

In the release 1.3 run, ``make scan-sim`` shifted 64 bits through all four
chains of the routed tile and all nine of the routed top with the spare flops
at the chain ends: every chain handed them back, and the run with one flop
cut out of a tile chain failed as it must.

The read-back ECO of release 1.2 adds no register, so its top has the same
chains. The ECO stage traces chain 8 through the routed database (114 flops)
and copies chains 0 to 7 from the 1.1 chain file, and ``make eco-scan-sim``
shifts through all nine chains of the ECO's routed top with the routed tile
inside: every chain handed back all 64 bits, in 3 s.

Faults
------

The check was run on private copies of the netlists with one fault each,
made by ``scripts/netlist_fault.py``. Each run failed with exit 1.

=============================================== ==========================================
Fault                                           Result
=============================================== ==========================================
tile: SI of one flop left open (``scan-cut``)   tile chain 0 wrong in all 64 bits
tile: that flop bypassed, the next flop takes   tile chain 0 wrong in 38 of 64 bits, the
its SI (``scan-skip``)                          first at bit 16 (the walking one)
top: one top flop of chain 2 bypassed           top chain 2 wrong in 36 of 64 bits, the
                                                first at bit 16
top, run with the tile netlist cut as above     core chains 0 to 7 wrong in all 64 bits,
                                                chain 8 passes
=============================================== ==========================================

The tile's flop was ``g_channel[1].u_channel.active_weight_q[8]`` and the
top's ``u_feed.g_middle[2].u_middle.g_output[1].word_q[19]``. An open SI pin
reads as unknown, so everything behind it on the chain is unknown.

``make scan-sim-fault`` repeats the first case on the tile and passes only if
the bench fails.

What it does not cover
======================

- No ATPG and no capture test. No cycle with ``scan_en`` at 0 is simulated,
  so the functional D inputs of the scan flops are not exercised here (the
  equivalence check covers them, with ``scan_en`` held at 0).
- No timing. The models have no delays, so hold on the shift paths rests on
  static timing in shift mode.
- The lengths come from the chain file of the same build. A chain stitched
  with a length that differs from its file fails, but that every scan flop is
  on some chain is left to the floorplan check.
- Synchronizer stages are not on any chain and are not tested.
- Every clock gate behaves as the project's model of ``ICGx1``. A gate with
  other pins (the ``DC`` cells, which layout does not use) stops the run.
