# ==============================================================================
# floorplan.tcl : tile outline, bands, pins, taps and power grid
# ==============================================================================

source flow/common.tcl

read_libraries
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_verilog $build/synth.v
link_design $design
read_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Flops are counted at the size of their scan twin, because the swap follows
# right after the floorplan and would otherwise add about a tenth to the area.
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        set master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

exec python3 flow/tile/floorplan.py --cell-area $cell_area \
    --utilization $env(FLOW_UTILIZATION) --growth $env(FLOW_AREA_GROWTH) --aspect $env(FLOW_ASPECT) --margin $env(FLOW_CORE_MARGIN) \
    --bands $env(FLOW_M6_BANDS) --band-share $env(FLOW_M6_SHARE) --output $build/floorplan_sizes.tcl
source $build/floorplan_sizes.tcl

initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Reserved M6 bands
# ------------------------------------------------------------------------------
# Each band is a routing blockage across the whole tile, left open in the
# abstract, for the buses that the cluster runs over the tile.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set die_width [expr {round([lindex $die_box 2] * $units)}]
foreach band $m6_bands {
    lassign $band low high
    odb::dbObstruction_create $block $m6 0 [expr {round($low * $units)}] $die_width [expr {round($high * $units)}]
}
puts [format "floorplan: %.1f um2 of cells, %.1f um2 planned, die %s, %d of %d M6 tracks reserved" \
    $cell_area $planned_area $die_box $m6_band_tracks $m6_tracks]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set stream [open $build/ports.txt w]
foreach bterm [$block getBTerms] {
    puts $stream "[$bterm getName] [$bterm getIoType]"
}
close $stream
exec python3 flow/tile/pins.py --ports $build/ports.txt \
    --width [lindex $die_box 2] --height [lindex $die_box 3] \
    --spine-margin $env(FLOW_SPINE_PIN_MARGIN) --output $build/pins.tcl
source $build/pins.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# 25 um between taps keeps every cell within the kit's 30 um of one
tapcell -distance 25 -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL)

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source flow/tile/pdn.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
run_hook flow/scan/swap.tcl

save_stage 1_floorplan
