# Scan order by clock leaf, once the tree is built (sourced by the clock tree stage)
#
# The chains were stitched by location before the tree. A shift link between flops on two leaves
# sees their skew without common-path credit, and 18% of such links needed hold delay at the fast
# corner, while links within one leaf needed none. Each of the top's own runs is therefore walked
# again leaf by leaf: leaves in the order of their mean place in the run, and the flops of a leaf
# in run order. Run lengths, and so the chain lengths, stay as they were.

# The load on a net, through repair buffers, that is a scan flop's SI ({flop INST}), or {end ...}
# where the net leads to the run's scan_out port
proc scan_next {net port} {
    foreach bterm [$net getBTerms] {
        if {$bterm eq $port} { return [list end $bterm] }
    }
    set pending {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pending [list $iterm $iterm] }
    }
    while {[llength $pending]} {
        set next {}
        foreach item $pending {
            lassign $item iterm first
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {![string match BUF* $master]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            if {[lsearch -exact [$out getBTerms] $port] >= 0} { return [list end $first] }
            foreach load [$out getITerms] {
                if {[$load isInputSignal]} { lappend next [list $load $first] }
            }
        }
        set pending $next
    }
    return {}
}

set scan_cross_before 0
set scan_cross_after 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set link [expr {6 * $index + 5}]
    set start [[[$block findInst u_tile_[expr {$link / 4}]] findITerm "scan_out\[[expr {$link % 4}]\]"] getNet]
    set port [$block findBTerm "scan_out\[$index\]"]

    # Run as stitched
    set run {}
    set net $start
    while {1} {
        set found [scan_next $net $port]
        if {$found eq {}} { error "scan run $index: broken after [llength $run] flops" }
        lassign $found kind inst
        if {$kind eq "end"} break
        if {[llength $run] > 100000} { error "scan run $index: loops" }
        lappend run $inst
        set net [[$inst findITerm QN] getNet]
    }

    # Leaves in order of their mean place. The last flop stays last, since the way from its QN to
    # the port may carry its functional loads too.
    set last [lindex $run end]
    set members {}
    set position 0
    foreach inst [lrange $run 0 end-1] {
        dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
        incr position
    }
    set leaves {}
    dict for {leaf flops} $members {
        set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / double([llength $flops])}]
        lappend leaves [list $mean $leaf]
    }
    set order {}
    foreach leaf [lsort -real -index 0 $leaves] {
        foreach flop [dict get $members [lindex $leaf 1]] {
            lappend order [lindex $flop 1]
        }
    }
    lappend order $last

    # Count the links across leaves, before and after
    foreach list [list $run $order] counter {scan_cross_before scan_cross_after} {
        for {set i 1} {$i < [llength $list]} {incr i} {
            if {[[[lindex $list $i-1] findITerm CLK] getNet] ne [[[lindex $list $i] findITerm CLK] getNet]} { incr $counter }
        }
    }

    # Thread the run anew. Each SI joins the previous flop's own QN net, and a repair buffer left
    # with no load goes.
    set previous $start
    foreach inst $order {
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        if {$old ne $previous} {
            $pin disconnect
            $pin connect $previous
            while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
                set driver [$old getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
                set buffer [$driver getInst]
                set upstream [[$buffer findITerm A] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $old
                set old $upstream
            }
        }
        set previous [[$inst findITerm QN] getNet]
    }
    puts "scan run $index: [llength $run] flops, [llength $leaves] leaves"
}
puts "scan links across leaves: $scan_cross_before before, $scan_cross_after after"
