# ==============================================================================
# scan_enable_tree.tcl : buffer tree for the scan enable
# ==============================================================================

source [file join [file dirname [info script]] scan_procs.tcl]

set block       [ord::get_db_block]
set db          [ord::get_db]
set enable_port [scan_setting SCAN_ENABLE_PORT scan_en]
set fanout      [scan_setting SCAN_ENABLE_FANOUT 32]
set buffer_name [scan_setting SCAN_ENABLE_BUFFER BUFx4f_ASAP7_75t_R]

set buffer_master [$db findMaster $buffer_name]
if {$buffer_master eq "NULL"} {
    error "scan: no cell $buffer_name"
}

# Splits the loads at the median of the wider side until each group fits
# under one buffer.
proc scan_enable_groups {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set items  [lsort -integer -index $axis $items]
    set half   [expr {[llength $items] / 2}]
    return [concat \
        [scan_enable_groups [lrange $items 0 [expr {$half - 1}]] $fanout] \
        [scan_enable_groups [lrange $items $half end] $fanout]]
}

proc scan_enable_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Nets of the existing tree
# ------------------------------------------------------------------------------

# Placement may already have buffered the enable, so every net behind its
# buffers and inverters is checked, not only the one at the port.
proc scan_enable_nets {root_net} {
    set pending [list $root_net]
    set nets    {}
    set sinks   0
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [scan_enable_loads $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                incr sinks
            }
        }
    }
    return [list $nets $sinks]
}

set root_net [[$block findBTerm $enable_port] getNet]
lassign [scan_enable_nets $root_net] nets sinks

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

set added 0
foreach net $nets {
    set level 0
    set loads {}
    foreach iterm [scan_enable_loads $net] {
        lassign [scan_inst_center [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
    }
    while {[llength $loads] > $fanout} {
        set next {}
        foreach group [scan_enable_groups $loads $fanout] {
            set name   "scan_en_buffer_$added"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set branch [odb::dbNet_create $block "scan_en_branch_$added"]
            set sum_x 0
            set sum_y 0
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $branch
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $branch
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $input $x $y]
            incr added
        }
        set loads $next
        incr level
    }
}

lassign [scan_enable_nets $root_net] nets reached
if {$reached != $sinks} {
    error "scan: $enable_port reaches $reached pins after buffering, $sinks before"
}
set widest 0
foreach net $nets {
    set widest [expr {max($widest, [llength [scan_enable_loads $net]])}]
}
puts "scan: $enable_port reaches $sinks pins, $added buffers added, widest fanout $widest"
