# Hold buffers of a database by the paths they delay
# $(PNR_RUN) scripts/hold_buffers.tcl (environment: DB, REPORT)

set db_file $::env(DB)
read_db $db_file
set block [ord::get_db_block]

proc is_hold {inst} {
    expr {$inst ne "NULL" && [regexp {^hold[0-9]+$} [$inst getName]]}
}

# The input net of a buffer, and the net that it drives
proc buffer_nets {inst} {
    set in NULL
    set out NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] } elseif {[$iterm isInputSignal]} { set in [$iterm getNet] }
    }
    list $in $out
}

# Start of a chain of hold buffers: an input port (through its port buffer), or the pin that drives it
proc chain_start {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list none [$net getName]] }
        set inst [$driver getInst]
        # Hold, port and repair buffers and inverters pass the start on.
        if {[is_hold $inst] || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set net [lindex [buffer_nets $inst] 0]
            continue
        }
        return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    list none ""
}

# Loads at the end of a chain, through every hold buffer below it
proc chain_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set next {}
        foreach current $pending {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName] ""] }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_hold $inst]} {
                    lappend next [lindex [buffer_nets $inst] 1]
                    continue
                }
                set kind [expr {[[$inst getMaster] isBlock] ? "block" : "cell"}]
                lappend loads [list $kind [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
        set pending $next
    }
    return $loads
}

# Module of a register, from its hierarchical name
proc module_of {name} {
    set parts [split [regsub -all {\[[0-9]+\]} $name ""] .]
    join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .
}

set classes {}
set details {}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    lassign [buffer_nets $inst] in out
    lassign [chain_start $in] start_kind start
    set loads [chain_loads $out]
    set class "registers"
    set detail ""
    if {[lsearch -index 2 $loads SI] >= 0 || ($start_kind eq "port" && [string match scan_* $start])
        || [llength [lsearch -all -inline -regexp $loads {^block \S+ scan_}]]} {
        set class "scan shift paths"
        set detail [expr {$start_kind eq "port" ? "from scan_in ports" : [string match u_tile* $start] ? "from tile scan_out pins" : "between top registers"}]
    } elseif {$start_kind eq "port"} {
        set class "input ports"
        regexp {^([a-z]+_[a-z]+)} $start -> detail
    } elseif {[lsearch -index 0 $loads block] >= 0} {
        set class "tile inputs"
        set detail [lindex [lsearch -index 0 -inline $loads block] 2]
        regsub {\[[0-9]+\]$} $detail "" detail
        set detail "to $detail"
    } elseif {[lsearch -index 0 $loads port] >= 0} {
        set class "output ports"
    } else {
        set load [lindex $loads 0]
        set from [module_of [lindex [split $start /] 0]]
        set to [module_of [lindex $load 1]]
        set detail "from [expr {$from eq "" ? "top-level logic" : $from}] to [expr {$to eq "" ? "top-level logic" : $to}]"
    }
    dict incr classes $class
    dict incr details "$class\t$detail"
}

set report [open $::env(REPORT) w]
puts $report "database\t$db_file"
puts $report "hold_buffers\t$total"
foreach class {"input ports" "scan shift paths" "tile inputs" "registers" "output ports"} {
    puts $report "class\t$class\t[expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]"
}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $details] {
    puts $report "detail\t$key\t$count"
}
close $report
puts "hold buffers: $total, report in $::env(REPORT)"
