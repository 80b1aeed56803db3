# ==============================================================================
# cts.tcl : clock tree, setup and hold repair
# ==============================================================================

source flow/common.tcl
load_stage 3_place

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# RVT buffers only, with a BUFx12f root at the clk pin in the middle of the
# spine edge. Skew is bounded at the tile's 80 ps. BUFx12f stays out of the
# list, because as a leaf it drove about 18 clock pins, and its own power was
# a third of the tree's.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -sink_clustering_enable \
    {*}[tool_options clock_tree_synthesis]

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree in place.
set clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $env(FLOW_SETUP_MARGIN) {*}[tool_options repair_timing]
repair_timing -hold -hold_margin $env(FLOW_HOLD_MARGIN)

detailed_placement

# Spares for cells that this stage put beyond the reach of every group
set spare_stage 4_cts
source flow/spares/insert.tcl

check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.txt
save_stage 4_cts
