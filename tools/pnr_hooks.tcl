# ==============================================================================
# pnr_hooks.tcl : options that only the installed router takes
# ==============================================================================

# Skew is spent on timing unless it is bounded, and the tile's limit is 80 ps
set tool_options(clock_tree_synthesis) {-max_skew 80}

# ------------------------------------------------------------------------------
# Routed repair (eco.tcl)
# ------------------------------------------------------------------------------
# The router's own repair extracts, repairs setup, hold, slew and load, routes
# the changes and extracts again, and undoes a round that made things worse.
# Without design repair a pass mends timing alone, for a second pass on
# other constraints that must leave the first pass's buffering as it is.
proc routed_repair {rules hold_margin {setup_margin 0} {design_repair 1}} {
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin]
    if {!$design_repair} {
        lappend options -skip_design
    }
    repair_routed_timing -extract_args [list -ext_model_file $rules] {*}$options
}

# Mends the markers that detailed routing left and returns how many remain
proc routed_finish {} {
    return [finish_route]
}

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------
# The delay cells come off the dont-use list for hold repair alone. Freed as
# plain buffers, setup and slew repair took them too and the tile's routed
# setup slack fell from 33.6 to 3.4 ps.
# The extraction step runs in OpenROAD, which repairs nothing and has no
# set_hold_only, so there the cells simply stay barred.
proc reserve_hold_cells {patterns} {
    if {[info commands set_hold_only] eq ""} {
        return
    }
    set cells [get_lib_cells $patterns]
    unset_dont_use $cells
    set_hold_only $cells
}

# ------------------------------------------------------------------------------
# Design settings (after each load)
# ------------------------------------------------------------------------------
# Setup repair takes out buffers that do not pay for themselves, port
# buffers included, unless they are kept. Sign-off wants one between every
# port and the logic, so a level that asks for it keeps them.
proc design_settings {} {
    if {[info exists ::env(FLOW_KEEP_PORT_BUFFERS)] && $::env(FLOW_KEEP_PORT_BUFFERS)} {
        set_opt_config -keep_port_buffers 1
    }
}
