# ==============================================================================
# pdn_vias.tcl : via arrays of the power grid that overlap one another
# ==============================================================================
# Where a stripe piece ends inside the stripe that it meets, the grid
# generator can put two or three via arrays on one crossing, one of them
# spanning the crossing and the others one cut wide at its ends. Their cuts
# then stand 5 nm apart, which breaks the cut spacing rule (V6.S.1-2-3 in
# cluster run 11). An array that overlaps a larger array of the same net
# and cut layer adds no connection, so it is removed.

proc via_cut_layer {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    if {$via eq "NULL"} {
        error "pdn_vias: a via box of the grid has no via"
    }
    return [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
}

proc boxes_overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_area {b} {
    expr {double([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1])}
}

# Returns the number of arrays removed and prints each
proc drop_overlapping_pdn_vias {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            # Vias of one cut layer, bucketed by the crossing's lower left
            # corner to the nearest 2 um, so that only neighbours are compared
            array unset bucket
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set b [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                set key [via_cut_layer $sbox],[expr {[lindex $b 0] / (2 * $dbu)}],[expr {[lindex $b 1] / (2 * $dbu)}]
                lappend bucket($key) [list $sbox $b]
            }
            set doomed {}
            foreach {key vias} [array get bucket] {
                set layer [lindex [split $key ,] 0]
                lassign [split $key ,] layer bx by
                # Neighbouring buckets too
                set near {}
                foreach dx {-1 0 1} {
                    foreach dy {-1 0 1} {
                        set k $layer,[expr {$bx + $dx}],[expr {$by + $dy}]
                        if {[info exists bucket($k)]} {
                            lappend near {*}$bucket($k)
                        }
                    }
                }
                foreach v $vias {
                    lassign $v sbox b
                    foreach w $near {
                        lassign $w other ob
                        if {$other eq $sbox || ![boxes_overlap $b $ob]} {
                            continue
                        }
                        set a1 [box_area $b]
                        set a2 [box_area $ob]
                        # The smaller goes; of two equal, the one further left or down
                        if {$a1 < $a2 || ($a1 == $a2 && $b < $ob)} {
                            if {[lsearch -exact $doomed $sbox] < 0} {
                                lappend doomed $sbox
                                puts [format "pdn_vias: %s %s array (%.3f %.3f %.3f %.3f) overlaps one of (%.3f %.3f %.3f %.3f): removed" \
                                    [$net getName] $layer {*}[lmap c $b {expr {double($c) / $dbu}}] \
                                    {*}[lmap c $ob {expr {double($c) / $dbu}}]]
                            }
                            break
                        }
                    }
                }
            }
            foreach sbox $doomed {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
    return $removed
}
