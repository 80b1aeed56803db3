# ==============================================================================
# final.tcl : final layout, netlist and abstract
# ==============================================================================

source flow/common.tcl
set clock_tree_built 1
load_stage 7_fill

write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells [concat $env(TAP_CELL) $env(FILL_CELLS)] $build/final.v

# The band blockages come off before the abstract is written, so the
# reserved M6 tracks stay open to the cluster's routes.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL" &&
        [[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
    }
}
# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The abstract keeps the wires' own shapes near the edges. Grown and merged
# shapes closed the gaps between the dense spine pins, so the cluster's wires
# could reach the pins only through the obstruction.
#
# Inside that band M1 to M4 are covered whole. With every shape kept, the
# abstract held 656,289 rectangles, the cluster's router threaded M2 to M4
# wires among the tile's own, and the routing rules check spent over 20
# minutes on each window over a tile (cluster run 6).
set block     [ord::get_db_block]
set units     [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set pin_band  2.0
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
foreach layer {M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$die xMin] + round($pin_band * $units)}] [expr {[$die yMin] + round($pin_band * $units)}] \
        [expr {[$die xMax] - round($pin_band * $units)}] [expr {[$die yMax] - round($pin_band * $units)}]
}

file mkdir $build/views
write_abstract_lef -bloat_factor 0 $build/views/${design}_shapes.lef

# A pin's own wires, kept as obstructions, stood beside the ends of the
# cluster's wires on the pins and broke their end-of-line rule, so they join
# the pins.
puts [exec python3 flow/tile/abstract_pins.py --band $pin_band $build/views/${design}_shapes.lef $build/views/$design.lef]
file delete $build/views/${design}_shapes.lef
