# Metal-only ECO, last step: the spliced DEF read into a database, extracted and timed

source flow/common.tcl
read_def $build/9_eco.def

# The DEF's supply nets come back as signals: they are given their types again.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    [$block findNet $name] setSigType $type
}
write_db $build/9_eco.odb

# Slow and fast corners in one session, as in the routing stage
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

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef

set file [open $build/route_nets.txt]
set route_nets [split [string trim [read $file]] "\n"]
close $file
set report [open $build/9_eco.rpt w]
puts $report "nets_routed [llength $route_nets]"
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "hold_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack > $build/9_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack > $build/9_eco_hold.rpt
set patch_pins [get_pins -of_objects [get_nets $route_nets]]
report_checks -path_delay max -scenes slow -through $patch_pins -group_path_count 10 > $build/9_eco_patch_setup.rpt
report_checks -path_delay min -scenes fast -through $patch_pins -group_path_count 10 -fields {slew cap input_pins} > $build/9_eco_patch_hold.rpt
