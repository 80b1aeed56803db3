# ==============================================================================
# final.tcl : extraction, netlist, abstract and final timing
# ==============================================================================

source flow/common.tcl
set clock_tree_built 1
load_stage 7_fill

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells [concat $env(TAP_CELL) $env(FILL_CELLS)] $build/final.v

# The band blockages come off before the abstract is written, so the
# reserved M6 tracks stay open to the cluster's routes.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL" &&
        [[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
    }
}
file mkdir $build/views
# The abstract keeps the wires' own shapes. Grown and merged shapes closed the
# gaps between the dense spine pins, so the cluster's wires could reach the
# pins only through the obstruction.
write_abstract_lef -bloat_factor 0 $build/views/$design.lef

report_stage final
report_clock_skew > $build/reports/final_skew.txt
