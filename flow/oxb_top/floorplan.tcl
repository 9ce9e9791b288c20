# oxb_top floorplan: 2:1 die, two rows of six tiles around the spine, columns west and east

source flow/common.tcl
open_stage netlist
read_flow_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster oxb_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# Outline
# The height follows from the tile rows and the spine. The width must be twice that, and the
# plain channels between tile columns take up what the columns and tiles leave.
set die_height [expr {2 * $tile_height + $spine_height + 2 * $die_margin}]
set die_width [expr {2 * $die_height}]
set channel [expr {($die_width - 2 * $die_margin - $west_width - $east_width - 6 * $tile_width) / 5.0}]
set channel [expr {floor($channel / 0.144) * 0.144}]
if {$channel < 0 || $channel > $max_channel} {
    error [format "channel of %.2f um is outside 0 to %.1f um" $channel $max_channel]
}
set die_width [expr {round((2 * $die_margin + $west_width + $east_width + 6 * $tile_width + 5 * $channel) / 0.054) * 0.054}]
set die_height [expr {round($die_width / 2 / 0.27) * 0.27}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tiles
# Tile c belongs to group c/4 and sits in column c/2, north for even c and south for odd c.
# South tiles are mirrored about the x axis, so that all pins face the spine. Columns stand on
# a 0.144 um step, where the tiles' M3 and M5 tracks meet the top's, and the spine takes what
# rounding leaves between the rows.
set south_y $die_margin
set spine_bottom [expr {$south_y + $tile_height}]
set north_y [expr {floor(($die_height - $die_margin - $tile_height) / 0.54) * 0.54}]
set tiles_x [expr {round(($die_margin + $west_width) / 0.144) * 0.144}]
for {set column 0} {$column < 12} {incr column} {
    set x [expr {$tiles_x + ($column / 2) * ($tile_width + $channel)}]
    if {$column % 2 == 0} {
        place_macro -macro_name u_tile_$column -location [list $x $north_y] -orientation R0
    } else {
        place_macro -macro_name u_tile_$column -location [list $x $south_y] -orientation MX
    }
}
set tiles_east [expr {$tiles_x + 6 * $tile_width + 5 * $channel}]
puts [format "die %.3f x %.3f um, tiles %.3f x %.3f um, channels %.3f um, spine %.3f um" \
    $die_width $die_height $tile_width $tile_height $channel [expr {$north_y - $spine_bottom}]]

# Rows stop a halo short of each tile, so the channels hold no cells.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

# Unit regions
# The placer keeps a region's rows for its members alone, so each box is about twice the area
# of its members and the rest of the columns and spine stays free for the address generators,
# the route stage, the weight pipeline and repair buffers. Patterns are matched against instance
# names without the escapes before brackets.
proc unit_region {name boxes patterns} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    set box_area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set plain [string map [list "\\" ""] [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                $group addInst $inst
                incr count
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                break
            }
        }
    }
    puts [format "region %s: %d cells, %.0f of %.0f um2" $name $count $area $box_area]
}

set edge_x $die_margin
set strip_x [expr {$edge_x + 8}]
set band_x [expr {$edge_x + 20}]
set table_x [expr {$edge_x + 30}]
set west_x [expr {$edge_x + $west_width}]
set bottom_y $die_margin
set top_y [expr {$die_height - $die_margin}]
set table_y0 [expr {$die_height / 2 - 24}]
set table_y1 [expr {$die_height / 2 + 24}]
set corner_y [expr {$bottom_y + 16}]
set stream_y [expr {$top_y - 30}]
set spine_middle [expr {($spine_bottom + $north_y) / 2}]

# West edge: read data above and below the request table at mid-height
unit_region read_data [list \
    [list $edge_x $bottom_y $strip_x $table_y0] \
    [list $edge_x $table_y1 $strip_x $top_y]] {u_feed.u_read_data.*}
unit_region request_table [list [list $edge_x $table_y0 $table_x $table_y1]] {u_feed.u_wave.u_table.* u_feed.u_wave.u_intake.*}

# Ingress switches in bands by quad, beside the read data
set quad_bands [list \
    [list $corner_y [expr {($corner_y + $table_y0) / 2}]] \
    [list [expr {($corner_y + $table_y0) / 2}] $table_y0] \
    [list $table_y1 [expr {($table_y1 + $stream_y) / 2}]] \
    [list [expr {($table_y1 + $stream_y) / 2}] $stream_y]]
for {set quad 0} {$quad < 4} {incr quad} {
    lassign [lindex $quad_bands $quad] y0 y1
    unit_region ingress_$quad [list [list $strip_x $y0 $band_x $y1]] [list "u_feed.g_quad\\\[$quad\\\].*"]
}

# Corners of the west column: ring and resets south, descriptors and weight staging north
unit_region ring_reset [list [list $strip_x $bottom_y [expr {$strip_x + 16}] $corner_y]] \
    {u_ring.* u_config.* u_reset.u_* u_reset.ring_* u_reset.core_* u_reset.branch_q\[3\]* u_reset.settle_q\[3\]*}
unit_region stream_in [list [list $strip_x $stream_y $west_x $top_y]] {u_feed.u_desc_queue.* u_feed.u_weight_fifo.*}

# Spine: middle switches at the west end, then each group's repeaters, the last weight stage,
# the operand and step controls and the reset registers of its four tiles, in a band along the
# middle of the spine between the group's two tile columns
unit_region middle [list [list [expr {$west_x - 8}] [expr {$spine_middle - 10}] [expr {$tiles_x + $tile_width}] [expr {$spine_middle + 10}]]] {u_feed.g_middle*}
for {set group 0} {$group < 3} {incr group} {
    set x0 [expr {$tiles_x + 2 * $group * ($tile_width + $channel)}]
    if {$group == 0} { set x0 [expr {$tiles_x + $tile_width}] }
    set x1 [expr {$tiles_x + (2 * $group + 2) * ($tile_width + $channel) - $channel}]
    set members [list "u_feed.g_group\\\[$group\\\].*" "u_feed.u_wave.g_group\\\[$group\\\].*" \
        "u_reset.branch_q\\\[$group\\\]*" "u_reset.settle_q\\\[$group\\\]*"]
    for {set tile [expr {4 * $group}]} {$tile < 4 * $group + 4} {incr tile} {
        lappend members "u_reset.tile_q\\\[$tile\\\]*"
    }
    unit_region repeater_$group [list [list $x0 [expr {$spine_middle - 6}] $x1 [expr {$spine_middle + 6}]]] $members
}

# Collector: the east column, over the spine and a good part of both tile rows. Its 4,608
# buffer flops and the beat multiplexer need that room next to the psum pins. Packed into a
# 16 um column and the spine's east end, they overflowed global routing up to 2.8 times there.
unit_region collector [list \
    [list $tiles_east [expr {$spine_bottom - 35}] [expr {$die_width - $die_margin}] [expr {$north_y + 35}]]] {u_collector.*}

# Pins
# Activation buffer on the west edge, weights and descriptors on the west part of the north
# edge, partial sums on the east edge at the spine, and clocks, resets, ring and scan at the
# south-west corner. The pin placer ordered each interface along its stretch up to release 1.2.
# Chip integration has placed around those pins, so from release 1.3 every pin takes its place
# in release 1.2's layout (flow/oxb_top/pins.txt, written by scripts/pin_places.tcl). The pin
# placer would move them with any change of the netlist.
set file [open flow/oxb_top/pins.txt]
set placed 0
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x0 y0 x1 y1
    # Shapes are drawn as listed: place_pin would round the centre of an odd width.
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr placed
}
close $file
set ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
if {$placed != $ports} {
    error "pins.txt places $placed pins, the netlist has $ports signal ports"
}

write_db $build/1_floorplan.odb
