# Spare modules after the first global placement
#
# Each module is a small block of FIXED cells: the level's most used gates with their own tie
# cells, every input tied low and every output open. At the top some modules also hold scan
# flops behind a spare clock gate, whose test enable is scan_en and whose functional enable
# shuts it, so that they shift with their chain and draw no clock power while unused. The list of
# what was placed goes to spares.txt, which the later stages and the spare check read.

source flow/common.tcl
open_stage 4_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Rows
set row_height 0
set site_width 0
set rows [dict create]
foreach row [$block getRows] {
    set site [$row getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

# Fixed cells (taps, end caps) by row
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Unit regions still in place at this stage
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
    }
}

proc master {name} {
    global db spare_vt
    set cell [$db findMaster ${name}_ASAP7_75t_$spare_vt]
    if {$cell eq "NULL"} { error "spares: no master $name" }
    return $cell
}

# Cells of one module in rows, the widest first into the row with the least width
proc module_rows {names count} {
    set rows {}
    set widths {}
    for {set i 0} {$i < $count} {incr i} {
        lappend rows {}
        lappend widths 0
    }
    set sized [lmap name $names { list $name [[master $name] getWidth] }]
    foreach item [lsort -integer -decreasing -index 1 $sized] {
        lassign $item name width
        set low 0
        for {set i 1} {$i < $count} {incr i} {
            if {[lindex $widths $i] < [lindex $widths $low]} { set low $i }
        }
        lset rows $low [concat [lindex $rows $low] [list $name]]
        lset widths $low [expr {[lindex $widths $low] + $width}]
    }
    return [list $rows [tcl::mathfunc::max {*}$widths]]
}

# A row span is free when a row segment holds it, no fixed cell overlaps it, and it lies wholly
# inside one region or outside all of them.
proc span_free {x0 x1 y} {
    global rows taken
    if {![dict exists $rows $y]} { return 0 }
    set inside 0
    foreach segment [dict get $rows $y] {
        lassign $segment s0 s1
        if {$x0 >= $s0 && $x1 <= $s1} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $taken $y]} {
        foreach interval [dict get $taken $y] {
            lassign $interval t0 t1
            if {$x0 < $t1 && $x1 > $t0} { return 0 }
        }
    }
    return 1
}

proc box_region {x0 y0 x1 y1} {
    global region_boxes
    foreach box $region_boxes {
        lassign $box r0 s0 r1 s1 region
        if {$x0 >= $r0 && $x1 <= $r1 && $y0 >= $s0 && $y1 <= $s1} { return $region }
        if {$x0 < $r1 && $x1 > $r0 && $y0 < $s1 && $y1 > $s0} { return {} }
    }
    return NONE
}

# Nearest free slot of a module (width, rows) to a point, searched row by row outward
proc find_slot {cx cy width count} {
    global row_ys row_height site_width core spare_search
    set height [expr {$count * $row_height}]
    set best {}
    set reach [expr {round($spare_search * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach y $row_ys {
        set dy [expr {abs($y + $height / 2 - $cy)}]
        if {$dy > $reach} continue
        if {$best ne {} && $dy >= [lindex $best 0]} continue
        set origin [expr {[$core xMin] + round(($cx - $width / 2 - [$core xMin]) / double($site_width)) * $site_width}]
        for {set step 0} {$step * $site_width <= $reach} {incr step} {
            set found {}
            foreach x [list [expr {$origin - $step * $site_width}] [expr {$origin + $step * $site_width}]] {
                set free 1
                for {set k 0} {$k < $count} {incr k} {
                    if {![span_free $x [expr {$x + $width}] [expr {$y + $k * $row_height}]]} { set free 0; break }
                }
                if {$free && [box_region $x $y [expr {$x + $width}] [expr {$y + $height}]] ne {}} {
                    set found $x
                    break
                }
            }
            if {$found ne {}} {
                set distance [expr {$dy + abs($found + $width / 2 - $cx)}]
                if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $found $y] }
                break
            }
            if {$best ne {} && $dy + $step * $site_width >= [lindex $best 0]} break
        }
    }
    if {$best eq {}} { error "spares: no free slot near [expr {$cx / double([[ord::get_db_tech] getDbUnitsPerMicron])}] [expr {$cy / double([[ord::get_db_tech] getDbUnitsPerMicron])}] um" }
    return [lrange $best 1 2]
}

# Module centres
# At the tile, fixed spots spread over the core. At the top, one module for each square of a grid
# over the core that holds rows, then more wherever a row point is still beyond the reach.
set samples {}
set step_x [expr {round(2.0 * $dbu)}]
foreach y $row_ys {
    if {($y - [lindex $row_ys 0]) % (4 * $row_height) != 0} continue
    foreach segment [dict get $rows $y] {
        lassign $segment x0 x1
        for {set x [expr {$x0 + $step_x / 2}]} {$x < $x1} {incr x $step_x} {
            lappend samples [list $x [expr {$y + $row_height / 2}]]
        }
    }
}

set centres {}
if {[llength $spare_sites]} {
    foreach site $spare_sites {
        lassign $site fx fy
        lappend centres [list [expr {round([$core xMin] + $fx * [$core dx])}] [expr {round([$core yMin] + $fy * [$core dy])}]]
    }
} else {
    set pitch [expr {round($spare_pitch * $dbu)}]
    set columns [expr {int(ceil([$core dx] / double($pitch)))}]
    set lines [expr {int(ceil([$core dy] / double($pitch)))}]
    set x_start [expr {[$core xMin] + ([$core dx] - $columns * $pitch) / 2}]
    set y_start [expr {[$core yMin] + ([$core dy] - $lines * $pitch) / 2}]
    set occupied [dict create]
    foreach point $samples {
        lassign $point x y
        dict set occupied [expr {($x - $x_start) / $pitch}],[expr {($y - $y_start) / $pitch}] 1
    }
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            if {![dict exists $occupied $i,$j]} continue
            lappend centres [list [expr {$x_start + $i * $pitch + $pitch / 2}] [expr {$y_start + $j * $pitch + $pitch / 2}]]
        }
    }
}

# Module content
lassign [module_rows $spare_mix $spare_rows] logic_rows logic_width
set flop_names [concat [list $spare_gate_cell INVx1 TIELOx1] [lrepeat $spare_flops $spare_flop_cell]]
lassign [module_rows $flop_names $spare_flop_rows] flop_rows flop_width

# Placing a module: cells left to right along each row, in the row's orientation
set modules {}
proc place_module {cx cy with_flops} {
    global logic_rows logic_width flop_rows flop_width row_height taken modules
    set cell_rows $logic_rows
    set width $logic_width
    if {$with_flops} {
        set cell_rows [concat $logic_rows $flop_rows]
        set width [expr {max($logic_width, $flop_width)}]
    }
    set count [llength $cell_rows]
    lassign [find_slot $cx $cy $width $count] x y
    for {set k 0} {$k < $count} {incr k} {
        dict lappend taken [expr {$y + $k * $row_height}] [list $x [expr {$x + $width}]]
    }
    lappend modules [list $x $y [expr {$x + $width}] [expr {$y + $count * $row_height}] $cell_rows]
    return [expr {[llength $modules] - 1}]
}

foreach centre $centres {
    place_module {*}$centre 0
}

# Reach: module boxes against the row points, and another module at the first point beyond it
proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {$dx + $dy}]
}
if {![llength $spare_sites]} {
    set reach [expr {round($spare_reach * $dbu)}]
    set added 0
    foreach point $samples {
        lassign $point x y
        set near 0
        foreach module $modules {
            if {[box_distance $x $y $module] <= $reach} { set near 1; break }
        }
        if {!$near} {
            place_module $x $y 0
            incr added
        }
    }
    puts "spares: $added modules added for reach"
}

# Flops
# Modules with the most of the top's own flops within reach carry clk flops, at least twice the
# reach apart, and those nearest the ring node carry ring_clk flops.
set module_kinds [lrepeat [llength $modules] logic]
if {$spare_flop_modules + $spare_ring_modules > 0} {
    set core_flops {}
    set ring_points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_ring.* $name]} {
            lappend ring_points [$inst getLocation]
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend core_flops [$inst getLocation]
        }
    }
    set ring_x [expr {[tcl::mathop::+ {*}[lmap point $ring_points { lindex $point 0 }]] / [llength $ring_points]}]
    set ring_y [expr {[tcl::mathop::+ {*}[lmap point $ring_points { lindex $point 1 }]] / [llength $ring_points]}]
    set by_ring {}
    set by_flops {}
    set reach [expr {round($spare_reach * $dbu)}]
    for {set index 0} {$index < [llength $modules]} {incr index} {
        set box [lindex $modules $index]
        lassign $box x0 y0 x1 y1
        lappend by_ring [list $index [box_distance $ring_x $ring_y $box]]
        set count 0
        foreach point $core_flops {
            if {[box_distance {*}$point $box] <= $reach} { incr count }
        }
        lappend by_flops [list $index $count]
    }
    set ring_modules [lmap item [lrange [lsort -integer -index 1 $by_ring] 0 $spare_ring_modules-1] { lindex $item 0 }]
    set clk_modules {}
    foreach item [lsort -integer -decreasing -index 1 $by_flops] {
        if {[llength $clk_modules] >= $spare_flop_modules} break
        set index [lindex $item 0]
        if {$index in $ring_modules} continue
        set box [lindex $modules $index]
        set apart 1
        foreach other $clk_modules {
            lassign [lindex $modules $other] x0 y0
            if {[box_distance $x0 $y0 $box] < 2 * $reach} { set apart 0 }
        }
        if {$apart} { lappend clk_modules $index }
    }

    # A module with flops is placed again with its flop rows, at the same spot or the nearest one.
    foreach index [concat $ring_modules $clk_modules] {
        lassign [lindex $modules $index] x0 y0 x1 y1
        set height [expr {$y1 - $y0}]
        for {set y $y0} {$y < $y1} {incr y $row_height} {
            dict set taken $y [lmap interval [dict get $taken $y] { if {$interval eq [list $x0 $x1]} continue; set interval }]
        }
        place_module [expr {($x0 + $x1) / 2}] [expr {$y0 + $height / 2}] 1
        lset modules $index [lindex $modules end]
        set modules [lrange $modules 0 end-1]
        lset module_kinds $index [expr {$index in $ring_modules ? "flop_ring_clk" : "flop_clk"}]
    }
}

# Cells and their connections
set scan_enable [$block findBTerm scan_en]
if {$scan_enable ne "NULL"} { set scan_enable [$scan_enable getNet] }
set list [open $build/spares.txt w]
puts $list "# Spare cells of $design, written by flow/spares.tcl (stage 4_spares)"
puts $list "level $design"
puts $list "dbu $dbu"
puts $list "mix [lmap name [lsort $spare_mix] { [master $name] getName }]"
set counts [dict create]
for {set index 0} {$index < [llength $modules]} {incr index} {
    lassign [lindex $modules $index] x0 y0 x1 y1 cell_rows
    set kind [lindex $module_kinds $index]
    set module spare_m$index
    puts $list "module $module $kind $x0 $y0 $x1 $y1"
    set clock [expr {$kind eq "flop_ring_clk" ? "ring_clk" : ($kind eq "flop_clk" ? "clk" : "-")}]
    set tie_nets {}
    set gclk {}
    set cells {}
    set enable {}
    set row 0
    foreach names $cell_rows {
        set x $x0
        set y [expr {$y0 + $row * $row_height}]
        set orient {}
        foreach segment [dict get $rows $y] {
            lassign $segment s0 s1 row_orient
            if {$x0 >= $s0 && $x1 <= $s1} { set orient $row_orient }
        }
        foreach name $names {
            set cell [master $name]
            set base [string tolower [regsub {x[0-9p]+$} $name {}]]
            dict incr counts $module,$base
            set inst_name ${module}_${base}_[dict get $counts $module,$base]
            set inst [odb::dbInst_create $block $cell $inst_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            lappend cells $inst
            if {$row >= [llength $logic_rows] && [string match INV* $name]} { set enable $inst }
            incr x [$cell getWidth]
        }
        incr row
    }

    # Ties first, so that every input finds its net
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {![string match TIE* $name]} continue
        set pin [expr {[string match TIEHI* $name] ? "H" : "L"}]
        set net [odb::dbNet_create $block [$inst getName]_net]
        [$inst findITerm $pin] connect $net
        if {$pin eq "L"} { lappend tie_nets $net }
    }
    set logic_tie [lindex $tie_nets 0]
    set flop_tie [lindex $tie_nets end]
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name] || [string match ICG* $name]} continue
        if {[string match TIE* $name] || $inst eq $enable} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $logic_tie }
        }
    }
    foreach inst $cells {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set clock_net [[$block findBTerm $clock] getNet]
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
            set gclk [odb::dbNet_create $block [$inst getName]_gclk]
            $gclk setSigType CLOCK
            [$inst findITerm GCLK] connect $gclk
        }
    }
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm CLK] connect $gclk
            [$inst findITerm D] connect $flop_tie
            [$inst findITerm SE] connect $scan_enable
        }
    }

    # The gate's enable is the Q of its first flop, whose D is tied low: the gate shuts itself
    # one cycle after power-up or a scan load and stays shut. With the enable tied low instead,
    # the flops get no clock in capture mode, so the chain links behind them are untimed, and
    # the timer passes no edge through the gate in shift mode either.
    if {$enable ne {}} {
        set first [lsearch -inline -glob [lmap inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue }] *]
        set first_out [odb::dbNet_create $block [$first getName]_qn]
        [$first findITerm QN] connect $first_out
        [$enable findITerm A] connect $first_out
        set enable_net [odb::dbNet_create $block ${module}_enable]
        [$enable findITerm Y] connect $enable_net
        foreach inst $cells {
            if {[string match ICG* [[$inst getMaster] getName]]} { [$inst findITerm ENA] connect $enable_net }
        }
    }

    # Gates and ties are kept as they are; flops and clock gates stay free for stitching and
    # the clock tree, which rewire them.
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {$inst eq $enable} {
            set role enable
        } elseif {[string match SDFH* $name]} {
            set role flop
        } elseif {[string match ICG* $name]} {
            set role gate
        } elseif {[string match TIE* $name]} {
            set role tie
        } else {
            set role logic
        }
        if {$role in {tie logic enable}} { $inst setDoNotTouch 1 }
        $inst setPlacementStatus FIRM
        set region [box_region $x0 $y0 $x1 $y1]
        if {$region ne "NONE"} { [lindex [$region getGroups] 0] addInst $inst }
        lassign [$inst getLocation] x y
        puts $list "cell $module [$inst getName] [[$inst getMaster] getName] $x $y [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]] $role [expr {$role in {gate flop} ? $clock : "-"}]"
    }
}
close $list
global_connect

set cells 0
set flops 0
foreach line [split [read [set file [open $build/spares.txt]]] "\n"] {
    if {[lindex $line 0] eq "cell"} {
        incr cells
        if {[lindex $line 7] eq "flop"} { incr flops }
    }
}
close $file
puts [format "spares: %d modules, %d cells, %d flops, module %.2f x %.2f um" [llength $modules] $cells $flops \
    [expr {$logic_width / double($dbu)}] [expr {[llength $logic_rows] * $row_height / double($dbu)}]]

write_db $build/4_spares.odb
