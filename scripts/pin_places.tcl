# Signal pin places of a routed level, one line a pin: name, layer and box in um
# openroad -exit scripts/pin_places.tcl (environment: DEF, OUT, EXTRA_LEFS; OUTLINE=1 adds a
# line each for the die and the core area first, 'die x0 y0 x1 y1' and 'core x0 y0 x1 y1')

source flow/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "# Pin places of [$block getName], written by scripts/pin_places.tcl from $::env(DEF)"
puts $out "# name layer x0 y0 x1 y1 (um)"
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE)} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    foreach {name box} [list die $die core $core] {
        puts $out [format "%s %.4f %.4f %.4f %.4f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $shapes] != 1} { error "pin [$bterm getName] has [llength $shapes] shapes" }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    puts $out [format "%s %s %.4f %.4f %.4f %.4f" [$bterm getName] $layer \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    incr count
}
close $out
puts "pin places: $count pins"
