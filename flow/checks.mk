# ==============================================================================
# checks.mk : flat timing, clock skew, SLVT share and crosstalk
# ==============================================================================

# These read the final files as they stand and rebuild nothing, so each has
# no file prerequisites and its script fails on a missing input.

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# The boundary budget allows 50 ps of skew between a tile's registers and
# the spine's registers on a path between them.
# Flat setup keeps 10 ps in every mode, the margin that the cluster's routed
# repair holds for the grant loop across the tile boundary.
FLAT_SETUP_MARGIN_PS ?= 10

SKEW_TILE_PS     ?= 80
SKEW_BOUNDARY_PS ?= 50
SKEW_CLUSTER_PS  ?= 100
SLVT_MAX_PCT     ?= 32

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
FLAT_DIR           := build/flat
FLAT_CORNERS       := ss ff
FLAT_TILE_NETLIST  ?= build/floe_tile/final.v
FLAT_TILE_SPEF     ?= build/floe_tile/final.spef
FLAT_TOP_NETLIST   ?= build/floe_cluster/final.v
FLAT_TOP_SPEF      ?= build/floe_cluster/final.spef
FLAT_TILE_VIEWS    ?= build/floe_tile/views
FLAT_TILES         := $(foreach index,0 1 2 3 4 5 6 7,u_tile$(index))

FLAT_LIBS_ss = $(LIBS_SS) $(CLUSTER_SRAM_LIB)
FLAT_LIBS_ff = $(LIBS_FF) $(CLUSTER_SRAM_LIB)

FLAT_AT_TILE    = FLAT_TOP=floe_tile FLAT_SDC_DIR=constraints/floe_tile \
                  FLAT_NETLISTS="$(FLAT_TILE_NETLIST)" FLAT_SPEF=$(FLAT_TILE_SPEF) \
                  FLAT_BLOCKS= FLAT_BLOCK_SPEF=
FLAT_AT_CLUSTER = FLAT_TOP=floe_cluster FLAT_SDC_DIR=constraints/floe_cluster \
                  FLAT_NETLISTS="$(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_SPEF=$(FLAT_TOP_SPEF) \
                  FLAT_BLOCKS="$(FLAT_TILES)" FLAT_BLOCK_SPEF=$(FLAT_TILE_SPEF)

# $(call flat_run,SCRIPT,LEVEL,CORNER,MODES,LOG): one corner a session, since
# with both loaded a clock's latency mixes them
flat_run = env $(2) FLAT_CORNER=$(3) FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_MODES="$(4)" FLAT_OUT=$(FLAT_DIR) \
           FLAT_SETUP_MARGIN_PS=$(FLAT_SETUP_MARGIN_PS) \
           SKEW_TILE_PS=$(SKEW_TILE_PS) SKEW_BOUNDARY_PS=$(SKEW_BOUNDARY_PS) SKEW_CLUSTER_PS=$(SKEW_CLUSTER_PS) \
           $(call pnr,$(1),$(FLAT_DIR)/logs/$(5).log)

# ------------------------------------------------------------------------------
# Crosstalk estimate
# ------------------------------------------------------------------------------
# Setup is timed at SS with every coupling capacitance counted twice, hold at
# FF with none, in the cluster with the tiles' views and flat. The figures are
# an estimate for the chip team and judge nothing, so negative slack is
# reported and does not fail the target.
XTALK_DIR          := $(FLAT_DIR)/crosstalk
XTALK_MODES        := func capture shift mbist
XTALK_VIEWS        := tile-views flat
XTALK_SETUP_FACTOR ?= 2
XTALK_HOLD_FACTOR  ?= 0
XTALK_PATHS        ?= 5
XTALK_MAX_PATHS    ?= 50
XTALK_NETS         ?= 3

XTALK_CHECK_ss  := setup
XTALK_CHECK_ff  := hold
XTALK_FACTOR_ss  = $(XTALK_SETUP_FACTOR)
XTALK_FACTOR_ff  = $(XTALK_HOLD_FACTOR)

XTALK_LEVEL_tile-views = FLAT_TOP=floe_cluster FLAT_SDC_DIR=constraints/floe_cluster \
                         FLAT_NETLISTS="$(FLAT_TOP_NETLIST)" FLAT_SPEF=$(FLAT_TOP_SPEF) \
                         FLAT_BLOCKS= FLAT_BLOCK_SPEF=
XTALK_LEVEL_flat       = $(FLAT_AT_CLUSTER)
XTALK_LIBS_tile-views  = $(FLAT_TILE_VIEWS)/floe_tile_$(1).lib
XTALK_LIBS_flat        =

XTALK_SECTIONS = $(foreach view,$(XTALK_VIEWS),$(foreach corner,$(FLAT_CORNERS), \
                     $(XTALK_DIR)/$(view)/floe_cluster/$(corner)/crosstalk.section))

# $(call xtalk_run,VIEW,CORNER): one corner a session, as in flat_run
xtalk_run = env $(XTALK_LEVEL_$(1)) FLAT_CORNER=$(2) \
            FLAT_LIBS="$(FLAT_LIBS_$(2)) $(call XTALK_LIBS_$(1),$(2))" FLAT_MODES="$(XTALK_MODES)" \
            FLAT_OUT=$(XTALK_DIR)/$(1) XTALK_VIEW=$(1) XTALK_CHECK=$(XTALK_CHECK_$(2)) \
            XTALK_FACTOR=$(XTALK_FACTOR_$(2)) XTALK_PATHS=$(XTALK_PATHS) XTALK_MAX_PATHS=$(XTALK_MAX_PATHS) \
            XTALK_NETS=$(XTALK_NETS) \
            $(call pnr,flow/timing/crosstalk.tcl,$(XTALK_DIR)/logs/$(1)_$(2).log)

.PHONY: flat-timing clock-skew slvt-share crosstalk-estimate

# ------------------------------------------------------------------------------
# Flat timing of the cluster with the tiles' netlists, every mode
# ------------------------------------------------------------------------------
flat-timing:
	@mkdir -p $(FLAT_DIR)/logs
	status=0; \
	$(foreach corner,$(FLAT_CORNERS), \
	    $(call flat_run,flow/timing/flat.tcl,$(FLAT_AT_CLUSTER),$(corner),func capture shift mbist,flat_$(corner)) \
	    || status=1;) \
	exit $$status

# ------------------------------------------------------------------------------
# Clock skew at register clock pins, tile alone and cluster flat
# ------------------------------------------------------------------------------
clock-skew:
	@mkdir -p $(FLAT_DIR)/logs
	status=0; \
	$(foreach corner,$(FLAT_CORNERS), \
	    $(call flat_run,flow/timing/skew.tcl,$(FLAT_AT_TILE),$(corner),func capture,skew_tile_$(corner)) \
	    || status=1; \
	    $(call flat_run,flow/timing/skew.tcl,$(FLAT_AT_CLUSTER),$(corner),func capture,skew_cluster_$(corner)) \
	    || status=1;) \
	exit $$status

# ------------------------------------------------------------------------------
# SLVT share of each level
# ------------------------------------------------------------------------------
slvt-share:
	status=0; \
	python3 flow/slvt_share.py --top floe_tile --netlist $(FLAT_TILE_NETLIST) \
	    --max-pct $(SLVT_MAX_PCT) || status=1; \
	python3 flow/slvt_share.py --top floe_cluster --netlist $(FLAT_TOP_NETLIST) \
	    --block floe_tile=$(FLAT_TILE_NETLIST) --max-pct $(SLVT_MAX_PCT) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Crosstalk delay estimate, cluster with tile views and flat
# ------------------------------------------------------------------------------
crosstalk-estimate:
	@mkdir -p $(XTALK_DIR)/logs
	rm -f $(XTALK_DIR)/summary.txt $(XTALK_SECTIONS) $(XTALK_SECTIONS:.section=.negative)
	start=$$(date +%s); status=0; \
	$(foreach view,$(XTALK_VIEWS),$(foreach corner,$(FLAT_CORNERS), \
	    $(call xtalk_run,$(view),$(corner)) || status=1;)) \
	test $$status = 0 || exit 1; \
	negative=$$(cat $(XTALK_SECTIONS:.section=.negative)) || exit 1; \
	{ echo "Crosstalk delay estimate of floe_cluster, $$(date '+%Y-%m-%d %H:%M'), $$(( $$(date +%s) - start )) s"; \
	  echo; \
	  echo "Setup at SS with coupling x$(XTALK_SETUP_FACTOR), hold at FF with coupling x$(XTALK_HOLD_FACTOR), against x1"; \
	  echo "Top netlist   $(FLAT_TOP_NETLIST)"; \
	  echo "Top SPEF      $(FLAT_TOP_SPEF)"; \
	  echo "Tile netlist  $(FLAT_TILE_NETLIST)"; \
	  echo "Tile SPEF     $(FLAT_TILE_SPEF)"; \
	  echo "Tile views    $(FLAT_TILE_VIEWS)"; \
	  echo; \
	  if [ -n "$$negative" ]; then echo "Negative slack:"; echo "$$negative"; \
	  else echo "No mode has negative slack at these factors."; fi; \
	  echo; \
	  cat $(XTALK_SECTIONS); } > $(XTALK_DIR)/summary.txt
	@head -20 $(XTALK_DIR)/summary.txt
