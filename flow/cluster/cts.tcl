# ==============================================================================
# cts.tcl : clock trees, setup and hold repair
# ==============================================================================

source flow/common.tcl
load_stage 3_place
source flow/cluster/wire_rc.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on the tiles' macro tree and clock
# them well ahead of the spine's flops. The clock pins of their clock gates
# are taken off before the tree is built and joined to the nearest register
# leaf after.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set gate NULL
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] is not clocked through a clock gate"
    }
    set pin [$gate findITerm CLK]
    lappend sram_clocks [list $pin [$pin getNet] $inst]
    $pin disconnect

    # Placement leaves the gate by its enable logic, 40 um from the SRAM,
    # where the x1 gate drove the wire to the clock pin 60 to 140 ps late.
    # It goes beside the clock pin at x8, since the pin alone took 187 ps
    # from the x1 gate at SS and 64 ps from x4, and the enable takes the
    # distance.
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# clk runs on its own trunk to the tile columns, and the tree builder makes
# the register trees below its taps and the small apb_pclk and jtag_tck
# trees at the west end. RVT buffers, with wires estimated on M5, which the
# trees are routed on and above.
source flow/cluster/clock_trunk.tcl

set tree_nets [lmap net $register_nets {$net getName}]

# Each error counter's gate drives its 32 registers at x8, with no tree of
# the tree builder's below it. With a tree of its own the counter came 50 to
# 110 ps after its column's registers, past the cluster's skew limit.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [lsearch -exact $register_nets [[$inst findITerm CLK] getNet]] >= 0} {
        $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
    }
}

# A counter whose registers lie spread over the spine gets a buffer for each
# group of them. On the release 1.1 attempt the gate of
# u_registers.g_port[0].g_group[2] drove its registers over a box of 36 by
# 16 um, and 22 clock pins of two such counters had a 66 ps edge at TT
# against the clock slew limit of 60. The registers are halved along the
# longer side of their box until each group's box spans at most 24 um (half
# perimeter) or holds at most 8 registers; each group gets a BUFx4 at its
# centre and the gate moves to the centre of its buffers. The feed chosen
# below takes up the buffer's delay.
set counter_group_span 24.0
proc sink_span {sinks} {
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
proc sink_groups {sinks span_limit} {
    lassign [sink_span $sinks] width height
    if {$width + $height <= $span_limit || [llength $sinks] <= 8} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span_limit] \
                   [sink_groups [lrange $sorted $half end] $span_limit]]
}
set counter_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] ||
        [lsearch -exact $register_nets [[$gate findITerm CLK] getNet]] < 0} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    set groups [sink_groups $sinks $counter_group_span]
    if {[llength $groups] == 1} {
        continue
    }
    set base  [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
    set gate_x 0.0
    set gate_y 0.0
    set index  0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        set buffer [odb::dbInst_create $block $counter_buffer clkbuf_counter_${base}_$index]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clkbuf_counter_${base}_${index}_y]
        $net setSigType CLOCK
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        set gate_x [expr {$gate_x + $x / [llength $groups]}]
        set gate_y [expr {$gate_y + $y / [llength $groups]}]
        lassign [sink_span $group] width height
        puts [format "cts: %s group %d, %d registers over %.1f by %.1f um" \
                  [$gate getName] $index [llength $group] $width $height]
        incr index
    }
    $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
    $gate setPlacementStatus PLACED
}

foreach port {apb_pclk jtag_tck} {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable \
    {*}[tool_options clock_tree_synthesis]

foreach item $sram_clocks {
    lassign $item pin feed sram
    lassign [$sram getLocation] sram_x sram_y
    set best ""
    set best_distance 1e18
    # Leaves below a clock gate are left out.
    foreach leaf [$block getInsts] {
        if {![string match clkbuf_*clk_registers_* [$leaf getName]]} {
            continue
        }
        set net [[$leaf findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set has_register 0
        foreach load [$net getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                set has_register 1
                break
            }
        }
        if {!$has_register} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_leaf $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf for [$sram getName]"
    }

    # The SRAM's clock gate gets a buffer of its own beside it, fed from the
    # leaf buffer's input net. On the leaf's own net its load slowed the edge
    # at the leaf's registers past the clock slew limit.
    set source [[$best_leaf findITerm A] getNet]
    set name   "clkbuf_sram_[string map {. _} [$sram getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [[$best_leaf getMaster] getName]] $name]
    $buffer setLocation {*}[[$pin getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_y]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $pin connect $output
    puts "cts: [$sram getName] clocked beside [$best_leaf getName]"
}

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the trees in place.
set clock_tree_built 1
read_constraints
source flow/cluster/wire_rc.tcl

# ------------------------------------------------------------------------------
# Spine leaf latency against the tiles
# ------------------------------------------------------------------------------
# A tile's registers sit a whole tile tree below its clock pin, while the
# spine's registers of the same column hang on a shallower tree below the
# same tap, so at the boundary the spine captured and launched about 20 to
# 50 ps ahead of the tiles. Buffers go in at the root of each column's
# register net until the mean arrival of its spine registers at SS is within
# 5 ps of the tiles' mean register arrival plus the set offset, or as close
# as the buffer sizes come. The offset covers what the placement estimate
# misses against the routed, extracted layout timed flat.
set tap_x {}
foreach column {0 1 2 3} {
    lappend tap_x [lindex [[$block findInst clk_tap_$column] getLocation] 0]
}

proc column_of {inst} {
    set x [lindex [$inst getLocation] 0]
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
        if {abs($x - [lindex $::tap_x $column]) < abs($x - [lindex $::tap_x $nearest])} {
            set nearest $column
        }
    }
    return $nearest
}

# Mean SS arrival at each column's scan registers
# Registers behind a clock gate are left out: their gates are placed in the
# tree against these means afterwards.
proc spine_column_arrivals {} {
    set sums   {0.0 0.0 0.0 0.0}
    set counts {0 0 0 0}
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDF* [get_property $cell ref_name]]} {
            continue
        }
        if {![string match *clk_registers_* [get_full_name [get_nets -of_objects $pin]]]} {
            continue
        }
        set column [column_of [$::block findInst [get_full_name $cell]]]
        lset sums $column [expr {[lindex $sums $column] + [get_property $pin arrival_max_rise]}]
        lset counts $column [expr {[lindex $counts $column] + 1}]
    }
    return [lmap sum $sums count $counts {
        if {$count == 0} {
            error "cts: a clk column has no spine registers"
        }
        expr {$sum / $count}
    }]
}

# Mean SS arrival at the tiles' registers of each column, from the tile
# clock pins and the tile view's clock tree paths
proc tile_column_arrivals {} {
    set sums   {0.0 0.0 0.0 0.0}
    set counts {0 0 0 0}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "floe_tile"} {
            continue
        }
        set pin [get_pins [$inst getName]/clk]
        set slew [get_property $pin slew_max_rise]
        set insertion [exec python3 flow/cluster/tile_insertion.py $::env(TILE_LIB_SS) $slew]
        set column [column_of $inst]
        lset sums $column [expr {[lindex $sums $column] + [get_property $pin arrival_max_rise] + $insertion}]
        lset counts $column [expr {[lindex $counts $column] + 1}]
    }
    return [lmap sum $sums count $counts {
        if {$count != 2} {
            error "cts: a clk column has $count tiles, not 2"
        }
        expr {$sum / $count}
    }]
}

# One buffer added about 38 ps here at SS, more than the gap of some
# columns, so each added buffer takes the size that leaves the smallest gap.
# Buffers go in below the column's root buffer, not ahead of it: ahead of
# it, a smaller buffer's input took load off the tap, and the column's tiles
# came 18 ps earlier than the gap had counted on (release 1.3 trial build).
proc insert_column_delay {column name} {
    set root   [$::block findInst clk_registers_$column]
    set output [$root findITerm Y]
    set tree   [$output getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $::block ${name}_net]
    $feed setSigType CLOCK
    $output disconnect
    $output connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $tree
    return $buffer
}

proc remove_column_delay {column buffer} {
    set output [[$::block findInst clk_registers_$column] findITerm Y]
    set feed   [[$buffer findITerm A] getNet]
    set tree   [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed
    $output connect $tree
}

estimate_parasitics -placement
set offset        $env(FLOW_SPINE_LATENCY_OFFSET)
set delay_sizes   {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
                   BUFx6f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tile_arrivals [tile_column_arrivals]
unset_dont_touch [get_nets {clk_tap_*_net}]
unset_dont_touch [get_cells {clk_registers_*}]
foreach column {0 1 2 3} tile $tile_arrivals {
    for {set round 0} {$round < 6} {incr round} {
        set gap [expr {$tile + $offset - [lindex [spine_column_arrivals] $column]}]
        puts [format "cts: column %d gap %.1f ps to the tiles after %d delay buffers" $column $gap $round]
        if {$gap < 5.0} {
            break
        }
        set buffer [insert_column_delay $column clk_registers_${column}_delay_$round]
        set best_gap  $gap
        set best_size ""
        foreach size $delay_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set trial [expr {$tile + $offset - [lindex [spine_column_arrivals] $column]}]
            if {abs($trial) < abs($best_gap)} {
                set best_gap  $trial
                set best_size $size
            }
        }
        if {$best_size eq ""} {
            remove_column_delay $column $buffer
            estimate_parasitics -placement
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_size]
        estimate_parasitics -placement
        puts [format "cts: column %d delay buffer %s leaves %.1f ps" $column $best_size $best_gap]
    }
}
set_dont_touch [get_nets {clk_tap_*_net clk_registers_*_delay_*_net}]
set_dont_touch [get_cells {clk_registers_*}]

# ------------------------------------------------------------------------------
# SRAM clock pins against their column
# ------------------------------------------------------------------------------
# Beside its nearest leaf, bank 2's clock pin came 40 ps after its column's
# registers and after every tile register that it captures from (cluster run
# 7). Each SRAM's buffer takes the feed, among the nets above its leaf, and
# the size that bring its clock pin nearest to its column's mean arrival.
# The nets from a leaf up to the column's register net, that net left out:
# it runs from the column's root buffer to every top-level branch, and a
# buffer hung far along it came 60 ps later timed flat than the placement
# estimate had it.
proc tree_feeds {net} {
    set feeds {}
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
            break
        }
        lappend feeds $net
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $feeds] == 0} {
        error "cts: no tree net above [$net getName]"
    }
    return $feeds
}

set spine_arrivals [spine_column_arrivals]
set sram_sizes     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
foreach item $sram_clocks {
    lassign $item pin feed sram
    set buffer [$block findInst "clkbuf_sram_[string map {. _} [$sram getName]]"]
    set target [lindex $spine_arrivals [column_of $sram]]
    set clock_pin [get_pins [$sram getName]/clk]

    set feeds [tree_feeds [[$buffer findITerm A] getNet]]

    set best {}
    foreach feed $feeds {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        foreach size $sram_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set gap [expr {[get_property $clock_pin arrival_max_rise] - $target}]
            if {$best eq "" || abs($gap) < abs([lindex $best 0])} {
                set best [list $gap $feed $size]
            }
        }
    }
    lassign $best gap feed size
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [[ord::get_db] findMaster $size]
    puts [format "cts: %s clock %.1f ps from its column's mean, %s on %s" \
              [$sram getName] $gap $size [$feed getName]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Counter clock gates against their column
# ------------------------------------------------------------------------------
# Hung on a leaf, a counter's gate clocked the counter after its column's
# registers, and the APB bridge's paths into the counters missed hold in
# shift. Each gate takes
# its clock from the net, among those above its leaf, that brings its
# registers' mean arrival nearest its column's.
proc gated_clock_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set port   [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $port eq "CLK"} {
                lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
            } elseif {[string match BUF* $master] && $port eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $pins] == 0} {
        error "cts: no register below [$gate getName]"
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || ![string match *clk_registers_* [$net getName]]} {
        continue
    }
    set pins   [gated_clock_pins $gate]
    set target [lindex $spine_arrivals [column_of $gate]]

    set feeds [tree_feeds $net]

    set best {}
    foreach feed $feeds {
        $clock_pin disconnect
        $clock_pin connect $feed
        estimate_parasitics -placement
        set gap [expr {[mean_arrival $pins] - $target}]
        if {$best eq "" || abs($gap) < abs([lindex $best 0])} {
            set best [list $gap $feed]
        }
    }
    lassign $best gap feed
    $clock_pin disconnect
    $clock_pin connect $feed
    puts [format "cts: %s %.1f ps from its column's mean on %s" [$gate getName] $gap [$feed getName]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# apb_pclk against clk
# ------------------------------------------------------------------------------
# In shift the tester drives apb_pclk and clk in phase, and the chains and
# the bridge's paths into the clk domain are timed as one clock. The small
# apb_pclk tree is late by the whole clk trunk otherwise, so buffers go in
# at its root until its mean arrival at the registers is within a buffer
# of clk's at the spine's registers.
proc mean_clock_arrival {clock} {
    set sum   0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "cts: no scan register on $clock"
    }
    return [expr {$sum / $count}]
}

estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set root_net     [[$block findBTerm apb_pclk] getNet]
lassign [[[lindex [$root_net getITerms] 0] getInst] getLocation] root_x root_y
for {set index 0} {$index < 40} {incr index} {
    set gap [expr {[mean_clock_arrival clk] - [mean_clock_arrival apb_pclk]}]
    puts [format "cts: apb_pclk %.1f ps ahead of clk with %d root buffers" $gap $index]
    if {$gap < 20.0} {
        break
    }
    set buffer [odb::dbInst_create $block $delay_master apb_pclk_delay_$index]
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block apb_pclk_delay_${index}_y]
    $output setSigType CLOCK
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $output
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Reset stage flops against their tile
# ------------------------------------------------------------------------------
# The reset pipeline's last stage launches each tile's rst_n, which the
# tile's registers capture a whole tile tree below its clock pin. On a spine
# leaf, the stage flop of tile 4 was clocked 33 ps before the tile's mean
# register arrival, and set the worst tile-to-spine skew, 49.6 ps at SS
# (release 1.2, make clock-skew). Each stage flop takes a clock buffer of its
# own, and more in series while the gap stays over 5 ps, each sized so that
# the flop's SS arrival comes nearest its tile's mean register arrival plus
# the spine's offset.
proc reset_stage_flop {tile} {
    set net [[$tile findITerm rst_n] getNet]
    for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        if {[$driver findITerm A] eq "NULL" || [llength [$driver getITerms]] > 4} {
            error "cts: [$tile getName]/rst_n comes from [$driver getName], not a register through buffers"
        }
        set net [[$driver findITerm A] getNet]
    }
    error "cts: no register drives [$tile getName]/rst_n"
}

proc tile_arrival {tile} {
    set pin [get_pins [$tile getName]/clk]
    set insertion [exec python3 flow/cluster/tile_insertion.py $::env(TILE_LIB_SS) [get_property $pin slew_max_rise]]
    return [expr {[get_property $pin arrival_max_rise] + $insertion}]
}

estimate_parasitics -placement
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "floe_tile"} {
        continue
    }
    set flop   [reset_stage_flop $tile]
    set target [expr {[tile_arrival $tile] + $offset}]
    set clock  [$flop findITerm CLK]
    set pin    [get_pins [$flop getName]/CLK]
    for {set round 0} {$round < 4} {incr round} {
        set gap [expr {$target - [get_property $pin arrival_max_rise]}]
        if {$gap < 5.0} {
            break
        }
        set name   clkbuf_reset_[$tile getName]_$round
        set feed   [$clock getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $clock disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $clock connect $output
        set best_gap  $gap
        set best_size ""
        foreach size $delay_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set trial [expr {$target - [get_property $pin arrival_max_rise]}]
            if {abs($trial) < abs($best_gap)} {
                set best_gap  $trial
                set best_size $size
            }
        }
        if {$best_size eq ""} {
            $clock disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            $clock connect $feed
            estimate_parasitics -placement
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_size]
        estimate_parasitics -placement
        puts [format "cts: %s reset stage %s gets %s, %.1f ps from the tile's mean" \
                  [$tile getName] [$flop getName] $best_size $best_gap]
    }
    puts [format "cts: %s reset stage %s clocked %.1f ps before the tile's mean" [$tile getName] [$flop getName] \
              [expr {$target - [get_property $pin arrival_max_rise]}]]
}
set_dont_touch [get_cells -quiet clkbuf_reset_*]
set_dont_touch [get_nets -quiet clkbuf_reset_*_net]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# 10 ps of hold margin covers the difference between the tile's view and
# the tile timed flat in the cluster.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 {*}[tool_options repair_timing]
repair_timing -hold -hold_margin 10

detailed_placement

# Spares for cells that this stage put beyond the reach of every group
set spare_stage 4_cts
source flow/spares/insert.tcl

check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.txt
save_stage 4_cts
