# ==============================================================================
# pnr_hooks.tcl : options that only the installed router takes
# ==============================================================================

# Skew is spent on timing unless it is bounded, and the tile's limit is 80 ps
set tool_options(clock_tree_synthesis) {-max_skew 80}
