# SLVT cells back to LVT in place on the routed database, where setup keeps its margin

source flow/common.tcl
open_stage 8_route

# Slow and fast corners in one session, on the router's extracted wires
foreach lib [concat [corner_libs FF] $block_fast_libs] {
    read_liberty $lib
}
define_scene slow -liberty [corner_libs SS]
define_scene fast -liberty [corner_libs FF]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
read_spef $build/8_route.spef
set slow [lindex [get_scenes slow] 0]
set fast [lindex [get_scenes fast] 0]

proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_scene $::slow max] }
proc worst_hold {} { sta::time_sta_ui [sta::worst_slack_scene $::fast min] }
set setup_before [worst_setup]
set hold_before [worst_hold]

# Candidates
# Cells that drive a clock net stay as they are, since the tiles' arrivals set the flat
# reference. Flops are candidates. Both flavors share one footprint and pin shapes, so a swap
# moves no wire.
set block [ord::get_db_block]
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} continue
    if {[$inst isDoNotTouch]} continue
    set lvt [$db findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} $name]]
    if {$lvt eq "NULL"} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {$pins eq ""} continue
    set slack [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
    lappend candidates [list $slack $inst $lvt]
}
puts [format "SLVT candidates: %d, setup WNS %.1f ps, hold WNS %.1f ps at the fast corner" \
    [llength $candidates] $setup_before $hold_before]

# Swaps, most slack first
# A swap stands when the cell's own paths and the whole level keep the margin, and it is taken
# back otherwise. The level's margin is the lower of vt_recovery_margin and the slack before.
set floor [expr {min($vt_recovery_margin, $setup_before)}]
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst lvt
    if {$slack < $vt_recovery_margin} break
    set slvt [$inst getMaster]
    $inst swapMaster $lvt
    set cell [get_cells [$inst getName]]
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    set after [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
    if {$after < $vt_recovery_margin || [worst_setup] < $floor} {
        $inst swapMaster $slvt
    } else {
        incr swapped
    }
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
set report [open $build/8_vt.rpt w]
puts $report "swapped $swapped"
puts $report "candidates [llength $candidates]"
puts $report [format "setup_wns_before_ps %.1f" $setup_before]
puts $report [format "setup_wns_ps %.1f" [worst_setup]]
puts $report [format "hold_wns_fast_before_ps %.1f" $hold_before]
puts $report [format "hold_wns_fast_ps %.1f" [worst_hold]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
puts [format "swapped %d of %d SLVT cells, setup WNS %.1f ps, hold WNS %.1f ps at the fast corner, SLVT %.1f%%" \
    $swapped [llength $candidates] [worst_setup] [worst_hold] [expr {100.0 * $slvt / $cells}]]

write_db $build/8_vt.odb
