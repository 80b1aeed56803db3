# ==============================================================================
# checks.mk : flat timing, clock skew and SLVT share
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

.PHONY: flat-timing clock-skew slvt-share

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
