# ==============================================================================
# grt.tcl : global routing and repair on routed estimates
# ==============================================================================

source flow/common.tcl
set clock_tree_built 1
load_stage 4_cts
source flow/cluster/wire_rc.tcl

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# The top routes on M2 to M7, with clock nets on M4 and above. Over a tile
# only its free M6 bands and M7 remain, which the tile's abstract shows.
set_routing_layers -signal M2-M7 -clock M4-M7

# The east-west buses pass the SRAMs on M6 and in the few microns of M2 and
# M4 above and below them. At the platform's 25% capacity reserve on every
# layer that cut needs more tracks than the spine has, so only the pin
# layers keep a reserve.
set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3    0.15
set_global_routing_layer_adjustment M4-M7 0.05

global_route -congestion_report_file $build/reports/5_grt_congestion.rpt \
    -congestion_iterations 100 -allow_congestion

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------
# Slew and load limits are left to the routed repair. Repairing them here
# buffered 9,500 nets into or over the tiles against neighbours' coupling,
# which no limit asks for, and the buffers crowded the tiles' pin rows until
# detailed routing failed (cluster runs 1 and 2).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5 {*}[tool_options repair_timing]
repair_timing -hold -hold_margin 10
detailed_placement

# Spares for cells that this stage put beyond the reach of every group
set spare_stage 5_grt
source flow/spares/insert.tcl

global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/5_grt_congestion_final.rpt

estimate_parasitics -global_routing
save_stage 5_grt
