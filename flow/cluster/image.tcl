# ==============================================================================
# image.tcl : picture of the placed or routed cluster
# ==============================================================================

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_def $env(IMAGE_DEF)

# The placed picture shows cells, macros and pins without the upper layers,
# which would cover the whole die. The routed one shows the signal layers
# without the grid.
if {$env(IMAGE_STAGE) eq "placed"} {
    set hidden {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9}
} else {
    set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9}
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options [file normalize $env(IMAGE_FILE)]
