# ==============================================================================
# check.tcl : constraint, placement and supply checks of a stage
# ==============================================================================

source flow/common.tcl

set stage $env(CHECK_STAGE)
set faults {}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# Queries are wrapped while the constraints are read, so an empty result
# without -quiet is counted as a fault.
read_libraries
read_db $build/$stage.odb

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::faults "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename checked_$query $query
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
set report $build/reports/${stage}_setup_check.txt
if {![check_setup -verbose -unconstrained_endpoints -no_clock > $report]} {
    lappend faults "unconstrained endpoints or unclocked registers, see $report"
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend faults "illegal placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro [$inst getName] is unplaced or outside the die"
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    lappend faults "$floating supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "grid $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------
set slvt_pct [dict get [stage_figures] slvt_pct]
if {$slvt_pct > $env(FLOW_SLVT_MAX_PCT)} {
    lappend faults "SLVT cells are $slvt_pct% of all, above $env(FLOW_SLVT_MAX_PCT)%"
}

if {[llength $faults]} {
    foreach fault $faults { puts "CHECK FAIL: $fault" }
    exit 1
}
puts "CHECK PASS: $stage, SLVT $slvt_pct%"
