# ==============================================================================
# floorplan.tcl : cluster outline, macros, pins, taps and power grid
# ==============================================================================

source flow/common.tcl

read_libraries
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_verilog $build/synth.v
link_design $design
read_constraints

# ------------------------------------------------------------------------------
# Outline and macros
# ------------------------------------------------------------------------------
exec python3 flow/cluster/floorplan.py --netlist $build/synth.v \
    --tile-lef $env(TILE_LEF) --sram-lef $env(SRAM_LEF) --output $build/floorplan_places.tcl
source $build/floorplan_places.tcl

initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

foreach place $macro_places {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
puts "floorplan: die $die_box, spine $spine_box, [llength $macro_places] macros placed"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
foreach place $pin_places {
    lassign $place name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $width $height] -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# Edge rows
# ------------------------------------------------------------------------------
# The grid reached the rails on the core's top and bottom edges through two
# via stacks over the east end, against thirteen on every inner rail, so the
# cells of those two rows took five times the drop of the rows beside them
# at full load (11.6 mV against 2.2 mV, cluster run 10). Both rows are taken
# out, and the next rails lie inside the straps' reach.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
        odb::dbRow_destroy $row
    }
}

# ------------------------------------------------------------------------------
# Taps and keep-outs
# ------------------------------------------------------------------------------
# Rows stop 1.08 um (four rows) short of every macro. 25 um between taps
# keeps every cell within the kit's 30 um of one.
tapcell -distance 25 -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
    -halo_width_x $env(MACRO_HALO) -halo_width_y $env(MACRO_HALO)

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source flow/cluster/pdn.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
run_hook flow/scan/swap.tcl

save_stage 1_floorplan
