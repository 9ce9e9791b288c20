# ECO on the routed database: setup and hold repair on extracted wires, routed incrementally

source flow/common.tcl
open_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "8_route"}]

# Slow and fast corners in one session, as in the clock tree stage
foreach lib [concat [corner_libs FF] $block_fast_libs] {
    read_liberty $lib
}
set block_slow_libs [lmap block [split [string trim [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]]] { lindex [split $block =] 2 }]
define_scene slow -liberty [concat [corner_libs SS] $block_slow_libs]
define_scene fast -liberty [concat [corner_libs FF] $block_fast_libs]
set ::clock_tree_built 1
read_flow_constraints
set slow [lindex [get_scenes slow] 0]
set fast [lindex [get_scenes fast] 0]

# The routing stage's extracted wires. Extracting here would drop the router's patches from the
# database that this stage writes.
read_spef $build/8_route.spef
puts [format "before: setup WNS %.1f ps, hold WNS at the fast corner %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]

# Repair
# Fill cells come out first, so that new and resized cells find room, and go back at the end.
remove_fillers
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
detailed_placement
check_placement

# Nets of new, moved or resized cells lose their wires, so that the router routes them afresh.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets to route again"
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

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
set report [open $build/9_eco.rpt w]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "hold_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report "router_violations $violations"
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack > $build/9_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack > $build/9_eco_hold.rpt
