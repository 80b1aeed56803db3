# ==============================================================================
# place.tcl : electrical repair, setup repair and legal placement
# ==============================================================================

source flow/common.tcl
load_stage 2_gplace

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $env(FLOW_SETUP_MARGIN) {*}[tool_options repair_timing]

detailed_placement
optimize_mirroring

# Spares for cells that this stage put beyond the reach of every group
set spare_stage 3_place
source flow/spares/insert.tcl

check_placement -verbose

estimate_parasitics -placement
save_stage 3_place
