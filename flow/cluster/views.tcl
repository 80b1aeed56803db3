# ==============================================================================
# views.tcl : timing view of the routed cluster at one corner
# ==============================================================================

source flow/common.tcl

# One corner a session, since with several loaded every view takes the slow
# clock-to-output. The constraints are the copy without driving cells, and
# the tiles and SRAMs are read at the same corner.
set corner $env(VIEW_CORNER)
foreach lib $env(VIEW_LIBS) { read_liberty $lib }
read_db $build/final.odb

set clock_tree_built 1
read_sdc $build/views/flow.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
