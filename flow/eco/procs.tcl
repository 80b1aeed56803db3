# ==============================================================================
# procs.tcl : pin rewiring of a metal-only change
# ==============================================================================

set eco_touched {}
set eco_lost    {}
set eco_new     {}
set eco_spares  {}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# A spare is taken only while every input sits on its group's tie net and
# its output drives nothing.
proc eco_check_unused {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "eco: spare [$inst getName] already drives [$net getName]"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_g*_lo [$net getName]])} {
            error "eco: spare [$inst getName] pin $pin is not tied"
        }
    }
}

# Moves one pin onto a net, made when new. Both the pin's old net and the new
# one are routed again. Spares and their tie nets are dont_touch, which
# blocks any change of pin, so the mark is lifted for the move and put back.
proc eco_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst  [eco_inst $inst_name]
    if {[string match spare_g* $inst_name] && $inst_name ni $::eco_spares} {
        eco_check_unused $inst
        lappend ::eco_spares $inst_name
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    set inst_mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            error "eco: $inst_name/$pin is already on $net_name"
        }
        if {[$old getName] ni $::eco_touched} {
            lappend ::eco_touched [$old getName]
        }
        if {[$old getName] ni $::eco_lost} {
            lappend ::eco_lost [$old getName]
        }
        set net_mark [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $net_mark
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend ::eco_new $net_name
    }
    set net_mark [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_mark
    $inst setDoNotTouch $inst_mark
    if {$net_name ni $::eco_touched} {
        lappend ::eco_touched $net_name
    }
    puts [format "eco: %-28s %-3s %-20s (was %s)" $inst_name $pin $net_name \
              [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}

# Layers of a net's wires and vias
proc eco_wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shape [odb::dbShape]
    set walk  [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Every touched net keeps a driver and a load, and its wires must lie on the
# layers that the revision may change. A net that lost a pin loses its wires
# and is routed again. A net that only gained pins keeps its wires and the
# router adds a branch, but it reroutes any part above its top layer, so
# such a net is refused too. New nets are routed whole. The lists of nets and spares go beside the
# patched DEF.
proc eco_write {out_dir top_layer} {
    set block [ord::get_db_block]
    set allowed {}
    foreach layer [[ord::get_db_tech] getLayers] {
        lappend allowed [$layer getName]
        if {[$layer getName] eq $top_layer} {
            break
        }
    }
    foreach name $::eco_touched {
        set net [$block findNet $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers != 1 || $loads < 1} {
            error "eco: net $name has $drivers drivers and $loads loads"
        }
        foreach layer [eco_wire_layers $net] {
            if {$layer ni $allowed} {
                error "eco: net $name has wiring on $layer, above $top_layer"
            }
        }
        if {[$net getWire] ne "NULL" && $name in $::eco_lost} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    set stream [open $out_dir/eco_nets.txt w]
    foreach name [lsort $::eco_touched] {
        if {$name in $::eco_new} {
            set kind new
        } elseif {$name in $::eco_lost} {
            set kind rerouted
        } else {
            set kind branched
        }
        puts $stream [format "%-24s %s" $name $kind]
    }
    close $stream

    set stream [open $out_dir/eco_spares.txt w]
    foreach name [lsort $::eco_spares] {
        set inst [eco_inst $name]
        set box [$inst getBBox]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            }
        }
        puts $stream [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] \
                          [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [join $pins " "]]
    }
    close $stream

    write_def $out_dir/patched.def
}
