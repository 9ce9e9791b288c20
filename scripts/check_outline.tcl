# Outline and tile rows of the top against the plan's floorplan
# openroad -exit scripts/check_outline.tcl (environment: TOP_DEF, TILE_LEF)

source scripts/check_common.tcl
set check_name check-outline

set block [read_layout [env_or TOP_DEF ""] [list [env_or TILE_LEF ""]]]

# Die, 2:1 to within 0.1%, because its edges are snapped to the rows and sites
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
item aspect [expr {abs($ratio - 2.0) <= 0.002}] [format "%.4f (%.3f x %.3f um)" $ratio $width $height] "2 +- 0.002"

# Tiles: the north row upright, the south row mirrored about the x axis
set north {}
set south {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] [$inst getName]]
    if {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]} {
        lappend north $entry
    } else {
        lappend south $entry
    }
}
set north [lsort -integer -index 0 $north]
set south [lsort -integer -index 0 $south]
item north_row [expr {[llength $north] == 6}] "[llength $north] tiles" 6
item south_row [expr {[llength $south] == 6}] "[llength $south] tiles" 6

foreach {row tiles orient} [list north $north R0 south $south MX] {
    set wrong [lmap tile $tiles { expr {[lindex $tile 4] eq $orient ? [continue] : [lindex $tile 5]} }]
    set bottoms [lsort -unique [lmap tile $tiles { lindex $tile 1 }]]
    item "${row}_orientation" [expr {[llength $wrong] == 0}] "[llength $wrong] not $orient" "0"
    item "${row}_aligned" [expr {[llength $bottoms] == 1}] "[llength $bottoms] bottom edges" "1"
}

# Tile columns: the north and south tile of a column stand one above the other.
set offset 0
foreach upper $north lower $south {
    if {[lindex $upper 0] ne [lindex $lower 0]} { incr offset }
}
item columns_stacked [expr {$offset == 0}] "$offset columns offset" "0"

# The rows lie north and south of the spine, which must stay open between them.
if {[llength $north] && [llength $south]} {
    set spine [um [expr {min([lindex $north 0 1], [lindex $north end 1]) - max([lindex $south 0 3], [lindex $south end 3])}]]
    item spine_open [expr {$spine > 0}] [format "%.3f um" $spine] "above 0"

    # Region sizes are floorplan settings, not limits, so they are only reported.
    set west [um [expr {min([lindex $north 0 0], [lindex $south 0 0]) - [$die xMin]}]]
    set east [um [expr {[$die xMax] - max([lindex $north end 2], [lindex $south end 2])}]]
    note west_column [format "%.3f um" $west] "plan 68 um"
    note spine [format "%.3f um" $spine] "plan 60 um"
    note east_column [format "%.3f um" $east] "plan 36 um"
}

finish
