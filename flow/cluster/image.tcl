# ==============================================================================
# image.tcl : picture of the placed cluster
# ==============================================================================

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_def $env(IMAGE_DEF)

# Cells, macros and pins without the grid and upper layers, which would
# cover the whole die
set hidden {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options [file normalize $env(IMAGE_FILE)]
