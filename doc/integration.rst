=================
Integration notes
=================

``oxb_top`` is one convolution cluster's operand crossbar and MAC array, a
hard macro of 354.078 x 177.120 um (62,714.3 um²) in ASAP7 with twelve copies of
``oxb_tile`` inside. It runs on the core clock ``clk`` (741 ps) and on the
ring clock ``ring_clk`` (5 ns), asynchronous to each other. Signals route on
M1 to M7, and the power mesh takes M8 and M9, with the supply pins ``VDD``
and ``VSS`` on M9. What the ports do, cycle by cycle, is in the interface
specification. This note gives what chip integration needs on top of it.

The figures below come from the routed top and the routed tile of commit
``e5d0668`` (runs.csv row 33; pin stretches from ``scripts/pin_table.py`` on
the top's ``final.def``, clock arrivals from ``make checks`` on the same
build).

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
bank           ``clk``          296 ps (40%)
weights,       ``clk``          333 ps (45%)
descriptors
partial sums   ``clk``          370 ps (50%)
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

Measured on the routed top (``make checks``, row 33):

================ ======== =========== =========== ========================
Interface        Clock    Registers   Slow (ps)   Fast (ps)
================ ======== =========== =========== ========================
``bank_rdata``   clk      1,024       375.2       239.2
``bank_req_*``   clk      144         373.0       235.9
``wgt_*``,       clk      1,123       372.2       236.8
``desc_*`` in
``wgt_ready``,   clk      2           370.6       235.1
``desc_ready``
``psum_ready``   clk      23          364.9       229.9
``psum_*`` out   clk      259         368.8       234.2
ring in          ring_clk 24          89.1        51.7
ring out         ring_clk 10          96.0        55.6
================ ======== =========== =========== ========================

Over all 33,352 ``clk`` registers of the top and the twelve tiles the
arrival runs from 348.5 to 386.9 ps at the slow corner (skew 38.4 ps) and
from 219.0 to 242.0 ps at the fast one (23.0 ps).

Note that the input registers of the weights and descriptors include the
weight FIFO's four entries, which the ports write directly.

Reset and bring-up
==================

Both clocks must run while either reset is asserted, and each reset must
stay asserted for at least 4 ``ring_clk`` cycles (20 ns). Ready outputs fall
before the logic behind them enters reset and rise after it has left, so a
transfer offered in the first cycle with ready high is taken as usual.

A first start goes as follows.

#. Start ``clk`` and ``ring_clk``, and hold ``scan_en`` low.
#. Assert ``rst_n`` and ``ring_rst_n`` together for at least 20 ns, then
   release both.
#. Send the layer's writes over the ring, one packet each (header with
   ``op`` 0 and the node's ``hop``, address, data). For example,
   ``0x00 0x07 0x05`` writes 5 into ``skew`` of the first node on the ring.
#. Send a commit packet (``0x40`` for the first node). The ring holds it
   with ``ring_in_ready`` low until the core has left reset.
#. Offer the first descriptor with ``new_config`` set, and start the weight
   stream at step 0 of that window. ``wgt_ready`` stays low until that
   descriptor has been taken.

After a core reset alone, the shadow registers keep their values, so a
fresh commit and a flagged descriptor restore the running layer. A ring
reset alone clears the shadow registers but leaves the active
configuration, and is meant for the whole ring at once. The interface
specification lists each port's behaviour under each reset.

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
SDC             ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``          committed constraints
pin order       ``pin_order.txt`` (tile only)                    committed
=============== ================================================ ===========================

The SDC files source sign-off's helper for the mean clock arrival, so a
consumer outside this project needs that file or must replace each
``at_mean_arrival`` with ``-clock`` and the arrival above.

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
