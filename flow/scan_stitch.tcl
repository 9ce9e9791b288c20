# Scan stitching by location, after the first global placement
#
# Flops are split into strips of equal count by x, and each strip is walked in bands of ten
# rows, alternately east and west. SDFH has only QN, so every flop inverts the shifted data.

source flow/common.tcl
open_stage 4_spares

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {10 * 0.27 * $dbu}]

# Spare flops by module, from the spare stage's list. They go at the end of a chain, ahead of its
# scan_out port, because the equivalence check from synthesis cannot decide a register that no
# netlist of synthesis holds once it feeds another register's scan input.
set spare_flops [dict create]
set spare_clocks [dict create]
set file [open $build/spares.txt]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "cell" && [lindex $line 7] eq "flop"} {
        dict lappend spare_flops [lindex $line 1] [lindex $line 2]
        dict set spare_clocks [lindex $line 1] [lindex $line 8]
    }
}
close $file
set spare_names [dict create]
foreach name [concat {*}[dict values $spare_flops]] {
    dict set spare_names $name 1
}

# Root port of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq {}} { return {} }
        set inst [$driver getInst]
        set iterm {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set iterm $input }
        }
        if {$iterm eq {}} { return {} }
    }
}

# Scan flops of one clock as {x y in out}: in is the SI pin, out the net on QN
proc scan_flops {clock} {
    global block spare_names
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $spare_names [$inst getName]]} continue
        if {[clock_root [$inst findITerm CLK]] ne $clock} continue
        lassign [$inst getLocation] x y
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_[$inst getId]]
        }
        lappend flops [list $x $y [$inst findITerm SI] [$output getNet]]
    }
    return $flops
}

# Spare flops of a clock as runs, one a module, the modules west to east
proc spare_runs {clock} {
    global block spare_flops spare_clocks
    set runs {}
    dict for {module names} $spare_flops {
        if {[dict get $spare_clocks $module] ne $clock} continue
        set run {}
        foreach name $names {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block scan_[$inst getId]]
            }
            lappend run [list $x $y [$inst findITerm SI] [$output getNet]]
        }
        lappend runs [list [lindex $run 0 0] $run]
    }
    return [lmap item [lsort -integer -index 0 $runs] { lindex $item 1 }]
}

# Order flops into chains of about equal length
proc order_chains {flops count} {
    global band
    set chains {}
    set strip {}
    set target [expr {double([llength $flops]) / $count}]
    set taken 0
    foreach flop [lsort -integer -index 0 $flops] {
        lappend strip $flop
        incr taken
        if {$taken >= $target * ([llength $chains] + 1) && [llength $chains] < $count - 1} {
            lappend chains $strip
            set strip {}
        }
    }
    lappend chains $strip
    set ordered {}
    foreach strip $chains {
        set walked {}
        foreach flop $strip {
            lassign $flop x y
            set row [expr {int($y / $band)}]
            lappend walked [list [expr {$row % 2 ? -$x : $x}] $row $flop]
        }
        set walked [lsort -integer -index 0 $walked]
        lappend ordered [lmap item [lsort -integer -index 1 $walked] { lindex $item 2 }]
    }
    return $ordered
}

# Drive an output port from a net, in place of the tie that the RTL left on it
proc drive_port {port_net source} {
    global block
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_[$port_net getId]]
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $port_net
            return
        }
        set input [$inst findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $source
        set left [$tie_net getITerms]
        if {[llength $left] == 1 && [string match TIE* [[[[lindex $left 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $left 0] getInst]
            odb::dbNet_destroy $tie_net
        }
        return
    }
    error "no driver on [$port_net getName]"
}

# Thread a chain of flops from a net; returns the net on the last flop's QN
proc thread_chain {start chain} {
    set previous $start
    foreach flop $chain {
        lassign $flop x y in out
        $in connect $previous
        set previous $out
    }
    return $previous
}

set report [open $build/scan_chains.txt w]

if {$design eq "oxb_tile"} {
    # Tile: four chains from scan_in to scan_out
    set index 0
    if {[dict size $spare_flops]} { error "the tile holds no spare flops" }
    foreach chain [order_chains [scan_flops clk] $scan_chains] {
        set start [[$block findBTerm "scan_in\[$index\]"] getNet]
        set last [thread_chain $start $chain]
        drive_port [[$block findBTerm "scan_out\[$index\]"] getNet] $last
        puts $report "$index [llength $chain]"
        puts "scan chain $index: [llength $chain] flops"
        incr index
    }
} else {
    # Top: the RTL threads core chain k through tile chains 6k to 6k+5 (tile chain q is chain
    # q mod 4 of tile q/4) and ties scan_out[k] to the last one's scan_out. The top's own core
    # flops are cut into eight runs by location, and run k goes in behind tile chain 6k+5, ahead
    # of the scan_out[k] port. Every tile scan_in pin thus keeps the driver that the RTL gives it,
    # so the tiles' inputs compare with the RTL's pin for pin.
    set tile_lengths {}
    set file [open $::env(TILE_CHAINS)]
    foreach line [split [string trim [read $file]] "\n"] {
        lappend tile_lengths [lindex $line 1]
    }
    close $file

    set index 0
    set spare_clk [spare_runs clk]
    foreach chain [order_chains [scan_flops clk] $scan_chains] {
        # Spare runs are dealt to the chains west to east, so each chain ends with about as many.
        for {set k $index} {$k < [llength $spare_clk]} {incr k $scan_chains} {
            set chain [concat $chain [lindex $spare_clk $k]]
        }
        set link [expr {6 * $index + 5}]
        set tile [$block findInst u_tile_[expr {$link / 4}]]
        set pin [$tile findITerm "scan_out\[[expr {$link % 4}]\]"]
        # The pin's net leads only to the scan_out[k] port, through the buffers that timing
        # repair may have put there. The pin gets a net of its own, the run follows it, and a
        # buffer behind the run drives the old net.
        set tail [$pin getNet]
        $pin disconnect
        set start [odb::dbNet_create $block scan_link_$index]
        $pin connect $start
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_run_buffer_$index]
        [$buffer findITerm A] connect [thread_chain $start $chain]
        [$buffer findITerm Y] connect $tail
        set length [llength $chain]
        for {set q [expr {$link - 5}]} {$q <= $link} {incr q} {
            incr length [lindex $tile_lengths [expr {$q % 4}]]
        }
        puts $report "$index $length"
        puts "scan chain $index: 6 tile chains and [llength $chain] top flops, $length flops"
        incr index
    }

    # Ring chain, in the ring_clk domain alone
    set ring [concat [lindex [order_chains [scan_flops ring_clk] 1] 0] {*}[spare_runs ring_clk]]
    set start [[$block findBTerm "scan_in\[$scan_chains\]"] getNet]
    drive_port [[$block findBTerm "scan_out\[$scan_chains\]"] getNet] [thread_chain $start $ring]
    puts $report "$scan_chains [llength $ring]"
    puts "scan chain $scan_chains: [llength $ring] ring flops"
}
close $report

write_db $build/5_scan_stitch.odb
