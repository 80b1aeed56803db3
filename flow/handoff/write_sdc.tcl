# ==============================================================================
# write_sdc.tcl : stand-alone hand-off constraints of one mode
# ==============================================================================

set top      $env(HANDOFF_TOP)
set mode     $env(HANDOFF_MODE)
set mode_sdc $env(HANDOFF_MODE_SDC)
set netlist  $env(HANDOFF_NETLIST)
set spef     $env(HANDOFF_SPEF)
set output   $env(HANDOFF_OUT)
set corners  {ss tt ff}

foreach path [concat $netlist $spef $mode_sdc \
                  $env(HANDOFF_LIBS_SS) $env(HANDOFF_LIBS_TT) $env(HANDOFF_LIBS_FF)] {
    if {![file readable $path]} {
        error "write_sdc: $path is missing"
    }
}

# ------------------------------------------------------------------------------
# Final netlist and parasitics at every corner
# ------------------------------------------------------------------------------
# The mode file places each port delay at the register whose clock arrival
# is nearest the mean at every corner loaded, so all three are loaded for one
# reference pin that serves each of them.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $env(HANDOFF_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $netlist
if {![link_design -no_black_boxes $top]} {
    error "write_sdc: $top does not link"
}
read_spef $spef

# ------------------------------------------------------------------------------
# Clock gates held open
# ------------------------------------------------------------------------------
# Once SE or ENA has a known value, the kit's clock gate model passes only the
# falling clock edge, so with SE held at 1 (shift) a plain timer clocks none
# of the registers behind the gate. SE is set to 0 at each gate, which leaves
# ENA free and the gate's unconditioned arc in force, as sign-off's own copy
# of the model does. The pins are set before the mode is read, because its
# port delays take their reference from the clock arrivals.
set gate_test_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
                        -filter "lib_pin_name == SE"]
foreach pin $gate_test_pins {
    set_case_analysis 0 $pin
}

# ------------------------------------------------------------------------------
# Mode constraints, as sign-off reads them
# ------------------------------------------------------------------------------
# A name that matches nothing drops its constraint with only a warning
set clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $mode_sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    error "write_sdc: $mode_sdc does not load: $message"
}
set expected [lmap pin $gate_test_pins {
    format "Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin %s." [get_full_name $pin]
}]
foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line] && $line ni $expected} {
        error "write_sdc: $mode_sdc does not load cleanly: $line"
    }
}
set_propagated_clock [all_clocks]

# The gates' pins keep their case only where the mode holds SE at 1
set held 0
foreach pin $gate_test_pins {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
        set driver [sta::get_port_pin [get_ports -quiet -of_objects $net]]
    }
    if {[sta::pin_sim_logic_value $driver] ne "1"} {
        unset_case_analysis $pin
        continue
    }
    set enable [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == ENA"]
    if {[sta::pin_sim_logic_value $enable] ne "X"} {
        error "write_sdc: [get_full_name $enable] is constant in $mode, so the gate passes no rising edge"
    }
    incr held
}
puts "write_sdc: $held clock gates held open by SE in $mode"

set body $output.body
write_sdc -no_timestamp -digits 6 $body

# ------------------------------------------------------------------------------
# Hand-off file
# ------------------------------------------------------------------------------
# Every delay must be a number, and the file may read nothing else
set stream [open $body]
set text [read $stream]
close $stream
file delete $body
foreach line [split $text \n] {
    if {[regexp {^\s*(source|read_sdc)\s} $line] || [string match *\$* [regsub -all {\{[^\}]*\}} $line {}]]} {
        error "write_sdc: line reads another file or a variable: $line"
    }
    if {[regexp {^set_(input|output)_delay\s} $line] && ![regexp {^set_(input|output)_delay -?[0-9.]+ } $line]} {
        error "write_sdc: port delay is not a number: $line"
    }
}
if {![regexp -line {^create_clock } $text] || ![regexp -line {^set_(input|output)_delay } $text]} {
    error "write_sdc: written constraints hold no clock or no port delay"
}

set rule [string repeat = 78]
set stream [open $output w]
puts $stream "# $rule"
puts $stream "# [file tail $output] : $top hand-off constraints, $mode mode"
puts $stream "# $rule"
puts $stream "# Generated by flow/handoff/write_sdc.tcl from the final netlist and"
puts $stream "# parasitics ($netlist, $spef) with"
puts $stream "# $mode_sdc read and clocks propagated. Do not edit."
puts $stream "#"
puts $stream "# Times in ps, capacitance in fF. Port delays count from the clock arrival"
puts $stream "# at their -reference_pin, the register nearest the mean arrival at SS, TT"
puts $stream "# and FF, so the SPEF must be read and clocks stay propagated."
if {$held > 0} {
    puts $stream "#"
    puts $stream "# SE of each of the $held clock gates is set to 0 against the 1 that"
    puts $stream "# scan_en brings, because the kit's gate model passes only the falling"
    puts $stream "# clock edge while SE is known to be 1. A timer with a gate model that"
    puts $stream "# passes both edges can drop those lines."
}
puts $stream ""
puts $stream "set_units -time ps -capacitance fF"
puts $stream ""
puts -nonewline $stream $text
close $stream
puts "write_sdc: $output"
