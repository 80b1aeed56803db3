# ==============================================================================
# route.tcl : detailed routing
# ==============================================================================

source flow/common.tcl
set clock_tree_built 1
load_stage 5_grt

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $build/reports/6_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

save_stage 6_route
