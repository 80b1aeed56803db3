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

# The writer leaves out cut layers, so the cluster's router could not see
# the tile's own vias: on the release 1.1 attempt it put V4 cuts 30 nm from
# the V4 cuts under the tile's M5 spine pins (33 nm is the rule), six
# V4.S.1-2-3 markers at sign-off's drc. The cuts that the cluster's wires can
# reach go into the abstract as obstructions: V2 to V4 in the edge band,
# where M2 to M4 are open, with 0.2 um to spare, and V5 everywhere, since
# M5 and M6 are open over the whole tile.
proc cut_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                               [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $boxes
}
set reach [expr {round(($pin_band + 0.2) * $units)}]
set inner [list [expr {[$die xMin] + $reach}] [expr {[$die yMin] + $reach}] \
                [expr {[$die xMax] - $reach}] [expr {[$die yMax] - $reach}]]
set cuts {}
set shape [odb::dbShape]
set walk  [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $walk begin $wire
        while {[$walk next $shape]} {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend cuts {*}[cut_boxes $via {*}[$shape getViaXY]]
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            lappend cuts {*}[cut_boxes $via {*}[$sbox getViaXY]]
        }
    }
}
set cut_file [open $build/views/${design}_cuts.txt w]
set kept 0
foreach cut $cuts {
    lassign $cut layer x0 y0 x1 y1
    if {$layer ni {V2 V3 V4 V5}} {
        continue
    }
    if {$layer ne "V5" && $x0 >= [lindex $inner 0] && $y0 >= [lindex $inner 1] &&
        $x1 <= [lindex $inner 2] && $y1 <= [lindex $inner 3]} {
        continue
    }
    puts $cut_file [format "%s %.3f %.3f %.3f %.3f" $layer \
                        [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
                        [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
    incr kept
}
close $cut_file
if {$kept == 0} {
    error "final: no tile cuts found for the abstract"
}
puts "final: $kept cuts of V2 to V5 kept for the abstract"

# A pin's own wires, kept as obstructions, stood beside the ends of the
# cluster's wires on the pins and broke their end-of-line rule, so they join
# the pins.
puts [exec python3 flow/tile/abstract_pins.py --band $pin_band --cuts $build/views/${design}_cuts.txt \
           $build/views/${design}_shapes.lef $build/views/$design.lef]
file delete $build/views/${design}_shapes.lef $build/views/${design}_cuts.txt
