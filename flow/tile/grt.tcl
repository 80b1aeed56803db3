# ==============================================================================
# grt.tcl : global routing and repair on routed estimates
# ==============================================================================

source flow/common.tcl
set clock_tree_built 1
load_stage 4_cts

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# The tile routes on M2 to M6, with clock nets kept to M4 and above. M6
# capacity outside the reserved bands also carries the supply straps.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route -congestion_report_file $build/reports/5_grt_congestion.rpt \
    -congestion_iterations 100

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $env(FLOW_ROUTED_MARGIN) {*}[tool_options repair_timing]
repair_timing -hold -hold_margin $env(FLOW_HOLD_MARGIN)
detailed_placement

# Spares for cells that this stage put beyond the reach of every group
set spare_stage 5_grt
source flow/spares/insert.tcl

global_route -end_incremental -congestion_report_file $build/reports/5_grt_congestion_final.rpt

estimate_parasitics -global_routing
save_stage 5_grt
