# ==============================================================================
# fill.tcl : filler and decap cells
# ==============================================================================

source flow/common.tcl
set clock_tree_built 1
load_stage 6_eco

filler_placement $env(FILL_CELLS)
check_placement -verbose

save_stage 7_fill
