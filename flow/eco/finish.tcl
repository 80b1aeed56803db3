# ==============================================================================
# finish.tcl : database and netlist of the spliced layout
# ==============================================================================

set out $env(ECO_OUT)
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(ECO_MACRO_LEFS)] {
    read_lef $lef
}
read_def $out/final.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Touched wires against the plan
# ------------------------------------------------------------------------------
# The revision may change M1 to ECO_TOP_LAYER and their cuts alone. A
# rerouted net lies wholly there; a branched net's old wires were held.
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

set allowed {}
foreach layer [[ord::get_db_tech] getLayers] {
    lappend allowed [$layer getName]
    if {[$layer getName] eq $env(ECO_TOP_LAYER)} {
        break
    }
}
set shape [odb::dbShape]
set walk  [odb::dbWireShapeItr]
set faults 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "eco: net $name has no wiring"
        incr faults
        continue
    }
    $walk begin [$net getWire]
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layers {}
            foreach box [$via getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        } else {
            set layers [[$shape getTechLayer] getName]
        }
        foreach layer $layers {
            if {$layer ni $allowed} {
                puts "eco: net $name has a shape on $layer"
                incr faults
            }
        }
    }
}
if {$faults > 0} {
    error "eco: $faults shapes outside the plan"
}

# ------------------------------------------------------------------------------
# Spare marks
# ------------------------------------------------------------------------------
# DEF carries no dont_touch, so the marks of the spare plan go back on: every
# spare gate and tie, used or not, and the tie nets. Spare flops stay free.
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_g*_lo [$net getName]]} {
        $net setDoNotTouch 1
    }
}

write_db $out/final.odb
write_verilog -remove_cells [concat $env(TAP_CELL) $env(FILL_CELLS)] $out/final.v
