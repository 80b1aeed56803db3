# ==============================================================================
# def_to_db.tcl : database of a DEF, for steps that start from one
# ==============================================================================

foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS)] {
    read_lef $lef
}
read_def $env(ECO_DEF)
write_db $env(ECO_DB)
