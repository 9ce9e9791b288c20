Unit boundaries
===============

This section fixes the modules of ``oxb_top``, the ports between them and
the cycle on which each signal is valid. Every unit is written against these
tables. Sizes come from ``oxb_pkg`` (``OC`` = 4 unless ``OXB_OC`` is defined).

Hierarchy
---------

============================ ======================================================
Instance                     Contents
============================ ======================================================
``oxb_top``                  ports, scan chain joins, twelve tiles
``u_reset`` (oxb_reset)      reset synchronizers of both domains, port and logic
                             reset stages, registered reset tree to the tiles
``u_ring`` (oxb_ring)        ring byte chain, packet decode, shadow registers,
                             commit request toggle (ring domain)
``u_config`` (oxb_config)    commit request synchronizer, active configuration,
                             acknowledge toggle (core domain)
``u_feed`` (oxb_feed)        descriptor queue, address generators, read-data
                             registers, ingress and middle switches, group
                             repeaters, weight staging and pipeline
``u_feed.u_wave`` (oxb_wave) request table, route stage, wave and step timing,
                             drain credits
``u_collector``              drain capture, partial-sum buffer, ``psum_*`` port
(oxb_collector)
tiles (oxb_tile)             one MAC column each, hardened
============================ ======================================================

Wrappers ``oxb_clock_gate``, ``oxb_sync`` and ``oxb_reset_sync`` hold every
clock gate and synchronizer. Every register bank with an enable sits behind
an ``oxb_clock_gate`` whose ``test_enable`` is ``scan_en``.

Timing of one grant
-------------------

Cycle numbers count from the grant cycle ``G``, in which the request table
decides a bank's word. A signal "in cycle n" is the output of a register that
was loaded at the end of cycle n-1.

===== ======================================================================
Cycle Event
===== ======================================================================
G     grant, merge and replay-mask update; request registers load at the end
G+1   ``bank_req_valid`` and ``bank_req_addr`` at the ports
G+3   ``bank_rdata`` at the ports; R0 read-data registers load at the end
G+4   R1 ingress switches select and load (ingress setting valid in G+4)
G+5   R2 middle switches select and load (middle setting valid in G+5)
G+6   R3 group repeaters load the egress buses
G+7   ``egress_data``, ``opnd_load`` and ``opnd_lane`` at the tile ports;
      the tile's operand register (R4) loads at the end
G+8   operand register holds the word
===== ======================================================================

A wave completes in the cycle ``L`` of its last grant (or in its load cycle
when no column needs a bank). Its step reaches the tiles in cycle ``L+8``.
Its weight beat is popped from the staging FIFO in cycle ``L`` and reaches
the tiles ``WGT_PIPE_STAGES`` = 7 cycles later, so ``wgt_load`` is high at
the tiles in cycle ``L+7``. Padding and unused columns get ``opnd_load`` with
``opnd_zero`` in a cycle between the wave's load cycle plus 7 and ``L+7``.
A wave's load cycle is its first cycle in the request table, which is the
cycle after the previous wave's ``L``. Timing padding from the cycle in which
the wave is taken from A3 would land a zero on top of the previous wave's
last word, as the pipeline model showed.

Tile ports
----------

Every tile input is driven straight from a register in the top. Tile ``c``
belongs to group ``c / 4``. All twelve tiles share one weight data register.

================= ===== ============ ==============================================
Port              Dir   Width        Meaning
================= ===== ============ ==============================================
``clk``           in    1            core clock
``rst_n``         in    1            synchronous reset from the top's reset tree
``scan_en``       in    1            shift enable, also the clock gates' test enable
``scan_in``       in    4            chain inputs
``scan_out``      out   4            chain outputs
``egress_data``   in    256          the group's egress bus, lane ``m`` in bits
                                     ``64m+63:64m``
``opnd_load``     in    1            load the operand register at the end of
                                     this cycle
``opnd_zero``     in    1            with ``opnd_load``, load zero (padding)
``opnd_lane``     in    2            with ``opnd_load``, the lane to take
``wgt_load``      in    1            load the shadow weights at the end of this
                                     cycle
``wgt_data``      in    64 x OC      weights of one tap, byte ``8o+i`` is output
                                     channel ``o``, input channel ``i``
``step``          in    1            at the end of this cycle, active weights take
                                     the shadow weights and the active operand
                                     takes the operand register
``step_first``    in    1            with ``step``: the window's first step, the
                                     accumulators start from this product sum
``step_last``     in    1            with ``step``: the window's last step, the
                                     sums go to the drain register
``drain_data``    out   32 x OC      drain register, channel ``o`` in bits
                                     ``32o+31:32o``
================= ===== ============ ==============================================

The MAC pipeline has ``MAC_STAGES`` = 3 registers after the step (multiply,
8-input sum, accumulate). The drain register holds a window's sums from cycle
``s+4``, where ``s`` is the cycle of its last step, until the next last step
overwrites it. ``step`` can be high in every cycle. ``wgt_load`` for the next
step may fall in the same cycle as ``step``, and so may ``opnd_load``, because
the step copies the old register values.

oxb_feed ports
--------------

``oxb_feed`` carries the top's ``desc_*``, ``wgt_*`` and ``bank_*`` ports
unchanged, and these:

===================== ===== ================= ======================================
Port                  Dir   Width             Meaning
===================== ===== ================= ======================================
``clk``               in    1                 core clock
``rst_n``             in    1                 core logic reset, synchronous
``port_rst_n``        in    1                 reset of the ready registers
``scan_en``           in    1                 clock gates' test enable
``cfg``               in    cfg_t             active configuration
``commit_pending``    in    1                 a commit waits to be taken
``commit_take``       out   1                 copy the shadow registers at the end
                                              of this cycle
``group_egress``      out   3 x 256           egress bus of each group
``group_wgt_load``    out   3                 ``wgt_load`` of each group
``group_wgt_data``    out   3 x 64 x OC       ``wgt_data`` of each group
``group_step``        out   3                 ``step`` of each group
``group_step_first``  out   3                 ``step_first`` of each group
``group_step_last``   out   3                 ``step_last`` of each group
``tile_opnd_load``    out   12                ``opnd_load`` of each tile
``tile_opnd_zero``    out   12                ``opnd_zero`` of each tile
``tile_opnd_lane``    out   12 x 2            ``opnd_lane`` of each tile
``drain_valid``       out   1                 every tile's drain register holds the
                                              same finished window in this cycle
``drain_pixels_m1``   out   4                 with ``drain_valid``: pixels - 1
``drain_credit``      in    1                 the collector freed one window slot
===================== ===== ================= ======================================

The feed starts with ``DRAIN_CREDITS`` credits, takes one when it loads the
last wave of a window and gets one back with each ``drain_credit`` pulse.
The collector must take the tiles' drain registers in the ``drain_valid``
cycle, directly or through registers that delay data and valid alike.

oxb_wave ports
--------------

``oxb_wave`` takes the next wave from the address generators and returns the
timing of everything after the grant.

===================== ===== ================= ======================================
Port                  Dir   Width             Meaning
===================== ===== ================= ======================================
``clk``, ``rst_n``,   in    1 each            as for oxb_feed; ``port_rst_n`` resets
``port_rst_n``,                               the request valids
``scan_en``
``wave_valid``        in    1                 the next wave is offered
``wave_ready``        out   1                 the wave is taken at the end of this
                                              cycle
``wave_need``         in    12                column needs a bank word (0 for padding
                                              and unused columns)
``wave_bank``         in    12 x 4            bank of each column
``wave_word``         in    12 x 8            word address of each column
``wave_first``        in    1                 the window's first wave
``wave_last``         in    1                 the window's last wave
``wave_pixels_m1``    in    4                 pixels in the window - 1
``wgt_staged``        in    1                 the FIFO holds a beat that no wave
                                              taken into A3 has claimed
``wgt_pop``           out   1                 the current wave completes; pop its beat
``bank_req_valid``    out   16                request registers, to the ports
``bank_req_addr``     out   16 x 8
``ingress_select``    out   4 x 4 x 2         in cycle G+4, output ``m`` of ingress
                                              switch ``q`` takes bank ``4q + sel``
``ingress_valid``     out   4 x 4             in cycle G+4, that output carries a word
``middle_select``     out   4 x 3 x 2         in cycle G+5, output ``g`` of middle
                                              switch ``m`` takes ingress switch ``sel``
``middle_valid``      out   4 x 3             in cycle G+5, that output carries a word
``tile_opnd_load``    out   12                tile controls, in cycle G+7 (registers
``tile_opnd_zero``    out   12                in the group repeaters)
``tile_opnd_lane``    out   12 x 2
``group_step``,       out   3 each            step controls, in cycle L+8
``group_step_first``,
``group_step_last``
``drain_valid``,      out   1, 4              as for oxb_feed
``drain_pixels_m1``
``drain_credit``      in    1                 as for oxb_feed
``idle``              out   1                 no wave is loaded or pending
===================== ===== ================= ======================================
