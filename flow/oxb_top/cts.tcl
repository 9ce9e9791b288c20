# oxb_top clock tree: a placed trunk from the south-west corner to taps along the spine, clock
# gates copied to the leaves, the tree builder below the taps, then repair at both corners

source flow/common.tcl
open_stage 6_place

# Slow and fast corners in one session; the tiles' fast views come from the settings.
foreach lib [concat [corner_libs FF] $block_fast_libs] {
    read_liberty $lib
}
set block_slow_libs [lmap block [split [string trim $::env(BLOCKS)]] { lindex [split $block =] 2 }]
define_scene slow -liberty [concat [corner_libs SS] $block_slow_libs]
define_scene fast -liberty [concat [corner_libs FF] $block_fast_libs]
set ::clock_tree_built 0
read_flow_constraints
source tools/layout_hooks.tcl
source tools/cts_hooks.tcl
set slow [lindex [get_scenes slow] 0]
set fast [lindex [get_scenes fast] 0]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Tiles and spine
set tiles {}
set spine_bottom 0
set spine_top [$core yMax]
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend tiles $inst
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
}
set columns [lsort -integer -unique $columns]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set tiles_west [expr {[lindex $columns 0] - [[[lindex $tiles 0] getMaster] getWidth] / 2}]
set tiles_east [expr {[lindex $columns end] + [[[lindex $tiles 0] getMaster] getWidth] / 2}]

# Taps: one for the west column, one for each tile column and one for the east column
set taps [list [list tap_west [expr {([$core xMin] + $tiles_west) / 2}]]]
foreach x $columns {
    lappend taps [list tap_column[expr {[llength $taps] - 1}] $x]
}
lappend taps [list tap_east [expr {($tiles_east + [$core xMax]) / 2}]]
puts [format "spine %.2f to %.2f um, taps at x = %s um" [expr {$spine_bottom / double($dbu)}] \
    [expr {$spine_top / double($dbu)}] [lmap tap $taps { format %.1f [expr {[lindex $tap 1] / double($dbu)}] }]]

# New clock cells are placed by the script. One that lands in a repeater band joins that band's
# group, because the placer keeps a region's rows for its members.
proc place_clock_cell {inst x y} {
    global block
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
}

# Trunk buffers
# Nets get names of their own (clknet_trunk_*), since netlist readers refuse a net and a cell
# of one name.
set trunk_master [$db findMaster $trunk_cell]
set trunk_insts {}
set trunk_nets {}
proc trunk_buffer {name x y input} {
    global block trunk_master trunk_insts trunk_nets
    set inst [odb::dbInst_create $block $trunk_master clk_trunk_$name]
    place_clock_cell $inst $x $y
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block clknet_trunk_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend trunk_insts $inst
    lappend trunk_nets $net
    return $net
}

# Binary tree along the spine: each node sits midway between its outer taps, taps are the leaves
proc branch {name taps input} {
    global spine_y
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] tap x
        return [list [trunk_buffer $tap $x $spine_y $input]]
    }
    set x [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2}]
    set net [trunk_buffer $name $x $spine_y $input]
    set half [expr {[llength $taps] / 2}]
    return [concat [branch ${name}0 [lrange $taps 0 $half-1] $net] [branch ${name}1 [lrange $taps $half end] $net]]
}

# Root beside the clock pin, riser at the spine's west end, then the tree from the spine's middle
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set sinks [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
set trunk_x [expr {$tiles_west - round(($tile_halo + 3.0) * $dbu)}]
set root_net [trunk_buffer root $trunk_x [expr {[$core yMin] + round(1.0 * $dbu)}] $port_net]
set riser_net [trunk_buffer riser $trunk_x $spine_y $root_net]
set tap_nets [branch spine $taps $riser_net]

# Late taps for the columns' registers
# The tiles' clock pins stay on their column's tap, because the tiles carry their own trees. The
# top's registers by a column hang from a late tap behind it, which the tap trim below delays as
# a whole. On the column's tap the tree builder met the tiles' insertion with a chain of buffers
# in every register branch instead (up to 47 buffers for 42 registers).
set tile_taps {}
set register_taps {}
foreach net $tap_nets {
    if {![string match *tap_column* [$net getName]]} {
        lappend register_taps $net
        continue
    }
    lappend tile_taps $net
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set name [string map {clknet_trunk_ {}} [$net getName]]_late
    lappend register_taps [trunk_buffer $name $x [expr {$y + 2 * 270}] $net]
}
set tap_nets $register_taps

# Sinks to the nearest tap, tiles to the nearest tile tap
proc tap_points_of {nets} {
    set points {}
    foreach net $nets {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        lappend points [list $x $y $net]
    }
    return $points
}
set tap_points [tap_points_of $tap_nets]
set tile_tap_points [tap_points_of $tile_taps]
proc nearest_tap {iterm {points_name tap_points}} {
    upvar #0 $points_name tap_points
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach point $tap_points {
        lassign $point tx ty net
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    return [lindex $best 1]
}
foreach iterm $sinks {
    set tap [nearest_tap $iterm [expr {[[[$iterm getInst] getMaster] isBlock] ? "tile_tap_points" : "tap_points"}]]
    $iterm disconnect
    $iterm connect $tap
}

# Clock gates at the leaves
# Every gate is copied so that each copy clocks one small cluster of its registers and sits among
# them, with the same enables. A gate is then a leaf of its tap's tree like a leaf buffer, and
# gated registers are balanced with the rest. One gate of the weight pipeline spans the whole
# spine, and a tree behind it needed five more levels than its neighbours.
proc clusters {members limit span} {
    global dbu
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] == 1 || ([llength $members] <= $limit && $width + $height <= $span * $dbu)} {
        return [list $members]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 $half-1] $limit $span] [clusters [lrange $sorted $half end] $limit $span]]
}

# Spare clock gates stay fixed where the spare stage put them, each driving its own flops.
set spare_gates {}
set file [open $build/spares.txt]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "cell" && [lindex $line 7] eq "gate"} { lappend spare_gates [lindex $line 2] }
}
close $file

set gate_master [$db findMaster $gate_cell]
set gates {}
foreach tap_net $tap_nets {
    foreach iterm [$tap_net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in $spare_gates} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
}
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set members {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend members [list $x $y $iterm]
    }
    $gate swapMaster $gate_master

    # Registers behind input ports keep small copies: their hold counts from the mean arrival,
    # and a copy that drives 64 registers over 40 um clocks them later than the rest.
    set limit $gate_cluster
    set span $gate_span
    foreach pattern $port_gate_patterns {
        if {[string match $pattern [string map {\\ {}} [$gate getName]]]} {
            set limit $port_gate_cluster
            set span $port_gate_span
        }
    }
    set index 0
    foreach cluster [clusters $members $limit $span] {
        if {$index == 0} {
            set cell $gate
            set net $gated
        } else {
            set name "[$gate getName]_$index"
            set cell [odb::dbInst_create $block $gate_master $name]
            foreach pin {ENA SE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            [$cell findITerm GCLK] connect $net
            foreach member $cluster {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set x [expr {[tcl::mathop::+ {*}[lmap member $cluster { lindex $member 0 }]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $cluster { lindex $member 1 }]] / [llength $cluster]}]
        place_clock_cell $cell $x $y
        set clock_pin [$cell findITerm CLK]
        set tap [nearest_tap $clock_pin]
        $clock_pin disconnect
        $clock_pin connect $tap
        incr index
    }
}
puts "clock gates: [llength $gates], copies: $copies"
foreach net $tap_nets {
    puts "[$net getName]: [expr {[llength [$net getITerms]] - 1}] sinks"
}

# Legal places for the trunk, then keep it
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# Trunk wires at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $port_net] $trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
# The taps' own nets stay free, or the tree builder leaves them as they are.
set_dont_touch [get_cells clk_trunk_*]
set_dont_touch [lmap net $trunk_nets { if {$net in $tap_nets} continue; $net getName }]

# Nets that get a tree: the taps, and the ring clock with the nets behind its gates. Core clock
# gates drive their clusters directly.
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_nets [concat $tap_nets [list $ring_net]]
foreach iterm [$ring_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in $spare_gates} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
puts "tree nets: [llength $tree_nets]"

# Tree below the taps
# Clock wires are priced as M6, the layer of least resistance, where the long ones are routed.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
    -buf_list $tree_cells {*}$cts_tool_options
set_propagated_clock [all_clocks]

# Taps to one latency
# The builder balances the tree of each tap on its own, so a tap with many registers below it
# ends later than one with few (100 ps between the east tap and column 5 at first). The earliest
# tap gets a buffer after its tap buffer, one at a time, until every tap's registers arrive on
# average within the tolerance of the latest tap as it was at first, at the slow corner. A buffer
# adds about 19 ps, so the tolerance is half that, and the target stays put so that an overshoot
# does not raise it.
source flow/oxb_top/figures.tcl
proc tap_registers {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set next {}
        foreach current $pending {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDFH|DFFH)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins [get_pins [$inst getName]/CLK]
                } elseif {[regexp {^(BUF|ICG)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set pending $next
    }
    return $pins
}
proc tap_mean {pins} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin slow]
        if {$time ne {}} { lappend times $time }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
estimate_parasitics -placement
set samples {}
foreach net $tap_nets {
    set pins [tap_registers $net]
    set step [expr {max(1, [llength $pins] / 100)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    dict set samples [$net getName] $sample
}
set delays 0
set target {}
for {set round 0} {$round < $tap_trim_rounds} {incr round} {
    set means [dict map {name pins} $samples { tap_mean $pins }]
    if {$target eq {}} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
    puts [format "round %d: tap means %s ps" $round [join [dict values [dict map {name mean} $means { format %.0f $mean }]]]]
    if {$target - [dict get $means $earliest] <= $tap_tolerance} break
    set tap_net [$block findNet $earliest]
    set driver [$tap_net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    incr delays
    set delay [odb::dbInst_create $block $trunk_master clk_trunk_delay_$delays]
    place_clock_cell $delay $x [expr {$y + 2 * 270}]
    set link [odb::dbNet_create $block clknet_trunk_delay_$delays]
    $link setSigType CLOCK
    set driver_name [[$driver getInst] getName]
    unset_dont_touch [get_cells $driver_name]
    $driver disconnect
    $driver connect $link
    set_dont_touch [get_cells $driver_name]
    [$delay findITerm A] connect $link
    [$delay findITerm Y] connect $tap_net
    estimate_parasitics -placement
}
puts "tap delay buffers: $delays"
if {$delays} {
    set_dont_touch [get_cells clk_trunk_delay_*]
}

source flow/oxb_top/scan_order.tcl

# Port budgets follow the tree to the registers' mean arrival, so the SDC is read again.
# setRC.tcl resets the clock wires, which are set once more.
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts [format "after the tree: setup WNS %.1f ps, hold WNS %.1f ps slow, %.1f ps fast" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]

# Repair
# Setup in LVT first, and with SLVT only where a path still fails, then hold with a margin.
repair_design
set_opt_config -keep_sizing_vt 1
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack_scene $slow max] < 0} {
    set_opt_config -keep_sizing_vt 0
    repair_timing -setup -setup_margin $setup_margin
    set_opt_config -keep_sizing_vt 1
}
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

source flow/oxb_top/figures.tcl
stage_figures $build/7_cts.rpt
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack > $build/7_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack > $build/7_cts_hold.rpt

write_db $build/7_cts.odb
