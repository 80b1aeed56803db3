# ==============================================================================
# slack.tcl : hand-off slack of one mode and corner
# ==============================================================================

set top     $env(HANDOFF_TOP)
set mode    $env(HANDOFF_MODE)
set corner  $env(HANDOFF_CORNER)
set sdc     $env(HANDOFF_SDC)
set netlist $env(HANDOFF_NETLIST)
set spef    $env(HANDOFF_SPEF)
set libs    $env(HANDOFF_LIBS)
set output  $env(HANDOFF_OUT)

foreach path [concat $libs $netlist $spef $sdc] {
    if {![file readable $path]} {
        error "slack: $path is missing"
    }
}

# ------------------------------------------------------------------------------
# Hand-off netlist, parasitics and constraints
# ------------------------------------------------------------------------------
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
if {![link_design -no_black_boxes $top]} {
    error "slack: $top does not link"
}
read_spef $spef

# A driven net without wires would be timed as ideal. An output with no load
# (the unused carry of a full adder) is listed too and is not counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} {
    error "slack: no parasitic annotation summary"
}
set bare {}
set open 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set escaped [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $escaped]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $escaped]] == 1} {
        set net [get_nets -quiet $escaped]
    } else {
        error "slack: cannot find the unannotated driver '$name'"
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
        incr open
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare $name
    } else {
        incr open
    }
}
puts "slack: $open unannotated drivers, each an output without load"
if {[llength $bare] > 0} {
    error "slack: [llength $bare] driven nets without parasitics, first [lrange $bare 0 4]"
}

# Any warning while reading, such as a name that matches nothing or a unit
# that differs from the Liberty's, leaves part of the file unapplied.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    error "slack: $sdc does not load: $message"
}
# The clock gates' SE pins that the file sets to 0 differ from scan_en's 1
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set expected [lmap pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
    format "Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin %s." [get_full_name $pin]
}]
foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line] && $line ni $expected} {
        error "slack: $sdc does not load cleanly: $line"
    }
}
if {[llength [all_clocks]] == 0} {
    error "slack: $sdc creates no clock"
}

# A gate whose unconditioned clock arc is turned off by a constant passes
# only the falling edge, and the registers behind it would go untimed
set closed {}
foreach gate $gates {
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set gated_pin [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    foreach edge [get_timing_edges -from $clock_pin -to $gated_pin] {
        if {[sta::Edge_cond $edge] eq "" && [sta::Edge_is_disabled_constant $edge]} {
            lappend closed [get_full_name $gate]
        }
    }
}
if {[llength $closed] > 0} {
    error "slack: [llength $closed] clock gates pass no rising edge in $mode, first [lrange $closed 0 2]"
}

# ------------------------------------------------------------------------------
# Worst slack of each kind of check
# ------------------------------------------------------------------------------
proc check_name {end} {
    set role [$end check_role]
    if {[$end is_gated_clock]} {
        return gating_[lindex $role end]
    }
    if {$role in {recovery removal}} {
        return $role
    }
    set side [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    if {[[$end pin] is_top_level_port]} {
        return output_$side
    }
    return $side
}

set worst {}
set count 0
foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
    incr count
    set name  [check_name $end]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
if {$count == 0} {
    error "slack: no timed path in $mode at $corner"
}

set stream [open $output w]
foreach name [lsort [dict keys $worst]] {
    lassign [dict get $worst $name] slack from to
    puts $stream [join [list slack $top $mode [string toupper $corner] $name [format %.3f $slack] $from $to] \t]
}
close $stream
puts "slack: $count path ends in $mode at $corner, written to $output"
