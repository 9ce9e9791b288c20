# Setup and hold of both levels timed flat, in one mode at one corner
# $(CHECK_TIMING_RUN) scripts/check_flat_timing.tcl (environment: MODE, CORNER, CLOCK_TREE, TILE_NETLIST,
# TOP_NETLIST, TILE_SPEF, TOP_SPEF, REPORT)

source scripts/check_common.tcl
set check_name "check-flat-timing [env_or MODE func] [env_or CORNER slow]"
source scripts/check_flat_load.tcl
if {![env_or CLOCK_TREE 0]} {
    note clocks ideal "no clock tree in the inputs"
}

# Worst slack and total negative slack of each side, read back from the reports
foreach {side name} {max setup min hold} {
    with_output_to_variable text { report_worst_slack -$side -digits 2 }
    if {![regexp "worst slack $side (\\S+)" $text -> worst] || ![string is double -strict $worst]} {
        item "${name}_worst_slack" 0 "unread: [string trim $text]" "0 ps"
        continue
    }
    with_output_to_variable text { report_tns -$side -digits 2 }
    if {![regexp {tns[^0-9-]*(-?[0-9.]+)} $text -> total]} {
        set total "unread"
    }
    item "${name}_worst_slack" [expr {$worst >= 0}] "$worst ps" "0 ps"
    item "${name}_total_negative" [expr {$total eq 0 || ($total ne "unread" && $total >= 0)}] "$total ps" "0 ps"
}

# Paths behind the figures, for the record
set report [env_or REPORT ""]
if {$report ne ""} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${report}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > ${report}_hold.rpt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > ${report}_hold_endpoints.rpt
}

finish
