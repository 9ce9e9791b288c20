# SLVT share of cells in each level and over the whole block
# openroad -exit scripts/check_vt.tcl (environment: TILE_DEF, TOP_DEF, TILE_LEF, SLVT_MAX for the
# block, TILE_SLVT_MAX and TOP_SLVT_MAX for the levels)

source scripts/check_common.tcl
set check_name check-vt

set tile_def [env_or TILE_DEF ""]
set top_def [env_or TOP_DEF ""]
set tile_lef [env_or TILE_LEF ""]
need_files $tile_def $top_def $tile_lef

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $tile_lef

# Both levels go into one database, each in a chip of its own.
proc count_vt {def} {
    set db [ord::get_db]
    set chip [$db getChip]
    if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
    read_def $def
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set tiles 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[$master getName] eq "oxb_tile"} { incr tiles }
            continue
        }
        if {[is_physical $master]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [list $cells $slvt $tiles]
}

# Budgets by level (specification, Speed grade, Vt shares by level): each level and the block are
# held to the requirements' 28%, and the top to its stricter 5%.
set limit [env_or SLVT_MAX 28.0]
set level_limit(oxb_tile) [env_or TILE_SLVT_MAX $limit]
set level_limit(oxb_top) [env_or TOP_SLVT_MAX $limit]
lassign [count_vt $tile_def] tile_cells tile_slvt
lassign [count_vt $top_def] top_cells top_slvt tiles

proc share {slvt cells} {
    return [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
}

foreach {name cells slvt} [list oxb_tile $tile_cells $tile_slvt oxb_top $top_cells $top_slvt] {
    set pct [share $slvt $cells]
    item "slvt_$name" [expr {$cells > 0 && $pct <= $level_limit($name)}] [format "%.2f %% of %d" $pct $cells] "$level_limit($name) %"
}

# The whole block counts every copy of the tile.
item tile_copies [expr {$tiles == 12}] "$tiles" "12"
set all_cells [expr {$tiles * $tile_cells + $top_cells}]
set all_slvt [expr {$tiles * $tile_slvt + $top_slvt}]
set pct [share $all_slvt $all_cells]
item slvt_all_levels [expr {$all_cells > 0 && $pct <= $limit}] [format "%.2f %% of %d" $pct $all_cells] "$limit %"

finish
