# ==============================================================================
# handoff.mk : hand-off folders of both levels
# ==============================================================================

HANDOFF      := build/handoff
HANDOFF_TILE := $(HANDOFF)/$(TILE)
HANDOFF_TOP  := $(HANDOFF)/$(CLUSTER)

HANDOFF_CORNERS    := ss tt ff
HANDOFF_TILE_SDC   := func capture shift
HANDOFF_TOP_SDC    := func capture shift mbist
HANDOFF_TILE_PINS  := clk rst_n scan_en scan_in scan_out test_mode
HANDOFF_TOP_PINS   := clk rst_n apb_pclk apb_presetn jtag_* scan_en scan_in scan_out

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/, \
    $(TILE).gds $(TILE).lef $(TILE).v $(TILE).spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(TILE)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_TILE_SDC),sdc/$(mode).sdc) \
    $(TILE)_scan_chains.txt $(TILE)_test_pins.txt $(TILE)_spares.txt)

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/, \
    $(CLUSTER).gds $(CLUSTER).lef $(CLUSTER).v $(CLUSTER).spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_TOP_SDC),sdc/$(mode).sdc) \
    $(CLUSTER)_scan_chains.txt $(CLUSTER)_test_pins.txt $(CLUSTER)_spares.txt)

.PHONY: handoff handoff-files handoff-sdc handoff-slack

# Each level is finished in a make of its own, as for sign-off, so that the
# cluster reads the tile's routed views.
handoff:
	$(MAKE) tile-final
	$(MAKE) cluster-final
	$(MAKE) handoff-files handoff-slack
	$(MAKE) eco-handoff

handoff-files: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

handoff-sdc: $(foreach mode,$(HANDOFF_TILE_SDC),$(HANDOFF_TILE)/sdc/$(mode).sdc) \
             $(foreach mode,$(HANDOFF_TOP_SDC),$(HANDOFF_TOP)/sdc/$(mode).sdc)

handoff-slack: $(HANDOFF_TILE)/$(TILE)_slack.txt $(HANDOFF_TOP)/$(CLUSTER)_slack.txt

# The views are linked, not copied, because the cluster's GDS and abstract
# run to hundreds of megabytes. Both folders lie under build/.
handoff_link = @mkdir -p $(@D) && ln -f $< $@ && echo "handoff: $@"

# ------------------------------------------------------------------------------
# Stand-alone constraints and their slack
# ------------------------------------------------------------------------------
# The mode files read the sign-off command's SDC helper, so each mode is read
# on the final netlist and parasitics and written out again with every port
# delay a number. The slack of each mode and corner is then taken in a plain
# timer session from the hand-off files alone, one corner a session as in
# sign-off, and compared with sign-off's report of the same layout where one
# is given (HANDOFF_SIGNOFF= leaves the comparison out).
STA ?= sta
HANDOFF_CORNERS_UPPER := SS TT FF
HANDOFF_SIGNOFF       ?= build/signoff

# With the SPEF from sign-off's extractor and the clock gates held open in
# shift, setup, hold and recovery items agreed within 0.6 ps on the release
# 1.1 layouts (their worst paths start at input ports). Port checks count from a
# reference register near the mean clock arrival, which the mode file picks
# among registers a fraction of a ps apart. A plain session picks another
# register than sign-off does, even with sign-off's own parasitics loaded
# (u_allocator.credit_q[124] for u_registers.g_port[5].g_group[0].value[24],
# 0.45 ps apart at SS), and the pick changes the common clock path with the
# port's register.
# The worst item differed by 0.9 ps on the first release 1.1 cluster and by
# 2.4 ps on the release layout (output setup at SS, against the 2 ps then
# allowed; files written for each corner alone differed by 4.3 ps). A lost
# reference pin or exception moves slack by an insertion delay, 94 ps or
# more.
HANDOFF_TOLERANCE_PS  ?= 3

# $(call handoff_sdc,TOP,BUILD,MODE_SDC,LIBS_SS,LIBS_TT,LIBS_FF)
define handoff_sdc
	@mkdir -p $(@D) $(@D)/../logs
	env HANDOFF_TOP=$(1) HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(3) HANDOFF_OUT=$@ \
	    HANDOFF_NETLIST=$(2)/final.v HANDOFF_SPEF=$(2)/final.spef \
	    HANDOFF_LIBS_SS="$(4)" HANDOFF_LIBS_TT="$(5)" HANDOFF_LIBS_FF="$(6)" \
	    $(STA) -no_splash -exit flow/handoff/write_sdc.tcl > $(@D)/../logs/sdc_$*.log 2>&1 \
	    || { tail -20 $(@D)/../logs/sdc_$*.log; exit 1; }
endef

# $(call handoff_slack_rule,FOLDER,TOP,MODE,CORNER,LIBS)
define handoff_slack_rule
$(1)/slack/$(3)_$(4).txt: $(1)/$(2).v $(1)/$(2).spef $(1)/sdc/$(3).sdc $(5) flow/handoff/slack.tcl
	@mkdir -p $$(@D)
	env HANDOFF_TOP=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_OUT=$$@ \
	    HANDOFF_NETLIST=$(1)/$(2).v HANDOFF_SPEF=$(1)/$(2).spef HANDOFF_SDC=$(1)/sdc/$(3).sdc \
	    HANDOFF_LIBS="$(5)" $(STA) -no_splash -exit flow/handoff/slack.tcl > $(1)/slack/$(3)_$(4).log 2>&1 \
	    || { tail -20 $(1)/slack/$(3)_$(4).log; exit 1; }
endef

# $(call handoff_compare,TOP,MODES,BUILD)
define handoff_compare
	python3 flow/handoff/compare_slack.py --top $(1) --modes "$(2)" --corners "$(HANDOFF_CORNERS_UPPER)" \
	    $(if $(HANDOFF_SIGNOFF),--signoff $(HANDOFF_SIGNOFF)/$(1)/report.json --def $(3)/final.def \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS)) --output $@ $(filter %.txt,$^)
endef

# ------------------------------------------------------------------------------
# Views the final stage writes with the DEF
# ------------------------------------------------------------------------------
$(TILE_BUILD)/final.v $(TILE_BUILD)/views/$(TILE).lef: $(TILE_BUILD)/final.def
$(CLUSTER_BUILD)/final.v $(CLUSTER_BUILD)/views/$(CLUSTER).lef: $(CLUSTER_BUILD)/final.def

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
$(HANDOFF_TILE)/$(TILE).gds:  $(TILE_BUILD)/final.gds   ; $(handoff_link)
$(HANDOFF_TILE)/$(TILE).v:    $(TILE_BUILD)/final.v     ; $(handoff_link)
$(HANDOFF_TILE)/$(TILE).spef: $(TILE_BUILD)/final.spef  ; $(handoff_link)
$(HANDOFF_TILE)/$(TILE).lef:  $(TILE_BUILD)/views/$(TILE).lef ; $(handoff_link)

$(HANDOFF_TILE)/$(TILE)_%.lib: $(TILE_BUILD)/views/$(TILE)_%.lib
	$(handoff_link)

$(HANDOFF_TILE)/sdc/%.sdc: $(TILE_SDC)/%.sdc $(TILE_SDC)/tile.sdc $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef \
                          flow/handoff/write_sdc.tcl
	$(call handoff_sdc,$(TILE),$(TILE_BUILD),$(TILE_SDC)/$*.sdc,$(LIBS_SS),$(LIBS_TT),$(LIBS_FF))

$(HANDOFF_TILE)/$(TILE)_scan_chains.txt $(HANDOFF_TILE)/$(TILE)_test_pins.txt &: \
        $(TILE_BUILD)/final.v $(TILE_BUILD)/final.def $(TILE_BUILD)/scan_chains.txt flow/handoff/chain_order.py
	@mkdir -p $(HANDOFF_TILE)
	python3 flow/handoff/chain_order.py --netlist $(TILE_BUILD)/final.v --def $(TILE_BUILD)/final.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --stitched $(TILE_BUILD)/scan_chains.txt \
	    --test-pins "$(HANDOFF_TILE_PINS)" \
	    --output $(HANDOFF_TILE)/$(TILE)_scan_chains.txt --pins $(HANDOFF_TILE)/$(TILE)_test_pins.txt

$(HANDOFF_TILE)/$(TILE)_spares.txt: $(TILE_BUILD)/spares_final.txt flow/handoff/spare_list.py
	@mkdir -p $(@D)
	python3 flow/handoff/spare_list.py --report $< --level $(TILE) --output $@

$(foreach mode,$(HANDOFF_TILE_SDC),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_slack_rule,$(HANDOFF_TILE),$(TILE),$(mode),$(corner),$(LIBS_$(corner))))))

$(HANDOFF_TILE)/$(TILE)_slack.txt: $(foreach mode,$(HANDOFF_TILE_SDC),$(foreach corner,$(HANDOFF_CORNERS), \
                                       $(HANDOFF_TILE)/slack/$(mode)_$(corner).txt)) flow/handoff/compare_slack.py
	$(call handoff_compare,$(TILE),$(HANDOFF_TILE_SDC),$(TILE_BUILD))

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
$(HANDOFF_TOP)/$(CLUSTER).gds:  $(CLUSTER_BUILD)/final.gds   ; $(handoff_link)
$(HANDOFF_TOP)/$(CLUSTER).v:    $(CLUSTER_BUILD)/final.v     ; $(handoff_link)
$(HANDOFF_TOP)/$(CLUSTER).spef: $(CLUSTER_BUILD)/final.spef  ; $(handoff_link)
$(HANDOFF_TOP)/$(CLUSTER).lef:  $(CLUSTER_BUILD)/views/$(CLUSTER).lef ; $(handoff_link)

$(HANDOFF_TOP)/$(CLUSTER)_%.lib: $(CLUSTER_BUILD)/views/$(CLUSTER)_%.lib
	$(handoff_link)

$(HANDOFF_TOP)/sdc/%.sdc: $(CLUSTER_SDC)/%.sdc $(CLUSTER_SDC)/cluster.sdc $(CLUSTER_BUILD)/final.v \
                         $(CLUSTER_BUILD)/final.spef $(CLUSTER_VIEW_LIBS_ss) $(CLUSTER_VIEW_LIBS_ff) \
                         $(CLUSTER_VIEW_LIBS_tt) flow/handoff/write_sdc.tcl
	$(call handoff_sdc,$(CLUSTER),$(CLUSTER_BUILD),$(CLUSTER_SDC)/$*.sdc,$(CLUSTER_VIEW_LIBS_ss),$(CLUSTER_VIEW_LIBS_tt),$(CLUSTER_VIEW_LIBS_ff))

# The tile chains are traced in the tile's own netlist and placed through
# each instance, so both levels' final files are read.
$(HANDOFF_TOP)/$(CLUSTER)_spares.txt: $(CLUSTER_BUILD)/spares_final.txt flow/handoff/spare_list.py
	@mkdir -p $(@D)
	python3 flow/handoff/spare_list.py --report $< --level $(CLUSTER) --output $@

$(HANDOFF_TOP)/$(CLUSTER)_scan_chains.txt $(HANDOFF_TOP)/$(CLUSTER)_test_pins.txt &: \
        $(CLUSTER_BUILD)/final.v $(CLUSTER_BUILD)/final.def $(CLUSTER_BUILD)/scan_chains.txt \
        $(TILE_BUILD)/final.v $(TILE_BUILD)/final.def flow/handoff/chain_order.py
	@mkdir -p $(HANDOFF_TOP)
	python3 flow/handoff/chain_order.py --netlist $(CLUSTER_BUILD)/final.v --def $(CLUSTER_BUILD)/final.def \
	    $(foreach lef,$(CELL_LEFS) $(CLUSTER_SRAM_LEF),--lef $(lef)) \
	    --block $(TILE)=$(TILE_BUILD)/final.v,$(TILE_BUILD)/final.def \
	    --stitched $(CLUSTER_BUILD)/scan_chains.txt --test-pins "$(HANDOFF_TOP_PINS)" \
	    --output $(HANDOFF_TOP)/$(CLUSTER)_scan_chains.txt --pins $(HANDOFF_TOP)/$(CLUSTER)_test_pins.txt

# The tile is read through its hand-off timing view at the same corner, and
# the SRAM through its typical-only view, as in sign-off
$(foreach mode,$(HANDOFF_TOP_SDC),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_slack_rule,$(HANDOFF_TOP),$(CLUSTER),$(mode),$(corner), \
        $(LIBS_$(corner)) $(HANDOFF_TILE)/$(TILE)_$(corner).lib $(CLUSTER_SRAM_LIB)))))

$(HANDOFF_TOP)/$(CLUSTER)_slack.txt: $(foreach mode,$(HANDOFF_TOP_SDC),$(foreach corner,$(HANDOFF_CORNERS), \
                                         $(HANDOFF_TOP)/slack/$(mode)_$(corner).txt)) flow/handoff/compare_slack.py
	$(call handoff_compare,$(CLUSTER),$(HANDOFF_TOP_SDC),$(CLUSTER_BUILD))
