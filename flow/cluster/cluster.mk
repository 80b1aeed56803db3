# ==============================================================================
# cluster.mk : floe_cluster synthesis, layout and checks
# ==============================================================================

CLUSTER         := floe_cluster
CLUSTER_BUILD   := build/$(CLUSTER)
CLUSTER_SDC     := constraints/$(CLUSTER)
CLUSTER_SIGN    := signoff/$(CLUSTER).toml
CLUSTER_TILE    := build/floe_tile

.PHONY: cluster-synth cluster-floorplan cluster-gplace cluster-place cluster-check cluster-cts \
        cluster-grt cluster-route cluster-eco cluster-fill cluster-final cluster-views cluster-early cluster-image cluster-targets cluster-final-targets cluster-ci \
        cluster-bumps

cluster-synth:     $(CLUSTER_BUILD)/synth.v
cluster-floorplan: $(CLUSTER_BUILD)/1_floorplan.odb
cluster-gplace:    $(CLUSTER_BUILD)/2_gplace.odb
cluster-place:     $(CLUSTER_BUILD)/3_place.odb cluster-check
cluster-cts:       $(CLUSTER_BUILD)/4_cts.odb
cluster-grt:       $(CLUSTER_BUILD)/5_grt.odb
cluster-route:     $(CLUSTER_BUILD)/6_route.odb
cluster-eco:       $(CLUSTER_BUILD)/6_eco.odb
cluster-fill:      $(CLUSTER_BUILD)/7_fill.odb
cluster-final:     $(CLUSTER_BUILD)/final.gds $(CLUSTER_BUILD)/final.spef cluster-views $(CLUSTER_BUILD)/bumps.toml

# CI: the top's synthesized netlist against its limits in every mode
cluster-ci: cluster-early

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The top is built without the tile's RTL. Each tile stays one instance of
# the floe_tile cell of the tile's own timing view. Packages and the clock
# gate wrapper serve both levels.
CLUSTER_ALL_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLUSTER_TILE_RTL := $(filter-out %_pkg.sv rtl/floe_clock_gate.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/floe_tile.json"))["files"]))'))
CLUSTER_RTL      := $(filter-out $(CLUSTER_TILE_RTL),$(CLUSTER_ALL_RTL))

# ------------------------------------------------------------------------------
# Tile and SRAM views
# ------------------------------------------------------------------------------
# The tile's routed views are used once its layout has written them. Before
# that, an abstract and budget views are made from its floorplan.
CLUSTER_TILE_VIEWS := $(CLUSTER_TILE)/views
ifneq ($(wildcard $(CLUSTER_TILE_VIEWS)/floe_tile.lef),)
CLUSTER_TILE_DIR := $(CLUSTER_TILE_VIEWS)
else
CLUSTER_TILE_DIR := $(CLUSTER_BUILD)/tile_budget
endif
CLUSTER_TILE_LEF := $(CLUSTER_TILE_DIR)/floe_tile.lef
CLUSTER_TILE_SS  := $(CLUSTER_TILE_DIR)/floe_tile_ss.lib
CLUSTER_TILE_FF  := $(CLUSTER_TILE_DIR)/floe_tile_ff.lib

CLUSTER_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CLUSTER_SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib

$(CLUSTER_BUILD)/tile_budget/floe_tile.lef: flow/cluster/tile_budget.py $(CLUSTER_TILE)/1_floorplan.odb
	@mkdir -p $(CLUSTER_BUILD)
	python3 flow/cluster/tile_budget.py --tile-build $(CLUSTER_TILE) --output $(CLUSTER_BUILD)/tile_budget

$(CLUSTER_TILE_SS) $(CLUSTER_TILE_FF): $(CLUSTER_TILE_LEF)

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------
# Synthesis: the TAP's registers need asynchronous resets and the falling
# edge, so DFFASR and DFFL stay free at the top.
CLUSTER_DONT_USE := $(DONT_USE_ROUTING) DFFHQx4* DFFHQNx2* DFFHQNx3* DHL* DLL* SDFL* ICG* SDFH*

# Layout: libraries with both macros, four rows of keep-out around every
# macro, the cluster's own hook file, which turns the coupling cures off,
# and the top's scan segment after the last tile boundary latch, so that the
# RTL's lockup latches keep their inputs. The segment takes the APB flops
# first and ends on clk flops, because the scan outputs are timed on clk.
CLUSTER_LIBS_SS := $(LIBS_SS) $(CLUSTER_TILE_SS) $(CLUSTER_SRAM_LIB)
CLUSTER_LIBS_FF := $(LIBS_FF) $(CLUSTER_TILE_FF) $(CLUSTER_SRAM_LIB)

# Spine registers' mean clock arrival over the tiles' at the clock tree
# stage. Cluster run 6 timed flat put the tiles 6 to 14 ps later against the
# spine than the placement estimate did; with the tile's tree of release 1.1
# and the open extractor's parasitics, the spine 17 ps later instead
# (cluster run 13). On the release 1.3 trial build, with spares, flat timing
# put each column's spine registers 14 to 25 ps earlier against its tiles
# than the estimate, column 3 37 ps before its tiles, and its reset stage and
# crossbar registers set 51 to 53 ps of tile-to-spine skew. The spine is now
# aimed 20 ps after the tiles in the estimate.
CLUSTER_SPINE_LATENCY_OFFSET := 20

# Spare cell groups (specification, floorplan): a grid over the spine, the
# edge strips and the channels, each square with cells holding a group, and
# a group of its own for any cell beyond the reach of the grid's groups
CLUSTER_SPARE_PITCH := 33 33
CLUSTER_SPARE_REACH := 18

CLUSTER_ENV := FLOW_DESIGN=$(CLUSTER) FLOW_BUILD=$(CLUSTER_BUILD) FLOW_SDC=$(CLUSTER_SDC)/flow.sdc \
               LIBS_SS="$(CLUSTER_LIBS_SS)" LIBS_FF="$(CLUSTER_LIBS_FF)" \
               TILE_LEF=$(CLUSTER_TILE_LEF) SRAM_LEF=$(CLUSTER_SRAM_LEF) \
               MACRO_LEFS="$(CLUSTER_SRAM_LEF) $(CLUSTER_TILE_LEF)" MACRO_HALO=1.08 \
               SCAN_CLOCK_ORDER="apb_pclk clk" SCAN_EXCLUDE_CLOCKS=jtag_tck \
               SCAN_SEGMENT_START=u_lockup_c%d_s8.u_latch \
               SCAN_PARTITION_CHAINS=$(CLUSTER_TILE)/scan_chains.txt \
               FLOW_KEEP_PORT_BUFFERS=1 TILE_LIB_SS=$(CLUSTER_TILE_SS) FLOW_SPINE_LATENCY_OFFSET=$(CLUSTER_SPINE_LATENCY_OFFSET) \
               FLOW_SPARE_PITCH="$(CLUSTER_SPARE_PITCH)" FLOW_SPARE_REACH=$(CLUSTER_SPARE_REACH) \
               TOOL_HOOKS=$(CURDIR)/tools/pnr_cluster_hooks.tcl

CLUSTER_SETUP := flow/common.tcl flow/cluster/wire_rc.tcl flow/asap7.mk tools/tools.mk tools/pnr_hooks.tcl \
                 tools/pnr_cluster_hooks.tcl flow/cluster/cluster.mk \
                 $(wildcard $(CLUSTER_SDC)/*.sdc) $(CLUSTER_TILE_LEF)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(CLUSTER_BUILD)/synth.v: $(CLUSTER_RTL) $(CLUSTER_SDC)/cluster.sdc $(CLUSTER_SDC)/flow.sdc tools/synth.tcl \
                          tools/tools.mk flow/asap7.mk $(CLUSTER_TILE_SS)
	@mkdir -p $(CLUSTER_BUILD)/synth
	$(STAMP) $(CLUSTER_BUILD)/synth.stamp --in $^ --out $@ -- \
	    bash -c '$(call synth,$(CLUSTER),$(CLUSTER_RTL),$(CLUSTER_SDC)/flow.sdc,$(CLUSTER_BUILD)/synth) && \
	             cp $(CLUSTER_BUILD)/synth/synth.v $@'
	@cat $(CLUSTER_BUILD)/synth/synth_vt.txt

$(CLUSTER_BUILD)/synth.v: private LIBS_SS := $(CLUSTER_LIBS_SS)
$(CLUSTER_BUILD)/synth.v: private SYNTH_DONT_USE := $(CLUSTER_DONT_USE)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# $(call cluster_stage,SCRIPT,STAGE)
define cluster_stage
	@mkdir -p $(CLUSTER_BUILD)/logs
	$(CLUSTER_ENV) $(STAMP) $(CLUSTER_BUILD)/$(2).stamp --in $^ --out $@ -- \
	    $(call pnr,$(1),$(CLUSTER_BUILD)/logs/$(2).log)
endef

$(CLUSTER_BUILD)/1_floorplan.odb: $(CLUSTER_BUILD)/synth.v flow/cluster/floorplan.tcl flow/cluster/floorplan.py \
                                  flow/cluster/pdn.tcl $(wildcard flow/scan/*.tcl) $(CLUSTER_SETUP)
	$(call cluster_stage,flow/cluster/floorplan.tcl,1_floorplan)

$(CLUSTER_BUILD)/2_gplace.odb: $(CLUSTER_BUILD)/1_floorplan.odb flow/cluster/gplace.tcl \
                               $(wildcard flow/scan/*.tcl) $(SPARE_FLOW) $(CLUSTER_TILE)/scan_chains.txt $(CLUSTER_SETUP)
	$(call cluster_stage,flow/cluster/gplace.tcl,2_gplace)

# No chain may end on the first flop that a reset pin reaches. Through the
# synchronizer's test-mode bypass that is the first retiming flop, and the
# release 1.1 placement ended chain 0 on it, which sign-off's crossings check
# failed.
$(CLUSTER_BUILD)/2_gplace.odb: private CLUSTER_ENV += SCAN_SYNC_FIRST="*first_stage* *retime_a_q*"

$(CLUSTER_BUILD)/3_place.odb: $(CLUSTER_BUILD)/2_gplace.odb flow/cluster/place.tcl $(SPARE_FLOW) $(CLUSTER_SETUP)
	$(call cluster_stage,flow/cluster/place.tcl,3_place)

$(CLUSTER_BUILD)/4_cts.odb: $(CLUSTER_BUILD)/3_place.odb flow/cluster/cts.tcl flow/cluster/clock_trunk.tcl \
                            flow/cluster/tile_insertion.py $(CLUSTER_TILE_SS) $(SPARE_FLOW) $(CLUSTER_SETUP)
	$(call cluster_stage,flow/cluster/cts.tcl,4_cts)

$(CLUSTER_BUILD)/5_grt.odb: $(CLUSTER_BUILD)/4_cts.odb flow/cluster/grt.tcl $(SPARE_FLOW) $(CLUSTER_SETUP)
	$(call cluster_stage,flow/cluster/grt.tcl,5_grt)

$(CLUSTER_BUILD)/6_route.odb: $(CLUSTER_BUILD)/5_grt.odb flow/cluster/route.tcl $(CLUSTER_SETUP)
	$(call cluster_stage,flow/cluster/route.tcl,6_route)

# The routed repair runs three times: on the flow's constraints, on the shift
# constraints, which time clk and apb_pclk as one clock and so give hold
# repair to the paths between them, and on the flow's constraints again.
$(CLUSTER_BUILD)/6_eco_func.odb: $(CLUSTER_BUILD)/6_route.odb flow/eco.tcl $(CLUSTER_SETUP)
	$(call cluster_stage,flow/eco.tcl,6_eco_func)

# Setup is repaired to 15 ps over the tiles' views. The one-cycle grant loop
# crosses the tile boundary twice, and timed flat with the tiles' own
# parasitics it keeps at least 10 ps of that (cluster run 6 repaired to 0 ps
# and kept +1.1 ps flat). This pass also repairs slew and load. In runs 7 and
# 8 that buffered 1,500 long nets into the tiles against coupling and lost 16
# to 70 ps of setup, but those cures are now off, and without any repair a
# weak adder output of cluster run 12 reached 357 ps of slew against 320.
$(CLUSTER_BUILD)/6_eco_func.odb: private CLUSTER_ENV += FLOW_TOP_LAYER=M7 FLOW_ECO_HOLD_MARGIN=10 \
                                               FLOW_ECO_SETUP_MARGIN=15 FLOW_ECO_DESIGN_REPAIR=1 \
                                               FLOW_ECO_FROM=6_route FLOW_ECO_TO=6_eco_func

$(CLUSTER_BUILD)/6_eco_shift.odb: $(CLUSTER_BUILD)/6_eco_func.odb flow/eco.tcl $(CLUSTER_SDC)/shift.sdc \
                                  $(CLUSTER_SETUP)
	$(call cluster_stage,flow/eco.tcl,6_eco_shift)

# The shift pass repairs hold alone. Its slew and load repair buffered 1,620
# long spine nets for which func setup had no room, and cluster run 7 ended
# 160 ps short of setup in func after it. The clock gates are held open, so
# that the error counters behind them are timed, and the router's extraction
# read their paths from the APB bridge 17 ps slower than sign-off's, which
# found 11 ps of hold missing there at a 5 ps margin.
$(CLUSTER_BUILD)/6_eco_shift.odb: private CLUSTER_ENV += FLOW_TOP_LAYER=M7 FLOW_ECO_HOLD_MARGIN=20 FLOW_OPEN_GATES=1 \
                                                FLOW_ECO_DESIGN_REPAIR=0 \
                                                FLOW_ECO_FROM=6_eco_func FLOW_ECO_TO=6_eco_shift \
                                                FLOW_SDC=$(CLUSTER_SDC)/shift.sdc

$(CLUSTER_BUILD)/6_eco.odb: $(CLUSTER_BUILD)/6_eco_shift.odb flow/eco.tcl $(CLUSTER_SETUP)
	$(call cluster_stage,flow/eco.tcl,6_eco)

# The shift pass's hold buffers sit on func paths too, and in cluster run 11
# they left a counter path 3.1 ps short of setup, so the flow's constraints
# are repaired once more, to the same margins as the first pass.
$(CLUSTER_BUILD)/6_eco.odb: private CLUSTER_ENV += FLOW_TOP_LAYER=M7 FLOW_ECO_HOLD_MARGIN=10 \
                                          FLOW_ECO_SETUP_MARGIN=15 FLOW_ECO_DESIGN_REPAIR=0 \
                                          FLOW_ECO_FROM=6_eco_shift FLOW_ECO_TO=6_eco

$(CLUSTER_BUILD)/7_fill.odb: $(CLUSTER_BUILD)/6_eco.odb flow/cluster/fill.tcl $(CLUSTER_SETUP)
	$(call cluster_stage,flow/cluster/fill.tcl,7_fill)

$(CLUSTER_BUILD)/final.def: $(CLUSTER_BUILD)/7_fill.odb flow/cluster/final.tcl flow/pdn_vias.tcl $(CLUSTER_SETUP)
	$(call cluster_stage,flow/cluster/final.tcl,final)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Liberty for each corner, one corner a session, from the constraints without
# driving cells, with the tiles' and SRAMs' views of the same corner
CLUSTER_VIEW_LIBS_ss := $(LIBS_SS) $(CLUSTER_TILE_DIR)/floe_tile_ss.lib $(CLUSTER_SRAM_LIB)
CLUSTER_VIEW_LIBS_tt := $(LIBS_TT) $(CLUSTER_TILE_DIR)/floe_tile_tt.lib $(CLUSTER_SRAM_LIB)
CLUSTER_VIEW_LIBS_ff := $(LIBS_FF) $(CLUSTER_TILE_DIR)/floe_tile_ff.lib $(CLUSTER_SRAM_LIB)

$(CLUSTER_BUILD)/views/flow.sdc: $(CLUSTER_SDC)/flow.sdc $(CLUSTER_SDC)/cluster.sdc
	@mkdir -p $(@D)
	for file in $^; do python3 flow/strip_driving_cells.py $$file > $(@D)/$$(basename $$file); done

$(CLUSTER_BUILD)/final.spef: $(CLUSTER_BUILD)/final.def flow/extract.tcl $(CLUSTER_SETUP)
	$(call extract,$(CLUSTER_ENV),$(CLUSTER_BUILD))

$(CLUSTER_BUILD)/views/$(CLUSTER)_%.lib: $(CLUSTER_BUILD)/final.def $(CLUSTER_BUILD)/final.spef \
                                         $(CLUSTER_BUILD)/views/flow.sdc flow/cluster/views.tcl
	$(CLUSTER_ENV) VIEW_CORNER=$* VIEW_LIBS="$(CLUSTER_VIEW_LIBS_$*)" \
	    $(call pnr,flow/cluster/views.tcl,$(CLUSTER_BUILD)/logs/views_$*.log)

cluster-views: $(foreach corner,ss tt ff,$(CLUSTER_BUILD)/views/$(CLUSTER)_$(corner).lib)

$(CLUSTER_BUILD)/final.gds: $(CLUSTER_BUILD)/final.def flow/cluster/gds.py $(CLUSTER_TILE)/final.gds
	klayout -zz -rd design_def=$< -rd lyt=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_SRAM_LEF) $(CLUSTER_TILE_LEF)" \
	    -rd gds="$(CELL_GDS) $(CLUSTER_TILE)/final.gds" -rd empty=fakeram_256x64 \
	    -rd out_gds=$@ -r flow/cluster/gds.py

cluster-check: $(CLUSTER_BUILD)/3_place.odb
	$(CLUSTER_ENV) CHECK_STAGE=3_place FLOW_SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(call pnr,flow/tile/check.tcl,$(CLUSTER_BUILD)/logs/check_3_place.log)

# ------------------------------------------------------------------------------
# Floorplan and scan targets of both levels
# ------------------------------------------------------------------------------
CHECK_LEFS := $(foreach lef,$(CELL_LEFS) $(CLUSTER_SRAM_LEF) $(CLUSTER_TILE_LEF),--lef $(lef))

$(CLUSTER_BUILD)/spares_3_place.txt: $(CLUSTER_BUILD)/3_place.odb flow/spares/report.tcl
	$(call spare_report,$<,$@,0,$(CLUSTER_BUILD)/logs/spares_3_place.log)

$(CLUSTER_BUILD)/spares_final.txt: $(CLUSTER_BUILD)/final.def flow/spares/report.tcl
	$(call spare_report,$(CLUSTER_BUILD)/final.odb,$@,1,$(CLUSTER_BUILD)/logs/spares_final.log)

# Placed layouts of both levels, as CI builds them
cluster-targets: $(CLUSTER_BUILD)/3_place.odb $(CLUSTER_TILE)/3_place.odb \
                 $(CLUSTER_BUILD)/spares_3_place.txt $(CLUSTER_TILE)/spares_3_place.txt
	python3 flow/check_targets.py --level tile --def $(CLUSTER_TILE)/3_place.def $(CHECK_LEFS) \
	    --routing flow/tile/grt.tcl --sizes $(CLUSTER_TILE)/floorplan_sizes.tcl \
	    --scan-pins $(CLUSTER_TILE)/scan_pins.txt --scan-chains $(CLUSTER_TILE)/scan_chains.txt \
	    $(SPARE_CHECK) --spares $(CLUSTER_TILE)/spares_3_place.txt --spare-plan $(CLUSTER_TILE)/spares_plan.txt
	python3 flow/check_targets.py --level cluster --def $(CLUSTER_BUILD)/3_place.def $(CHECK_LEFS) \
	    --routing flow/cluster/grt.tcl \
	    --scan-pins $(CLUSTER_BUILD)/scan_pins.txt --scan-chains $(CLUSTER_BUILD)/scan_chains.txt \
	    $(SPARE_CHECK) --spares $(CLUSTER_BUILD)/spares_3_place.txt --spare-plan $(CLUSTER_BUILD)/spares_plan.txt \
	    --tile-def $(CLUSTER_TILE)/3_place.def

# The routed cluster, with the routed tile for the spare share
cluster-final-targets: $(CLUSTER_BUILD)/spares_final.txt
	python3 flow/check_targets.py --level cluster --final --def $(CLUSTER_BUILD)/final.def $(CHECK_LEFS) \
	    --routing flow/cluster/grt.tcl \
	    --scan-pins $(CLUSTER_BUILD)/scan_pins.txt --scan-chains $(CLUSTER_BUILD)/scan_chains.txt \
	    $(SPARE_CHECK) --spares $(CLUSTER_BUILD)/spares_final.txt --spare-plan $(CLUSTER_BUILD)/spares_plan.txt \
	    --tile-def $(CLUSTER_TILE)/final.def

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
cluster-image: runs/cluster_placed.png runs/cluster_routed.png

runs/cluster_placed.png: $(CLUSTER_BUILD)/3_place.odb flow/cluster/image.tcl
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ENV) IMAGE_DEF=$(CLUSTER_BUILD)/3_place.def IMAGE_FILE=$@ IMAGE_STAGE=placed \
	    openroad -no_splash -exit flow/cluster/image.tcl > $(CLUSTER_BUILD)/logs/image_placed.log 2>&1 \
	    || { tail -20 $(CLUSTER_BUILD)/logs/image_placed.log; exit 1; }

runs/cluster_routed.png: $(CLUSTER_BUILD)/final.def flow/cluster/image.tcl
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ENV) IMAGE_DEF=$(CLUSTER_BUILD)/final.def IMAGE_FILE=$@ IMAGE_STAGE=routed \
	    openroad -no_splash -exit flow/cluster/image.tcl > $(CLUSTER_BUILD)/logs/image_routed.log 2>&1 \
	    || { tail -20 $(CLUSTER_BUILD)/logs/image_routed.log; exit 1; }

# ------------------------------------------------------------------------------
# Early sign-off on the synthesized top
# ------------------------------------------------------------------------------
# The tile's views are the ones that the top was built with
cluster-early: $(CLUSTER_BUILD)/synth.v
	signoff run -j $(THREADS) $(CLUSTER_SIGN) --early $(CLUSTER_BUILD)/synth.v -D tile_views=$(CLUSTER_TILE_DIR)

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------
# The points lie on the grid's M9 straps, so they are written again from
# each floorplan, and sign-off compares the committed copy with this one.
cluster-bumps: $(CLUSTER_BUILD)/bumps.toml

$(CLUSTER_BUILD)/bumps.toml: $(CLUSTER_BUILD)/1_floorplan.odb flow/cluster/bumps.py
	python3 flow/cluster/bumps.py --def $(CLUSTER_BUILD)/1_floorplan.def --output $@
