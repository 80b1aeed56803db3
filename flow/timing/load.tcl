# ==============================================================================
# load.tcl : netlists and parasitics of one corner, linked flat
# ==============================================================================

set top      $env(FLAT_TOP)
set corner   $env(FLAT_CORNER)
set blocks   $env(FLAT_BLOCKS)
set sdc_dir  $env(FLAT_SDC_DIR)
set out_dir  $env(FLAT_OUT)/$top/$corner
file mkdir $out_dir

# A missing file would leave nets without wires or cells unlinked, and the
# session would still report a slack, so every input is checked first.
set inputs [concat $env(FLAT_LIBS) $env(FLAT_NETLISTS) $env(FLAT_SPEF)]
if {[llength $blocks] > 0} {
    lappend inputs $env(FLAT_BLOCK_SPEF)
}
foreach mode $env(FLAT_MODES) {
    lappend inputs $sdc_dir/$mode.sdc
}
foreach path $inputs {
    if {![file readable $path]} {
        error "flat: $path is missing"
    }
}

# ------------------------------------------------------------------------------
# Liberty and netlists
# ------------------------------------------------------------------------------
foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $env(FLAT_NETLISTS) {
    read_verilog $netlist
}

# ------------------------------------------------------------------------------
# One mode
# ------------------------------------------------------------------------------
# Linking again is the only way to clear a mode's constraints, and it drops
# the parasitics, so both are read again for every mode.
proc load_mode {mode} {
    if {![link_design -no_black_boxes $::top]} {
        error "flat: $::top does not link from the netlists and Liberty read"
    }

    read_spef $::env(FLAT_SPEF)
    foreach block $::blocks {
        read_spef -path $block $::env(FLAT_BLOCK_SPEF)
    }
    check_parasitics

    # Shift holds SE of every clock gate at 1, and the kit's gate model then
    # passes no rising edge, which would leave the gated registers untimed.
    # SE is set to 0 first in every mode, so that ENA stays free and the gate
    # passes the clock, as sign-off times it. The other modes hold SE at 0.
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
    foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
        set_case_analysis 0 $pin
    }

    set ::clock_tree_built 1
    read_sdc $::sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
}

# Drivers that the files leave without wires. An output whose net has no
# load (the unused carry of a full adder) is listed too and is not counted.
proc check_parasitics {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    set counted 0
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> number]} {
            incr counted $number
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
        }
        if {[llength $pin] != 1} {
            error "flat: cannot find the unannotated driver '$name'"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] > 0 &&
            [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend missing $name
        }
    }
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        error "flat: no parasitic annotation summary"
    }
    puts "flat: [llength $missing] driven nets without parasitics, [expr {$counted - [llength $missing]}] open outputs"
    if {[llength $missing] > 0} {
        error "flat: nets without parasitics, first [lrange $missing 0 9]"
    }
}
