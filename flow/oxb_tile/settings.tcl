# oxb_tile layout settings

# floorplan (outline and pins from flow/oxb_tile/outline.txt)
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layers {M3 M5}

# power grid
set strap_width 0.12
set strap_pitch 4.32
set strap_offset 1.08

# placement
set place_density 0.72
set place_seed 1

# scan
set scan_chains 4

# clock tree (ps)
set clock_wire_layer M5
set cts_max_skew 20
set cts_gate_buffer BUFx4_ASAP7_75t_L
set cts_gate_buffer_below 24

# timing repair after the tree (ps)
set setup_margin 15
set hold_margin 10
set route_hold_margin 13
# The outline and cell area are release 1.3's, so slack comes from Vt swaps first.
set setup_vt_swap_first 1
set area_recovery 0
# After routing, SLVT cells go back to LVT where their paths keep this much setup slack. It is
# above the 15 ps of sign-off, since the tile's port budgets do not see the flat margins.
set vt_recovery_margin 22
# Delay cells for hold give 12 to 34 ps a cell, so hold costs less of the fixed area than BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# spare cells
# Logic gates and ties only, so that no chain link or clock load is added, in five modules at
# fixed spots of the core. Five modules of 0.98 um2 take the core from 68.09% to about 68.32%,
# below the 68.5% that the utilization check allows.
set spare_mix {TIEHIx1 TIELOx1 INVx1 INVx2 BUFx2 AND2x2 OR2x2 NAND2x1 NOR2x1 AO21x1 AO32x1 XOR2x2}
set spare_vt L
set spare_rows 2
set spare_sites {{0.25 0.25} {0.75 0.25} {0.5 0.5} {0.25 0.75} {0.75 0.75}}
set spare_search 6.0
set spare_flop_modules 0
set spare_ring_modules 0
set spare_flops 0
set spare_flop_rows 1
set spare_flop_cell SDFHx1
set spare_gate_cell ICGx2

# hardened blocks' fast-corner views and GDS (none in the tile)
set block_fast_libs {}
set block_gds {}

# routing
set route_adjustments {M2-M5 0.25}
set route_seed 0
set route_wns_limit 15
set fill_cells {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ECO on the routed tile (ps)
set eco_setup_margin 5
set eco_hold_margin 5
