# Clock tree, then setup and hold repair at both corners

source flow/common.tcl
open_stage 6_place

# Slow and fast corners in one session
# The slow libraries, which common.tcl has read, time setup and the fast ones hold. A level's
# hardened blocks come in slow through BLOCKS and fast through block_fast_libs in its settings.
foreach lib [concat [corner_libs FF] $block_fast_libs] {
    read_liberty $lib
}
set block_slow_libs [lmap block [split [string trim [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]]] { lindex [split $block =] 2 }]
define_scene slow -liberty [concat [corner_libs SS] $block_slow_libs]
define_scene fast -liberty [concat [corner_libs FF] $block_fast_libs]
read_flow_constraints

# Small gated branches
# The tree builder lets a clock gate drive a small group of registers itself, and sign-off
# wants a built tree behind every gate. Such gates get a buffer ahead of the tree, kept by
# dont_touch, so that the builder balances the branch with the buffer in it.
set block [ord::get_db_block]
set buffered 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] - 1 >= $cts_gate_buffer_below} continue
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cts_gate_buffer \
        -buffer_name gate_buffer_$buffered -net_name gate_clock_$buffered]
    set_dont_touch [get_cells [$buffer getName]]
    incr buffered
}
puts "clock gates buffered ahead of the tree: $buffered"

# Clock tree
# Clock wires are priced as M5, where the tree is routed. The platform's figure (51 ohm/um,
# against 19 on M5) makes the builder add levels that the routed tree does not need.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
source tools/cts_hooks.tcl
clock_tree_synthesis {*}$cts_tool_options

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            error "clock gate [$inst getName] still drives registers without a tree"
        }
    }
}

# Port budgets follow the tree
# The SDC measures its port delays from the mean arrival at the registers once the tree
# is built, so it is read again. setRC.tcl resets the clock wires, which are set once more.
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Repair
# Setup in LVT first, and with SLVT only where a path still fails.
repair_design
repair_setup $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Figures for the run table
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set slow [lindex [get_scenes slow] 0]
set fast [lindex [get_scenes fast] 0]
set report [open $build/7_cts.rpt w]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "hold_wns_slow_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
puts $report [format "hold_wns_fast_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
report_cts
report_clock_latency
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack > $build/7_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack > $build/7_cts_hold.rpt

write_db $build/7_cts.odb
