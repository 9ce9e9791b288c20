Release 1.2 ECO: nets moved by the router, and the input-port slack
====================================================================

Both layouts were rebuilt from commit ``54617ba`` by ``make start`` (release 1.1's top, the ECO's
start, and the ECO's top); their DEFs and SPEFs equal those of the release 1.2 run. We compared
the two tops with ``scripts/route_diff.py`` (wires merged per layer, width rule and track, vias by
name and place, patches by rectangle) and timed the worst input-port path flat, slow corner,
functional mode, as ``make checks`` does.

Nets whose routing differs
--------------------------

========================================== =====
Group                                      Nets
========================================== =====
routed on purpose, new nets                152
routed on purpose, pins changed            122
deleted by the patch (no pin left)         82
moved by the router, not given to it       10
clock trunk or tree, supply nets           0
total (sign-off's ``nets_rerouted``)       366
========================================== =====

The 92 nets beyond the 274 routed on purpose are 82 nets that the patch deleted, which sign-off
counts as rerouted, and 10 signal nets that the router moved: ``_00005_``, ``_05531_``,
``_08966_``, ``_08971_``, ``_33535_``, ``_33549_``, ``_33579_``, ``_39349_``, ``_39405_`` and
``net25982``. Each lost an M2 piece where an ECO wire, via or patch now lies, between x 19.9 and
25.2 um and y 2.9 and 16.1 um (the ring and configuration corner), and was jogged over M3, eight
of them over M4 too, 0.04 to 0.67 um longer.

The ECO stage was repeated with the other nets held: ``dont_touch`` on them gave the same DEF
byte for byte (10 moved); their wires set FIXED left 57 M2 violations and one open at four places
with more nets than tracks (0 moved); FIXED except the 10 left no violation and moved 8 of them.
With FIXED wires the router warned (DRT-9933) that a non-default rule's spacing is not kept at a
few places, which we did not locate.

The ``wgt_data[234]`` path
--------------------------

======================================== =================================== ====================================
Line (ps)                                1.1 top                             ECO top
======================================== =================================== ====================================
reference register of the input delay    ``u_feed.u_wave.g_group[2].``       ``u_feed.u_weight_fifo.g_entry[6].``
                                         ``u_repeater.opnd_lane[7]``         ``value_q[83]``
its late clock arrival                   380.00                              381.26
data arrival                             994.05                              995.30
data required                            1020.61                             1020.61
slack                                    +26.57                              +25.31
======================================== =================================== ====================================

Every cell delay, slew and load, the six nets' parasitics, the capture clock (1069.58) and setup
time are the same. The SDC refers every core port budget to the register whose clock arrival is
nearest the mean over all 32,588 ``clk`` registers. Re-extraction beside the ECO's wires changed
29 clock nets' capacitance (``u_config.u_cfg_gate.u_icg_1_gclk`` 4.955 to 5.347 fF, new coupling
to two ECO nets; ``clknet_leaf_43_clknet_trunk_tap_west`` 2.938 to 3.441 fF), 652 registers'
arrivals moved by up to +0.39 ps, the mean moved by 0.85 fs, and another register became nearest.
With the reference register held, both layouts give the same slack (+26.57 or +25.31). Every
input port lost 1.26 ps, and output ports moved by -6.5 to +20.6 ps, since pessimism removal
follows the reference. The loss is 1.26 ps, not 1.1 ps: the 1.1 top's flat worst (+26.4 ps) was
a tile path, and this port path stood at +26.57 ps there.

Not run: hold, the fast corner and shift mode; timing of the held-wire trials; which register the
sign-off command's own timing takes as reference.
