# oxb_tile floorplan: release 1.3's outline and pins, on the spine-facing edge

source flow/common.tcl
open_stage netlist
read_flow_constraints

# Outline and pins of release 1.3's tile (flow/oxb_tile/outline.txt, written by
# scripts/pin_places.tcl from that release's routed DEF). The tile keeps them whatever the
# netlist's area: the top's floorplan, its tiles' places and both levels' frozen tables follow
# from them (design review, case 21).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_places {}
set file [open flow/$design/outline.txt]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        die { set die_box [lrange $line 1 4] }
        core { set core_box [lrange $line 1 4] }
        default { lappend pin_places $line }
    }
}
close $file
if {![info exists die_box] || ![info exists core_box]} {
    error "outline.txt gives no die or no core area"
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "cells %.1f um2 (%.1f%% of the core before scan, tree and repair), core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}] $core_width $core_height \
    [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}]]

initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps every 25 um, inside the 30 um rule
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
# Each pin is drawn as listed (place_pin would round the centre of an odd width). The pins must
# run west to east in the committed order of flow/oxb_tile/pin_order.txt, which the top's
# wiring and the drain bus's bit order follow.
set order {}
set file [open flow/$design/pin_order.txt]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend order $line
}
close $file
set ports [llength [$block getBTerms]]
if {[llength $order] != $ports || [llength $pin_places] != $ports} {
    error "pin_order.txt lists [llength $order] pins and outline.txt [llength $pin_places], the netlist has $ports"
}
set centres [lmap place $pin_places { list [lindex $place 0] [expr {([lindex $place 2] + [lindex $place 4]) / 2.0}] }]
set by_x [lmap centre [lsort -real -index 1 $centres] { lindex $centre 0 }]
if {$by_x ne $order} {
    error "outline.txt's pins do not run west to east in the order of pin_order.txt"
}
foreach place $pin_places {
    lassign $place name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "outline.txt places $name, which the netlist does not have" }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
}

write_db $build/1_floorplan.odb
