# ==============================================================================
# config.mk : floe_tile flow settings by stage
# ==============================================================================

# Floorplan: utilization and aspect of the specification, and the third of
# the M6 tracks that the cluster routes over the tile
TILE_UTILIZATION   := 0.52
TILE_ASPECT        := 1.5
TILE_CORE_MARGIN   := 1.08

# Scan flops, the clock tree, repair buffers and ties grow the cell area from
# the floorplan to the routed tile, so the core is sized for the routed area.
# With delay cells for hold repair the growth fell from 1.24 to 1.19 (run
# tile_r12: 2,274.7 um2 at the floorplan, 2,720 um2 routed with the taps).
TILE_AREA_GROWTH   := 1.20
TILE_M6_BANDS      := 4
TILE_M6_SHARE      := 0.3334

# Pins: at the cluster each SRAM pair stands in front of the outer 21 um of
# the spine edge of the tiles beside it, where the top has M5 and above only.
# Spine pins keep clear of that stretch at both ends, because every tile is
# the same layout and its neighbouring pair may stand on either side.
TILE_SPINE_PIN_MARGIN := 23.0

# Placement, with the specification's ceiling on SLVT cells
TILE_PLACE_DENSITY := 0.62
TILE_SLVT_MAX_PCT  := 32

# Spare cell groups (specification, floorplan): a 6 x 4 grid over the core,
# and a group of its own for any cell beyond the reach of the grid's groups
TILE_SPARE_PITCH   := 15 15
TILE_SPARE_REACH   := 17

# Repair margins, in ps
TILE_SETUP_MARGIN  := 10

# Setup on extracted parasitics now reads as on global routes (release run:
# +33.4 ps at global route, +33.6 ps extracted, +42.7 ps in sign-off), so the
# repair on global routes keeps only the setup margin in hand. At 25 ps it
# upsized 66 more flops to SDFHx4 SLVT.
TILE_ROUTED_MARGIN := 10

# Hold inside a block reads a few ps worse when the cluster is timed flat
TILE_HOLD_MARGIN   := 15

# Hold repair pads with the RVT delay cells, which the bar on fractional
# drives also covers. BUFx2 gives about 12 ps at FF, so an input path took
# three of them.
TILE_HOLD_CELLS    := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The largest scan flops stay out of repair. With the spares in, the repair
# before the tree left 156 crossbar output flops at SDFHx4 SLVT, where
# release 1.2 had 11, and each drew 3.5 uW against 1.9 uW at SDFHx1 SLVT:
# the tile rose from 6.39 to 6.72 mW at full load.
TILE_DONT_USE      := $(PNR_DONT_USE) SDFHx3* SDFHx4*

TILE_FLOW_SETTINGS := PNR_DONT_USE="$(TILE_DONT_USE)" FLOW_UTILIZATION=$(TILE_UTILIZATION) FLOW_ASPECT=$(TILE_ASPECT) \
                      FLOW_CORE_MARGIN=$(TILE_CORE_MARGIN) \
                      FLOW_AREA_GROWTH=$(TILE_AREA_GROWTH) FLOW_SPINE_PIN_MARGIN=$(TILE_SPINE_PIN_MARGIN) \
                      FLOW_M6_BANDS=$(TILE_M6_BANDS) \
                      FLOW_M6_SHARE=$(TILE_M6_SHARE) FLOW_PLACE_DENSITY=$(TILE_PLACE_DENSITY) \
                      FLOW_SETUP_MARGIN=$(TILE_SETUP_MARGIN) FLOW_HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
                      FLOW_ROUTED_MARGIN=$(TILE_ROUTED_MARGIN) FLOW_SLVT_MAX_PCT=$(TILE_SLVT_MAX_PCT) \
                      FLOW_HOLD_CELLS="$(TILE_HOLD_CELLS)" \
                      FLOW_SPARE_PITCH="$(TILE_SPARE_PITCH)" FLOW_SPARE_REACH=$(TILE_SPARE_REACH)
