# ==============================================================================
# flat.tcl : setup and hold across the hierarchy, one corner
# ==============================================================================

source flow/timing/load.tcl

set path_count   10
set setup_margin $env(FLAT_SETUP_MARGIN_PS)
set failed {}
set summary {}

foreach mode $env(FLAT_MODES) {
    load_mode $mode

    # --------------------------------------------------------------------------
    # Reports
    # --------------------------------------------------------------------------
    set report $out_dir/$mode.txt
    report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded > $report
    report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded >> $report
    report_tns >> $report
    report_tns -min >> $report
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report

    # --------------------------------------------------------------------------
    # Figures
    # --------------------------------------------------------------------------
    # An unconstrained design reports a huge slack, so each figure must come
    # with at least one timed path.
    set figures {}
    foreach side {max min} {
        set worst [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
        if {[llength $worst] == 0} {
            error "flat: $mode has no timed $side paths"
        }
        set slack [worst_slack -$side]
        set total [total_negative_slack -$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6 || ![string is double -strict $total]} {
            error "flat: $mode $side slack '$slack' or total '$total' is not a timed figure"
        }
        set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
                         -endpoint_path_count 1]
        lappend figures $slack $total [llength $failing]

        foreach end [lrange $worst 0 [expr {$path_count - 1}]] {
            set end_slack [get_property $end slack]
            if {$end_slack >= 0} {
                continue
            }
            puts [format "flat %s %-8s %-5s %9.1f ps  %s -> %s" $corner $mode \
                      [expr {$side eq "max" ? "setup" : "hold"}] $end_slack \
                      [get_full_name [get_property $end startpoint]] \
                      [get_full_name [get_property $end endpoint]]]
        }
    }
    lassign $figures setup setup_tns setup_failing hold hold_tns hold_failing

    set verdict PASS
    if {$setup < $setup_margin || $hold < 0} {
        set verdict FAIL
        lappend failed $mode
    }
    lappend summary [format "flat %s %-8s setup %8.1f ps  tns %10.1f ps  %5d ends   hold %8.1f ps  tns %9.1f ps  %5d ends   %s" \
                         $corner $mode $setup $setup_tns $setup_failing $hold $hold_tns $hold_failing $verdict]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts [join $summary \n]
set stream [open $out_dir/flat.figures w]
puts $stream [join $summary \n]
close $stream

if {[llength $failed] > 0} {
    puts "flat $corner: FAIL in $failed"
    exit 1
}
puts "flat $corner: PASS"
