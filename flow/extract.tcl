# ==============================================================================
# extract.tcl : parasitics and final timing of a routed level
# ==============================================================================

source flow/common.tcl
set clock_tree_built 1

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
read_libraries
set macro_lefs [expr {[info exists env(MACRO_LEFS)] ? $env(MACRO_LEFS) : {}}]
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $macro_lefs] {
    read_lef $lef
}
read_def $build/final.def

# The technology LEF gives no cut resistance. The platform's estimates hold
# one for each via layer, in kohm, and sign-off sets the same on its layers.
set stream [open $platform/setRC.tcl]
set rc_text [read $stream]
close $stream
set cuts 0
foreach {match via kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    incr cuts
}
if {$cuts == 0} {
    error "extract: no via resistance in $platform/setRC.tcl"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The rules hold one model, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------
read_constraints
read_spef $build/final.spef

report_stage final
report_clock_skew > $build/reports/final_skew.txt
