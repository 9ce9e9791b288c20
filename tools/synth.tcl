# Synthesis of one level at the slow corner
# gatesyn tools/synth.tcl TOP SDC OUT FILE... (environment: THREADS, OC, BLACKBOXES, MACRO_LIBS,
# and the level's SLVT_PRICE and EFFORT)

lassign $argv top sdc out
set files [lrange $argv 3 end]
source flow/platform.tcl
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries: LVT and SLVT at the slow corner, hardened blocks last
read_liberty -dont_use $synth_dont_use {*}[corner_libs SS]
foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]]] {
    read_liberty $lib
}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Registers keep their RTL names and polarity, so that the scan swap, the crossing check and
# equivalence can pair them with the source. Constant and equal registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_args [list -top $top -define OXB_OC=$::env(OC)]
foreach box [split [string trim [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]]] {
    lappend read_args -blackbox $box
}
read_rtl {*}$read_args {*}$files
read_sdc -read_dir /opt/signoff $sdc

# The price of SLVT over LVT and the effort are the level's. At the top, SLVT costs a fifth more,
# which keeps it near a tenth of the cells and leaves room under the 28% cap for timing repair.
# The tile takes the tool's own price and a high effort, which builds the 667 ps MAC in less area
# than release 1.3's netlist.
set slvt_price [expr {[info exists ::env(SLVT_PRICE)] ? $::env(SLVT_PRICE) : 0.2}]
set effort [expr {[info exists ::env(EFFORT)] ? $::env(EFFORT) : "medium"}]
set_layout_estimate -figures [list leak_price $slvt_price]

synthesize -effort $effort -stages $out/stages

write_netlist $out/synth.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
