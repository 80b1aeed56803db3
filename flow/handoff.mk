# ==============================================================================
# handoff.mk : hand-off folders of both levels
# ==============================================================================

HANDOFF      := build/handoff
HANDOFF_TILE := $(HANDOFF)/$(TILE)
HANDOFF_TOP  := $(HANDOFF)/$(CLUSTER)

HANDOFF_CORNERS    := ss tt ff
HANDOFF_TILE_SDC   := func capture shift tile
HANDOFF_TOP_SDC    := func capture shift mbist cluster
HANDOFF_TILE_PINS  := clk rst_n scan_en scan_in scan_out test_mode
HANDOFF_TOP_PINS   := clk rst_n apb_pclk apb_presetn jtag_* scan_en scan_in scan_out

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/, \
    $(TILE).gds $(TILE).lef $(TILE).v $(TILE).spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(TILE)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_TILE_SDC),sdc/$(mode).sdc) \
    $(TILE)_scan_chains.txt $(TILE)_test_pins.txt)

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/, \
    $(CLUSTER).gds $(CLUSTER).lef $(CLUSTER).v $(CLUSTER).spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_TOP_SDC),sdc/$(mode).sdc) \
    $(CLUSTER)_scan_chains.txt $(CLUSTER)_test_pins.txt)

.PHONY: handoff handoff-files

# Each level is finished in a make of its own, as for sign-off, so that the
# cluster reads the tile's routed views.
handoff:
	$(MAKE) tile-final
	$(MAKE) cluster-final
	$(MAKE) handoff-files

handoff-files: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

# The views are linked, not copied, because the cluster's GDS and abstract
# run to hundreds of megabytes. Both folders lie under build/.
handoff_link = @mkdir -p $(@D) && ln -f $< $@ && echo "handoff: $@"

# ------------------------------------------------------------------------------
# Views the final stage writes with the DEF
# ------------------------------------------------------------------------------
$(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef $(TILE_BUILD)/views/$(TILE).lef: $(TILE_BUILD)/final.def
$(CLUSTER_BUILD)/final.v $(CLUSTER_BUILD)/final.spef $(CLUSTER_BUILD)/views/$(CLUSTER).lef: $(CLUSTER_BUILD)/final.def

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
$(HANDOFF_TILE)/$(TILE).gds:  $(TILE_BUILD)/final.gds   ; $(handoff_link)
$(HANDOFF_TILE)/$(TILE).v:    $(TILE_BUILD)/final.v     ; $(handoff_link)
$(HANDOFF_TILE)/$(TILE).spef: $(TILE_BUILD)/final.spef  ; $(handoff_link)
$(HANDOFF_TILE)/$(TILE).lef:  $(TILE_BUILD)/views/$(TILE).lef ; $(handoff_link)

$(HANDOFF_TILE)/$(TILE)_%.lib: $(TILE_BUILD)/views/$(TILE)_%.lib
	$(handoff_link)

# The mode files source the shared file from their own folder
$(HANDOFF_TILE)/sdc/%.sdc: $(TILE_SDC)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/$(TILE)_scan_chains.txt $(HANDOFF_TILE)/$(TILE)_test_pins.txt &: \
        $(TILE_BUILD)/final.v $(TILE_BUILD)/final.def $(TILE_BUILD)/scan_chains.txt flow/handoff/chain_order.py
	@mkdir -p $(HANDOFF_TILE)
	python3 flow/handoff/chain_order.py --netlist $(TILE_BUILD)/final.v --def $(TILE_BUILD)/final.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --stitched $(TILE_BUILD)/scan_chains.txt \
	    --test-pins "$(HANDOFF_TILE_PINS)" \
	    --output $(HANDOFF_TILE)/$(TILE)_scan_chains.txt --pins $(HANDOFF_TILE)/$(TILE)_test_pins.txt

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
$(HANDOFF_TOP)/$(CLUSTER).gds:  $(CLUSTER_BUILD)/final.gds   ; $(handoff_link)
$(HANDOFF_TOP)/$(CLUSTER).v:    $(CLUSTER_BUILD)/final.v     ; $(handoff_link)
$(HANDOFF_TOP)/$(CLUSTER).spef: $(CLUSTER_BUILD)/final.spef  ; $(handoff_link)
$(HANDOFF_TOP)/$(CLUSTER).lef:  $(CLUSTER_BUILD)/views/$(CLUSTER).lef ; $(handoff_link)

$(HANDOFF_TOP)/$(CLUSTER)_%.lib: $(CLUSTER_BUILD)/views/$(CLUSTER)_%.lib
	$(handoff_link)

$(HANDOFF_TOP)/sdc/%.sdc: $(CLUSTER_SDC)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The tile chains are traced in the tile's own netlist and placed through
# each instance, so both levels' final files are read.
$(HANDOFF_TOP)/$(CLUSTER)_scan_chains.txt $(HANDOFF_TOP)/$(CLUSTER)_test_pins.txt &: \
        $(CLUSTER_BUILD)/final.v $(CLUSTER_BUILD)/final.def $(CLUSTER_BUILD)/scan_chains.txt \
        $(TILE_BUILD)/final.v $(TILE_BUILD)/final.def flow/handoff/chain_order.py
	@mkdir -p $(HANDOFF_TOP)
	python3 flow/handoff/chain_order.py --netlist $(CLUSTER_BUILD)/final.v --def $(CLUSTER_BUILD)/final.def \
	    $(foreach lef,$(CELL_LEFS) $(CLUSTER_SRAM_LEF),--lef $(lef)) \
	    --block $(TILE)=$(TILE_BUILD)/final.v,$(TILE_BUILD)/final.def \
	    --stitched $(CLUSTER_BUILD)/scan_chains.txt --test-pins "$(HANDOFF_TOP_PINS)" \
	    --output $(HANDOFF_TOP)/$(CLUSTER)_scan_chains.txt --pins $(HANDOFF_TOP)/$(CLUSTER)_test_pins.txt
