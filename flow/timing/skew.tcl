# ==============================================================================
# skew.tcl : clock skew at register clock pins, one corner
# ==============================================================================

source flow/timing/load.tcl

set tile_limit     $env(SKEW_TILE_PS)
set boundary_limit $env(SKEW_BOUNDARY_PS)
set cluster_limit  $env(SKEW_CLUSTER_PS)
set clock_name     clk

# The arrival is the midpoint of the early and late arrival of the rising
# edge, so the 5% derate, which the timing checks count on their own, does
# not enter the skew.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
        error "skew: no clock arrival at [get_full_name $pin] ($early, $late)"
    }
    return [expr {($early + $late) / 2.0}]
}

# Owner of a pin name: the tile instance that holds it, or the rest of the
# design, which is the spine at the cluster
set rest [expr {[llength $blocks] > 0 ? "spine" : $top}]

proc owner {name} {
    set head [lindex [split $name /] 0]
    if {$head in $::blocks && [string first / $name] > 0} {
        return $head
    }
    return $::rest
}

# Largest spread over pairs of two groups of arrivals, as {skew early late}
proc worst_pair {first second} {
    set worst {-1 {} {}}
    foreach {a b} [list $first $second $second $first] {
        set early [lindex [lsort -real -index 1 $a] 0]
        set late  [lindex [lsort -real -index 1 $b] end]
        set skew [expr {[lindex $late 1] - [lindex $early 1]}]
        if {$skew > [lindex $worst 0]} {
            set worst [list $skew [lindex $early 0] [lindex $late 0]]
        }
    }
    return $worst
}

proc verdict {value limit} {
    if {$value > $limit} {
        lappend ::failed $::mode
        return FAIL
    }
    return PASS
}

set failed {}
set summary {}

foreach mode $env(FLAT_MODES) {
    load_mode $mode

    # --------------------------------------------------------------------------
    # Arrivals at every register clock pin
    # --------------------------------------------------------------------------
    # Latches (the scan lockups) open on the falling edge and are left out
    set arrivals {}
    set clock_pin {}
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        dict set arrivals $name [arrival $pin]
        dict set clock_pin [file dirname $name] $name
    }
    if {[dict size $arrivals] == 0} {
        error "skew: $mode has no registers on $clock_name"
    }

    set groups {}
    dict for {name time} $arrivals {
        dict lappend groups [owner $name] [list $name $time]
    }
    foreach block $blocks {
        if {![dict exists $groups $block]} {
            error "skew: $mode has no registers on $clock_name in $block"
        }
    }

    set stream [open $out_dir/${mode}_arrivals.txt w]
    dict for {name time} $arrivals {
        puts $stream [format "%9.2f %s" $time $name]
    }
    close $stream

    # --------------------------------------------------------------------------
    # Within each tile
    # --------------------------------------------------------------------------
    set tiles [expr {[llength $blocks] > 0 ? $blocks : [list $top]}]
    set tile_worst {-1}
    foreach tile $tiles {
        set pair [worst_pair [dict get $groups $tile] [dict get $groups $tile]]
        puts [format "skew %s %-8s tile %-8s %7.1f ps  early %s  late %s" $corner $mode $tile {*}$pair]
        if {[lindex $pair 0] > [lindex $tile_worst 0]} {
            set tile_worst [concat $pair $tile]
        }
    }
    lappend summary [format "skew %s %-8s within tile     %7.1f ps  limit %5.1f  %s  (%s)" \
                         $corner $mode [lindex $tile_worst 0] $tile_limit \
                         [verdict [lindex $tile_worst 0] $tile_limit] [lindex $tile_worst 3]]
    if {[llength $blocks] == 0} {
        continue
    }

    # --------------------------------------------------------------------------
    # Tile port registers against the spine's registers they talk to
    # --------------------------------------------------------------------------
    # Each tile pin is followed back to the registers that launch onto it and
    # on to the registers that capture from it, so every pair joined by a
    # path through that pin is counted.
    set boundary_worst {-1}
    set boundary_file [open $out_dir/${mode}_boundary.txt w]
    foreach tile $blocks {
        set pin_groups 0
        set worst {-1}
        foreach pin [get_pins $tile/*] {
            set launch {}
            set capture {}
            foreach start [get_fanin -to $pin -startpoints_only] {
                set name [get_full_name $start]
                if {[dict exists $arrivals $name]} {
                    lappend launch [list $name [dict get $arrivals $name]]
                }
            }
            foreach end [get_fanout -from $pin -endpoints_only] {
                set name [get_full_name $end]
                set cell [file dirname $name]
                if {![dict exists $arrivals $name] && [dict exists $clock_pin $cell]} {
                    set name [dict get $clock_pin $cell]
                    lappend capture [list $name [dict get $arrivals $name]]
                }
            }

            # Only a launch on one side and a capture on the other make a pair.
            # A path may also cross the tile from a spine register back to the
            # spine, and those pairs are left out.
            set groups_at_pin {}
            foreach kind {launch capture} {
                foreach item [set $kind] {
                    dict lappend groups_at_pin $kind,[owner [lindex $item 0]] $item
                }
            }
            foreach {from to} [list launch,$tile capture,$rest launch,$rest capture,$tile] {
                if {![dict exists $groups_at_pin $from] || ![dict exists $groups_at_pin $to]} {
                    continue
                }
                incr pin_groups
                set pair [worst_pair [dict get $groups_at_pin $from] [dict get $groups_at_pin $to]]
                puts $boundary_file [format "%7.1f %s  early %s  late %s" [lindex $pair 0] [get_full_name $pin] \
                                         [lindex $pair 1] [lindex $pair 2]]
                if {[lindex $pair 0] > [lindex $worst 0]} {
                    set worst [concat $pair [get_full_name $pin]]
                }
            }
        }
        if {$pin_groups == 0} {
            error "skew: $mode finds no register pairs across the pins of $tile"
        }
        puts [format "skew %s %-8s tile-spine %-8s %7.1f ps  %d pin groups  at %s  early %s  late %s" $corner $mode $tile \
                  [lindex $worst 0] $pin_groups [lindex $worst 3] [lindex $worst 1] [lindex $worst 2]]
        if {[lindex $worst 0] > [lindex $boundary_worst 0]} {
            set boundary_worst [concat $worst $tile]
        }
    }
    close $boundary_file
    lappend summary [format "skew %s %-8s tile to spine   %7.1f ps  limit %5.1f  %s  (%s)" \
                         $corner $mode [lindex $boundary_worst 0] $boundary_limit \
                         [verdict [lindex $boundary_worst 0] $boundary_limit] [lindex $boundary_worst 3]]

    # --------------------------------------------------------------------------
    # Whole cluster
    # --------------------------------------------------------------------------
    set everything [concat {*}[dict values $groups]]
    set pair [worst_pair $everything $everything]
    puts [format "skew %s %-8s cluster  %7.1f ps  early %s  late %s" $corner $mode {*}$pair]
    lappend summary [format "skew %s %-8s cluster         %7.1f ps  limit %5.1f  %s" \
                         $corner $mode [lindex $pair 0] $cluster_limit \
                         [verdict [lindex $pair 0] $cluster_limit]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts [join $summary \n]
set stream [open $out_dir/skew.figures w]
puts $stream [join $summary \n]
close $stream

if {[llength $failed] > 0} {
    puts "skew $corner: FAIL in [lsort -unique $failed]"
    exit 1
}
puts "skew $corner: PASS"
