# ==============================================================================
# handoff.mk : hand-off folders of the metal revision
# ==============================================================================

# The revised levels keep their cell names, so their files are named as in
# release 1.3 and go to folders of their own beside it.
HANDOFF_TILE_ECO := $(HANDOFF)/$(TILE)_eco
HANDOFF_TOP_ECO  := $(HANDOFF)/$(CLUSTER)_eco

# Sign-off's reports of the revised levels, which the slack is compared with
# unless HANDOFF_SIGNOFF is empty
HANDOFF_TILE_ECO_REPORT    ?= $(HANDOFF_SIGNOFF)/$(TILE)_eco/report.json
HANDOFF_CLUSTER_ECO_REPORT ?= $(HANDOFF_SIGNOFF)/$(CLUSTER)_eco/report.json

HANDOFF_TILE_ECO_FILES := $(addprefix $(HANDOFF_TILE_ECO)/, \
    $(TILE).gds $(TILE).lef $(TILE).v $(TILE).spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(TILE)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_TILE_SDC),sdc/$(mode).sdc) \
    $(TILE)_scan_chains.txt $(TILE)_test_pins.txt $(TILE)_spares.txt)

HANDOFF_TOP_ECO_FILES := $(addprefix $(HANDOFF_TOP_ECO)/, \
    $(CLUSTER).gds $(CLUSTER).lef $(CLUSTER).v $(CLUSTER).spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_TOP_SDC),sdc/$(mode).sdc) \
    $(CLUSTER)_scan_chains.txt $(CLUSTER)_test_pins.txt $(CLUSTER)_spares.txt)

.PHONY: eco-handoff eco-handoff-files eco-handoff-slack

eco-handoff:
	$(MAKE) eco-handoff-files eco-handoff-slack

eco-handoff-files: $(HANDOFF_TILE_ECO_FILES) $(HANDOFF_TOP_ECO_FILES)

eco-handoff-slack: $(HANDOFF_TILE_ECO)/$(TILE)_slack.txt $(HANDOFF_TOP_ECO)/$(CLUSTER)_slack.txt

# $(call eco_compare,TOP,MODES,BUILD,REPORT)
define eco_compare
	python3 flow/handoff/compare_slack.py --top $(1) --modes "$(2)" --corners "$(HANDOFF_CORNERS_UPPER)" \
	    $(if $(HANDOFF_SIGNOFF),--signoff $(4) --def $(3)/final.def \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS)) --output $@ $(filter %.txt,$^)
endef

# ------------------------------------------------------------------------------
# Abstract of the revised cluster
# ------------------------------------------------------------------------------
# Written from the final database, as the release 1.3 cluster's final step
# writes its own
$(CLUSTER_ECO)/views/$(CLUSTER).lef: $(CLUSTER_ECO)/final.def flow/eco/abstract.tcl
	@mkdir -p $(CLUSTER_ECO)/logs
	$(CLUSTER_ECO_ENV) $(call pnr,flow/eco/abstract.tcl,$(CLUSTER_ECO)/logs/abstract.log)

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
$(HANDOFF_TILE_ECO)/$(TILE).gds:  $(TILE_ECO)/final.gds   ; $(handoff_link)
$(HANDOFF_TILE_ECO)/$(TILE).v:    $(TILE_ECO)/final.v     ; $(handoff_link)
$(HANDOFF_TILE_ECO)/$(TILE).spef: $(TILE_ECO)/final.spef  ; $(handoff_link)
$(HANDOFF_TILE_ECO)/$(TILE).lef:  $(TILE_ECO)/views/$(TILE).lef ; $(handoff_link)

$(HANDOFF_TILE_ECO)/$(TILE)_%.lib: $(TILE_ECO)/views/$(TILE)_%.lib
	$(handoff_link)

$(HANDOFF_TILE_ECO)/sdc/%.sdc: $(TILE_SDC)/%.sdc $(TILE_SDC)/tile.sdc $(TILE_ECO)/final.v $(TILE_ECO)/final.spef \
                              flow/handoff/write_sdc.tcl
	$(call handoff_sdc,$(TILE),$(TILE_ECO),$(TILE_SDC)/$*.sdc,$(LIBS_SS),$(LIBS_TT),$(LIBS_FF))

# The chains are those that release 1.3 stitched, traced in the revised
# netlist and placed by its DEF
$(HANDOFF_TILE_ECO)/$(TILE)_scan_chains.txt $(HANDOFF_TILE_ECO)/$(TILE)_test_pins.txt &: \
        $(TILE_ECO)/final.v $(TILE_ECO)/final.def $(TILE_BUILD)/scan_chains.txt flow/handoff/chain_order.py
	@mkdir -p $(HANDOFF_TILE_ECO)
	python3 flow/handoff/chain_order.py --netlist $(TILE_ECO)/final.v --def $(TILE_ECO)/final.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --stitched $(TILE_BUILD)/scan_chains.txt \
	    --test-pins "$(HANDOFF_TILE_PINS)" \
	    --output $(HANDOFF_TILE_ECO)/$(TILE)_scan_chains.txt --pins $(HANDOFF_TILE_ECO)/$(TILE)_test_pins.txt

$(HANDOFF_TILE_ECO)/$(TILE)_spares.txt: $(TILE_ECO)/spares_final.txt $(TILE_ECO)/eco_spares.txt \
                                        flow/handoff/spare_list.py
	@mkdir -p $(@D)
	python3 flow/handoff/spare_list.py --report $< --level $(TILE) --used $(TILE_ECO)/eco_spares.txt --output $@

$(foreach mode,$(HANDOFF_TILE_SDC),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_slack_rule,$(HANDOFF_TILE_ECO),$(TILE),$(mode),$(corner),$(LIBS_$(corner))))))

$(HANDOFF_TILE_ECO)/$(TILE)_slack.txt: $(foreach mode,$(HANDOFF_TILE_SDC),$(foreach corner,$(HANDOFF_CORNERS), \
                                           $(HANDOFF_TILE_ECO)/slack/$(mode)_$(corner).txt)) \
                                       flow/handoff/compare_slack.py
	$(call eco_compare,$(TILE),$(HANDOFF_TILE_SDC),$(TILE_ECO),$(HANDOFF_TILE_ECO_REPORT))

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
$(HANDOFF_TOP_ECO)/$(CLUSTER).gds:  $(CLUSTER_ECO)/final.gds   ; $(handoff_link)
$(HANDOFF_TOP_ECO)/$(CLUSTER).v:    $(CLUSTER_ECO)/final.v     ; $(handoff_link)
$(HANDOFF_TOP_ECO)/$(CLUSTER).spef: $(CLUSTER_ECO)/final.spef  ; $(handoff_link)
$(HANDOFF_TOP_ECO)/$(CLUSTER).lef:  $(CLUSTER_ECO)/views/$(CLUSTER).lef ; $(handoff_link)

$(HANDOFF_TOP_ECO)/$(CLUSTER)_%.lib: $(CLUSTER_ECO)/views/$(CLUSTER)_%.lib
	$(handoff_link)

# The mode files read the revised tile's views
ECO_CLUSTER_VIEW_LIBS_ss := $(LIBS_SS) $(TILE_ECO)/views/$(TILE)_ss.lib $(CLUSTER_SRAM_LIB)
ECO_CLUSTER_VIEW_LIBS_tt := $(LIBS_TT) $(TILE_ECO)/views/$(TILE)_tt.lib $(CLUSTER_SRAM_LIB)
ECO_CLUSTER_VIEW_LIBS_ff := $(LIBS_FF) $(TILE_ECO)/views/$(TILE)_ff.lib $(CLUSTER_SRAM_LIB)

$(HANDOFF_TOP_ECO)/sdc/%.sdc: $(CLUSTER_SDC)/%.sdc $(CLUSTER_SDC)/cluster.sdc $(CLUSTER_ECO)/final.v \
                             $(CLUSTER_ECO)/final.spef $(ECO_CLUSTER_VIEW_LIBS_ss) $(ECO_CLUSTER_VIEW_LIBS_ff) \
                             $(ECO_CLUSTER_VIEW_LIBS_tt) flow/handoff/write_sdc.tcl
	$(call handoff_sdc,$(CLUSTER),$(CLUSTER_ECO),$(CLUSTER_SDC)/$*.sdc,$(ECO_CLUSTER_VIEW_LIBS_ss),$(ECO_CLUSTER_VIEW_LIBS_tt),$(ECO_CLUSTER_VIEW_LIBS_ff))

$(HANDOFF_TOP_ECO)/$(CLUSTER)_spares.txt: $(CLUSTER_ECO)/spares_final.txt $(CLUSTER_ECO)/eco_spares.txt \
                                          flow/handoff/spare_list.py
	@mkdir -p $(@D)
	python3 flow/handoff/spare_list.py --report $< --level $(CLUSTER) --used $(CLUSTER_ECO)/eco_spares.txt \
	    --output $@

$(HANDOFF_TOP_ECO)/$(CLUSTER)_scan_chains.txt $(HANDOFF_TOP_ECO)/$(CLUSTER)_test_pins.txt &: \
        $(CLUSTER_ECO)/final.v $(CLUSTER_ECO)/final.def $(CLUSTER_BUILD)/scan_chains.txt \
        $(TILE_ECO)/final.v $(TILE_ECO)/final.def flow/handoff/chain_order.py
	@mkdir -p $(HANDOFF_TOP_ECO)
	python3 flow/handoff/chain_order.py --netlist $(CLUSTER_ECO)/final.v --def $(CLUSTER_ECO)/final.def \
	    $(foreach lef,$(CELL_LEFS) $(CLUSTER_SRAM_LEF),--lef $(lef)) \
	    --block $(TILE)=$(TILE_ECO)/final.v,$(TILE_ECO)/final.def \
	    --stitched $(CLUSTER_BUILD)/scan_chains.txt --test-pins "$(HANDOFF_TOP_PINS)" \
	    --output $(HANDOFF_TOP_ECO)/$(CLUSTER)_scan_chains.txt --pins $(HANDOFF_TOP_ECO)/$(CLUSTER)_test_pins.txt

$(foreach mode,$(HANDOFF_TOP_SDC),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_slack_rule,$(HANDOFF_TOP_ECO),$(CLUSTER),$(mode),$(corner), \
        $(LIBS_$(corner)) $(HANDOFF_TILE_ECO)/$(TILE)_$(corner).lib $(CLUSTER_SRAM_LIB)))))

$(HANDOFF_TOP_ECO)/$(CLUSTER)_slack.txt: $(foreach mode,$(HANDOFF_TOP_SDC),$(foreach corner,$(HANDOFF_CORNERS), \
                                             $(HANDOFF_TOP_ECO)/slack/$(mode)_$(corner).txt)) \
                                         flow/handoff/compare_slack.py
	$(call eco_compare,$(CLUSTER),$(HANDOFF_TOP_SDC),$(CLUSTER_ECO),$(HANDOFF_CLUSTER_ECO_REPORT))
