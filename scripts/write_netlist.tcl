# Netlist of a layout stage's database
# Environment: ODB, NETLIST, and SCAN_PORTS=off for the copy that equivalence reads

read_db $::env(ODB)
set block [ord::get_db_block]

# Cells with supply pins alone (taps, fillers, decaps) are left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins == 0} { lappend physical [$master getName] }
    }
}

# Equivalence copy: without the level's scan outputs, which the RTL ties low or wires through
# the tiles, and which stitching rewires. The hardened blocks' scan pins stay: stitching leaves
# every block input on the driver that the RTL gives it.
if {[info exists ::env(SCAN_PORTS)] && $::env(SCAN_PORTS) eq "off"} {
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
