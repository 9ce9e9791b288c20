Periphery of the top
====================

This section covers the parts of ``oxb_top`` around the operand feed and
the tiles: the reset stages (``oxb_reset``), the configuration ring node
(``oxb_ring``), the core side of the commit handshake (``oxb_config``), the
partial-sum collector (``oxb_collector``) and the way the top joins the scan
chains. Module and port names are those of the unit boundaries section.

Resets
------

Each reset port passes its own ``oxb_reset_sync`` and then a short chain of
registers, all with synchronous reset. Every domain has two kinds of reset.
The logic reset clears the state of the units. The port reset clears the
registers that drive a ready or valid port, and it asserts one cycle before
the logic reset and releases one cycle after it. A ready output therefore
falls before the logic behind it is cleared and rises only after that logic
has run for a cycle, so no transfer is accepted into logic in reset.

In the core domain the synchronizer feeds one register for each branch of
the reset tree (the west column, each of the three groups in the spine, and
the east column). Each branch has a second register, and a third register
gives the logic reset where it is used: one for the feed and ``u_config``,
one for the collector, and one beside each tile. Every tile therefore gets
its reset exactly three registers after the synchronizer, the same as the
top's own logic, and all twelve tiles and the top enter and leave reset in
the same cycle. The port resets are formed in the west and east branches
from the first and third registers (``core_port_rst_n`` for the feed's
``desc_ready`` and ``wgt_ready``, ``collector_port_rst_n`` for
``psum_valid``). The copies of the tree are equal registers on purpose, so
synthesis must keep them (register policy keep with kept registers). The
trial synthesis merged them without that setting.

The ring domain has the same chain without a tree. Its first register after
the synchronizer is also ``ring_running``, the indication that the core
synchronizes, so the core learns of a ring reset two ring cycles before the
shadow registers and the request toggle are cleared.

Cycle n below is the clock period that follows rising edge n, and edge 0
is the first edge that samples the reset pin at its new level. The figures
were read from a simulation of ``oxb_reset``.

=================================================== ============ =================
Stage                                               Low from     High from
=================================================== ============ =================
core synchronizer output                            cycle 1      cycle 1
core tree, first level                              cycle 2      cycle 2
core tree, second level                             cycle 3      cycle 3
core logic reset (feed, config, collector, tiles)   cycle 4      cycle 4
core port resets                                    cycle 3      cycle 5
``desc_ready``, ``wgt_ready``, ``psum_valid``       cycle 4      cycle 6 or later
ring synchronizer output                            cycle 1      cycle 1
``ring_running``                                    cycle 2      cycle 2
ring logic reset                                    cycle 4      cycle 4
ring port reset                                     cycle 3      cycle 5
``ring_in_ready``                                   cycle 4      cycle 6
=================================================== ============ =================

A register under a logic reset shows its reset value from the cycle after
the reset goes low (cycle 5), and it makes its first normal update at the
end of cycle 4 after release. The shadow registers and the request toggle
are cleared at the end of ring cycle 4, three ring cycles after
``ring_running`` fell. The reset pins must stay low for at least 8
``ring_clk`` cycles with both clocks running (interface specification,
Resets): the ring's port reset acts at edge 4, the fifth edge that samples
the pin low, the synchronizer may take one cycle more to see the assertion,
and 8 cycles match the interface's 8-cycle bound on the outputs, so every
ready and ``ring_out_valid`` is low when a reset of legal length ends.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or register
     - Core reset alone (``rst_n``)
     - Ring reset alone (``ring_rst_n``)
   * - ``desc_ready``, ``wgt_ready``
     - low from cycle 4 to cycle 6 or later, then the feed's rule after a
       core reset
     - unchanged
   * - ``bank_req_*``
     - the feed's requests stop
     - unchanged
   * - ``psum_valid``
     - low from cycle 4 to cycle 6 or later, buffer and output register
       emptied, a window cut short never gets ``psum_last``
     - unchanged
   * - tiles
     - reset in the same cycles as the top's logic
     - unchanged
   * - active configuration
     - zero from cycle 5, a fresh commit is needed
     - unchanged
   * - ``ack_q``, ``commit_pending``, ``core_ready``
     - cleared, then the acknowledge is aligned to the request
     - held at 0 while the core sees the ring in reset, then aligned to the
       request (0)
   * - ``ring_in_ready``
     - unchanged. Local writes, commits and reads wait while the ring sees
       an unacknowledged commit and ``core_ready`` high. Once the ring sees
       ``core_ready`` low, a local commit is dropped and a local read is
       answered at once with ``0xC1``.
     - low from ring cycle 4 to ring cycle 6
   * - ``ring_out_valid``, ``ring_out_data``
     - unchanged
     - ``ring_out_valid`` low from ring cycle 4 (it takes the port reset),
       a packet half passed on is cut
   * - shadow registers, request toggle
     - unchanged
     - zero from ring cycle 5
   * - ring input buffer and packet state
     - unchanged
     - emptied, bytes in the buffer are lost

A ring reset is meant for every node of the ring together, because a node
downstream of a reset node waits for the rest of a packet that was cut.

Configuration ring
------------------

``oxb_ring`` runs on ``ring_clk``. Bytes from ``ring_in_*`` enter a
two-entry buffer (``head`` and ``spare``), so ``ring_in_ready`` is a register
that stays high while the spare entry is free. The byte at the head is
decoded by its place in the packet (``body`` counts the bytes still to
come). A header is ``{op[1:0], hop[5:0]}``.

* A header with hop not 0 leaves through the output register as
  ``{op, hop - 1}``, and the rest of its packet follows unchanged (two more
  bytes for op 0, none for the others).
* A local write (op 0, hop 0) takes an address byte and a data byte. The
  data byte is written into the shadow register of that address, and other
  addresses are ignored.
* A local commit (op 1, hop 0) flips the request toggle when the
  synchronized ``core_ready`` is high, and is otherwise consumed without
  effect.
* A local read (op 2, hop 0) is answered in its place. Its header leaves as
  the reply header, ``0xC0``, or ``0xC1`` while no commit has been taken
  with ``core_ready`` high since the ring last saw it low
  (``commit_kept_q``). Its address byte leaves as the register's value from
  the active configuration, loaded into the output register when the
  address byte leaves the buffer.
* A reply (op 3) passes on unchanged at any hop.

The ring holds a local write, commit or read header at the head while a
commit is unacknowledged (request toggle differs from the synchronized
acknowledge) and the synchronized ``core_ready`` is high. A core that is
not ready drops the pending commit anyway, so nothing waits for the core's
state itself. ``ring_in_ready`` falls in the cycle after such a header is
taken, so no byte behind it enters until the header may go on, and packets
behind the held one wait too. A forwarded byte waits only for the output register.
For example, ``00 05 3c 40`` (write 0x3c to address 0x05, then commit) sets
the pad register and flips the toggle, and the next local write waits until
the core has taken the commit.

Shadow registers
~~~~~~~~~~~~~~~~

Each address has its own clock-gated bank, reset to 0 by the ring logic
reset. Only the bits that ``cfg_t`` holds are kept.

======= ====================== ======== =====================================
Address Register               Bits     Fields
======= ====================== ======== =====================================
0x00    ``in_width_q``         8        in_width_m1
0x01    ``in_height_q``        8        in_height_m1
0x02    ``out_width_q``        8        out_width_m1
0x03    ``kernel_q``           6        kernel_h_m1 (2:0), kernel_w_m1 (5:3)
0x04    ``step_q``             6        stride_m1 (1:0), dilation_m1 (4:2),
                                        skew_half (data bit 7)
0x05    ``pad_q``              8        pad_top (3:0), pad_left (7:4)
0x06    ``groups_q``           6        groups_m1
0x07    ``skew_q``             4        skew
0x08    ``row_base_q``         8        row_base
0x09    ``row_pitch_q``        8        row_pitch
======= ====================== ======== =====================================

Other ring registers
~~~~~~~~~~~~~~~~~~~~

================== ===== ============== =============================================
Register           Bits  Reset          Use
================== ===== ============== =============================================
``in_ready_q``     1     0 (port reset) drives ``ring_in_ready``
``head_q``         8     none, gated    byte being decoded
``spare_q``        8     none, gated    byte taken while the head waits
``head_valid_q``   1     0              head entry holds a byte
``spare_valid_q``  1     0              spare entry holds a byte
``body_q``         2     0              bytes of the packet still to come, 3 for
                                        a local read's address byte
``local_q``        1     0              the packet is for this node
``address_q``      8     none, gated    address of a local write
``out_valid_q``    1     0 (port reset) drives ``ring_out_valid``
``out_data_q``     8     none, gated    drives ``ring_out_data``
``req_q``          1     0              request toggle
``commit_kept_q``  1     none, gated    a commit taken with ``core_ready`` high since
                                        the ring last saw it low (loaded while it is
                                        low, so every ring reset sets its value)
================== ===== ============== =============================================

The synchronizers ``u_ack_sync`` and ``u_ready_sync`` bring the acknowledge
toggle and ``core_ready`` into the ring domain and are reset to 0 by the
ring logic reset.

Commit handshake
----------------

A commit is a request toggle in the ring domain (``req_q``) and an
acknowledge toggle in the core domain (``ack_q``), each read through
``oxb_sync`` on the other side. In ``oxb_config`` the acknowledge is also
the seen-request value. A commit is pending while the synchronized request
differs from it and the core sees the ring running. ``commit_pending`` is a
register, and the feed answers with ``commit_take`` when its new-config
descriptor is at the head and no window is in flight. At the end of that
cycle ``cfg_q`` takes the shadow registers, the acknowledge flips and
``commit_pending`` falls.

These rules hold (they include the fixes of the second design review):

1. While the core sees ``ring_running`` low, ``ack_q`` is held at 0 (the
   request's reset value), ``commit_pending`` and ``core_ready`` are low,
   and the active configuration is kept.
2. In the first cycle in which the core is out of reset and sees the ring
   running, ``ack_q`` takes the synchronized request, and ``core_ready``
   rises together with it. This happens after a core reset and after a
   ring reset.
3. The ring holds a local write, commit or read while the previous commit
   is unacknowledged and it sees ``core_ready`` high. A local commit that it
   takes while it sees ``core_ready`` low is dropped, and a local read is
   then answered at once.
4. ``ring_running`` falls two ring cycles before the shadow registers and
   the request toggle are cleared, so the core stops reading the request
   while the shadow registers are still valid.
5. After a core reset the feed drops descriptors without new_config and
   keeps ``wgt_ready`` low until one with new_config arrives (the feed's
   own rule).

The copy from the shadow registers to ``cfg_q`` is a qualified crossing.
The shadow bits are stable from at least one ring cycle before the request
flips (the commit header follows the last data byte) until the ring has seen
the acknowledge, because rule 3 holds back every local write meanwhile while
the core is ready, and a core that is not ready makes no copy. The
core takes the copy at least three core cycles after the request flip (two
synchronizer stages and the ``commit_pending`` register). The path needs a
maximum delay of one core period in the constraints, and a false path is
not enough.

Two cases are decided by timing alone and the host must allow for them.
A commit that the ring accepts within about three ring cycles before a core
reset can be acknowledged by rule 2 without being applied, which is why a
fresh commit is always needed after a core reset. A commit that the core
takes in the cycle in which it first sees a ring reset is applied, because
the shadow registers are still valid then. Nothing at the ports shows which
way that went, so the interface specification (Resets) has a sequencer
reset the ring alone only while no commit waits for the read that confirms
it.

=============== ===== ========== ================================================
Register        Bits  Reset      Use
=============== ===== ========== ================================================
``ack_q``       1     0          acknowledge toggle and seen-request value
``ready_q``     1     0          ``core_ready`` to the ring
``pending_q``   1     0          ``commit_pending`` to the feed
``cfg_q``       70    0, gated   active configuration (``cfg_t``)
=============== ===== ========== ================================================

The synchronizers ``u_req_sync`` and ``u_running_sync`` are reset by the
core logic reset. They hold real values two cycles after its release, and
until then the ring reads as in reset, so rule 2 waits for them.

Collector
---------

The collector sits in the east column. In the ``drain_valid`` cycle it
copies the twelve drain registers straight into the buffer entry that the
write pointer marks, together with a thermometer mask of the live columns
made from ``drain_pixels_m1``. A drain register can change one cycle later,
so there is no stage in between. If placement needs one, a register stage
in the spine that delays data and ``drain_valid`` alike can be added.

The oldest full entry is sent as ceil(n / TILES_PER_BEAT) beats through the
output register (``psum_data``, ``psum_first``, ``psum_last`` and
``psum_valid``). Beat k carries columns k x TILES_PER_BEAT upward, and a slot
past the window's last pixel is zero because its select is off. The read
pointer and the beat counter are one-hot, and the beat multiplexer reads its
own copies of them (``select_read_q``, ``select_beat_q``), so its selects are
single gates on registers. ``psum_ready`` reaches its first register through
about five gates in the trial synthesis. When the last beat of an entry is
loaded, the entry is freed and ``drain_credit`` is high in the next cycle.

A core reset clears the pointers and the full flags at the end of cycle 4,
and the port reset keeps ``psum_valid`` low from cycle 4 until at least
cycle 6 after release. No beat of a window that was in the buffer or the
output register appears after the reset.

Credits
~~~~~~~

The buffer has one entry per credit (``DRAIN_CREDITS`` = 3), so a captured
window always finds a free entry. The loop for one window, counted from
cycle 0 in which the feed loads its last wave and takes a credit, with no
bank conflict and ``psum_ready`` high:

===== ==========================================================
Cycle Event
===== ==========================================================
0     last wave loaded, credit taken
1     grant of the last wave (L)
9     last step at the tiles (L + 8)
13    drain registers hold the window, ``drain_valid``
14    entry full, beat 0 loaded at the end
15    beat 0 at the port
19    beat 5 loaded, entry freed
20    ``drain_credit`` high
21    the credit can be taken again (the feed counts it at the end of 20)
===== ==========================================================

The loop is 21 cycles, and 15 + B cycles for a window of B beats. With C
credits and one window of R steps every R cycles, window k + C loads its
last wave in cycle C x R, so the stream runs without a stall when C x R is
at least 21. At C = 3 that is R of 7 or more, and R = 9 has 6 cycles to
spare. C = 2 would need R of 11 or more. Below R = 7 the credits set the
rate, one 12-pixel window every 7 cycles at OC = 3 and 4 (and every 6 at
OC = 2), before the port's one beat a cycle would. A simulation of the
collector with a credit model of the feed measured ``drain_credit`` 20
cycles after the load (the model counts the credit in the pulse cycle) and
no stall over 60 windows at R = 9.

=================== =========== ============== ===========================================
Register            Bits        Reset          Use
=================== =========== ============== ===========================================
entry data          3 x 12 x    none, gated    drain registers of one window, one clock
                    32 x OC                    gate per entry and column
entry live mask     3 x 12      0, gated       columns 0 to n-1 of that window
``full_q``          3           0              entry holds a window
``write_q``         3           entry 0        one-hot write pointer
``read_q``          3           entry 0        one-hot read pointer
``beat_q``          6           beat 0         one-hot beat counter
``select_read_q``   3           entry 0        copy of ``read_q`` for the beat multiplexer
``select_beat_q``   6           beat 0         copy of ``beat_q`` for the beat multiplexer
``credit_q``        1           0              drives ``drain_credit``
``valid_q``         1           0 (port reset) drives ``psum_valid``
``data_q``          256         none, gated    drives ``psum_data``
``first_q``         1           0, gated       drives ``psum_first``
``last_q``          1           0, gated       drives ``psum_last``
=================== =========== ============== ===========================================

Scan chains
-----------

``scan_en`` goes to every tile and to the test enable of every clock gate.
Each tile has four chains. Tile chain q is chain q mod 4 of tile q / 4, and
core chain k (0 to 7) runs from ``scan_in[k]`` through tile chains 6k to
6k + 5 in that order to ``scan_out[k]``.

===== ==================================
Chain Tile chains in order
===== ==================================
0     tile 0 chains 0-3, tile 1 chains 0-1
1     tile 1 chains 2-3, tile 2 chains 0-3
2     tile 3 chains 0-3, tile 4 chains 0-1
3     tile 4 chains 2-3, tile 5 chains 0-3
4     tile 6 chains 0-3, tile 7 chains 0-1
5     tile 7 chains 2-3, tile 8 chains 0-3
6     tile 9 chains 0-3, tile 10 chains 0-1
7     tile 10 chains 2-3, tile 11 chains 0-3
===== ==================================

The top's own core-domain flops are stitched into chains 0 to 7 after
placement, by location. Chain 8 holds the ring-domain flops, and in RTL
``scan_out[8]`` is tied low until it is stitched. Synchronizer stages
(``oxb_sync`` and ``oxb_reset_sync``) stay out of every chain.

Tile instances and clock gates
------------------------------

Synthesis names an instance made in a generate loop with its block and
index as an escaped name (``\g_tile[0].u_tile``), and an array of instances
as ``\u_tile[0]``. The twelve tiles are therefore written out one by one as
``u_tile_0`` to ``u_tile_11``, and the netlist keeps these names. Tile c is
in group c / 4.

Every data register bank with an enable is clocked through
``oxb_clock_gate``: 15 gates in the ring (head, spare, output, address, the
commit record and one per shadow register), one in ``u_config`` and 41 in
the collector (36 entry column banks, 3 live masks, the data and the
flags). Single
control flops (valid bits, pointers and the packet state) hold through
their own logic.
