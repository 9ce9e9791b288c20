Operand and weight feed
=======================

``oxb_feed`` turns window descriptors into waves of bank requests and carries
both the bank data and the weights to the tiles. It holds the descriptor
queue (stage D), the twelve address generators (W1, W2, A1, A2), the read-data
registers (R0), the ingress and middle switches (R1, R2), the group repeaters
(R3) and the weight staging FIFO and pipeline. The request table and route
stage sit inside it as ``u_wave`` (``oxb_wave``). Its ports and the cycle
contract after the grant are those of Unit boundaries (oxb_feed ports, Timing
of one grant).

Nothing here stalls after the request table. The only back-pressure inside
the feed is ``wave_ready`` into the address generators and ``wgt_pop`` out of
the weight FIFO.

Descriptor queue
----------------

``oxb_desc_queue`` holds ``DESC_DEPTH`` = 4 descriptors. Only bits 20:0 are
stored, because bits 63:21 are reserved. Entry 0 is always the head, and a pop
shifts the other entries down, so the generators read the head straight from
a register. ``desc_ready`` is a register set when the queue will have room
after this cycle's push and pop.

A descriptor without ``new_config`` leaves the head as soon as the generators'
first stage is free. A descriptor with ``new_config`` stops at the head until
all of the following hold in one cycle:

* ``commit_pending`` is high,
* the generators hold no window (W1, the current window, A1, the store and
  the offer register are empty),
* ``oxb_wave`` reports ``idle``.

The queue then raises ``commit_take`` for one cycle, and the configuration
block copies its shadow registers at the end of that cycle. The generators
keep their own registered copy of ``cfg`` (see below), so the descriptor is
released two cycles after ``commit_take``. A flag then marks the head as
committed until it leaves, which keeps a ``commit_pending`` that falls late
from starting a second copy.

After a core reset the queue is not armed. Descriptors without ``new_config``
are accepted (``desc_ready`` stays high) and dropped. The first descriptor
with ``new_config`` arms the queue and is stored. ``wgt_ready`` stays low
while the queue is not armed, so the weight source must restart at that
window.

``desc_ready`` and ``wgt_ready`` are reset by ``port_rst_n``, which falls a
cycle before ``rst_n`` and rises a cycle after it. The rest of the feed uses
``rst_n``.

Address generators
------------------

Each column ``c`` computes pixel ``c`` of the window. The window's input rows
are the same for every column that did not wrap into the next output row, so
the row arithmetic is done twice (row 0 and row 1 of the window) in
``oxb_addr_gen`` and shared. Each ``oxb_addr_gen_column`` does the column
arithmetic and picks row 0 or row 1 by its wrap bit.

The stages are:

W1
  Each column forms ``ox = out_x + c``. The wrapped pixel
  ``out_x + c - out_width`` is formed as ``out_x + c + ~out_width_m1`` in 10
  bits, and the column wraps when it is not negative. ``used`` is
  ``c <= count_m1``. The shared part forms the window's first input rows
  ``y0 = out_y * S - pad_top`` and ``y1 = y0 + S``.
W2
  Each column forms ``base_x = ox * S - pad_left`` (12 bits, signed), and the
  shared part forms the row words ``row_base + y * row_pitch`` (mod 256) of
  both rows. This is the current-window register, which stays while the
  sequencer steps the taps.
Sequencer
  Counters ``g``, ``kx`` and ``ky`` run in tap order
  ``t = (ky * KW + kx) * G + g``, with running offsets ``kx * D``,
  ``ky * D`` and ``ky * D * row_pitch`` (mod 256). One tap is issued per
  cycle. At the last tap the counters clear and the next window loads from
  W1 in the same cycle.
A1
  Each column forms ``ix = base_x + kx * D``. The shared part forms, for both
  rows, ``iy = y + ky * D``, the row test ``0 <= iy <= in_height_m1``, the
  skew term ``skew * ys`` (mod 16, with ``ys = iy``, or ``iy / 2`` under
  ``skew_half``) and the row word ``row_base + iy * row_pitch + g``
  (mod 256).
A2
  Each column applies the column test ``0 <= ix <= in_width_m1`` and forms
  ``need = used & column test & row test``,
  ``bank = ix[3:0] + ix[7:4] + skew term`` (mod 16) and
  ``word = row word + ix[7:4] * G`` (mod 256). The wave is written into the
  store.

Both multiplies by ``row_pitch`` are split this way. ``y * row_pitch`` is done
once per window in W2, and ``ky * D * row_pitch`` grows by the constant
``D * row_pitch`` on each kernel row. Only the small product ``ix[7:4] * G``
(4 by 7 bits) is formed for every tap. Because every sum is taken mod 256 or
mod 16, negative and out-of-range coordinates wrap harmlessly, and their
columns have ``need`` low anyway.

The generators register ``cfg`` once (``layer_q``) together with
``D * row_pitch`` and ``G``. The configuration block sits elsewhere in the
west column, and the copy keeps that wire out of the address arithmetic. The
copy can lag ``cfg`` because ``cfg`` only changes while no window is in
flight, and the queue releases the next descriptor after the copy has caught
up.

Flow control
~~~~~~~~~~~~

Waves out of A2 go into a three-entry store, and the offer register
(``wave_valid`` and the wave fields) refills from the oldest entry whenever it
is empty or taken. The sequencer issues a tap only while the store and A1
together hold fewer than three waves. That test reads registers alone, so
``wave_ready``, which comes late from the grant loop, drives only the offer
register's clock gate, the store pointers and the counts. At one take per
cycle the store holds one wave and A1 one, so the generators offer a wave in
every cycle, across window boundaries too and also at ``R`` = 1.

The setup stages stall instead. W2 loads when the current window is empty or
finishes its last tap in this cycle, and W1 loads when W2 does or is empty.

Cycle table
~~~~~~~~~~~

With every stage empty, a descriptor accepted at ``desc_ready`` in cycle
``d`` moves as follows.

===== ========================================== ==============================
Cycle Without ``new_config``                     With ``new_config``
===== ========================================== ==============================
d     accepted, entry loads                      accepted, entry loads
d+1   head, W1 loads                             head waits, commit decided
d+2   W2 loads (current window)                  ``commit_take``
d+3   tap 0 issued, A1 loads                     ``cfg`` carries the new values
d+4   A2, store entry loads                      head released, W1 loads
d+5   offer register loads                       W2 loads
d+6   ``wave_valid`` with tap 0                  tap 0 issued, A1 loads
d+7                                              A2, store entry loads
d+8                                              offer register loads
d+9                                              ``wave_valid`` with tap 0
===== ========================================== ==============================

Later taps follow one per cycle, and the taps of the next window follow the
last tap of this one without a gap.

Example
~~~~~~~

Take a 28 x 28 input with two channel groups, a 3 x 3 kernel at dilation 2,
stride 1 and padding 2, so the output is 28 wide (``out_width_m1`` = 27).
The row pitch is 4 (two 16-pixel blocks times ``G`` = 2), ``row_base`` is
0x10 and ``skew`` is 5. The window has 12 pixels from ``out_x`` = 20,
``out_y`` = 3. Columns 0 to 7 are pixels 20 to 27 of row 3, and columns 8 to
11 wrap to pixels 0 to 3 of row 4.

W1 and W2 give ``y0 = 1`` and ``y1 = 2``, row words 0x14 and 0x18,
``base_x = 18`` for column 0 and ``base_x = -2`` for column 8 (wrapped,
``ox = 0``).

At tap 9 the sequencer holds ``ky = 1``, ``kx = 1``, ``g = 1``, so both
offsets are 2 and the row offset is ``2 * 4 = 8``.

====== ===== ===== ======= =========== ========== ==== ====
Column ix    iy    inside  skew term   row word   bank word
====== ===== ===== ======= =========== ========== ==== ====
0      20    3     yes     15          0x1D       4    31
7      27    3     yes     15          0x1D       11   31
8      0     4     yes     4           0x21       4    33
11     3     4     yes     4           0x21       7    33
====== ===== ===== ======= =========== ========== ==== ====

Column 0 gets bank ``(4 + 1 + 15) mod 16 = 4`` and word
``0x1D + 1 * 2 = 31``. Columns 0 and 8 want bank 4 with different words, so
the request table serves one of them in a later cycle. At tap 0 (all offsets
zero) column 8 reads ``ix = -2``, which is padding, and its ``need`` is low.

Bank data path
--------------

The data path has no flow control. Every register bank loads only when the
setting for its cycle says so, and otherwise holds.

===== ===================================================================
Cycle Stage
===== ===================================================================
G+1   ``bank_req_valid`` at the ports, and the read-data valid delay starts
G+3   R0: bank ``b`` loads ``bank_rdata`` when it was requested in G+1
G+4   R1: output ``m`` of ingress switch ``q`` loads bank ``4q + sel``
G+5   R2: output ``g`` of middle switch ``m`` loads output ``m`` of ingress
      switch ``sel``
G+6   R3: lane ``m`` of group ``g``'s repeater loads output ``g`` of middle
      switch ``m``, and the tile controls from the route stage load beside it
G+7   ``group_egress``, ``tile_opnd_load``, ``tile_opnd_zero`` and
      ``tile_opnd_lane`` at the tiles
===== ===================================================================

The route stage delivers the tile controls in G+6, one register short of the
tiles. The repeaters hold that last register so that the controls of group
``g`` are placed with its egress bus. Each repeater (``g_group[g].u_repeater``)
also holds the ``wgt_load`` register of its group, while the weight data
comes from one register for all groups.

Weight path
-----------

``oxb_weight_fifo`` holds ``WGT_FIFO_DEPTH`` = 4 beats of the low 64 x OC bits
of ``wgt_data``. ``wgt_ready`` is a register, high while the queue is armed
and the FIFO will have room after this cycle.

A wave claims a beat when ``oxb_wave`` takes it and pops that beat when the
wave completes. The FIFO counts unclaimed beats (plus pushes, minus takes),
and ``wgt_staged`` is a register that is high when at least one beat is
unclaimed. The pop of the cycle removes a claimed beat, so ``wgt_staged``
already allows for it and ``oxb_wave`` may load the next wave in the cycle
the current one completes.

A pop in cycle ``L`` sends the beat to the tiles ``WGT_PIPE_STAGES`` = 7
cycles later, but the beat itself stays in the FIFO entry it was written to.
Only a load mark runs down a six-bit shift register, and in ``L+6`` the
FIFO's beat pointer selects that entry into the weight register, one for
all three groups, which drives the ``wgt_data`` ports of all twelve tiles.

======= ========================================================
Cycle   Weight path
======= ========================================================
L       ``wgt_pop``, the beat stays in its entry, load mark 1 set
L+1     load mark 2
...     load marks 3 to 5
L+6     load mark 6: the entry at the beat pointer is loaded into the
        weight register, and the pointer moves on
L+7     ``group_wgt_load`` from each repeater, ``group_wgt_data`` from
        the weight register
======= ========================================================

The entries therefore stay live for six cycles after the pop. The FIFO has
``WGT_FIFO_DEPTH + WGT_PIPE_STAGES - 2`` = 9 entries, written in turn, while
its count, ``wgt_ready`` and ``wgt_staged`` still work on 4 beats. After a
beat is written at most three more are pushed until it is popped, since it
still counts, and at most one a cycle after that, so its entry is written
again at the earliest on the edge on which the weight register loads it.
The assertion ``store_no_overwrite`` checks this in every bench run, and it
fires with 8 entries.

Release 1.0 moved each beat through six 256-bit registers along the spine
and into a weight register in each of the three group repeaters. All of
them loaded on nearly every cycle of the workload, which cost the top about
6 mW. Now one entry is written and one register loads for each beat. The
pop, which comes late from the grant loop, still only sets a load mark and
counts down the FIFO.

Registers
---------

================================ ======== ===================================
Register bank                    Bits     Loads
================================ ======== ===================================
descriptor entries               4 x 21   on push or pop
configuration copy and products  85       every cycle
W1 (12 columns and shared)       148      W1 load
current window                   212      W2 load
tap sequencer                    32       on issue, and in reset
A1                               200      on issue
wave store                       3 x 162  one entry per wave out of A2
offer register                   162      on move from the store
read data (R0)                   16 x 64  per bank, two cycles after its
                                          request
ingress switches (R1)            16 x 64  per output, ``ingress_valid``
middle switches (R2)             12 x 64  per output, ``middle_valid``
group repeaters (R3)             3 x 256  per lane, when its middle output
                                          loaded in the cycle before
tile controls                    48       every cycle
weight FIFO                      9 x 256  one entry on each push
weight load marks                6        every cycle
weight register                  256      on load mark 6
================================ ======== ===================================

Every bank with a load condition is clocked through ``oxb_clock_gate`` with
``scan_en`` as test enable. Data registers have no reset. Valid bits,
counters, pointers, the tile controls and the commit flags reset with
``rst_n``, and the two ready registers with ``port_rst_n``.

Trial synthesis
---------------

The feed was synthesized alone at the slow corner (SS, 0.63 V, 100 C, LVT and
SLVT cells) with a quick constraint set: 741 ps clock, 25 ps uncertainty, 5%
late derate, the port budgets of the plan on ``desc_*``, ``wgt_*`` and
``bank_*``, 150 ps on ``cfg`` and the other block inputs and 100 ps on the
tile outputs. ``oxb_wave`` was left as a black box, because it was not
written yet, so its cells and its own paths are not in these figures.

========================== ======================================
Figure                     Result
========================== ======================================
cells                      17,799
registers                  8,432
clock gates                117
SLVT cells                 340 (1.9%)
area                       3,307 um2
slack at 741 ps            met, by the estimate of the layout
reg-to-reg paths at 560 ps met (a trial run at a shorter clock)
========================== ======================================

The latest paths at 741 ps were:

* ``G`` (``group_count_q``, fanout 48 before buffering) through the A2
  product ``ix[7:4] * G`` and the add of the row word,
* the queue head to the W1 wrap of a column (add, sign, select),
* the configuration copy to ``base_x`` in W2 (scale by ``S``, subtract
  ``pad_left``) and to the row words (8 by 8 multiply, mod 256),
* the tap counters through the last-tap test, the W2 and W1 loads and the
  queue pop to the queue entries.

All of them met with the layout estimate. They still met when the clock was
shortened to 560 ps, which leaves about 180 ps for wires and clock skew in
the west column. The figures rest on an estimate of wires, not on a placed
design, and were not rerun with the request table in place. ``wave_ready``
and ``wgt_pop`` were timed as arriving at 40% of the period, and the real
request table may deliver them later.

Checks run
----------

A private testbench with a behavioural stand-in for ``oxb_wave`` (random wave
latency and stalls, random but consistent switch settings) compared every
wave with a reference model of the address arithmetic, every weight beat at
``L+7`` and every egress lane at ``G+7``. It ran random layers (all strides,
dilations, padding, ``skew_half``, up to 41 channel groups), a full-rate run
(``R`` = 1 and ``R`` = 9 with one wave taken per cycle, no gap between waves)
and a core reset in mid-traffic followed by dropped descriptors and a fresh
commit. The top-level testbench has not been run on this unit yet.

Note for testbenches
~~~~~~~~~~~~~~~~~~~~

The first registers behind ``desc_data``, ``wgt_data`` and ``bank_rdata``
are clock gated. In Verilator a gated register takes a value that the
testbench assigned at the same rising edge (a nonblocking assignment after
``@(posedge clk)``) as the new one, where other simulators and the hardware
take the old one. A small experiment showed this for a gated register fed
from the testbench, and not for one fed from a register of the design.
Testbenches must therefore change these inputs away from the rising edge,
for example on the falling edge.
