# ==============================================================================
# common.tcl : design loading, saving and stage figures
# ==============================================================================

set design   $env(FLOW_DESIGN)
set build    $env(FLOW_BUILD)
set platform $env(PLATFORM_DIR)
file mkdir $build/reports

# Options that only the installed tools take come from their own hook file
if {[info exists env(TOOL_HOOKS)] && $env(TOOL_HOOKS) ne ""} {
    source $env(TOOL_HOOKS)
}

proc tool_options {command} {
    if {[info exists ::tool_options($command)]} {
        return $::tool_options($command)
    }
    return {}
}

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------
proc read_libraries {} {
    define_corners ss ff
    foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
    foreach lib $::env(LIBS_FF) { read_liberty -corner ff $lib }
}

proc read_constraints {} {
    # With SE held at 1, as shift holds it, the kit's clock gate model passes
    # no rising edge and the registers behind the gate go untimed, though
    # sign-off times them. Where a pass asks for it, SE is set to 0 first, so
    # that ENA stays free and the gate passes the clock.
    if {[info exists ::env(FLOW_OPEN_GATES)] && $::env(FLOW_OPEN_GATES)} {
        set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
        foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
            set_case_analysis 0 $pin
        }
    }
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl

    # The platform takes clock wires at 51 ohm/um. The tree is routed on M4
    # and above, so M5's 19 ohm/um is the closer estimate.
    set_wire_rc -clock -layer M5

    set_dont_use $::env(PNR_DONT_USE)

    # Delay cells for hold repair only, where the level names them and the
    # router can keep them out of the other repairs
    if {[info exists ::env(FLOW_HOLD_CELLS)] && [info procs reserve_hold_cells] ne ""} {
        reserve_hold_cells $::env(FLOW_HOLD_CELLS)
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    read_constraints
    if {[info procs design_settings] ne ""} {
        design_settings
    }
}

# ------------------------------------------------------------------------------
# Saving and figures
# ------------------------------------------------------------------------------
proc save_stage {name} {
    global_connect
    write_db  $::build/$name.odb
    write_def $::build/$name.def
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::build/$name.v
    report_stage $name
}

proc stage_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set units [$block getDbUnitsPerMicron]
    set area [expr {$area / double($units * $units)}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
    return [list cells $cells cell_area_um2 [format %.1f $area] \
                 utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]] \
                 slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]]
}

proc report_stage {name} {
    set report $::build/reports/$name.txt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
    report_checks -path_delay min -group_path_count 5 >> $report
    report_tns >> $report
    report_wns >> $report
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    report_design_area >> $report

    set figures [list stage $name \
        wns_ps  [format %.1f [worst_slack -max]] \
        tns_ps  [format %.1f [total_negative_slack -max]] \
        hold_ps [format %.1f [worst_slack -min]]]
    set stream [open $::build/reports/$name.figures w]
    foreach {key value} [concat $figures [stage_figures]] {
        puts $stream [format "%-16s %s" $key $value]
    }
    close $stream
    puts "figures: [concat $figures [stage_figures]]"
}

# Scan steps of the flow; a missing script stops the stage
proc run_hook {path} {
    if {![file exists $path]} {
        error "flow: $path is missing"
    }
    puts "hook: $path"
    uplevel #0 [list source $path]
}
