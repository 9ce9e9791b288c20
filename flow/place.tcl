# Placement after stitching: port buffers, repair at the slow corner and legal places

source flow/common.tcl
open_stage 5_scan_stitch
read_flow_constraints

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# Unit regions have placed the units. The placer keeps a region's rows for its members alone,
# so all but the group repeaters' bands are dropped before port buffers and repair add cells
# that need room there.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[string match repeater_* [$region getName]]} continue
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
detailed_placement
improve_placement

# Setup repair in the cells' own Vt first, and with SLVT only where paths still fail (repair_setup).
# A repair with Vt free sizes every cell for slack, which took the tile from 10% to 27% SLVT with
# no path failing. The placement is improved before the repair, because improving it after cost
# the top 18 ps.
repair_setup 0
detailed_placement
check_placement

# Figures for the run table
estimate_parasitics -placement
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set report [open $build/6_place.rpt w]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $build/6_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $build/6_place_hold.rpt
report_design_area

write_db $build/6_place.odb
write_def $build/6_place.def
