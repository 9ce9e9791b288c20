# Metal-only ECO on the routed top, first step: the patch's connections, and the wires of every
# net whose pins change taken out. No cell is added, removed, moved or resized.

source flow/common.tcl
read_db $::env(START)

set block [ord::get_db_block]

# Nets before the patch, with their pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [llength [$block getInsts]]

source $::env(PATCH)

# New nets carry signals like the rest.
foreach net [$block getNets] {
    if {![dict exists $pins_before [$net getName]]} {
        $net setSigType SIGNAL
    }
}
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the patch changed the number of cells"
}

# Nets to route: new nets and nets whose pins changed
set route_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend route_nets $name
}
set file [open $build/route_nets.txt w]
puts $file [join [lsort $route_nets] "\n"]
close $file
puts "eco: [llength $route_nets] nets to route"

write_db $build/9_patch.odb
write_def $build/9_patch.def
