# ==============================================================================
# insert.tcl : spare cell groups after global placement
# ==============================================================================
# Sourced by a level's global placement stage once its scan chains are
# stitched, so that no spare joins a chain. Groups of the cells that
# flow/spares/group.txt lists go where flow/spares/plan.py puts them. Each
# cell takes the free sites nearest its group's place, found by query of
# the rows and of the cells fixed on them, and stays FIXED there. Gate and
# flop inputs are tied low by the group's TIELO; TIEHI is a spare constant.
# Flops are clocked from the level's clk, so that a state bit added later
# needs only its D and Q wired. Gates, ties and tie nets are dont_touch;
# flops are not, since the tree builder stops on a dont_touch clock sink.
#
# Later stages that add cells source it again with spare_stage set to their
# name: cells then beyond the reach of every group get groups of their own,
# on sites that no placed cell holds, so nothing needs legalizing again.
#
# Settings: FLOW_SPARE_PITCH (x y, um), FLOW_SPARE_REACH (um)

if {![info exists spare_stage]} {
    set spare_stage 2_gplace
}
set spare_topup [expr {$spare_stage ne "2_gplace"}]

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_dir   [file dirname [info script]]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
set spare_kinds {}
set stream [open $spare_dir/group.txt]
foreach line [split [read $stream] \n] {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
        continue
    }
    lassign $line kind cell count role
    if {[$spare_db findMaster $cell] eq "NULL" || ![string is integer -strict $count] ||
        $role ni {tied clocked tie}} {
        error "spares: cannot read '$line' in $spare_dir/group.txt"
    }
    lappend spare_kinds [list $kind $cell $count $role]
}
close $stream
foreach needed {tielo} {
    if {[lsearch -index 0 $spare_kinds $needed] < 0} {
        error "spares: the group has no $needed"
    }
}

# Widest first, so that the flop takes the sites next to the group's place
set spare_cells {}
set spare_width 0
foreach item $spare_kinds {
    lassign $item kind cell count role
    set width [[$spare_db findMaster $cell] getWidth]
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_cells [list ${kind}_$index $cell $role $width]
        incr spare_width $width
    }
}
set spare_cells [lsort -integer -decreasing -index 3 $spare_cells]

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [$row getOrient] [$row getSpacing]]
}
set spare_input  $::build/spares_plan_$spare_stage.in
set spare_output [expr {$spare_topup ? "$::build/spares_plan_$spare_stage.txt" : "$::build/spares_plan.txt"}]
set spare_centres [dict create]
set spare_next 0
foreach inst [$spare_block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend spare_centres $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                               [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set spare_next [expr {max($spare_next, [scan $group %d] + 1)}]
    }
}
if {$spare_topup != ([dict size $spare_centres] > 0)} {
    error "spares: [dict size $spare_centres] groups in place at $spare_stage"
}
set stream [open $spare_input w]
foreach row $spare_rows {
    puts $stream [format "row %.4f %.4f %.4f %.4f" {*}[lmap v [lrange $row 0 3] {expr {double($v) / $spare_dbu}}]]
}
dict for {group points} $spare_centres {
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points] / $spare_dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points] / $spare_dbu}]
    puts $stream [format "group %.4f %.4f" $x $y]
}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" ||
        [string match spare_g* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    puts $stream [format "cell %.4f %.4f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]]
}
close $stream
exec python3 $spare_dir/plan.py --input $spare_input --pitch {*}$env(FLOW_SPARE_PITCH) \
    --reach $env(FLOW_SPARE_REACH) {*}[expr {$spare_topup ? "--top-up" : ""}] \
    --half-width [expr {2.0 * $spare_width / 5 / $spare_dbu}] > $spare_output
set spare_places {}
set stream [open $spare_output]
foreach line [split [read $stream] \n] {
    if {[string match #* $line]} {
        puts "spares: [string range $line 2 end]"
    } elseif {[llength $line] == 2} {
        lappend spare_places [lmap v $line {expr {round($v * $spare_dbu)}}]
    }
}
close $stream
if {[llength $spare_places] == 0 && !$spare_topup} {
    error "spares: the plan gives no groups"
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Occupied stretches of each row: fixed cells (taps, end caps) after global
# placement, every placed cell on a legal placement, and spares as they go
# in. After global placement the movable cells are legalized around the
# spares later.
set spare_taken [dict create]
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock] ||
        (!$spare_topup && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER})} {
        continue
    }
    set box [$inst getBBox]
    dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

foreach y [dict keys $spare_taken] {
    dict set spare_taken $y [lsort -integer -index 0 [dict get $spare_taken $y]]
}

# Spans of a row never overlap, so only the last one to start before x1 can
proc spare_free {y x0 x1} {
    if {![dict exists $::spare_taken $y]} {
        return 1
    }
    set spans [dict get $::spare_taken $y]
    set index [lsearch -bisect -integer -index 0 $spans [expr {$x1 - 1}]]
    return [expr {$index < 0 || [lindex $spans $index 1] <= $x0}]
}

proc spare_take {y x0 x1} {
    set spans {}
    if {[dict exists $::spare_taken $y]} {
        set spans [dict get $::spare_taken $y]
    }
    dict set ::spare_taken $y [lsort -integer -index 0 [lappend spans [list $x0 $x1]]]
}

# Nearest free stretch of the given width to (x, y) within 12 rows and 15 um
proc spare_site {x y width} {
    set near {}
    foreach row $::spare_rows {
        lassign $row rx0 ry0 rx1 ry1
        set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
        if {$dy <= 12 * ($ry1 - $ry0) && $rx1 - $rx0 >= $width} {
            lappend near [list $dy $row]
        }
    }
    set best {}
    foreach item [lsort -real -index 0 $near] {
        lassign $item dy row
        if {[llength $best] && $dy >= [lindex $best 0]} {
            break
        }
        lassign $row rx0 ry0 rx1 ry1 orient step
        set start [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $step) * $step}]
        for {set k 0} {$k < 2 * 15 * $::spare_dbu / $step} {incr k} {
            set offset [expr {($k % 2 ? -1 : 1) * (($k + 1) / 2) * $step}]
            if {[llength $best] && abs($offset) > [lindex $best 0] + $step} {
                break
            }
            set sx [expr {$start + $offset}]
            if {$sx < $rx0 || $sx + $width > $rx1} {
                continue
            }
            set distance [expr {hypot($sx + $width / 2 - $x, $dy)}]
            if {[llength $best] && $distance >= [lindex $best 0]} {
                continue
            }
            if {[spare_free $ry0 $sx [expr {$sx + $width}]]} {
                set best [list $distance $sx $ry0 $orient]
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Before the clock tree, flops join the port's net and the tree builder takes
# them as sinks. A group added after the tree takes the clock net of the
# nearest register.
set spare_clock [[$spare_block findBTerm clk] getNet]
set spare_registers {}

# Whether a clock net comes from port clk through buffers alone, no gate
proc spare_ungated {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq $::spare_clock} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [llength [$driver getITerms]] > 4} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

if {$spare_stage ni {2_gplace 3_place}} {
    set ungated [dict create]
    foreach inst [$spare_block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $ungated $net]} {
            dict set ungated $net [spare_ungated $net]
        }
        if {[dict get $ungated $net]} {
            set box [$inst getBBox]
            lappend spare_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2}] [[$inst findITerm CLK] getNet]]
        }
    }
}
proc spare_clock_net {x y} {
    if {![llength $::spare_registers]} {
        return $::spare_clock
    }
    set best {}
    foreach register $::spare_registers {
        lassign $register rx ry net
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}
set spare_clocked 0
foreach iterm [$spare_clock getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isInputSignal]} {
        incr spare_clocked
    }
}
if {$spare_clocked == 0} {
    error "spares: the net of port clk reaches no clock pin"
}

set spare_count 0
set spare_group $spare_next
foreach place $spare_places {
    lassign $place gx gy
    set prefix [format spare_g%02d $spare_group]
    set tie_net [odb::dbNet_create $spare_block ${prefix}_lo]
    set members {}
    foreach item $spare_cells {
        lassign $item name cell role width
        set site [spare_site $gx $gy $width]
        if {![llength $site]} {
            error "spares: no free site for ${prefix}_$name near [expr {$gx / $spare_dbu}] [expr {$gy / $spare_dbu}] um"
        }
        lassign $site distance sx sy orient
        set inst [odb::dbInst_create $spare_block [$spare_db findMaster $cell] ${prefix}_$name]
        $inst setOrient $orient
        $inst setLocation $sx $sy
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        spare_take [$box yMin] [$box xMin] [$box xMax]
        lappend members [list $inst $role]
        incr spare_count
    }
    foreach member $members {
        lassign $member inst role
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$role eq "tie" && [$iterm isOutputSignal] && [$inst getName] eq "${prefix}_tielo_0"} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK")} {
                $iterm connect [spare_clock_net $gx $gy]
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        if {$role ne "clocked"} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    incr spare_group
}
set row_height [[[lindex [$spare_block getRows] 0] getBBox] dy]
set spare_added [expr {$spare_group - $spare_next}]
set spare_area [expr {$spare_added * double($spare_width) * $row_height / $spare_dbu / $spare_dbu}]
puts [format "spares: %s adds %d groups of %d cells, %d cells, %.1f um2, %d groups in all" $spare_stage \
          $spare_added [llength $spare_cells] $spare_count $spare_area $spare_group]
