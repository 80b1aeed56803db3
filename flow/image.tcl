# ==============================================================================
# image.tcl : layout picture of a DEF
# ==============================================================================

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_def $env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 800 $env(IMAGE_PNG)
