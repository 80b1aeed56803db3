# ==============================================================================
# Makefile : Floe-SW build, tile flow and checks
# ==============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Spare cell step of both levels' global placement
SPARE_FLOW := flow/spares/group.txt flow/spares/plan.py flow/spares/insert.tcl

include tools/tools.mk
include flow/asap7.mk
include flow/tile/config.mk
-include flow/cluster/cluster.mk
include flow/checks.mk
include tools/scan/scan.mk
include tools/sim/sim.mk

STAMP := python3 flow/stamp.py

# Parasitics come from the extractor that sign-off runs, with its rules and
# via resistances. The router's own extraction read 4 to 22% more
# capacitance per layer on the same layout (M2 worst).
EXTRACT := openroad

# $(call extract,BUILD_ENV,BUILD)
extract = $(1) $(STAMP) $(2)/final_spef.stamp --in $^ --out $@ -- \
          $(EXTRACT) -no_init -no_splash -threads $(THREADS) -exit -log $(2)/logs/extract.log flow/extract.tcl

export FLOW_HOME PLATFORM_DIR LIBS_SS LIBS_FF TECH_LEF CELL_LEFS PNR_DONT_USE TAP_CELL FILL_CELLS

.PHONY: ci signoff

# Landing checks, as CI runs them
ci:
	bash .ci/steps.sh

# Every level to GDS, then sign-off and the project's own scripts. The
# cluster is made after the tile in a make of its own, so that it reads the
# tile's routed views, and its sign-off needs the tile's run. SIGNOFF_FLAGS
# passes options to both sign-off runs (--record writes their figures to
# runs/signoff.csv instead of comparing with it). The release 1.4 revision of
# both levels is then built and signed off in the same way.
signoff:
	$(MAKE) tile-final
	$(MAKE) cluster-final
	status=0; \
	signoff run signoff/floe_tile.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/floe_cluster.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k tile-equiv-final tile-shift cluster-shift sim-xcheck cluster-targets cluster-final-targets tile-targets route-markers flat-timing clock-skew slvt-share || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# ==============================================================================
# Tile
# ==============================================================================
TILE       := floe_tile
TILE_BUILD := build/$(TILE)
TILE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TILE).json"))["files"]))')
TILE_SDC   := constraints/$(TILE)
TILE_SIGN  := signoff/$(TILE).toml
TILE_ENV   := FLOW_DESIGN=$(TILE) FLOW_BUILD=$(TILE_BUILD) FLOW_SDC=$(TILE_SDC)/flow.sdc \
              $(TILE_FLOW_SETTINGS)
TILE_SETUP := flow/common.tcl flow/asap7.mk flow/tile/config.mk tools/tools.mk tools/pnr_hooks.tcl \
              $(wildcard $(TILE_SDC)/*.sdc)
TILE_SCAN  := $(wildcard flow/scan/*.tcl)

.PHONY: tile-synth tile-floorplan tile-gplace tile-place tile-check tile-cts tile-grt \
        tile-route tile-eco tile-fill tile-targets route-markers tile-final tile-views tile-equiv tile-equiv-final tile-early tile-ci tile-image

tile-synth:     $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-gplace:    $(TILE_BUILD)/2_gplace.odb
tile-place:     $(TILE_BUILD)/3_place.odb tile-check
tile-cts:       $(TILE_BUILD)/4_cts.odb
tile-grt:       $(TILE_BUILD)/5_grt.odb
tile-route:     $(TILE_BUILD)/6_route.odb
tile-eco:       $(TILE_BUILD)/6_eco.odb
tile-fill:      $(TILE_BUILD)/7_fill.odb
tile-final:     $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.spef tile-views

# CI: synthesis and placement with their checks, equivalence, early sign-off
tile-ci: tile-place tile-equiv tile-early

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(TILE_BUILD)/synth.v: $(TILE_RTL) $(TILE_SDC)/tile.sdc $(TILE_SDC)/flow.sdc tools/synth.tcl \
                       tools/tools.mk flow/asap7.mk
	@mkdir -p $(TILE_BUILD)/synth
	$(STAMP) $(TILE_BUILD)/synth.stamp --in $^ --out $@ -- \
	    bash -c '$(call synth,$(TILE),$(TILE_RTL),$(TILE_SDC)/flow.sdc,$(TILE_BUILD)/synth) && \
	             cp $(TILE_BUILD)/synth/synth.v $@'
	@cat $(TILE_BUILD)/synth/synth_vt.txt

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# $(call tile_stage,SCRIPT,STAGE): the stage runs again only when its inputs'
# contents change.
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs
	$(TILE_ENV) $(STAMP) $(TILE_BUILD)/$(2).stamp --in $^ --out $@ -- \
	    $(call pnr,$(1),$(TILE_BUILD)/logs/$(2).log)
endef

$(TILE_BUILD)/1_floorplan.odb: $(TILE_BUILD)/synth.v flow/tile/floorplan.tcl flow/tile/floorplan.py \
                               flow/tile/pins.py flow/tile/pdn.tcl $(TILE_SCAN) $(TILE_SETUP)
	$(call tile_stage,flow/tile/floorplan.tcl,1_floorplan)

$(TILE_BUILD)/2_gplace.odb: $(TILE_BUILD)/1_floorplan.odb flow/tile/gplace.tcl $(TILE_SCAN) $(SPARE_FLOW) $(TILE_SETUP)
	$(call tile_stage,flow/tile/gplace.tcl,2_gplace)

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_gplace.odb flow/tile/place.tcl $(SPARE_FLOW) $(TILE_SETUP)
	$(call tile_stage,flow/tile/place.tcl,3_place)

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb flow/tile/cts.tcl $(SPARE_FLOW) $(TILE_SETUP)
	$(call tile_stage,flow/tile/cts.tcl,4_cts)

$(TILE_BUILD)/5_grt.odb: $(TILE_BUILD)/4_cts.odb flow/tile/grt.tcl $(SPARE_FLOW) $(TILE_SETUP)
	$(call tile_stage,flow/tile/grt.tcl,5_grt)

$(TILE_BUILD)/6_route.odb: $(TILE_BUILD)/5_grt.odb flow/tile/route.tcl $(TILE_SETUP)
	$(call tile_stage,flow/tile/route.tcl,6_route)

$(TILE_BUILD)/6_eco.odb: $(TILE_BUILD)/6_route.odb flow/eco.tcl $(TILE_SETUP)
	$(call tile_stage,flow/eco.tcl,6_eco)

$(TILE_BUILD)/6_eco.odb: private TILE_ENV += FLOW_TOP_LAYER=M6 FLOW_ECO_HOLD_MARGIN=10 \
                                            FLOW_ECO_FROM=6_route FLOW_ECO_TO=6_eco

$(TILE_BUILD)/7_fill.odb: $(TILE_BUILD)/6_eco.odb flow/tile/fill.tcl $(TILE_SETUP)
	$(call tile_stage,flow/tile/fill.tcl,7_fill)

# The chain order is written when the chains are stitched
$(TILE_BUILD)/scan_chains.txt $(TILE_BUILD)/scan_pins.txt: $(TILE_BUILD)/2_gplace.odb

# Router markers left on the final layouts of both levels, read from the last
# ECO stage's log
route-markers:
	python3 flow/route_markers.py $(TILE_BUILD)/logs/6_eco.log
	python3 flow/route_markers.py build/floe_cluster/logs/6_eco.log

# Spare cells of a placed or final database, for the targets check and the
# hand-off. $(call spare_report,DB,OUT,ACCESS,LOG): with ACCESS 1 the
# router's pin access analysis counts each spare pin's access points.
spare_report = SPARE_DB=$(1) SPARE_OUT=$(2) SPARE_ACCESS=$(3) $(call pnr,flow/spares/report.tcl,$(4))

$(TILE_BUILD)/spares_3_place.txt: $(TILE_BUILD)/3_place.odb flow/spares/report.tcl
	$(call spare_report,$<,$@,0,$(TILE_BUILD)/logs/spares_3_place.log)

$(TILE_BUILD)/spares_final.txt: $(TILE_BUILD)/final.def flow/spares/report.tcl
	$(call spare_report,$(TILE_BUILD)/final.odb,$@,1,$(TILE_BUILD)/logs/spares_final.log)

SPARE_CHECK = --spare-group flow/spares/group.txt

# The routed tile against the floorplan, scan and spare targets, utilization
# included
tile-targets: $(TILE_BUILD)/spares_final.txt
	python3 flow/check_targets.py --level tile --final --def $(TILE_BUILD)/final.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --routing flow/tile/grt.tcl \
	    --sizes $(TILE_BUILD)/floorplan_sizes.tcl \
	    --scan-pins $(TILE_BUILD)/scan_pins.txt --scan-chains $(TILE_BUILD)/scan_chains.txt \
	    $(SPARE_CHECK) --spares $(TILE_BUILD)/spares_final.txt --spare-plan $(TILE_BUILD)/spares_plan.txt

tile-check: $(TILE_BUILD)/3_place.odb
	$(TILE_ENV) CHECK_STAGE=3_place $(call pnr,flow/tile/check.tcl,$(TILE_BUILD)/logs/check_3_place.log)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
tile-equiv: $(TILE_BUILD)/3_place.odb
	$(call equiv,$(TILE),$(TILE_RTL),$(TILE_BUILD)/3_place.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv,scan_out,scan_en)

# The final netlist, each register against its RTL twin. Sign-off's rtl check
# leaves the running CRC registers to random cycles; this proves them.
tile-equiv-final: $(TILE_BUILD)/final.v
	$(call equiv,$(TILE),$(TILE_RTL),$(TILE_BUILD)/final.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equiv_final,scan_out,scan_en,tools/equiv_paired.yml.in)

# ------------------------------------------------------------------------------
# Early sign-off on the placed tile
# ------------------------------------------------------------------------------
tile-early: $(TILE_BUILD)/3_place.odb
	signoff run $(TILE_SIGN) --early $(TILE_BUILD)/3_place.def

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
TILE_CORNERS := ss tt ff
LIBS_ss := $(LIBS_SS)
LIBS_tt := $(LIBS_TT)
LIBS_ff := $(LIBS_FF)

$(TILE_BUILD)/final.def: $(TILE_BUILD)/7_fill.odb flow/tile/final.tcl flow/tile/abstract_pins.py $(TILE_SETUP)
	$(call tile_stage,flow/tile/final.tcl,final)

# Timing views read the flow's constraints without driving cells. With
# scan_en and test_mode free, one view holds the arcs of every mode.
$(TILE_BUILD)/views/flow.sdc: $(TILE_SDC)/flow.sdc $(TILE_SDC)/tile.sdc
	@mkdir -p $(@D)
	for file in $^; do python3 flow/strip_driving_cells.py $$file > $(@D)/$$(basename $$file); done

$(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.def flow/extract.tcl $(TILE_SETUP)
	$(call extract,$(TILE_ENV),$(TILE_BUILD))

$(TILE_BUILD)/views/$(TILE)_%.lib: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.spef $(TILE_BUILD)/views/flow.sdc \
                                   flow/tile/views.tcl
	$(TILE_ENV) VIEW_CORNER=$* VIEW_LIBS="$(LIBS_$*)" \
	    $(call pnr,flow/tile/views.tcl,$(TILE_BUILD)/logs/views_$*.log)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.def flow/gds.py
	klayout -zz -rd design_def=$< -rd lyt=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	    -rd gds="$(CELL_GDS)" -rd out_gds=$@ -r flow/gds.py

tile-views: $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/views/$(TILE)_$(corner).lib)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
runs/tile_placed.png: $(TILE_BUILD)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_BUILD)/3_place.def IMAGE_PNG=$@ \
	    openroad -no_init -no_splash -exit flow/image.tcl

runs/tile_routed.png: $(TILE_BUILD)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_BUILD)/final.def IMAGE_PNG=$@ \
	    openroad -no_init -no_splash -exit flow/image.tcl

tile-image: runs/tile_placed.png runs/tile_routed.png

# ==============================================================================
# Hand-off folders of both levels
# ==============================================================================
include flow/handoff.mk
include tools/eco.mk
include flow/eco/eco.mk
