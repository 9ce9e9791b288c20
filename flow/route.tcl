# Routing: global route, repair on its wires, detailed route, fill cells

source flow/common.tcl
open_stage 7_cts

# Slow and fast corners in one session, as in the clock tree stage
foreach lib [concat [corner_libs FF] $block_fast_libs] {
    read_liberty $lib
}
set block_slow_libs [lmap block [split [string trim [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]]] { lindex [split $block =] 2 }]
define_scene slow -liberty [concat [corner_libs SS] $block_slow_libs]
define_scene fast -liberty [concat [corner_libs FF] $block_fast_libs]
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer
set slow [lindex [get_scenes slow] 0]
set fast [lindex [get_scenes fast] 0]

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/8_congestion.rpt -congestion_iterations 100

# Repair on global-route wires
# The routes of cells that the repair adds or moves are brought up to date at the end.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup $setup_margin
# A level may aim hold higher here, since detailed routing takes some of it back.
repair_hold [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}]
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Detailed routing starts only on a route without overflow (global_route stops on one) and with
# setup close to met, since the router cannot mend a miss and takes far longer behind one.
set global_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
puts [format "setup WNS on global routes %.1f ps, hold WNS at the fast corner %.1f ps" \
    $global_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
if {$global_wns < -$route_wns_limit} {
    error "setup misses by [format %.1f [expr {-$global_wns}]] ps on global routes, more than $route_wns_limit ps: detailed routing not started"
}

# Antennas
# ASAP7's technology LEF states no antenna rules and the kit has no diode cell, so the
# check is run to show that nothing needs repair.
check_antennas

# Detailed route
# The router writes its report only when violations are left.
file delete -force $build/8_route_drc.rpt
detailed_route -output_drc $build/8_route_drc.rpt -or_seed $route_seed -verbose 1
set violations 0
if {[file exists $build/8_route_drc.rpt]} {
    set file [open $build/8_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}

# Fill cells and supplies
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/8_route.odb
write_def $build/8_route.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/8_route.spef
read_spef $build/8_route.spef
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $build/8_route.rpt w]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "hold_wns_slow_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
puts $report [format "hold_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report [format "hold_tns_fast_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
puts $report "router_violations $violations"
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
report_clock_latency
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack > $build/8_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack > $build/8_route_hold.rpt
