# ==============================================================================
# route.tcl : routing of the touched nets with every other wire held
# ==============================================================================

set out $env(ECO_OUT)
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(ECO_MACRO_LEFS)] {
    read_lef $lef
}
read_def $out/patched.def
set block [ord::get_db_block]

set touched {}
set rerouted {}
set stream [open $out/eco_nets.txt]
foreach line [split [string trim [read $stream]] \n] {
    lappend touched [lindex $line 0]
    if {[lindex $line 1] in {rerouted new}} {
        lappend rerouted [lindex $line 0]
    }
}
close $stream

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------
# The router moves neighbours and trunks even where their wires are FIXED,
# and this revision must leave them exactly as built. In this session each
# held net becomes special, its wires special wires of the same shapes, so
# that the router sees them as fixed metal. Only the touched nets' wiring is
# taken from this session.
set shape [odb::dbShape]
set walk  [odb::dbWireShapeItr]
set held  0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held, [llength $touched] to route"

# ------------------------------------------------------------------------------
# Touched nets, on the layers that the revision may change
# ------------------------------------------------------------------------------
set top $env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top
global_route -verbose
detailed_route \
    -output_drc $out/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer $top \
    -verbose 1

write_def $out/routed.def
