# Metal-only ECO, second step: the patch's nets routed in a scratch session from the patched DEF.
# Every other routed net is made special, its wires and vias becoming special shapes, so that the
# router takes them as fixed and moves none of them. Only the routed nets' wiring is kept from this
# session (flow/def_splice.py puts it into the patched DEF).

source flow/platform.tcl
set design $::env(DESIGN)
set build $::env(BUILD)
source flow/$design/settings.tcl
source flow/$design/eco_settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach block [split [string trim [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]]] {
    lassign [split $block =] name lef lib
    read_lef $lef
}
read_def $build/9_patch.def

set block [ord::get_db_block]
set file [open $build/route_nets.txt]
set route_nets [split [string trim [read $file]] "\n"]
close $file
set to_route [dict create]
foreach name $route_nets {
    dict set to_route $name 1
}

# Held nets become special
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $to_route [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special ($shapes shapes), [llength $route_nets] to route"

# Route on the base layers' neighbours only, so that V5 and above stay as they were
set_routing_layers -signal $eco_signal_layers
global_route -verbose
file delete -force $build/9_route_drc.rpt
detailed_route -output_drc $build/9_route_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer -verbose 1
set violations 0
if {[file exists $build/9_route_drc.rpt]} {
    set file [open $build/9_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "eco: router violations $violations"
write_def $build/9_route_scratch.def
