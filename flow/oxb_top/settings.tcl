# oxb_top layout settings

# floorplan
set die_margin 1.08
set west_width 68.0
set east_width 36.0
set spine_height 60.0
set max_channel 12.0
set tile_halo 1.0
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# power grid
set rail_strap_pitch 5.4
set mesh_width 1.6
set mesh_m8_width 0.576
# first strap of each pair at 5.9 + 10.8k um: pairs at 59.9 and 113.9 um in the spine
set mesh_m8_offset 4.82
set mesh_m8_spacing 1.0
set mesh_pitch 10.8
set stack_cut_pitch 0.078

# placement
set place_density 0.55
set place_seed 1

# scan: eight core chains through the tiles and one ring chain
set scan_chains 8

# hardened blocks' fast-corner views and GDS, beside the LEF and slow view that BLOCKS names
set block_fast_libs {}
set block_gds {}
foreach block [split [string trim [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]]] {
    lassign [split $block =] block_name block_lef block_lib
    lappend block_fast_libs [string map {_slow.lib _fast.lib} $block_lib]
    lappend block_gds [file dirname $block_lef]/final.gds
}

# clock tree (ps)
set trunk_cell BUFx16f_ASAP7_75t_L
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set gate_cell ICGx2_ASAP7_75t_L
# Each gate copy costs its clock pin (2.3 fF, 4.6 flops' worth) on the tree every cycle, so
# copies take up to 40 registers within 32 um. At 16 within 20 um the top of release 1.0 had
# 1,367 copies. At 64 within 40 um the copies' own nets slewed to 82 ps at the typical corner,
# over the 60 ps that sign-off allows at a register's clock pin.
set gate_cluster 40
set gate_span 32.0
set port_gate_patterns {u_feed.u_read_data.* u_feed.u_weight_fifo.* u_feed.u_desc_queue.*}
set port_gate_cluster 16
set port_gate_span 20.0
# Leaves aim at a 50 ps slew at the registers, where the libraries' pace gave 33 ps and about
# 400 BUFx12f leaves of 12 sinks. At 60 and 70 ps the top took more hold cells than it saved.
set cts_leaf_slew 50
set clock_wire_layer M6
set cts_max_skew 40
set tap_tolerance 10
# Each column's late tap starts 40 to 60 ps early and takes two to four delay buffers.
set tap_trim_rounds 40

# timing repair after the tree (ps)
# Setup is repaired to 20 ps. At 10 ps the route stage's paths ended at 14.4 ps once routed.
# Hold after the tree only clears misses. Its aim is set on global routes, because an aim on
# placement estimates left the input ports 5 to 8 ps over it once routed.
set setup_margin 20
set hold_margin 0
set route_hold_margin 14
# The inputs' hold is aimed this much higher (ps). The flat run's reference, with the tiles'
# registers, lay from 5 ps before to 1 ps after the top's own at the fast corner in the trials.
set input_hold_offset 2
# Input ports need 25 to 50 ps at the fast corner, which took four to six BUFx2 of about 10 ps a
# path. The delay cells give 12 (HB1) to 34 ps (HB4) each.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_adjustments {M2-M7 0.25}
set route_seed 0
set fill_cells {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set route_wns_limit 30

# ECO on the routed database (ps)
set eco_setup_margin 15
set eco_hold_margin 10

# spare cells
# Modules of the top's most used gates on a grid of squares, each row point within 28 um of one
# (30 um in the spare check, less the sample step). Ten modules also carry four scan flops behind
# a clock gate: eight on clk where the top has the most flops, two on ring_clk beside the ring.
set spare_mix {TIEHIx1 TIELOx1 INVx1 INVx2 BUFx2 BUFx4 AND2x2 AND3x1 OR2x2 NAND2x1 NOR2x1 AO21x1 AO32x1 OA22x2 OA331x1 OA332x1}
set spare_vt L
set spare_rows 2
set spare_sites {}
set spare_pitch 30.0
set spare_reach 28.0
set spare_search 12.0
set spare_flop_modules 8
set spare_ring_modules 2
set spare_flops 4
set spare_flop_rows 2
set spare_flop_cell SDFHx1
set spare_gate_cell ICGx2
