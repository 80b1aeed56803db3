# ==============================================================================
# gplace.tcl : port buffers, global placement and scan stitching
# ==============================================================================

source flow/common.tcl
load_stage 1_floorplan

# Every port that switches gets its own buffer at the pin
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The target density sits above the 52% floorplan figure to leave room for
# the buffers and sizing still to come.
global_placement -timing_driven -routability_driven -density $env(FLOW_PLACE_DENSITY) \
    -pad_left 1 -pad_right 1 {*}[tool_options global_placement]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
run_hook flow/scan/stitch.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# After the chains, so that no spare flop joins one
source flow/spares/insert.tcl

save_stage 2_gplace
