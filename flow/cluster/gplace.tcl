# ==============================================================================
# gplace.tcl : port buffers, global placement and scan stitching
# ==============================================================================

source flow/common.tcl
load_stage 1_floorplan
source flow/cluster/wire_rc.tcl

# Every port that switches gets its own buffer in the edge margin
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The spine and channels hold the top's cells at a low average density, so
# the target keeps the crossbar and allocator from spreading along it.
# Timing-driven placement leaves the netlist alone. Its kept repair had
# added 34.7% of the top's cell area in buffers before the placement's own
# repair ran, and that repair then buffered and sized the nets anew.
global_placement -timing_driven -routability_driven -density 0.55 \
    -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0 {*}[tool_options global_placement]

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
