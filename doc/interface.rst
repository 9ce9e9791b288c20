Visaginas-OXB interface
=======================

``oxb_top`` reads 8-channel INT8 pixel vectors from the 16 banks of the
cluster's activation buffer, multiplies them with a stream of weights in
twelve MAC columns and sends exact INT32 partial sums to the post-processing
unit. The cluster sequencer tells it which output pixels to compute, one
window descriptor at a time, and a byte-wide ring on its own clock writes the
layer configuration. This document covers everything that can be seen at the
ports of ``oxb_top``. How the block does it is in the plan.

``OC`` is the number of output channels per column, the sizing parameter.
It is 4 unless stated otherwise and may be built as 2, 3 or 4. Both 256-bit
data ports keep their width at every ``OC``.

Ports
-----

Directions are seen from the block. The budget is the delay outside the
block, explained under `Budgets and electrical conditions`_. A data output
marked "none" has no reset value and must not be judged while its valid is
low.

.. list-table::
   :header-rows: 1
   :widths: 24 5 6 10 8 10 37

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - 
     - core clock, 667 ps in func mode (741 ps in releases 1.0 to 1.4),
       10 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - 
     - 
     - core reset, asserted low
   * - ``ring_clk``
     - in
     - 1
     - 
     - 
     - 
     - ring clock, 5 ns in func mode, 10 ns in shift mode, asynchronous
       to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - 
     - 
     - ring reset, asserted low
   * - ``scan_en``
     - in
     - 1
     - both
     - 
     - 2.5 ns (shift)
     - 1 in shift mode, 0 in func mode
   * - ``scan_in[8:0]``
     - in
     - 9
     - ``clk`` (0-7), ``ring_clk`` (8)
     - 
     - 2.5 ns (shift)
     - scan chain inputs
   * - ``scan_out[8:0]``
     - out
     - 9
     - ``clk`` (0-7), ``ring_clk`` (8)
     - none
     - 2.5 ns (shift)
     - scan chain outputs
   * - ``bank_req_valid[15:0]``
     - out
     - 16
     - ``clk``
     - 0
     - 266.8 ps
     - bank ``b`` is read this cycle
   * - ``bank_req_addr[127:0]``
     - out
     - 128
     - ``clk``
     - none
     - 266.8 ps
     - word address for bank ``b`` in bits ``8b+7:8b``
   * - ``bank_rdata[1023:0]``
     - in
     - 1024
     - ``clk``
     - 
     - 266.8 ps
     - word of bank ``b`` in bits ``64b+63:64b``, two cycles after its
       request
   * - ``wgt_valid``
     - in
     - 1
     - ``clk``
     - 
     - 300.2 ps
     - weight beat offered
   * - ``wgt_ready``
     - out
     - 1
     - ``clk``
     - 0
     - 300.2 ps
     - weight beat taken when ``wgt_valid`` is high
   * - ``wgt_data[255:0]``
     - in
     - 256
     - ``clk``
     - 
     - 300.2 ps
     - weights of one step
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - 
     - 300.2 ps
     - descriptor offered
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - 0
     - 300.2 ps
     - descriptor taken when ``desc_valid`` is high
   * - ``desc_data[63:0]``
     - in
     - 64
     - ``clk``
     - 
     - 300.2 ps
     - window descriptor
   * - ``psum_valid``
     - out
     - 1
     - ``clk``
     - 0
     - 333.5 ps
     - partial-sum beat offered
   * - ``psum_ready``
     - in
     - 1
     - ``clk``
     - 
     - 333.5 ps
     - beat taken when ``psum_valid`` is high
   * - ``psum_first``
     - out
     - 1
     - ``clk``
     - 0
     - 333.5 ps
     - with ``psum_valid``, the window's first beat
   * - ``psum_last``
     - out
     - 1
     - ``clk``
     - 0
     - 333.5 ps
     - with ``psum_valid``, the window's last beat
   * - ``psum_data[255:0]``
     - out
     - 256
     - ``clk``
     - none
     - 333.5 ps
     - partial sums of up to ``256 / (32 OC)`` columns
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 
     - 2.5 ns
     - byte offered from upstream
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - 0
     - 2.5 ns
     - byte taken when ``ring_in_valid`` is high
   * - ``ring_in_data[7:0]``
     - in
     - 8
     - ``ring_clk``
     - 
     - 2.5 ns
     - ring byte from upstream
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 0
     - 2.5 ns
     - byte offered downstream
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - 
     - 2.5 ns
     - byte taken when ``ring_out_valid`` is high
   * - ``ring_out_data[7:0]``
     - out
     - 8
     - ``ring_clk``
     - none
     - 2.5 ns
     - ring byte to downstream

Every output comes straight from a register, and every input reaches its
first register through a few gates at most. There is no combinational path
from an input to an output, so no ready depends on a valid in the same
cycle. Scan chains 0 to 7 are in the core domain and chain 8 is in the ring
domain. Chains are stitched after placement, so in RTL ``scan_out`` is tied
low or wired through the tiles' scan ports.

Budgets and electrical conditions
---------------------------------

A port budget is the external delay, counted from the mean clock arrival at
the registers of that interface. An input may change as soon as that mean
arrival (hold budget 0) and is stable at most the budget after it. An output
must be stable the budget before the next such edge, so the block has the
period less the budget for its clock-to-output path and wire. Each
interface has its own group of registers. The budgets are shares of the core
period: 40% for the bank port, 45% for weights and descriptors and 50% for
partial sums. The port table gives them at 667 ps. At 741 ps (releases 1.0
to 1.4) they are 296, 333 and 370 ps.

============== ============================================ ==================
Interface      Registers                                    Edge
============== ============================================ ==================
bank           request registers, read-data registers       west
weights,       weight staging input, descriptor queue       north, west part
descriptors    input, ``wgt_ready``, ``desc_ready``
partial sums   ``psum_*`` output registers, ``psum_ready``  east, at the spine
               input
ring           ring byte registers (``ring_clk``)           south-west corner
============== ============================================ ==================

The registers of one interface stay within 30 ps of their mean clock
arrival. The integration notes give the measured mean arrival of each
interface, so that the cluster's clock tree can clock the neighbors'
registers to match. Insertion delay therefore does not eat into the port
budgets.

Every input, clocks included, is driven by a ``BUFx2_ASAP7_75t_L`` and every
output drives 4 fF. In shift mode both clocks run at 10 ns and the scan
ports leave a quarter of the period (2.5 ns) to the tester on each side. ``rst_n`` and
``ring_rst_n`` go straight to reset synchronizers and have no budget.

Valid and ready
---------------

A transfer takes place at a rising edge of the port's clock at which valid
and ready are both high. The block looks at an input beat only on a
transfer, so a source may drop valid or change its data before the beat is
taken. A ready output is low only while the queue or buffer behind it is
full, while a rule of this specification holds the port, or around a reset,
and a source may hold valid high for any time.

Once the block raises ``psum_valid`` or ``ring_out_valid``, that valid stays
high, and the data and flags with it stay unchanged, until the beat is
taken. The only exception is a reset of the domain, which withdraws an
untaken beat (see `Resets`_). A receiver may hold ``psum_ready`` or
``ring_out_ready`` low for any time, and nothing is lost.

Bank port
---------

The bank port has no ready. A request visible in cycle ``n`` (``bank_req_valid[b]``
high, address in ``bank_req_addr[8b+7:8b]``) is answered by the activation
buffer on ``bank_rdata[64b+63:64b]`` in cycle ``n+2``, and the block samples
it at the end of cycle ``n+2``. The buffer must answer every request in
exactly that cycle. The block reads ``bank_rdata`` of bank ``b`` only in
cycles that answer a request, and ignores it otherwise.

Each bank gets at most one request a cycle, and any set of the 16 banks can
be requested in one cycle. The block never writes. The buffer's writer must
not change a word that a layer reads until the partial sums of the last
window that reads it have left.

An activation word is 64 bits. Byte ``i`` (bits ``8i+7:8i``) is input
channel ``8g+i`` of the pixel, for channel group ``g``, as a signed INT8.

Descriptors
-----------

A descriptor asks for one window, which is 1 to 12 consecutive output
pixels in raster order. Column ``c`` of the block computes pixel ``c`` of
the window, and columns at or past the pixel count are unused.

========= ============== ================================================
Bits      Field          Meaning
========= ============== ================================================
0         ``new_config`` first window of a new configuration
4:1       ``count_m1``   pixels in the window less one, 0 to 11
12:5      ``out_x``      output column of the window's first pixel
20:13     ``out_y``      output row of the window's first pixel
63:21     reserved       ignored
========= ============== ================================================

Pixel ``c`` of the window is ``(out_x + c, out_y)`` while ``out_x + c`` is
at most ``out_width_m1``, and otherwise continues at the start of the next
row, ``(out_x + c - out_width_m1 - 1, out_y + 1)``. A window may wrap into
the next output row but never covers more than two output rows. The
sequencer sends shorter windows where the output is narrower than 12.
Descriptors with ``count_m1`` above 11, with ``out_x`` past
``out_width_m1`` or covering three rows must not be sent, and the block's
behaviour on them is not defined.

For example, with an output 28 wide (``out_width_m1`` = 27), the descriptor
``0x8296`` (``count_m1`` = 11, ``out_x`` = 20, ``out_y`` = 4) asks for
pixels 20 to 27 of row 4 in columns 0 to 7 and pixels 0 to 3 of row 5 in
columns 8 to 11. The same window as the first of a new configuration is
``0x8297``.

The descriptor queue holds 4 descriptors, and ``desc_ready`` falls when it
is full. The address generators can take further descriptors beyond the
queue's 4, and how many is free. Windows are computed and their partial
sums leave in the order in which their descriptors were taken. A descriptor
with ``new_config`` waits at the head of the queue until a commit is pending
(see `Configuration commit`_).

Computation
-----------

The layer's sizes come from the active configuration (see
`Configuration registers`_).

===================== ================================================
Symbol                Value
===================== ================================================
``W``, ``H``          ``in_width_m1 + 1``, ``in_height_m1 + 1``
``KH``, ``KW``        ``kernel_h_m1 + 1``, ``kernel_w_m1 + 1``
``S``                 ``stride_m1 + 1``
``D``                 ``dilation_m1 + 1``
``G``                 ``groups_m1 + 1``
``R``                 ``KH x KW x G``, steps in a window
===================== ================================================

A window has ``R`` steps, in tap order ``t = (ky * KW + kx) * G + g`` with
the channel group ``g`` innermost. In step ``t`` the column whose output
pixel is ``(ox, oy)`` takes the input pixel

   ``ix = ox * S + kx * D - pad_left``, ``iy = oy * S + ky * D - pad_top``

of channel group ``g``. Where ``ix`` lies outside ``0`` to ``W-1`` or
``iy`` outside ``0`` to ``H-1`` the column takes a padding zero and no bank
is requested for it. The column then adds, for each output channel ``o``,
the 8 products of that vector with the step's weights of channel ``o``.
After the last step, column ``c`` holds for every ``o``

   ``psum[c][o] = sum over t and i of a_t[i] * w_t[8o + i]``

where ``a_t[i]`` is input byte ``i`` of the column's vector in step ``t`` and
``w_t[8o + i]`` is byte ``8o + i`` of weight beat ``t``. Every value is
signed, and the sum is exact in INT32. ``R`` must be at most 512 (4,096
products per sum), and configurations with a larger ``R`` are not supported.
No output height is configured. Rows of a window past the input's last row
simply read padding.

Weights
-------

The weight stream carries one 256-bit beat for every step of every window,
in step order and window by window in descriptor order, and the beat is used
by all twelve columns. Byte ``8o + i`` of the beat (bits ``64o+8i+7:64o+8i``)
is the weight of output channel ``o`` and input channel ``i``, a signed
INT8. The low ``64 x OC`` bits are used and the bits above them are ignored,
so at ``OC`` = 2 only bits 127:0 matter.

The stream and the descriptors are independent in time. A beat may arrive
before its window's descriptor, and the block holds up to 4 beats that no
step has used yet. The block consumes exactly ``R`` beats for each window it
computes, including windows whose pixels are all padding. It consumes none
for descriptors that it drops after a core reset.

Partial sums
------------

A window of ``n`` pixels leaves as ``ceil(n / TPB)`` beats, with
``TPB = floor(256 / (32 OC))`` columns a beat (2 at ``OC`` = 4 and 3, 4 at
``OC`` = 2). Beat ``k`` carries columns ``k * TPB`` to ``k * TPB + TPB - 1``.
Column ``j`` of the beat starts at bit ``j * 32 * OC``, and its output
channel ``o`` is in the 32 bits from ``32o`` upward within that slot. Slots
past the window's last pixel, and bits above the last slot (192 to 255 at
``OC`` = 3), are zero.

``psum_first`` is high on beat 0 and ``psum_last`` on the window's final
beat, so a one-beat window has both. At ``OC`` = 4 a full window is 6
beats.

=========== ============ ============= =============== ===============
Beat        Bits 127:0   Bits 255:128  ``psum_first``  ``psum_last``
=========== ============ ============= =============== ===============
0           column 0     column 1      1               0
1           column 2     column 3      0               0
2           column 4     zero          0               1
=========== ============ ============= =============== ===============

The table shows a 5-pixel window at ``OC`` = 4. Channel 2 of column 3 is
in bits 223:192 of beat 1, for instance.

A receiver takes a window as the beats from one ``psum_first`` beat up to
and including the next ``psum_last`` beat. A core reset can cut a window
short, and the receiver then sees a ``psum_first`` beat while a window is
still open. It must drop the open window and start the new one with that
beat. A receiver that is reset together with the core starts with no open
window.

Configuration ring
------------------

The ring is a byte-wide daisy chain in the ``ring_clk`` domain. Bytes come
from upstream on ``ring_in_*`` and go downstream on ``ring_out_*``. A packet
starts with a header byte.

====== ========= ========================================================
Bits   Field     Meaning
====== ========= ========================================================
7:6    ``op``    0 write, 1 commit, 2 read, 3 reply
5:0    ``hop``   nodes still to pass before the packet's target
====== ========= ========================================================

====== ========= ================================================
Op     Packet    Bytes
====== ========= ================================================
0      write     header, register address, data
1      commit    header
2      read      header, register address
3      reply     header, data
====== ========= ================================================

A write, commit or read with ``hop`` other than 0 is passed downstream with
``hop - 1`` in its header and the rest of its bytes unchanged. One with
``hop`` = 0 is for this block and is consumed. A write sets one shadow
register. A write to an address outside the map below is consumed and has
no effect. A commit starts the commit handshake. A reply is passed on
unchanged, both bytes and whatever its ``hop``, so that it travels to the
end of the ring.

For example, the bytes ``0x02 0x07 0x05`` write 5 into the ``skew`` register
of the node two places downstream, and this block sends ``0x01 0x07 0x05``
on. The byte ``0x40`` is a commit for this block.

Bytes leave on ``ring_out`` in the order in which they arrived, less the
packets consumed here. A read consumed here is replaced by its reply, in
the read's place in the stream. The ring is one stream, so a packet that
the block holds back also holds back every byte behind it, whichever node
it is for. Packets for other nodes are never held back on their own
account.

The core is not ready while it is in reset, while it sees the ring in reset,
and until it has aligned its side of the commit handshake after either
reset. The ring learns whether the core is ready through a two-stage
synchronizer, so its view lags the core by up to three ``ring_clk`` cycles.

From release 1.4 the block holds back a packet for itself only while a
commit is unacknowledged (see `Configuration commit`_), never because of the
core's state. Release 1.3 and earlier also hold back a commit or read for
this block while the core is not ready, and so stop the whole ring until the
core is ready again.

Release 1.1 had no read. It consumed ops 2 and 3 at ``hop`` = 0 as one-byte
packets without effect, and passed them on as one byte otherwise. A release
1.1 node therefore takes a read's address byte or a reply's data byte as a
header, so reads may be sent only on a ring whose nodes all handle ops 2
and 3 as described here. Ops 2 and 3 are not fillers.

Nodes of releases 1.2, 1.3 and 1.4 may share one ring, and each node
follows the rules of its own release. A release 1.2 or 1.3 node passes every
op 3 packet on unchanged, so ``0xC1`` crosses it like ``0xC0``.

Configuration read-back
~~~~~~~~~~~~~~~~~~~~~~~

A read asks this block for one register of its active configuration, the
copy that the core uses (see `Configuration commit`_). The block answers
with a reply of two bytes, a reply header (op 3, ``hop`` 0) and the
register's value. Bits that the register map does not list read 0, and an
address outside the map reads ``0x00``. The reply header leaves when the read's
header goes on, and the data byte leaves in place of the address byte, so
a read takes exactly the ring slots of its reply. The data byte holds the
active register as it is at the ``ring_clk`` edge at which the reply header
is taken downstream, or at the edge after the one that takes the address
byte if that is later. A core reset clears the active registers to their
defaults, with the undefined window given under `Resets`_.

From release 1.4 the reply header's low bit tells whether the node's last
commit still stands. The bit is set while the ring sees the core not ready,
which includes every ring reset, and it is cleared when the ring takes a
commit for this block with the core ready. Its value is the one in the ring
cycle in which the reply header goes on. Release 1.3 and earlier always
send ``0xC0``.

============ ==========================================================
Reply header Meaning
============ ==========================================================
``0xC0``     A commit has been taken with the core ready since the ring
             last saw the core not ready, so the last commit taken still
             stands.
``0xC1``     No commit has been taken since the ring last saw the core
             not ready. The node has lost its committed configuration,
             or never had one, and must be written and committed again.
============ ==========================================================

The bit is one ``ring_clk`` register without a reset of its own. It is
loaded in every cycle in which the ring sees the core not ready, and a ring
reset sets the ring's view of the core to not ready, so the register has a
known value from the first cycle after every ring reset.

For example, the bytes ``0x81 0x03`` read the kernel register of the next
node downstream, and this block sends ``0x80 0x03`` on. With a 3 x 3 kernel
committed and active in this block, ``0x80 0x03`` comes back as
``0xC0 0x12``, and ``0x80 0x0c`` as ``0xC0 0x00``. After both resets have
ended and before any commit, ``0x80 0x03`` comes back as ``0xC1 0x00``.

A read for this block waits at the head of the ring only behind an
unacknowledged commit. The ring takes its header and then holds it back,
with ``ring_in_ready`` low, until the acknowledge has reached the ring or
the ring has seen the core not ready. A held read sends nothing. The hold
condition is tested while the header waits at the head, and once the header
goes on, with its reply header, the read is never held again. Its address
byte is then taken like the body of any other packet. The hold ends when
``ring_in_ready`` rises again.

From release 1.4 a read that finds the core not ready is answered at once,
in its place, with ``0xC1``, and a read held behind a commit that a core
reset cuts off is answered the same way. Release 1.3 and earlier also hold
a read while the core is not ready, and answer it with ``0xC0`` once the
core is ready again.

A read sent behind a commit packet therefore returns the configuration
after the copy, and holds the ring until the copy, which waits for the
flagged descriptor. If the commit was dropped (see `Configuration commit`_),
the read returns ``0xC1`` instead. A sequencer that reads back after every
commit sends the flagged descriptor first or together with the commit.

In release 1.3 and earlier a read for a block whose core is held in reset
stops the ring until that reset ends, so the sequencer never reads a node
whose core may be held in reset. From release 1.4 any node can be read at
any time. Such a read no longer shows when a core reset has ended, because
it is answered during the reset as well.

Configuration registers
-----------------------

Registers are 8 bits wide and reset to 0. The ring writes the shadow copy,
and a commit copies every shadow register into the active configuration at
once. Bits not listed are ignored.

======= ================= ==========================================
Address Register          Bits
======= ================= ==========================================
0x00    ``in_width_m1``   7:0 input width less one
0x01    ``in_height_m1``  7:0 input height less one
0x02    ``out_width_m1``  7:0 output width less one
0x03    kernel            2:0 ``kernel_h_m1``, 5:3 ``kernel_w_m1``
0x04    step              1:0 ``stride_m1``, 4:2 ``dilation_m1``,
                          7 ``skew_half``
0x05    pad               3:0 ``pad_top``, 7:4 ``pad_left``
0x06    ``groups_m1``     5:0 channel groups less one
0x07    ``skew``          3:0 bank skew per row
0x08    ``row_base``      7:0 word address of input row 0
0x09    ``row_pitch``     7:0 words from one input row to the next
======= ================= ==========================================

The defaults describe a 1 x 1 layer, one pixel wide and one channel group
deep, at word 0.

Configuration commit
--------------------

To start a new layer, the sequencer writes the shadow registers it needs,
in any order, sends a commit packet and marks the new layer's first
descriptor with ``new_config``. The commit packet and the flagged descriptor
may come in either order. From the commit packet on, the commit is pending,
unless the ring drops it as described below. The flagged descriptor waits
at the head of the descriptor queue until a commit is pending and every
earlier window has passed the request stage.
The core then copies all shadow registers into the active configuration in
one cycle and acknowledges. The flagged window and every later one use the
new configuration, and every earlier window uses the old one.

While a commit is pending, the ring takes the header of the next write,
commit or read packet for this block and then holds it back, with
``ring_in_ready`` low, until the acknowledge has reached the ring. So a
pending copy never sees a shadow register change, and a read never sees the
copy half done. The held packet then takes effect as usual.

From release 1.4 a commit never waits for the core. A commit whose header
the ring takes while it sees the core not ready is consumed without effect,
and no request reaches the core. The next reply header of this block shows
it with ``0xC1`` (see `Configuration read-back`_). Release 1.3 and earlier
hold such a commit back, with ``ring_in_ready`` low, until the core is
ready, and with it every byte behind it.

Because the ring's view lags the core, a commit can be lost around either
edge of the core's ready, and each case shows as ``0xC1`` in the next
reply:

* A commit taken while the ring sees the core in reset, or realigning after
  a reset of either domain, is dropped.
* A commit taken in the ring cycles between the core becoming ready and the
  ring seeing it is dropped as well. After a core reset these cycles end at
  most 8 ``ring_clk`` cycles after ``rst_n`` rises. After a ring reset
  alone, with the core running, the ring sees the core ready by the first
  cycle in which ``ring_in_ready`` is high again, so no commit taken then is
  dropped.
* A commit taken after ``rst_n`` falls but before the ring has seen the
  reset goes out as a request, and the core reset discards it like any
  pending commit (see `Resets`_). The ring sets the header bit once it sees
  the core not ready.

A commit taken while the ring sees the core ready is carried out, unless a
core reset arrives before the copy. So a read sent behind a commit returns
``0xC0`` when that commit has been copied and ``0xC1`` when it was lost.
The header has the same lag at the start of a core reset. A read whose
header goes on after ``rst_n`` falls but before the ring has seen the reset
can still return ``0xC0``, and the edge that loads its data byte then lies
in the undefined window of `Resets`_.

A commit stays pending for as long as no flagged descriptor reaches the
head of the queue. Descriptors without the flag keep running on the old
configuration meanwhile. A second flagged descriptor waits for a second
commit.

Whether a commit pending at a ring reset was copied, and so whether its
flagged descriptor still waits, cannot be seen at the ports. A sequencer
therefore resets the ring alone only while no commit waits for the read that
confirms it, and otherwise resets the core with it (see `Resets`_).

Bank mapping
------------

The activation buffer's writer stores pixel ``(x, y)`` of channel group
``g`` of the layer's input in

   bank ``(x + floor(x/16) + skew * ys) mod 16``

   word ``(row_base + y * row_pitch + floor(x/16) * G + g) mod 256``

with ``ys = y``, or ``ys = floor(y/2)`` when ``skew_half`` is set. The block
reads with the same mapping. ``skew_half`` is meant for stride-2 layers,
whose wrapped windows read input rows two apart. A ``row_pitch`` of at
least ``G x ceil(W / 16)`` keeps the rows apart. A smaller one makes rows
share words, which a layer can use on purpose (``row_pitch`` and ``skew``
both 0 repeat one stored row for a vertical upsample). Two requests count as
the same word when bank and word address are equal, whichever pixels they
came from.

The examples use a layer 56 pixels wide with ``G`` = 2, ``row_base`` =
0x40, ``row_pitch`` = 8 and ``skew`` = 5.

========== === ============================ ============================ ====
``(x, y)`` g   bank, ``skew_half`` = 0      bank, ``skew_half`` = 1      word
========== === ============================ ============================ ====
(0, 0)     0   0                            0                            64
(15, 0)    1   15                           15                           65
(16, 0)    0   1                            1                            66
(31, 0)    0   0                            0                            66
(40, 3)    1   9                            15                           93
(55, 6)    0   8                            9                            118
(20, 7)    0   8                            4                            122
========== === ============================ ============================ ====

Pixel (40, 3) works out as ``40 + 2 + 5 * 3 = 57``, bank 9, or with
``skew_half`` as ``40 + 2 + 5 * 1 = 47``, bank 15, at word
``64 + 3 * 8 + 2 * 2 + 1 = 93``.

Grants
------

A wave is the set of bank requests of all columns for one step. A wave
enters the request stage only after the previous wave has been fully
granted, so requests of different waves never meet. Within a wave, each
cycle resolves the columns still pending as follows.

1. For each bank, the word wanted by the lowest-numbered pending column
   that wants this bank is the bank's word for this cycle.
2. Going through the pending columns in column order, a column whose word
   differs from its bank's word stays pending.
3. A column that wants its bank's word is granted when its group (columns
   ``4m`` to ``4m+3`` form group ``m``) already receives that word this
   cycle. Otherwise it needs a delivery, one word to one group. Each quad
   of banks (0-3, 4-7, 8-11, 12-15) makes at most 4 deliveries a cycle, and
   a column whose delivery would be its quad's fifth stays pending.
4. A bank is requested, with its word, when at least one column was granted
   on it. Columns left pending replay in the next cycle.

The lowest pending column is always granted, so a wave needs at most 12
cycles. A wave takes as many cycles as this rule needs, or one cycle when no
column needs a bank. Waves follow each other without a gap while the next
wave's weight beat is staged and, for the last wave of a window, the
collector has room for the window.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Several columns want one bank, with different words
     - The lowest pending column's word is read. The others replay in the
       next cycle, where the same rule applies again.
   * - Several columns of one group want the same word
     - Merged into one bank read and one delivery.
   * - Columns of different groups want the same word
     - One bank read. Each group gets the word while the quad's delivery
       count, taken in column order, stays at 4 or below. A group whose
       delivery does not fit replays.
   * - A quad would make more than 4 deliveries
     - The deliveries past the fourth, in column order, replay.
   * - Quad 0 reads words a, e, f, g and quad 1 reads b, c, d, x, with
       group 0 wanting a, b, c, d and group 1 wanting a, x, e, f (the
       network cannot carry this in one cycle)
     - With columns 0-3 on a, b, c, d, columns 4-7 on a, x, e, f and column
       8 on g, quad 0's deliveries in column order are a to group 0, a to
       group 1, e and f to group 1, and g to group 2 as the fifth. Column 8
       replays, so the first cycle reads every word but g and the second
       reads g.
   * - A flagged descriptor and a commit
     - Either may come first. The copy happens when both are there and
       every earlier window has passed the request stage.
   * - A write or commit for this block while a commit is pending
     - Held back with ``ring_in_ready`` low until the acknowledge, then
       carried out. It is never part of the pending copy. A core reset that
       arrives meanwhile releases it (see `Resets`_).
   * - Two writes to one register before a commit
     - The later one wins.
   * - A write and a commit in the same packet stream
     - Carried out in ring order.
   * - A read for this block behind a commit for this block
     - Held back until the acknowledge, so it returns the configuration
       after the copy. From release 1.4 a core reset that arrives meanwhile
       releases it, and it is answered with ``0xC1``.
   * - A read for this block while the core is not ready
     - From release 1.4, answered at once with ``0xC1`` and the active
       register as the core holds it. Release 1.3 and earlier hold it back
       until the core has left reset and aligned its side of the handshake,
       then answer it with ``0xC0`` and the defaults unless a commit ahead of
       it was taken first.
   * - A commit for this block while the core is not ready, or before the
       ring has seen it ready
     - From release 1.4, dropped, and the next reply header is ``0xC1``.
       Release 1.3 and earlier hold it back until the core is ready.
   * - A reply from upstream
     - Passed on unchanged at any ``hop``, in ring order with everything
       else.
   * - Weights arrive early or descriptors arrive early
     - Each waits for the other. Weight beats are matched to steps by
       order alone.
   * - ``psum_ready`` held low
     - Finished windows wait in the collector. When it is full, no window
       finishes its last wave, and then the descriptor queue and the weight
       staging fill and their readies fall. Nothing is lost, and the block
       resumes when ``psum_ready`` rises.
   * - Weights or descriptors starving
     - No wave enters the request stage without its weight beat, so the
       bank port goes quiet. Windows already past the last wave still
       leave. There is no time-out.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
goes through its own reset synchronizer, and both clocks must run while
either reset is asserted. Either clock may be stopped while neither reset is
asserted. The other domain goes on, and what needs the stopped one waits for
it.

Each reset must stay asserted for at least 8 ``ring_clk`` cycles (40 ns in
func mode). The ring's port reset acts at the fifth edge that samples
``ring_rst_n`` low, the synchronizer may take one cycle more to see the
assertion, and 8 cycles match the 8-cycle bound on the outputs below, so
every ready and ``ring_out_valid`` is low when a reset of legal length ends,
the other domain has seen it, and a source may send from the first cycle in
which a ready is high.

Every ready output, and ``psum_valid``, falls at least one cycle before the
logic behind it enters reset and rises only after that logic has left it.
``psum_valid`` may so withdraw a beat that was not taken. ``bank_req_valid``
and ``ring_out_valid`` fall when their logic enters reset. Each of these
outputs falls no more than 8 cycles of its clock after its reset port is
asserted, and stays low while the logic behind it is in reset.
``desc_ready`` and ``ring_in_ready`` rise again no more than 8 cycles of
their clock after their reset port is released. A transfer offered in the
first cycle in which a ready is high again is taken and handled like any
other.

A core reset alone does the following.

* It drops every window that has not sent its last beat. A window that has
  sent some beats never sends ``psum_last``.
* It drops every descriptor and weight beat taken so far that has not been
  used.
* It returns the active configuration to the defaults, and discards a
  commit that was pending. The shadow registers keep their values.
* Afterwards, the descriptor queue takes descriptors without ``new_config``
  and drops them, and ``wgt_ready`` stays low, until a flagged descriptor
  has been taken. The weight source must drop what it had and restart with
  step 0 of that window.

Since the shadow registers survive, a commit packet sent after ``rst_n`` has
risen restores the layer that was running. From release 1.4 the ring drops
that packet if it arrives before the ring has seen the core ready, and the
next reply header shows it with ``0xC1`` (see `Configuration commit`_). Release
1.3 and earlier hold the packet until the core is ready, and a commit packet
that reaches the ring while ``rst_n`` is asserted may be discarded or held,
so the sequencer sends it after the reset.

A core reset ends a pending commit without a copy. Once the ring has seen
the core in reset, a packet held behind that commit goes on. A write takes
effect as usual. From release 1.4 a commit is then dropped and a read is
answered with ``0xC1``. Release 1.3 and earlier let only the write go on
and hold commits and reads until the core has left reset and aligned its
side of the handshake, which the ring takes as the acknowledge.

A core reset and a read meet as follows.

* From release 1.4 a read whose header the ring takes while it sees the
  core not ready is answered at once with ``0xC1``. Its data byte is the
  active register as the core holds it, which is the default (``0x00``)
  while the core is in reset, but the whole time the ring sees the core not
  ready after a core reset lies inside the undefined window of the next
  point. In release 1.3 and earlier a held read, and a read offered while
  the core is in reset or in the first cycle after ``rst_n`` rises, waits
  until the core is ready again. It then returns ``0xC0`` and the defaults
  (``0x00`` at every address), since no commit packet taken after the reset
  has been copied yet.
* A read that has gone on is always answered with both reply bytes. Its
  data byte is undefined when the edge that loads it (the edge at which the
  reply header is taken downstream, or the edge after the one that takes the
  address byte if that is later, see `Configuration read-back`_) falls in
  the window from the assertion of ``rst_n`` until the ring has seen the
  core ready again, which ends at most 8 ``ring_clk`` cycles after ``rst_n``
  rises. The active registers clear on a core edge a few core cycles after
  ``rst_n`` falls, which the ring does not see in time, so the byte can be
  the old value, the default or a mix of their bits. In practice only an
  edge in the first two ring cycles after ``rst_n`` falls can give a mix.
  Outside the window the byte is exact. A sequencer that resets the core
  reads back after the reset.

A ring reset alone does the following.

* It clears the shadow registers and discards a commit that was pending. A
  commit is either taken whole, with the shadow values from before the
  reset, or not at all. A pending commit can still be copied, when its
  flagged descriptor reaches the head of the queue, until 5 ``ring_clk``
  cycles after ``ring_rst_n`` falls, never later. Whether a commit pending
  at a ring reset was copied, and so whether its flagged descriptor still
  waits, cannot be seen at the ports. A sequencer therefore resets the ring
  alone only while no commit waits for the read that confirms it, and
  otherwise resets the core with it and starts as after a core reset.
* It never changes the active configuration. Windows keep running, and a
  flagged descriptor at the head of the queue waits for a fresh commit.
* It drops a packet that was partly taken or partly passed on, including a
  held one. After the reset the first byte taken is a header. The ring's
  reset is meant for the whole chain, and a node reset alone needs the
  nodes downstream to be reset with it. Some nodes may be reset alone only
  while no node upstream of them has a packet partly passed on.
* A read that was partly taken is dropped with its reply. If the reply's
  header has left, its data byte never follows, and an untaken byte on
  ``ring_out`` is withdrawn. A reply passing through is cut the same way.
* A ring reset also makes the ring see the core not ready until the core
  has realigned with it. From release 1.4 a read offered in the first cycle
  after the ring reset ends is answered at once with ``0xC1`` and the
  active configuration, which the ring reset left unchanged. Every reply
  header stays ``0xC1`` until a commit is taken with the core ready,
  although the active configuration still stands, because the shadow
  registers were cleared and must be written again before the next commit.
  With the core running, no commit taken once ``ring_in_ready`` is high
  again is dropped (see `Configuration commit`_). In release 1.3 and
  earlier such a read is held until the ring has seen the core ready again,
  and then returns ``0xC0`` and the active configuration.

When both resets are asserted, both domains return to their reset state.
After both have ended, the sequencer writes the shadow registers, sends a
commit and starts with a flagged descriptor. From release 1.4 it then reads
a register back and repeats the writes and the commit while the reply
header is ``0xC1``.

================= ============================== ============================== ================================
Port              Core reset alone               Ring reset alone               First cycles after the reset
================= ============================== ============================== ================================
``desc_*``        ``desc_ready`` falls, taken    no effect                      A descriptor is taken in the
                  descriptors are dropped                                       first ready cycle. Unflagged
                                                                                ones are dropped until a flagged
                                                                                one arrives.
``wgt_*``         ``wgt_ready`` falls, staged    no effect                      ``wgt_ready`` stays low until a
                  beats are dropped                                             flagged descriptor is taken.
``bank_*``        ``bank_req_valid`` falls,      no effect                      No request until a flagged
                  read data of earlier                                          descriptor has been committed
                  requests is ignored                                           and its first beat is staged.
``psum_*``        ``psum_valid`` falls, the      no effect                      ``psum_valid`` low until the
                  open window is cut                                            next window is ready, which
                                                                                starts with ``psum_first``.
``ring_in_*``     every packet flows, and from   ``ring_in_ready`` falls, a     After a ring reset the first
                  release 1.4 a commit for this  partly taken packet is dropped byte taken is a header. After a
                  block is dropped. Release 1.3                                 core reset alone the ring goes
                  and earlier hold commits and                                  on where it was. From release
                  reads for this block, and                                     1.4 a commit taken before the
                  every byte behind them.                                       ring sees the core ready is
                                                                                dropped.
``ring_out_*``    from release 1.4 a read for    ``ring_out_valid`` falls, a    ``ring_out_valid`` low until a
                  this block is answered at once passing packet or reply is cut packet for another node, a reply
                  with ``0xC1``. In release 1.3                                 or a read for this block
                  and earlier a held read's                                     arrives. From release 1.4 reply
                  reply waits. One data byte can                                headers are ``0xC1`` until a
                  be undefined (see above).                                     commit is taken with the core
                                                                                ready.
================= ============================== ============================== ================================

Rate and latency
----------------

With no bank conflicts, descriptors and weights always offered and
``psum_ready`` high, a stream of 12-pixel windows with ``R`` = 9 runs one
wave a cycle. The partial-sum port sends at most one beat a cycle, and the
collector's three drain credits let at most three windows of ``B`` beats
finish every ``15 + B`` cycles. With ``psum_ready`` high, 12-pixel windows
therefore follow at most one every 7 cycles at ``OC`` = 3 and 4 and one every
6 cycles at ``OC`` = 2, which sets the rate of windows with ``R`` below 7
(below 6 at ``OC`` = 2).

With ``psum_ready`` high, a window's first beat is offered at most 12
cycles after the cycle in which the read data of its last wave is on
``bank_rdata``, when every earlier window has sent its last beat by that
cycle.

The throughput figure is ``sustained_pct = 100 x column-steps / (12 x
cycles)``, counted from the first descriptor taken to the last partial-sum
beat sent. A column-step is one step of one used column, padding included.
On the sustained mix of dilation-2 3x3 and stride-2 3x3 layers 28 and 56
wide with padded edges it must reach 85.
