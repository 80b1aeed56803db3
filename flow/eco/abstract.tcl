# ==============================================================================
# abstract.tcl : abstract of a revised level's final database
# ==============================================================================

source flow/common.tcl
read_db $build/final.odb

file mkdir $build/views
write_abstract_lef -bloat_factor 0 $build/views/$design.lef
