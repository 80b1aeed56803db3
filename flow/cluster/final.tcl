# ==============================================================================
# final.tcl : final layout, netlist and abstract
# ==============================================================================

source flow/common.tcl
set clock_tree_built 1
load_stage 7_fill

# The routed grid's last cut spacing faults, mended before extraction
source flow/pdn_vias.tcl
puts "pdn_vias: [drop_overlapping_pdn_vias] overlapping via arrays removed"

write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells [concat $env(TAP_CELL) $env(FILL_CELLS)] $build/final.v

file mkdir $build/views
write_abstract_lef -bloat_factor 0 $build/views/$design.lef
