# Hand-off SDC of one mode at one corner, with the clock arrival at the port registers as figures

source flow/common.tcl
open_stage final

set mode $::env(MODE)
set role [dict get {SS slow TT typical FF fast} $corner]
set committed constraints/$design.$mode.sdc

# Committed constraints on the built tree
# The SPEF is read again after the SDC, because a port load set after the parasitics is timed
# without them until then.
read_spef $build/views_$corner.spef
set ::clock_tree_built 1
read_sdc $committed
read_spef $build/views_$corner.spef

# Port slack with the reference registers, to compare with the read-back
foreach side {max min} {
    report_checks -from [all_inputs -no_clocks] -path_delay $side -format end
    report_checks -to [all_outputs] -path_delay $side -format end
}

set in [open $committed]
set lines [split [string trimright [read $in] \n] \n]
close $in

set resolved {}
set written {}
foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/} $line]} {
        continue
    }

    # Clock arrival as a virtual clock
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set words [set ::$name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "$committed: $clock has no built tree at $corner, so its arrival has no figure"
        }
        set pin [lindex $words $at+1]
        set mean [mean_clock_arrival $clock]
        set spread [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
        set early [format %.1f [expr {$mean - $spread / 2}]]
        set late [format %.1f [expr {$mean + $spread / 2}]]
        set virtual ${clock}_ports
        set object [get_clocks $clock]
        set period [format %g [get_property $object period]]
        set edges [lmap edge [$object waveform] { format %g [sta::time_sta_ui $edge] }]
        puts [format "%s: mean arrival %.1f ps at %s, early %s, late %s" $clock $mean $corner $early $late]

        if {[llength $resolved]} {
            lappend written ""
        }
        lappend written \
            "# $clock at the port registers" \
            "# Port budgets count from the mean arrival of $clock at this level's registers. It was" \
            [format "# %.1f ps at %s in the routed layout of commit %s (%s)," $mean $corner $::env(COMMIT) $::env(RUN)] \
            "# and the derates spread it by [format %.1f $spread] ps at the register nearest the mean." \
            "# Exceptions that name $clock also name $virtual." \
            "create_clock -name $virtual -period $period -waveform {$edges}" \
            "set_clock_latency -source -early $early \[get_clocks $virtual\]" \
            "set_clock_latency -source -late $late \[get_clocks $virtual\]"
        foreach other $lines {
            if {[regexp "^\\s*set_clock_uncertainty\\s.*\\\[get_clocks $clock\\\]\\s*\$" $other]} {
                lappend written [string map [list "\[get_clocks $clock\]" "\[get_clocks $virtual\]"] $other]
            }
        }
        lappend written \
            "set_propagated_clock \[get_clocks $clock\]" \
            "set $name \[list -clock $virtual\]"
        lappend resolved $clock
        continue
    }

    # Exceptions cover the virtual clocks too
    if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_clock_groups)\M} $line]} {
        foreach clock $resolved {
            set line [string map [list "\[get_clocks $clock\]" "\[get_clocks {$clock ${clock}_ports}\]"] $line]
        }
    }
    lappend written $line
}

set out [open $build/$design.$mode.$role.sdc.new w]
puts $out [join $written \n]
close $out
file rename -force $build/$design.$mode.$role.sdc.new $build/$design.$mode.$role.sdc
