# ==============================================================================
# synth.tcl : synthesis of a hardened block at the slow corner
# ==============================================================================

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The RVT files come first, so flops and clock cells default to RVT.
read_liberty $env(SYNTH_LIBS)
read_lef $env(SYNTH_LEFS)

# ICG cells are barred so that no gate is inferred. The clock gates that the
# RTL instantiates stay all the same.
set_dont_use $env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Design rules and register policy
# ------------------------------------------------------------------------------
# Registers keep their RTL names and polarity, and none is joined or dropped
# as constant, so the sign-off comparison with the RTL pairs them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -unit_per_file $env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the clock tree is not charged to port paths.
set_layout_estimate -figures {latency 0}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_results                   > $out_dir/synth_results.txt
report_cell_usage -flat          > $out_dir/synth_cells.txt
report_estimate -path_count 4    > $out_dir/synth_estimate.txt
report_checks -path_count 20     > $out_dir/synth_paths.txt
write_register_record            $out_dir/synth_registers.txt
write_netlist -flat              $out_dir/synth.v

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set summary [open $out_dir/synth_vt.txt w]
foreach flavour {R L SL} {
    puts $summary [format "%-4s %7d %6.2f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
}
puts $summary [format "%-4s %7d" all $total]
close $summary
