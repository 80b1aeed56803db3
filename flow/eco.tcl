# ==============================================================================
# eco.tcl : repair of the routed layout
# ==============================================================================

source flow/common.tcl
set clock_tree_built 1
load_stage $env(FLOW_ECO_FROM)

set_routing_layers -signal M2-$env(FLOW_TOP_LAYER) -clock M4-$env(FLOW_TOP_LAYER)

# Timing, slew and load limits on extracted parasitics, then the router's
# markers. The routed repair is the installed router's own command, so it
# comes from the hook file.
set cells_before [llength [get_cells *]]
set setup_margin  [expr {[info exists env(FLOW_ECO_SETUP_MARGIN)] ? $env(FLOW_ECO_SETUP_MARGIN) : 0}]
set design_repair [expr {[info exists env(FLOW_ECO_DESIGN_REPAIR)] ? $env(FLOW_ECO_DESIGN_REPAIR) : 1}]
routed_repair $platform/rcx_patterns.rules $env(FLOW_ECO_HOLD_MARGIN) $setup_margin $design_repair
set drc_left [routed_finish]
set cells_after [llength [get_cells *]]

puts [format "eco: %d cells before, %d after, %d router markers left" \
    $cells_before $cells_after $drc_left]
report_check_types -max_slew -max_capacitance -violators > $build/reports/$env(FLOW_ECO_TO)_limits.txt
save_stage $env(FLOW_ECO_TO)
