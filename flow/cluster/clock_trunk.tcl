# ==============================================================================
# clock_trunk.tcl : clk trunk along the spine with one tap a tile column
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set units  [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx12f_ASAP7_75t_R]

proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::buffer $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm Y] connect $output
    $output setSigType CLOCK
    return $output
}

# ------------------------------------------------------------------------------
# Sinks of clk
# ------------------------------------------------------------------------------
set port_net [[$block findBTerm clk] getNet]
set tiles     {}
set registers {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "floe_tile"} {
        lappend tiles $iterm
    } elseif {![$master isBlock]} {
        lappend registers $iterm
    }
}
if {[llength $tiles] != 8} {
    error "clock_trunk: clk reaches [llength $tiles] tile clock pins, not 8"
}

# ------------------------------------------------------------------------------
# Tap places
# ------------------------------------------------------------------------------
# A tap stands on the spine's centre line at the x of its column's two tile
# clock pins, which face each other across the spine.
set columns [dict create]
set spine_low  0
set spine_high 1e12
foreach iterm $tiles {
    set box [[$iterm getInst] getBBox]
    dict lappend columns [$box xMin] $iterm
    lassign [$iterm getAvgXY] found x y
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    }
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
set tap_x {}
foreach origin [lsort -integer [dict keys $columns]] {
    lassign [[lindex [dict get $columns $origin] 0] getAvgXY] found x y
    lappend tap_x $x
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# The root at the clk pin drives a buffer at the middle of the taps, which
# splits into the west and east pair and then into the four taps, so that
# every tap sees the same two levels and wire lengths.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
foreach iterm [concat $tiles $registers] {
    $iterm disconnect
}
set root   [trunk_buffer clk_trunk_root [expr {[$pin_box xMax] + 2 * $units}] $spine_y $port_net]
set middle [trunk_buffer clk_trunk_middle [expr {([lindex $tap_x 0] + [lindex $tap_x 3]) / 2}] $spine_y $root]
set west   [trunk_buffer clk_trunk_west [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] $spine_y $middle]
set east   [trunk_buffer clk_trunk_east [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}] $spine_y $middle]

set tap_nets {}
set register_nets {}
foreach column {0 1 2 3} x $tap_x {
    set feed [expr {$column < 2 ? $west : $east}]
    set tap [trunk_buffer clk_tap_$column $x $spine_y $feed]
    foreach iterm [dict get $columns [lindex [lsort -integer [dict keys $columns]] $column]] {
        $iterm connect $tap
    }
    lappend tap_nets $tap
    lappend register_nets [trunk_buffer clk_registers_$column $x [expr {$spine_y - 2 * $units}] $tap]
}

# ------------------------------------------------------------------------------
# Registers to the nearest tap
# ------------------------------------------------------------------------------
# Each of the top's registers and latches hangs on the register net of the
# nearest column. The tree builder makes a tree below each of these nets.
set counts {0 0 0 0}
foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
        if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} {
            set nearest $column
        }
    }
    $iterm connect [lindex $register_nets $nearest]
    lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
}
puts "clock_trunk: taps at x [lmap x $tap_x {format %.1f [expr {$x / double($units)}]}] um,\
      y [format %.1f [expr {$spine_y / double($units)}]] um, registers by column $counts"

# Later repairs leave the trunk as it is built
set_dont_touch [get_nets {clk_trunk_*_net clk_tap_*_net}]
set_dont_touch [get_cells {clk_trunk_* clk_tap_* clk_registers_*}]
