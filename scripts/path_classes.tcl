# Worst setup and hold paths by class, with both levels timed flat, in one mode at one corner
# $(CHECK_TIMING_RUN) scripts/path_classes.tcl (environment as check_flat_timing.tcl, and REPORT)

source scripts/check_common.tcl
set check_name "check-path-classes [env_or MODE func] [env_or CORNER slow]"
source scripts/check_flat_load.tcl

# Class of a path from its start and end, in this order: crossings, ports, the wires of the
# switch network by their launching or capturing unit, the tile's MAC stages, then the units.
proc path_class {start end start_clock end_clock} {
    if {$start_clock ne $end_clock} { return "crossing $start_clock to $end_clock" }
    if {![string match */* $start] && ![string match *.* $start] && [get_ports -quiet $start] ne ""} {
        regexp {^([a-z]+)_} $start -> prefix
        return "input ports [expr {[info exists prefix] ? "${prefix}_*" : $start}]"
    }
    if {[get_ports -quiet $end] ne ""} {
        regexp {^([a-z]+)_} $end -> prefix
        return "output ports [expr {[info exists prefix] ? "${prefix}_*" : $end}]"
    }
    if {[string match u_tile_* $end]} {
        if {![string match u_tile_* $start]} { return "egress wires to the tiles" }
        foreach {pattern name} {*product_q* "tile multiply" *sum_q* "tile sum" *acc_q* "tile accumulate"} {
            if {[string match $pattern $end]} { return $name }
        }
        return "tile other"
    }
    if {[string match u_tile_* $start]} { return "drain bus from the tiles" }
    foreach {pattern name} {
        *u_table.* "grant loop (request table)" *u_route.* "route stage" *u_ingress.* "ingress wires"
        *u_middle.* "middle switch wires" *u_repeater.* "group repeaters" *u_weight_* "weight path"
        *u_read_data.* "read data" *u_addr_gen.* "address generators" *u_desc_queue.* "descriptor queue"
        *u_collector.* "collector" *u_wave.* "wave control" *u_ring.* "ring" *u_config.* "configuration"
        *u_reset.* "resets"
    } {
        if {[string match $pattern $end]} { return $name }
    }
    return "other"
}

set report [env_or REPORT ""]
need_files [file dirname $report]
set out [open $report w]
set details [env_or DETAILS ""]
if {$details ne ""} { set details [open $details w] }
puts $out "# Worst path of each class, both levels flat, mode [env_or MODE func], [env_or CORNER slow] corner"
puts $out "# side class worst_slack_ps endpoints_under_30ps worst_endpoint worst_startpoint"
foreach {side count_name} {max setup min hold} {
    set worst [dict create]
    set paths [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set start_clock [get_property $path startpoint_clock]
        set start_clock [expr {$start_clock eq "" ? "unclocked" : [get_name $start_clock]}]
        set end_clock [get_property $path endpoint_clock]
        set end_clock [expr {$end_clock eq "" ? "unclocked" : [get_name $end_clock]}]
        set class [path_class $start $end $start_clock $end_clock]
        set slack_ps $slack
        if {![dict exists $worst $class]} {
            dict set worst $class [list $slack_ps 0 $end $start]
        }
        if {$slack_ps < 30.0} {
            dict set worst $class [lreplace [dict get $worst $class] 1 1 [expr {[lindex [dict get $worst $class] 1] + 1}]]
        }
    }
    set rows [lsort -real -index 1 [lmap class [dict keys $worst] { list $class [lindex [dict get $worst $class] 0] }]]
    foreach row $rows {
        lassign [dict get $worst [lindex $row 0]] slack under end start
        puts $out [format "%s | %s | %.1f | %d | %s | %s" $count_name [lindex $row 0] $slack $under $end $start]
    }
    item "${count_name}_paths_read" [expr {[llength $paths] > 0}] [llength $paths] "above 0"

    # Clock terms of the port classes' worst paths
    if {$details ne ""} {
        foreach class [dict keys $worst] {
            if {![string match "input ports *" $class] && ![string match "output ports *" $class]} continue
            lassign [dict get $worst $class] slack under end start
            puts $details "==== $count_name | $class | [format %.1f $slack] ps"
            set from [expr {[get_ports -quiet $start] ne "" ? [get_ports $start] : [get_pins $start]}]
            set to [expr {[get_ports -quiet $end] ne "" ? [get_ports $end] : [get_pins $end]}]
            with_output_to_variable text {
                report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1
            }
            puts $details $text
        }
    }
}
close $out
if {$details ne ""} { close $details }
finish
