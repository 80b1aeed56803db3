# ==============================================================================
# stitch.tcl : stitch scan chains in placement order
# ==============================================================================

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Ordering helpers
# ------------------------------------------------------------------------------

# Angle and distance of each cell seen from the scan pins, with the angle
# taken from the inward normal of their edge so that it never wraps.
proc scan_polar {insts anchor normal} {
    lassign $anchor ax ay
    lassign $normal nx ny
    set items {}
    foreach inst $insts {
        lassign [scan_inst_center $inst] x y
        set dx [expr {$x - $ax}]
        set dy [expr {$y - $ay}]
        set along  [expr {$dx * $nx + $dy * $ny}]
        set across [expr {$dx * $ny - $dy * $nx}]
        lappend items [list $inst [expr {hypot($dx, $dy)}] [expr {atan2($across, $along)}]]
    }
    return $items
}

# Cuts the cells into angular slices of the given sizes.
proc scan_slices {items sizes} {
    set items  [lsort -real -index 2 $items]
    set slices {}
    set first  0
    foreach size $sizes {
        lappend slices [lrange $items $first [expr {$first + $size - 1}]]
        incr first $size
    }
    return $slices
}

# Orders one slice as a serpentine that runs out along one half and back
# along the other, so the chain starts and ends near the scan pins.
proc scan_serpentine {items band} {
    set items [lsort -real -index 2 $items]
    set half  [expr {([llength $items] + 1) / 2}]
    set order {}
    foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] \
                    direction {-increasing -decreasing} {
        set rows [dict create]
        foreach item $part {
            dict lappend rows [expr {int([lindex $item 1] / $band)}] $item
        }
        set flip 0
        foreach row [lsort -integer $direction [dict keys $rows]] {
            set sense [expr {$flip ? "-decreasing" : "-increasing"}]
            foreach item [lsort -real $sense -index 2 [dict get $rows $row]] {
                lappend order [lindex $item 0]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc scan_balanced_sizes {total count} {
    set sizes {}
    for {set k 0} {$k < $count} {incr k} {
        lappend sizes [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    }
    return $sizes
}

proc scan_is_sync_first {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# The flop whose D the given flop drives, through buffers and inverters.
proc scan_sync_second {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "D"
                && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set next [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$next getMaster] getName]]} {
            return ""
        }
        set net [[$next findITerm Y] getNet]
    }
    return ""
}

# Follows a chain from the input pin that ends a top segment through lockup
# latches, buffers and hardened partitions to its scan output port.
proc scan_trace_partitions {iterm k in_port out_port} {
    set partitions {}
    set latches    0
    set last_latch ""
    set out_name   "$out_port\[$k\]"
    for {set step 0} {$step < 1000} {incr step} {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[[$iterm getMTerm] getName] ne "$in_port\[$k\]"} {
                error "scan: chain $k enters [$inst getName] on [[$iterm getMTerm] getName]"
            }
            lappend partitions [$inst getName]
            set net [[$inst findITerm "$out_port\[$k\]"] getNet]
        } else {
            switch -glob [$master getName] {
                DLL*    { incr latches; set last_latch $inst; set net [[$inst findITerm Q] getNet] }
                BUF*    -
                HB*     { set net [[$inst findITerm Y] getNet] }
                default { error "scan: chain $k passes [$inst getName] ([$master getName])" }
            }
        }
        if {$net eq "NULL"} {
            error "scan: chain $k stops at [$inst getName]"
        }

        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_name} {
                return [list $partitions $latches $last_latch]
            }
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} {
            error "scan: chain $k has [llength $loads] loads on net [$net getName]"
        }
        set iterm [lindex $loads 0]
    }
    error "scan: chain $k does not reach $out_name"
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set chain_count    [scan_setting SCAN_CHAIN_COUNT 8]
set in_port        [scan_setting SCAN_IN_PORT scan_in]
set out_port       [scan_setting SCAN_OUT_PORT scan_out]
set clock_order    [scan_setting SCAN_CLOCK_ORDER clk]
set segment_end    [scan_setting SCAN_SEGMENT_END ""]
set segment_start  [scan_setting SCAN_SEGMENT_START ""]
set partition_file [scan_setting SCAN_PARTITION_CHAINS ""]
set sync_first     [scan_setting SCAN_SYNC_FIRST *first_stage*]
set lockup_format  [scan_setting SCAN_LOCKUP_NAME u_lockup_c%d_domain%d.u_latch]
set build_dir      [expr {[info exists ::build] ? $::build : ""}]
set chains_file    [scan_setting SCAN_CHAINS_FILE [expr {$build_dir ne "" ? "$build_dir/scan_chains.txt" : "required"}]]
set pins_file      [scan_setting SCAN_PINS_FILE [expr {$build_dir ne "" ? "$build_dir/scan_pins.txt" : "required"}]]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set flops [dict create]
foreach clock $clock_order {
    dict set flops $clock {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [scan_clock_root [$inst findITerm CLK]] clock inverted
    if {![dict exists $flops $clock]} {
        error "scan: [$inst getName] is clocked by '$clock', which is not in SCAN_CLOCK_ORDER"
    }
    if {$inverted} {
        error "scan: [$inst getName] takes the falling edge of $clock"
    }
    dict lappend flops $clock $inst
}

# ------------------------------------------------------------------------------
# Segment ends and hardened partitions
# ------------------------------------------------------------------------------

# Where the RTL already carries each chain on from a latch through hardened
# partitions, the top's own flops form a segment ahead of that latch. The
# partitions' lengths come from their own chain order.
set end_iterms [dict create]
set partitions [dict create]
set boundary   [lrepeat $chain_count 0]
set extra      [lrepeat $chain_count 0]
set inner      [dict create]
if {$partition_file ne ""} {
    set stream [open $partition_file r]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line chain position name
        dict lappend inner $chain $name
    }
    close $stream
}
if {$segment_end ne ""} {
    set names [lmap inst [$block getInsts] {$inst getName}]
    for {set k 0} {$k < $chain_count} {incr k} {
        set pattern [format $segment_end $k]
        set matches [lsearch -all -inline -glob $names $pattern]
        if {[llength $matches] != 1} {
            error "scan: '$pattern' matches [llength $matches] cells, not one"
        }
        set end_iterm [[$block findInst [lindex $matches 0]] findITerm D]
        dict set end_iterms $k $end_iterm
        lassign [scan_trace_partitions $end_iterm $k $in_port $out_port] passed latches
        dict set partitions $k $passed
        lset boundary $k $latches
        if {[llength $passed] > 0} {
            if {![dict exists $inner $k]} {
                error "scan: chain $k passes partitions, but SCAN_PARTITION_CHAINS gives no chain $k"
            }
            lset extra $k [expr {[llength $passed] * [llength [dict get $inner $k]]}]
        }
        puts "scan: chain $k continues through [join $passed {, }] and $latches boundary latches"
    }
}

# Where the RTL carries each chain from its scan input through hardened
# partitions to a last latch ahead of the scan output, the top's own flops
# form a segment after that latch. The RTL's latches then keep their inputs.
set start_latches [dict create]
if {$segment_start ne "" && $segment_end ne ""} {
    error "scan: SCAN_SEGMENT_START and SCAN_SEGMENT_END exclude each other"
}
if {$segment_start ne ""} {
    set names [lmap inst [$block getInsts] {$inst getName}]
    for {set k 0} {$k < $chain_count} {incr k} {
        set pattern [format $segment_start $k]
        set matches [lsearch -all -inline -glob $names $pattern]
        if {[llength $matches] != 1} {
            error "scan: '$pattern' matches [llength $matches] cells, not one"
        }
        set latch [$block findInst [lindex $matches 0]]
        set in_net [scan_port_input_net $block "$in_port\[$k\]"]
        set loads {}
        foreach iterm [$in_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "scan: $in_port\[$k\] drives [llength $loads] pins before stitching"
        }
        lassign [scan_trace_partitions [lindex $loads 0] $k $in_port $out_port] passed latches last
        if {$last ne $latch} {
            error "scan: the last latch of chain $k is not [$latch getName]"
        }
        dict set start_latches $k $latch
        dict set partitions $k $passed
        lset boundary $k $latches
        if {[llength $passed] > 0} {
            if {![dict exists $inner $k]} {
                error "scan: chain $k passes partitions, but SCAN_PARTITION_CHAINS gives no chain $k"
            }
            lset extra $k [expr {[llength $passed] * [llength [dict get $inner $k]]}]
        }
        puts "scan: chain $k passes [join $passed {, }] and $latches boundary latches ahead of the top's flops"
    }
}

# ------------------------------------------------------------------------------
# Anchor at the scan pins
# ------------------------------------------------------------------------------

set die    [$block getDieArea]
set sum_x  0
set sum_y  0
set placed 0
for {set k 0} {$k < $chain_count} {incr k} {
    foreach name [list "$in_port\[$k\]" "$out_port\[$k\]"] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "scan: no port $name"
        }
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ne "NONE"} {
                set box [$bpin getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr placed
            }
        }
    }
}

# Before pin placement the edge is taken from SCAN_ANCHOR_EDGE.
if {$placed > 0} {
    set ax [expr {$sum_x / $placed}]
    set ay [expr {$sum_y / $placed}]
    set distances [list \
        south [expr {$ay - [$die yMin]}] north [expr {[$die yMax] - $ay}] \
        west  [expr {$ax - [$die xMin]}] east  [expr {[$die xMax] - $ax}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
} else {
    set edge [scan_setting SCAN_ANCHOR_EDGE required]
    set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
    switch $edge {
        south   { set ax $mid_x; set ay [$die yMin] }
        north   { set ax $mid_x; set ay [$die yMax] }
        west    { set ax [$die xMin]; set ay $mid_y }
        east    { set ax [$die xMax]; set ay $mid_y }
        default { error "scan: SCAN_ANCHOR_EDGE must be south, north, west or east" }
    }
}
set normal [dict get {south {0 1} north {0 -1} west {1 0} east {-1 0}} $edge]
set anchor [list $ax $ay]

# ------------------------------------------------------------------------------
# Chain sizes
# ------------------------------------------------------------------------------

# Whole chains are balanced, partitions included. Within that, every domain
# but the last is shared evenly, and the last one evens out the totals.
set total 0
dict for {clock insts} $flops {
    incr total [llength $insts]
}
set whole   [scan_balanced_sizes [expr {$total + [tcl::mathop::+ {*}$extra]}] $chain_count]
set targets [lmap size $whole more $extra {expr {$size - $more}}]
set sizes   [dict create]
set used    [lrepeat $chain_count 0]
foreach clock [lrange $clock_order 0 end-1] {
    set part [scan_balanced_sizes [llength [dict get $flops $clock]] $chain_count]
    dict set sizes $clock $part
    set used [lmap count $used size $part {expr {$count + $size}}]
}
set last_sizes [lmap target $targets count $used {expr {$target - $count}}]
if {[tcl::mathfunc::min {*}$last_sizes] < 0} {
    error "scan: domain [lindex $clock_order end] is too small to balance the chains"
}
dict set sizes [lindex $clock_order end] $last_sizes

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

set groups [dict create]
foreach clock $clock_order {
    set insts [dict get $flops $clock]
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    set y_max -1e12
    foreach inst $insts {
        lassign [scan_inst_center $inst] x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set band [expr {[llength $insts] == 0 ? 1.0 :
                    max(1.0, sqrt(($x_max - $x_min) * ($y_max - $y_min) / [llength $insts]))}]

    set slices [scan_slices [scan_polar $insts $anchor $normal] [dict get $sizes $clock]]
    set orders [lmap slice $slices {scan_serpentine $slice $band}]

    # A synchronizer's first stage goes just ahead of its second stage, so
    # that in every mode it feeds that flop and no other. Where the two fell
    # into different chains, the first stage trades places with the flop
    # ahead of the second.
    for {set k 0} {$k < $chain_count} {incr k} {
        foreach inst [lindex $orders $k] {
            if {![scan_is_sync_first $inst $sync_first]} {
                continue
            }
            set second [scan_sync_second $inst]
            if {$second eq ""} {
                continue
            }
            for {set j 0} {$j < $chain_count} {incr j} {
                set spot [lsearch -exact [lindex $orders $j] $second]
                if {$spot >= 0} {
                    break
                }
            }
            if {$spot < 0} {
                continue
            }
            set order [lindex $orders $k]
            set here  [lsearch -exact $order $inst]
            if {$j == $k} {
                set order  [lreplace $order $here $here]
                set order  [linsert $order [lsearch -exact $order $second] $inst]
                lset orders $k $order
                continue
            }
            set other [lindex $orders $j]
            set ahead [lindex $other [expr {$spot - 1}]]
            if {$spot == 0 || [scan_is_sync_first $ahead $sync_first]} {
                continue
            }
            lset order $here $ahead
            lset other [expr {$spot - 1}] $inst
            lset orders $k $order
            lset orders $j $other
        }
    }

    # A group that a latch or port follows must not end on a synchronizer's first stage.
    for {set k 0} {$k < $chain_count} {incr k} {
        set order [lindex $orders $k]
        set last  [expr {[llength $order] - 1}]
        for {set spot $last} {$spot >= 0} {incr spot -1} {
            if {![scan_is_sync_first [lindex $order $spot] $sync_first]} {
                break
            }
        }
        if {$spot < 0 && $last >= 0} {
            error "scan: chain $k of $clock holds only synchronizer first stages"
        }
        if {$spot != $last} {
            set keep  [lindex $order $spot]
            set order [lreplace $order $spot $spot]
            lappend order $keep
        }
        dict set groups $clock $k $order
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tie_net       [$block findNet scan_si_tie]
set lockups       [lrepeat $chain_count 0]
set lengths       {}
set order_lines   {}

for {set k 0} {$k < $chain_count} {incr k} {

    # chain start
    set end_iterm "NULL"
    if {[dict exists $end_iterms $k]} {
        set end_iterm [dict get $end_iterms $k]
        $end_iterm disconnect
    }
    set in_net   [scan_port_input_net $block "$in_port\[$k\]"]
    set previous $in_net
    set position 0

    # After the partitions, the top's flops take over the scan output from
    # the last latch.
    if {[dict exists $start_latches $k]} {
        foreach partition [dict get $partitions $k] {
            foreach name [dict get $inner $k] {
                lappend order_lines "$k $position $partition/$name"
                incr position
            }
        }
        set previous [[[dict get $start_latches $k] findITerm Q] getNet]
        set port     [$block findBTerm "$out_port\[$k\]"]
        if {[$port getNet] eq $previous} {
            $port disconnect
        } else {
            foreach iterm [$previous getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                }
            }
        }
    }

    set last_flop ""
    foreach clock $clock_order {
        set order [dict get $groups $clock $k]
        if {[llength $order] == 0} {
            continue
        }

        # lockup latch at a clock change, clocked by the launching domain
        if {$last_flop ne ""} {
            set launch [scan_port_input_net $block $last_clock]
            set name   [format $lockup_format $k [lsearch -exact $clock_order $clock]]
            set latch  [odb::dbInst_create $block $lockup_master $name]
            lassign [scan_inst_center $last_flop] x0 y0
            lassign [scan_inst_center [lindex $order 0]] x1 y1
            $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect $launch
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "[string map {. _} $name]_q"]
            [$latch findITerm Q] connect $previous
            lset lockups $k [expr {[lindex $lockups $k] + 1}]
        }

        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
            lappend order_lines "$k $position [string map {\\ {}} [$inst getName]]"
            incr position
        }
        set last_flop  [lindex $order end]
        set last_clock $clock
    }

    # chain end
    if {$end_iterm ne "NULL"} {
        $end_iterm connect $previous
    } else {
        scan_connect_output $block "$out_port\[$k\]" $previous $buffer_master
    }

    set in_loads [lsearch -all [lmap iterm [$in_net getITerms] {$iterm isInputSignal}] 1]
    if {[llength $in_loads] != 1} {
        error "scan: $in_port\[$k\] drives [llength $in_loads] pins after stitching"
    }

    # partitions further down the chain
    if {[dict exists $partitions $k] && ![dict exists $start_latches $k]} {
        foreach partition [dict get $partitions $k] {
            foreach name [dict get $inner $k] {
                lappend order_lines "$k $position $partition/$name"
                incr position
            }
        }
    }
    lappend lengths $position
}

# temporary tie
if {$tie_net ne "NULL"} {
    set left [expr {[llength [$tie_net getITerms]] - 1}]
    if {$left > 0} {
        error "scan: $left scan inputs are still on the tie"
    }
    scan_sweep_net $block $tie_net
}

# ------------------------------------------------------------------------------
# Chain order and pin map
# ------------------------------------------------------------------------------

file mkdir [file dirname $chains_file]
set stream [open $chains_file w]
puts $stream "# chain position instance"
puts $stream [join $order_lines "\n"]
close $stream

file mkdir [file dirname $pins_file]
set stream [open $pins_file w]
puts $stream "# chain scan_in scan_out flops inverted lockups"
for {set k 0} {$k < $chain_count} {incr k} {
    set length  [lindex $lengths $k]
    set latches [expr {[lindex $lockups $k] + [lindex $boundary $k]}]
    puts $stream "$k $in_port\[$k\] $out_port\[$k\] $length [expr {$length % 2}] $latches"
}
close $stream

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan: $chain_count chains of $shortest to $longest flops,\
      imbalance [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]%"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_enable_tree.tcl]
