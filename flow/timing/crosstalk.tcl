# ==============================================================================
# crosstalk.tcl : slack with coupling scaled, one view and corner
# ==============================================================================

source flow/timing/load.tcl

set view      $env(XTALK_VIEW)
set check     $env(XTALK_CHECK)
set factor    $env(XTALK_FACTOR)
set min_paths $env(XTALK_PATHS)
set max_paths $env(XTALK_MAX_PATHS)
set net_count $env(XTALK_NETS)

if {$check ni {setup hold}} {
    error "crosstalk: check '$check' is neither setup nor hold"
}
if {![string is double -strict $factor] || $factor < 0 || $factor == 1} {
    error "crosstalk: coupling factor '$factor' must be a number other than 1"
}
set side  [expr {$check eq "setup" ? "max" : "min"}]
set label [format x%g $factor]
set title [format "%s, %s at %s, coupling %s" $view $check [string toupper $corner] $label]

# ------------------------------------------------------------------------------
# Parasitics at a coupling factor
# ------------------------------------------------------------------------------
# The files are read again over the linked design, which replaces the
# parasitics of every net that they hold. The mode's port delays keep the
# reference register that they picked at factor 1, and its arrival follows
# the new factor.
proc read_parasitics {factor} {
    set files [list {} $::env(FLAT_SPEF)]
    foreach block $::blocks {
        lappend files $block $::env(FLAT_BLOCK_SPEF)
    }
    foreach {block spef} $files {
        set path [expr {$block eq "" ? {} : [list -path $block]}]
        if {[catch {read_spef -coupling_reduction_factor $factor {*}$path $spef} message]} {
            error "crosstalk: read_spef -coupling_reduction_factor $factor failed on $spef: $message"
        }
    }
}

# Wire and total capacitance that report_net gives, the larger figure where
# pin capacitance differs by edge
proc capacitance {net} {
    with_output_to_variable text {report_net -digits 4 [get_full_name $net]}
    set figures {}
    foreach kind {Wire Total} {
        if {![regexp "$kind capacitance: (\\S+)" $text -> range]} {
            error "crosstalk: no [string tolower $kind] capacitance for [get_full_name $net] in:\n$text"
        }
        lappend figures [lindex [split $range -] end]
    }
    return $figures
}

# Net of most wire capacitance whose wires lie in one file. A net through a
# tile pin is one net to the timer, with wires from both files, so those are
# passed over: top nets with a pin in a tile, and tile nets of a tile port.
proc probe_net {nets} {
    set ranked [lsort -real -decreasing -index 1 [lmap net $nets {
        list $net [lindex [capacitance $net] 0]
    }]]
    foreach entry $ranked {
        set net [lindex $entry 0]
        set name [get_full_name $net]
        if {[string first / $name] > 0} {
            set port [string map {[ \\[ ] \\] * \\* ? \\?} $name]
            if {[llength [get_pins -quiet $port]] == 0} {
                return $net
            }
            continue
        }
        set crossing 0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[lindex [split [get_full_name $pin] /] 0] in $::blocks} {
                set crossing 1
            }
        }
        if {!$crossing} {
            return $net
        }
    }
    error "crosstalk: no net to check the coupling factor on"
}

# ------------------------------------------------------------------------------
# Coupling factor check
# ------------------------------------------------------------------------------
# The net of most wire capacitance in each file is read at factors 0, 1
# and 2. Its total must rise by the same step twice, or the factor was
# ignored and every figure below would be the plain one.
proc check_factor {} {
    set probes [list $::env(FLAT_SPEF) [probe_net [get_nets *]]]
    if {[llength $::blocks] > 0} {
        lappend probes $::env(FLAT_BLOCK_SPEF) [probe_net [get_nets [lindex $::blocks 0]/*]]
    }
    set totals {}
    foreach probe_factor {0 2 1} {
        read_parasitics $probe_factor
        foreach {spef net} $probes {
            dict set totals [get_full_name $net] $probe_factor [lindex [capacitance $net] 1]
        }
    }

    set lines {}
    foreach {spef net} $probes {
        set name [get_full_name $net]
        lassign [lmap probe_factor {0 1 2} {dict get $totals $name $probe_factor}] none plain double
        set step [expr {$plain - $none}]
        if {$step <= 0 || abs(($double - $plain) - $step) > 1e-3 * $plain + 1e-4} {
            error [format "crosstalk: read_spef -coupling_reduction_factor has no effect on %s (%s): total %.4f, %.4f and %.4f fF at factors 0, 1 and 2" \
                       $name $spef $none $plain $double]
        }
        lappend lines [format "  %-36s %10.4f %10.4f %10.4f %10.4f  %s" \
                           $name $none $plain $double $step $spef]
    }
    return $lines
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# Nets that the path's drivers drive, from the startpoint on, as
# {name {net driver}}. A net that crosses a tile boundary is one net to the
# timer, with both files' wires, and is named by its driver's side with the
# load's side in parentheses. The pins come from the path itself, because
# the points of a path end lost their pins once the design had been linked
# again for the next mode.
proc path_nets {end} {
    set pins [lreverse [[$end path] pins]]
    set start [lsearch -exact [lmap pin $pins {get_full_name $pin}] \
                   [get_full_name [get_property $end startpoint]]]
    set start [expr {max($start, 0)}]
    set nets {}
    foreach pin [lrange $pins $start end-1] load [lrange $pins [expr {$start + 1}] end] {
        if {![$pin is_driver]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} {
            continue
        }
        set name [get_full_name $net]
        set load_net [get_nets -quiet -of_objects $load]
        if {[llength $load_net] == 1 && [get_full_name $load_net] ne $name} {
            append name " ([get_full_name $load_net])"
        }
        if {![dict exists $nets $name]} {
            dict set nets $name [list $net [get_full_name $pin]]
        }
    }
    if {[dict size $nets] == 0} {
        error "crosstalk: $::mode path to [get_full_name [get_property $end endpoint]] has no nets"
    }
    return $nets
}

# Slack, arrival and required time of the worst path to an endpoint
proc endpoint_timing {pin side} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set timing [list [get_property $end slack] [sta::time_sta_ui [$end data_arrival_time]] \
                        [sta::time_sta_ui [$end data_required_time]]]
        if {[llength $worst] == 0 || [lindex $timing 0] < [lindex $worst 0]} {
            set worst $timing
        }
    }
    if {[llength $worst] == 0} {
        error "crosstalk: no $side path to [get_full_name $pin] at factor 1"
    }
    return $worst
}

# Worst slack, total negative slack and the ends below 0
proc timed_figures {side} {
    set slack [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || ![string is double -strict $total]} {
        error "crosstalk: $::mode $side slack '$slack' or total '$total' is not a timed figure"
    }
    set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
                     -endpoint_path_count 1]
    return [list $slack $total $failing]
}

proc written_report {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "crosstalk: report $path is empty"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "crosstalk: report $path holds no path"
    }
}

# Wire and total capacitance at factor 1, coupling capacitance and coupling
# share, from the net's wire capacitance at the factor and at 1
proc coupling {net scaled} {
    lassign [capacitance $net] plain load
    set coupled [expr {($scaled - $plain) / ($::factor - 1.0)}]
    set share [expr {$plain > 0 ? 100.0 * $coupled / $plain : 0.0}]
    return [list $plain $load $coupled $share]
}

# ------------------------------------------------------------------------------
# Every mode
# ------------------------------------------------------------------------------
set figure_lines {}
set path_lines {}
set negative_lines {}
set probe_lines {}

foreach mode $env(FLAT_MODES) {
    load_mode $mode
    if {[llength $probe_lines] == 0} {
        set probe_lines [check_factor]
    }

    # --------------------------------------------------------------------------
    # Worst paths at the factor
    # --------------------------------------------------------------------------
    read_parasitics $factor
    lassign [timed_figures $side] slack tns failing
    set count [expr {min(max($min_paths, [llength $failing]), $max_paths)}]
    set ends [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
                          -sort_by_slack] 0 [expr {$count - 1}]]
    if {[llength $ends] < $min_paths} {
        error "crosstalk: $mode has [llength $ends] timed $check paths, $min_paths wanted"
    }

    set endpoints [lmap end $ends {get_property $end endpoint}]
    set report $out_dir/${mode}_$check.txt
    report_checks -path_delay $side -to $endpoints -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {capacitance slew net fanout} > $report
    written_report $report

    set scaled {}
    set paths {}
    foreach end $ends {
        set nets [path_nets $end]
        dict for {name entry} $nets {
            dict set scaled $name [lindex [capacitance [lindex $entry 0]] 0]
        }
        lappend paths [list [get_property $end slack] [sta::time_sta_ui [$end data_arrival_time]] \
                           [sta::time_sta_ui [$end data_required_time]] \
                           [get_property $end startpoint] [get_property $end endpoint] $nets]
    }

    # Nets on the worst path of every end below 0, as {net driver paths worst}
    set failing_nets {}
    foreach end $failing {
        set end_slack [get_property $end slack]
        dict for {name entry} [path_nets $end] {
            if {[dict exists $failing_nets $name]} {
                set through [dict get $failing_nets $name paths_through]
                set worst [dict get $failing_nets $name worst]
                dict set failing_nets $name paths_through [incr through]
                dict set failing_nets $name worst [expr {min($worst, $end_slack)}]
                continue
            }
            lassign $entry net driver
            dict set failing_nets $name [dict create net $net driver $driver paths_through 1 worst $end_slack]
            dict set scaled $name [lindex [capacitance $net] 0]
        }
    }

    # --------------------------------------------------------------------------
    # The same endpoints at factor 1
    # --------------------------------------------------------------------------
    read_parasitics 1
    lassign [timed_figures $side] plain_slack plain_tns plain_failing
    set plain_report $out_dir/${mode}_${check}_x1.txt
    report_checks -path_delay $side -to $endpoints -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {capacitance slew net fanout} > $plain_report
    written_report $plain_report

    # --------------------------------------------------------------------------
    # Nets of the ends below 0
    # --------------------------------------------------------------------------
    set net_file $out_dir/${mode}_${check}_nets.txt
    file delete $net_file
    if {[llength $failing] > 0} {
        set rows {}
        set wire_sum 0.0
        set coupling_sum 0.0
        dict for {name entry} $failing_nets {
            lassign [coupling [dict get $entry net] [dict get $scaled $name]] plain load coupled share
            set wire_sum [expr {$wire_sum + $plain}]
            set coupling_sum [expr {$coupling_sum + $coupled}]
            lappend rows [list $name [dict get $entry driver] $plain $load $coupled $share \
                              [dict get $entry paths_through] [dict get $entry worst]]
        }
        set stream [open $net_file w]
        puts $stream "# $title, $mode: nets on the worst path of each of the [llength $failing] ends below 0"
        puts $stream "# net\tdriver\twire_ff\ttotal_ff\tcoupling_ff\tcoupling_pct\tpaths\tworst_slack_ps"
        foreach row [lsort -real -decreasing -index 4 $rows] {
            lassign $row name driver plain load coupled share through worst
            puts $stream [join [list $name $driver [format %.3f $plain] [format %.3f $load] \
                                    [format %.3f $coupled] [format %.1f $share] $through \
                                    [format %.1f $worst]] \t]
        }
        close $stream
    }

    # --------------------------------------------------------------------------
    # Section lines
    # --------------------------------------------------------------------------
    set state [expr {$slack < 0 ? "negative" : "met"}]
    lappend figure_lines [format "  %-8s %9.1f %9.1f %8.1f %7d %7d %10.1f %10.1f  %s" \
                              $mode $slack $plain_slack [expr {$slack - $plain_slack}] \
                              [llength $failing] [llength $plain_failing] $tns $plain_tns $state]
    if {$slack < 0} {
        lappend negative_lines [format "negative: %-36s %-8s worst %8.1f ps, %d ends below 0, tns %.1f ps (x1: %.1f ps, %d ends)" \
                                    $title $mode $slack [llength $failing] $tns $plain_slack \
                                    [llength $plain_failing]]
    }

    lappend path_lines "" [format "%s, %s: the worst %d ends, %d of them below 0 at %s" \
                               $mode $check [llength $paths] [llength $failing] $label]
    if {[llength $failing] > 0} {
        lappend path_lines [format "  %d nets on their worst paths, %.1f fF of wire, %.1f fF of it coupling (%s)" \
                                [dict size $failing_nets] $wire_sum $coupling_sum [file tail $net_file]]
    }
    set index 0
    foreach path $paths {
        lassign $path path_slack arrival required from to nets
        lassign [endpoint_timing $to $side] plain_end plain_arrival plain_required
        lappend path_lines [format "  %2d %8.1f ps  (x1 %8.1f ps, arrival %+7.1f, required %+7.1f)  %s -> %s" \
                                [incr index] $path_slack $plain_end [expr {$arrival - $plain_arrival}] \
                                [expr {$required - $plain_required}] [get_full_name $from] [get_full_name $to]]

        set ranked [lmap {name entry} $nets {
            list $name {*}[coupling [lindex $entry 0] [dict get $scaled $name]]
        }]
        foreach net [lrange [lsort -real -decreasing -index 3 $ranked] 0 [expr {$net_count - 1}]] {
            lassign $net name plain load coupled share
            lappend path_lines [format "        %-60s %8.2f fF %8.2f fF %6.1f %%" $name $plain $coupled $share]
        }
    }
}

# ------------------------------------------------------------------------------
# Section of the summary
# ------------------------------------------------------------------------------
set rule [string repeat - 78]
set text [list $rule $title $rule "" \
              "Coupling factor check, total capacitance from report_net (fF)" \
              [format "  %-36s %10s %10s %10s %10s  %s" net x0 x1 x2 coupling file] \
              {*}$probe_lines "" \
              "Worst $check slack, ends below 0 and total negative slack (ps), at $label and at x1" \
              [format "  %-8s %9s %9s %8s %7s %7s %10s %10s  %s" mode $label x1 change $label x1 "tns $label" "tns x1" state] \
              {*}$figure_lines "" \
              "Worst paths at $label: slack, slack of the same endpoint at x1, and how far its arrival and" \
              "required times moved from x1. Under each, the $net_count nets of most coupling on it: wire" \
              "capacitance at x1 without pins, coupling capacitance and coupling share." \
              {*}$path_lines ""]

set stream [open $out_dir/crosstalk.section w]
puts $stream [join $text \n]
close $stream
set stream [open $out_dir/crosstalk.negative w]
if {[llength $negative_lines] > 0} {
    puts $stream [join $negative_lines \n]
}
close $stream

puts [join $text \n]
puts "crosstalk $view $corner: done, [llength $negative_lines] negative modes"
