# Reading a level for a layout stage

source flow/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD)
source flow/$design/settings.tcl

set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
# Slow corner unless a stage names another (SS, TT or FF)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# hardened blocks of this level, as NAME=LEF=LIB
foreach block [split [string trim [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]]] {
    lassign [split $block =] name lef lib
    read_lef $lef
    read_liberty $lib
}

# Open the database of the stage before, or the netlist at the first stage.
proc open_stage {name} {
    global build design
    if {$name eq "netlist"} {
        read_verilog $build/synth.v
        link_design $design
    } else {
        read_db $build/$name.odb
    }
}

# Constraints for the flow: scan_en stays free, so that shift paths are timed too.
proc read_flow_constraints {} {
    global design platform_dir layout_dont_use input_hold_offset
    set ::scan_free 1
    if {[info exists input_hold_offset]} { set ::port_hold_offset $input_hold_offset }
    read_sdc constraints/$design.func.sdc
    unset -nocomplain ::port_hold_offset
    source $platform_dir/setRC.tcl
    set_dont_use $layout_dont_use
}

# Hold repair
# A level may name delay cells for it in hold_cells. The dont-use list bars them with the kit's other
# weak xp cells, so they are freed for this repair alone, and setup repair and sizing never pick them.
proc repair_hold {margin} {
    global hold_cells
    if {[info exists hold_cells]} {
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $margin
    if {[info exists hold_cells]} {
        set_dont_use $hold_cells
    }
}

# Setup repair
# A level that sets setup_vt_swap_first swaps thresholds in place before any other move, since
# its area is fixed. Then come moves in the cells' own Vt, and SLVT only where paths still fail.
# area_recovery (percent of paths) gives the slack left over the margin back as smaller cells.
proc repair_setup {margin} {
    global setup_vt_swap_first area_recovery
    if {[info exists setup_vt_swap_first] && $setup_vt_swap_first} {
        set_opt_config -keep_sizing_vt 0
        repair_timing -setup -setup_margin $margin -sequence vt_swap
    }
    set_opt_config -keep_sizing_vt 1
    repair_timing -setup -setup_margin $margin
    if {[sta::worst_slack_cmd max] < 0} {
        set_opt_config -keep_sizing_vt 0
        repair_timing -setup -setup_margin $margin
        set_opt_config -keep_sizing_vt 1
    }
    if {[info exists area_recovery] && $area_recovery > 0} {
        repair_timing -recover_power $area_recovery -setup_margin $margin
    }
}
