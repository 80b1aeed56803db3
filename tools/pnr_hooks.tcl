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
proc routed_repair {rules hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -hold_margin $hold_margin
}

# Mends the markers that detailed routing left and returns how many remain
proc routed_finish {} {
    return [finish_route]
}
