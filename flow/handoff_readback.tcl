# Read-back of a hand-off SDC in a fresh session, with only the Liberty, netlist and SPEF beside it

source flow/platform.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set sdc $::env(SDC)

foreach file [concat $sdc $::env(NETLIST) $::env(SPEF) $::env(BLOCK_LIBS)] {
    if {![file exists $file]} {
        error "hand-off file $file is missing"
    }
}

# The SDC names no helper and reads no other file
set in [open $sdc]
set text [read $in]
close $in
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff} {
    if {[string first $word $text] >= 0} {
        error "$sdc still names $word"
    }
}
if {[regexp -line {^\s*source\s} $text]} {
    error "$sdc sources another file"
}

foreach lib [concat [corner_libs $corner] $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

# Any message while the SDC is read fails it.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [string trim [sta::redirect_string_end]]
if {$failed || $messages ne ""} {
    puts $messages
    if {$failed} {
        puts $result
    }
    error "$sdc does not read cleanly"
}
read_spef $::env(SPEF)

# Port slack
foreach side {max min} {
    report_checks -from [all_inputs -no_clocks] -path_delay $side -format end
    report_checks -to [all_outputs] -path_delay $side -format end
}
puts "$sdc reads alone"
