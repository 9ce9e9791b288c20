# Functional ECO on the routed top: the patch's gates go in, new cells are placed into the rows
# beside their loads, and only the touched nets are routed again

source flow/common.tcl
source flow/oxb_top/eco_settings.tcl
read_db $::env(START)

# Slow and fast corners in one session, as in the routing stage
foreach lib [concat [corner_libs FF] $block_fast_libs] {
    read_liberty $lib
}
set block_slow_libs [lmap block [split [string trim [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]]] { lindex [split $block =] 2 }]
define_scene slow -liberty [concat [corner_libs SS] $block_slow_libs]
define_scene fast -liberty [concat [corner_libs FF] $block_fast_libs]
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $clock_wire_layer
source tools/layout_hooks.tcl
set slow [lindex [get_scenes slow] 0]
set fast [lindex [get_scenes fast] 0]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Nets before the patch, with their pins, so that the touched ones can be found afterwards
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}

# Patch
global_route -start_incremental
source $::env(PATCH)

# Placement of the new cells
# Each goes first to the mean location of the placed cells it connects to, in rounds, so that
# gates between new gates follow. Fill cells in the box around them come out, every other cell is
# locked, and the legalizer moves only the new cells.
set new_cells {}
set is_new [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend new_cells $inst
        dict set is_new [$inst getName] 1
    }
}
set placed [dict create]
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $is_new [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} continue
                if {[[$neighbour getMaster] isBlock]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $new_cells]} {
    error "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

set margin [expr {int($eco_fill_margin * $dbu)}]
set boxes {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "eco: [llength $new_cells] new cells, $fill_removed fill cells taken out around them"

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Touched nets lose their wires: new nets, nets whose pins changed, and nets of moved pins
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets to route"
global_route -end_incremental

file delete -force $build/9_eco_drc.rpt
detailed_route -output_drc $build/9_eco_drc.rpt -or_seed $route_seed -verbose 1
set violations 0
if {[file exists $build/9_eco_drc.rpt]} {
    set file [open $build/9_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
filler_placement $fill_cells
global_connect
check_placement

# Written ahead of extraction, which drops the router's patches
write_db $build/9_eco.odb
write_def $build/9_eco.def

# Chain file: the core chains as they were, the ring chain traced from its scan input to its scan
# output through flops and buffers
proc trace_chain {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops 0
    for {set step 0} {$step < 100000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} { return $flops }
        }
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                incr flops
                set next [[$inst findITerm QN] getNet]
                break
            }
            if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq {}} { error "eco: chain $index ends at net [$net getName]" }
        set net $next
    }
    error "eco: chain $index does not end"
}
set start_chains [open $::env(START_CHAINS)]
set chains [split [string trim [read $start_chains]] "\n"]
close $start_chains
set chain_file [open $build/scan_chains.txt w]
foreach line $chains {
    lassign $line index length
    if {$index == $scan_chains} {
        set length [trace_chain $index]
        puts "eco: ring chain $index traced, $length flops"
    }
    puts $chain_file "$index $length"
}
close $chain_file

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
set report [open $build/9_eco.rpt w]
puts $report "cells_added [llength $new_cells]"
puts $report "nets_routed $touched"
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "hold_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report "router_violations $violations"
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack > $build/9_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack > $build/9_eco_hold.rpt
report_checks -path_delay max -scenes slow -through [get_nets eco_net_*] -group_path_count 10 > $build/9_eco_new_setup.rpt
report_checks -path_delay min -scenes fast -through [get_nets eco_net_*] -group_path_count 10 > $build/9_eco_new_hold.rpt
