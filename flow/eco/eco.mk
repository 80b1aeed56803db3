# ==============================================================================
# eco.mk : release 1.4 metal revision on the release 1.3 databases
# ==============================================================================

ECO_SRC     := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)

TILE_ECO          := build/floe_tile_eco
CLUSTER_ECO       := build/floe_cluster_eco
TILE_ECO_RTL      := $(addprefix $(ECO_SRC)/,$(TILE_RTL))
CLUSTER_ECO_RTL   := $(addprefix $(ECO_SRC)/,$(CLUSTER_RTL))

.PHONY: eco-source tile-eco-synth cluster-eco-synth

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
eco-source: $(ECO_SRC)/source.stamp

$(ECO_SRC)/source.stamp: flow/eco/source.sh $(ECO_PATCHES) $(ECO_INPUTS)
	bash flow/eco/source.sh $(ECO_SRC) $(ECO_PATCHES)
	touch $@

$(TILE_ECO_RTL) $(CLUSTER_ECO_RTL): $(ECO_SRC)/source.stamp

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The netlists serve to find the changed logic and as the reference of the
# ECO levels' equivalence checks. The layouts keep the release 1.3 netlists.
tile-eco-synth:    $(TILE_ECO)/synth.v
cluster-eco-synth: $(CLUSTER_ECO)/synth.v

$(TILE_ECO)/synth.v: $(ECO_SRC)/source.stamp $(TILE_SDC)/tile.sdc $(TILE_SDC)/flow.sdc tools/synth.tcl \
                     tools/tools.mk flow/asap7.mk
	@mkdir -p $(TILE_ECO)/synth
	$(STAMP) $(TILE_ECO)/synth.stamp --in $(TILE_ECO_RTL) $^ --out $@ -- \
	    bash -c '$(call synth,$(TILE),$(TILE_ECO_RTL),$(TILE_SDC)/flow.sdc,$(TILE_ECO)/synth) && \
	             cp $(TILE_ECO)/synth/synth.v $@'

$(CLUSTER_ECO)/synth.v: $(ECO_SRC)/source.stamp $(CLUSTER_SDC)/cluster.sdc $(CLUSTER_SDC)/flow.sdc tools/synth.tcl \
                        tools/tools.mk flow/asap7.mk
	@mkdir -p $(CLUSTER_ECO)/synth
	$(STAMP) $(CLUSTER_ECO)/synth.stamp --in $(CLUSTER_ECO_RTL) $^ --out $@ -- \
	    bash -c '$(call synth,$(CLUSTER),$(CLUSTER_ECO_RTL),$(CLUSTER_SDC)/flow.sdc,$(CLUSTER_ECO)/synth) && \
	             cp $(CLUSTER_ECO)/synth/synth.v $@'

$(CLUSTER_ECO)/synth.v: private LIBS_SS := $(CLUSTER_LIBS_SS)
$(CLUSTER_ECO)/synth.v: private SYNTH_DONT_USE := $(CLUSTER_DONT_USE)

# ------------------------------------------------------------------------------
# Changed logic
# ------------------------------------------------------------------------------
# Each level's synthesized netlist of the patched RTL is compared, register
# by register, with release 1.3's. The registers whose next state differs
# are the ones that the revision must change, and no others.
.PHONY: tile-eco-cones cluster-eco-cones
tile-eco-cones:    $(TILE_ECO)/changed.txt
cluster-eco-cones: $(CLUSTER_ECO)/changed.txt

$(TILE_ECO)/changed.txt: $(TILE_BUILD)/synth.v $(TILE_ECO)/synth.v tools/changed.py tools/equiv_netlists.yml.in
	$(call cones,$(TILE),$(TILE_BUILD)/synth.v,$(TILE_ECO)/synth.v,$(TILE_ECO)/cones,clk,$(LIBS_SS))
	python3 tools/changed.py --report $(TILE_ECO)/cones/equiv_report.json > $@.tmp
	mv $@.tmp $@
	cat $@

$(CLUSTER_ECO)/changed.txt: $(CLUSTER_BUILD)/synth.v $(CLUSTER_ECO)/synth.v tools/changed.py tools/equiv_netlists.yml.in
	$(call cones,$(CLUSTER),$(CLUSTER_BUILD)/synth.v,$(CLUSTER_ECO)/synth.v,$(CLUSTER_ECO)/cones,clk apb_pclk jtag_tck,$(CLUSTER_LIBS_SS))
	python3 tools/changed.py --report $(CLUSTER_ECO)/cones/equiv_report.json > $@.tmp
	mv $@.tmp $@
	cat $@

# ------------------------------------------------------------------------------
# Tile revision
# ------------------------------------------------------------------------------
# The stage refuses a base other than release 1.3's, rewires spares, routes
# the touched nets on M2 and M3 with every other wire held, and splices their
# wiring into the base DEF.
ECO_TOP_LAYER := M3
ECO_FLOW      := flow/eco/stage.sh flow/eco/base.txt flow/eco/check_base.py flow/eco/procs.tcl \
                 flow/eco/route.tcl flow/eco/splice.py flow/eco/finish.tcl
TILE_ECO_ENV  := FLOW_DESIGN=$(TILE) FLOW_BUILD=$(TILE_ECO) FLOW_SDC=$(TILE_SDC)/flow.sdc \
                 $(TILE_FLOW_SETTINGS)

.PHONY: tile-eco-layout tile-eco-final tile-eco-equiv

tile-eco-layout: $(TILE_ECO)/final.def
tile-eco-final: $(TILE_ECO)/final.gds $(TILE_ECO)/final.spef \
                $(foreach corner,$(TILE_CORNERS),$(TILE_ECO)/views/$(TILE)_$(corner).lib)

$(TILE_ECO)/final.def: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.odb $(TILE_ECO)/changed.txt \
                       flow/eco/tile.tcl $(ECO_FLOW)
	$(STAMP) $(TILE_ECO)/eco.stamp --in $^ --out $@ -- \
	    env PNR=$(PNR) THREADS=$(THREADS) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_MACRO_LEFS= \
	    bash flow/eco/stage.sh $(TILE) flow/eco/tile.tcl $(TILE_BUILD) $(TILE_ECO)

# The abstract that the cluster reads is release 1.3's. A database read from
# DEF writes another abstract than the flow's own, so the check takes both
# layouts through DEF and the base's final step, and their abstracts must
# be equal.
$(TILE_ECO)/abstract/same.txt: $(TILE_BUILD)/final.def $(TILE_ECO)/final.def flow/eco/def_to_db.tcl \
                               flow/tile/final.tcl flow/tile/abstract_pins.py $(TILE_SETUP)
	rm -rf $(TILE_ECO)/abstract
	for side in base eco; do \
	    folder=$(TILE_ECO)/abstract/$$side; mkdir -p $$folder/logs; \
	    def=$$([ $$side = base ] && echo $(TILE_BUILD)/final.def || echo $(TILE_ECO)/final.def); \
	    ECO_DEF=$$def ECO_DB=$$folder/7_fill.odb $(call pnr,flow/eco/def_to_db.tcl,$$folder/logs/read.log) > /dev/null && \
	    $(subst FLOW_BUILD=$(TILE_ECO),FLOW_BUILD=$$folder,$(TILE_ECO_ENV)) \
	        $(call pnr,flow/tile/final.tcl,$$folder/logs/final.log) > /dev/null || exit 1; \
	done
	cmp $(TILE_ECO)/abstract/base/views/$(TILE).lef $(TILE_ECO)/abstract/eco/views/$(TILE).lef
	echo "abstract of the revised tile equals release 1.3's" > $@

$(TILE_ECO)/views/$(TILE).lef: $(TILE_ECO)/abstract/same.txt $(TILE_BUILD)/views/$(TILE).lef
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/views/$(TILE).lef $@

$(TILE_ECO)/views/flow.sdc $(TILE_ECO)/views/tile.sdc: $(TILE_BUILD)/views/flow.sdc $(TILE_BUILD)/views/tile.sdc
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/views/flow.sdc $(TILE_BUILD)/views/tile.sdc $(@D)/

$(TILE_ECO)/final.spef: $(TILE_ECO)/final.def flow/extract.tcl $(TILE_SETUP)
	$(call extract,$(TILE_ECO_ENV),$(TILE_ECO))

$(TILE_ECO)/views/$(TILE)_%.lib: $(TILE_ECO)/final.def $(TILE_ECO)/final.spef $(TILE_ECO)/views/flow.sdc \
                                 $(TILE_ECO)/views/tile.sdc $(TILE_ECO)/views/$(TILE).lef flow/tile/views.tcl
	$(TILE_ECO_ENV) VIEW_CORNER=$* VIEW_LIBS="$(LIBS_$*)" \
	    $(call pnr,flow/tile/views.tcl,$(TILE_ECO)/logs/views_$*.log)

$(TILE_ECO)/final.gds: $(TILE_ECO)/final.def flow/gds.py
	klayout -zz -rd design_def=$< -rd lyt=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	    -rd gds="$(CELL_GDS)" -rd out_gds=$@ -r flow/gds.py

# The revised netlist against the patched RTL, register by register
tile-eco-equiv: $(TILE_ECO)/final.v
	$(call equiv,$(TILE),$(TILE_ECO_RTL),$(TILE_ECO)/final.v,$(TILE_BUILD)/synth/stages,$(TILE_ECO)/equiv_final,scan_out,scan_en,tools/equiv_paired.yml.in)

$(TILE_ECO)/final.v $(TILE_ECO)/final.odb: $(TILE_ECO)/final.def

# ------------------------------------------------------------------------------
# Cluster revision
# ------------------------------------------------------------------------------
# The spine's revision starts from the release 1.3 cluster DEF and routes
# with the revised tile's abstract, which equals release 1.3's.
CLUSTER_ECO_TILE_LEF := $(TILE_ECO)/views/$(TILE).lef
CLUSTER_ECO_ENV := $(subst FLOW_BUILD=$(CLUSTER_BUILD),FLOW_BUILD=$(CLUSTER_ECO),\
                   $(subst $(CLUSTER_TILE_DIR)/,$(TILE_ECO)/views/,$(CLUSTER_ENV)))

.PHONY: cluster-eco-layout cluster-eco-final

cluster-eco-layout: $(CLUSTER_ECO)/final.def
cluster-eco-final: $(CLUSTER_ECO)/final.gds $(CLUSTER_ECO)/final.spef \
                   $(foreach corner,ss tt ff,$(CLUSTER_ECO)/views/$(CLUSTER)_$(corner).lib)

$(CLUSTER_ECO)/final.def: $(CLUSTER_BUILD)/final.def $(CLUSTER_ECO_TILE_LEF) $(CLUSTER_ECO)/changed.txt \
                          flow/eco/cluster.tcl $(ECO_FLOW)
	$(STAMP) $(CLUSTER_ECO)/eco.stamp --in $^ --out $@ -- \
	    env PNR=$(PNR) THREADS=$(THREADS) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	    ECO_MACRO_LEFS="$(CLUSTER_SRAM_LEF) $(CLUSTER_ECO_TILE_LEF)" \
	    bash flow/eco/stage.sh $(CLUSTER) flow/eco/cluster.tcl $(CLUSTER_BUILD) $(CLUSTER_ECO)

$(CLUSTER_ECO)/final.v $(CLUSTER_ECO)/final.odb: $(CLUSTER_ECO)/final.def

$(CLUSTER_ECO)/final.spef: $(CLUSTER_ECO)/final.def flow/extract.tcl $(CLUSTER_SETUP)
	$(call extract,$(CLUSTER_ECO_ENV),$(CLUSTER_ECO))

$(CLUSTER_ECO)/views/flow.sdc: $(CLUSTER_BUILD)/views/flow.sdc $(CLUSTER_BUILD)/views/cluster.sdc
	@mkdir -p $(@D)
	cp $^ $(@D)/

$(CLUSTER_ECO)/views/$(CLUSTER)_%.lib: $(CLUSTER_ECO)/final.def $(CLUSTER_ECO)/final.spef \
                                       $(CLUSTER_ECO)/views/flow.sdc flow/cluster/views.tcl \
                                       $(TILE_ECO)/views/$(TILE)_%.lib
	$(CLUSTER_ECO_ENV) VIEW_CORNER=$* \
	    VIEW_LIBS="$(subst $(CLUSTER_TILE_DIR)/,$(TILE_ECO)/views/,$(CLUSTER_VIEW_LIBS_$*))" \
	    $(call pnr,flow/cluster/views.tcl,$(CLUSTER_ECO)/logs/views_$*.log)

$(CLUSTER_ECO)/final.gds: $(CLUSTER_ECO)/final.def flow/cluster/gds.py $(TILE_ECO)/final.gds
	klayout -zz -rd design_def=$< -rd lyt=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_SRAM_LEF) $(CLUSTER_ECO_TILE_LEF)" \
	    -rd gds="$(CELL_GDS) $(TILE_ECO)/final.gds" -rd empty=fakeram_256x64 \
	    -rd out_gds=$@ -r flow/cluster/gds.py

include flow/eco/checks.mk
include flow/eco/handoff.mk
