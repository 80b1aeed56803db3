# ==============================================================================
# checks.mk : sign-off and own checks of the metal revision
# ==============================================================================

# The checks read the revision's final files in $(TILE_ECO) and
# $(CLUSTER_ECO). Scan chains, pins and floorplan sizes are those of the
# release 1.3 build folders, which the revision keeps.

TILE_ECO_SIGN    := signoff/$(TILE)_eco.toml
CLUSTER_ECO_SIGN := signoff/$(CLUSTER)_eco.toml

# The configurations take their folders from make, so that both agree
TILE_ECO_VARS    = -D eco=$(TILE_ECO)
CLUSTER_ECO_VARS = -D eco=$(CLUSTER_ECO) -D tile_eco=$(TILE_ECO)

.PHONY: eco-signoff eco-tile-shift eco-cluster-shift eco-xcheck eco-bist eco-tile-targets \
        eco-cluster-targets eco-flat-timing eco-clock-skew eco-slvt-share eco-crosstalk eco-xor \
        eco-overrun eco-workload-seeds

# ------------------------------------------------------------------------------
# Sign-off of both revised levels and the own checks
# ------------------------------------------------------------------------------
# Each level is finished in a make of its own, as in release 1.3, and the
# tile is signed off first, because the cluster's levels check reads its
# run. The final tile's equivalence with the patched RTL is tile-eco-equiv.
eco-signoff:
	$(MAKE) tile-eco-final
	$(MAKE) cluster-eco-final
	status=0; \
	signoff run $(TILE_ECO_SIGN) $(TILE_ECO_VARS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(CLUSTER_ECO_SIGN) $(CLUSTER_ECO_VARS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k tile-eco-equiv eco-tile-shift eco-cluster-shift eco-xcheck eco-bist eco-tile-targets \
	    eco-cluster-targets eco-flat-timing eco-clock-skew eco-slvt-share eco-xor eco-handoff-slack || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Chain shift through the final netlists
# ------------------------------------------------------------------------------
eco-tile-shift:
	$(SCAN_SHIFT) tests/scan/floe_tile_shift_tb.sv $(TILE_BUILD)/scan_pins.txt \
	    build/scan/floe_tile_eco_shift $(TILE_ECO)/final.v

eco-cluster-shift:
	$(SCAN_SHIFT) tests/scan/floe_cluster_shift_tb.sv $(CLUSTER_BUILD)/scan_pins.txt \
	    build/scan/floe_cluster_eco_shift $(CLUSTER_ECO)/final.v $(TILE_ECO)/final.v $(SCAN_SRAM_MODEL)

# ------------------------------------------------------------------------------
# Patched RTL: unknown states after reset and memory BIST cycles
# ------------------------------------------------------------------------------
# The BIST runs take the patched RTL, testbench and cases from the patched
# copy's design description. The mbist run starts BIST twice, idle and under
# traffic, and the longer must keep to the locked bench_mbist_cycles goal.
ECO_BIST_DIR        := build/sim/eco_bist
ECO_BIST_MAX_CYCLES ?= 3000

eco-xcheck: $(ECO_SRC)/source.stamp
	$(SIM_XCHECK) build/sim/eco_xcheck $(ECO_SRC)/rtl

eco-bist: $(ECO_SRC)/source.stamp
	SIM_DESIGN=designs/floe_cluster_eco.json $(SIM_BENCH) $(ECO_BIST_DIR) mbist bist_fault,+sram_fault=2
	cycles=$$(sed -n 's/^FIGURE mbist_cycles \([0-9][0-9]*\)$$/\1/p' $(ECO_BIST_DIR)/mbist.log | sort -n | tail -1); \
	if [ -z "$$cycles" ]; then echo "eco-bist: FAIL, no BIST cycle count in $(ECO_BIST_DIR)/mbist.log"; exit 1; fi; \
	echo "eco-bist: the longest memory BIST took $$cycles cycles, at most $(ECO_BIST_MAX_CYCLES)"; \
	test "$$cycles" -le $(ECO_BIST_MAX_CYCLES)

# ------------------------------------------------------------------------------
# Patched testbench: credit overrun and other workload draws
# ------------------------------------------------------------------------------
# The overrun run sends one flit beyond the credits of a VC. That is illegal
# input, so it stays out of sign-off's runs, and the bench's own verdict is
# not read. It passes only when the simulator reports a failed check in
# floe_vc_buffer after the bench has sent that flit.
ECO_OVERRUN_DIR := build/sim/eco_overrun

eco-overrun: $(ECO_SRC)/source.stamp
	rm -rf $(ECO_OVERRUN_DIR)
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_OVERRUN_DIR)/cases overrun
	SIM_DESIGN=designs/floe_cluster_eco.json SIM_CASES=$(ECO_OVERRUN_DIR)/cases \
	    $(SIM_ILLEGAL) $(ECO_OVERRUN_DIR) overrun floe_vc_buffer

# Seeds 1 to SEEDS of the permutation workload, each with the link model
# granting 4, 6 and 15 credits a VC, JOBS seeds at a time on one thread each.
# The window command fails a run whose figure is below the generator's
# PERMUTATION_FLOOR, and a missing log or figure fails too. The default of 60
# seeds took under three minutes on four cores.
ECO_SEEDS_DIR   := build/sim/eco_workload_seeds
ECO_SEED_GRANTS := 4 6 15
SEEDS           ?= 60
JOBS            ?= 4

eco-workload-seeds: $(ECO_SRC)/source.stamp
	rm -rf $(ECO_SEEDS_DIR)
	mkdir -p $(ECO_SEEDS_DIR)/cases
	seq 1 $(SEEDS) | xargs -P $(JOBS) -n 1 sh -c ' \
	    python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_SEEDS_DIR)/cases \
	        $(foreach grant,$(ECO_SEED_GRANTS),--permutation $$0 $(grant)) > /dev/null && \
	    SIM_DESIGN=designs/floe_cluster_eco.json SIM_CASES=$(ECO_SEEDS_DIR)/cases SIM_THREADS=1 \
	        $(SIM_BENCH) $(ECO_SEEDS_DIR)/$$0 $(foreach grant,$(ECO_SEED_GRANTS),workload_$$0_$(grant)) > /dev/null' || true
	@floor=$$(python3 -c 'import sys; sys.path.insert(0, "$(ECO_SRC)/model"); import make_cases; \
	                      print(make_cases.PERMUTATION_FLOOR)'); \
	if [ -z "$$floor" ]; then echo "eco-workload-seeds: FAIL, no floor from the case generator"; exit 1; fi; \
	status=0; runs=0; passed=0; low=; high=; \
	for seed in $$(seq 1 $(SEEDS)); do \
	  for grant in $(ECO_SEED_GRANTS); do \
	    log=$(ECO_SEEDS_DIR)/$$seed/workload_$${seed}_$$grant.log; \
	    figure=$$(sed -n 's/^FIGURE permutation_flits_per_kcycle \([0-9][0-9]*\)$$/\1/p' $$log 2>/dev/null | head -1); \
	    verdict=FAIL; \
	    if [ -n "$$figure" ] && [ "$$figure" -ge "$$floor" ] && tail -n 20 $$log | grep -qx "BENCH PASS"; then \
	      verdict=PASS; passed=$$((passed + 1)); \
	    else \
	      status=1; \
	    fi; \
	    runs=$$((runs + 1)); \
	    if [ -f $$log ]; then shown=$${figure:-no figure}; else shown="no log"; fi; \
	    echo "seed $$seed grant $$grant: $$shown $$verdict"; \
	    if [ -n "$$figure" ]; then \
	      if [ -z "$$low" ] || [ "$$figure" -lt "$$low" ]; then low=$$figure; fi; \
	      if [ -z "$$high" ] || [ "$$figure" -gt "$$high" ]; then high=$$figure; fi; \
	    fi; \
	  done; \
	done; \
	echo "eco-workload-seeds: $$passed of $$runs runs passed, figures $${low:-none} to $${high:-none}, floor $$floor"; \
	exit $$status

# ------------------------------------------------------------------------------
# Floorplan, scan and spare targets of the final layouts
# ------------------------------------------------------------------------------
# Spare reports of the final databases
$(TILE_ECO)/spares_final.txt: $(TILE_ECO)/final.def flow/spares/report.tcl
	$(call spare_report,$(TILE_ECO)/final.odb,$@,1,$(TILE_ECO)/logs/spares_final.log)

$(CLUSTER_ECO)/spares_final.txt: $(CLUSTER_ECO)/final.def flow/spares/report.tcl
	$(call spare_report,$(CLUSTER_ECO)/final.odb,$@,1,$(CLUSTER_ECO)/logs/spares_final.log)

# Spares that the revision used are read from its own list of them
eco-tile-targets: $(TILE_ECO)/spares_final.txt
	python3 flow/check_targets.py --level tile --final --def $(TILE_ECO)/final.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --routing flow/tile/grt.tcl \
	    --sizes $(TILE_BUILD)/floorplan_sizes.tcl \
	    --scan-pins $(TILE_BUILD)/scan_pins.txt --scan-chains $(TILE_BUILD)/scan_chains.txt \
	    $(SPARE_CHECK) --spares $(TILE_ECO)/spares_final.txt --spare-plan $(TILE_BUILD)/spares_plan.txt \
	    --eco-spares $(TILE_ECO)/eco_spares.txt

eco-cluster-targets: $(CLUSTER_ECO)/spares_final.txt
	python3 flow/check_targets.py --level cluster --final --def $(CLUSTER_ECO)/final.def $(CHECK_LEFS) \
	    --routing flow/cluster/grt.tcl \
	    --scan-pins $(CLUSTER_BUILD)/scan_pins.txt --scan-chains $(CLUSTER_BUILD)/scan_chains.txt \
	    $(SPARE_CHECK) --spares $(CLUSTER_ECO)/spares_final.txt --spare-plan $(CLUSTER_BUILD)/spares_plan.txt \
	    --tile-def $(TILE_ECO)/final.def --eco-spares $(CLUSTER_ECO)/eco_spares.txt

# ------------------------------------------------------------------------------
# Flat timing, clock skew and SLVT share
# ------------------------------------------------------------------------------
# The release 1.3 targets run again on the revised netlists and parasitics,
# with their reports in a folder of their own
ECO_FLAT = FLAT_DIR=build/flat_eco \
           FLAT_TILE_NETLIST=$(TILE_ECO)/final.v FLAT_TILE_SPEF=$(TILE_ECO)/final.spef \
           FLAT_TOP_NETLIST=$(CLUSTER_ECO)/final.v FLAT_TOP_SPEF=$(CLUSTER_ECO)/final.spef \
           FLAT_TILE_VIEWS=$(TILE_ECO)/views

eco-flat-timing:
	$(MAKE) flat-timing $(ECO_FLAT)

eco-clock-skew:
	$(MAKE) clock-skew $(ECO_FLAT)

eco-slvt-share:
	$(MAKE) slvt-share $(ECO_FLAT)

# The crosstalk estimate of the revised cluster, beside release 1.3's
eco-crosstalk:
	$(MAKE) crosstalk-estimate $(ECO_FLAT)

# ------------------------------------------------------------------------------
# Layout XOR against release 1.3
# ------------------------------------------------------------------------------
# The revision may change M1 to M3 and their vias. Every other layer, the
# base layers below M1 included, must be equal unless flow/eco/xor_allowed.txt
# gives the layer with a reason. Windows of sign-off's 10 um DRC grid within
# 1 um of a difference are written for the DRC window count.
ECO_XOR_OPEN   := M1 V1 M2 V2 M3
ECO_XOR_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp

# $(call eco_xor,LEVEL,BEFORE,AFTER)
eco_xor = python3 flow/eco/gds_xor.py --level $(1) --before $(2)/final.gds --after $(3)/final.gds \
              --layers $(ECO_XOR_LAYERS) --open "$(ECO_XOR_OPEN)" --allowed flow/eco/xor_allowed.txt \
              --threads $(THREADS) --report $(3)/xor.txt --boxes $(3)/xor_boxes.txt --windows $(3)/xor_windows.txt

eco-xor:
	status=0; \
	$(call eco_xor,$(TILE),$(TILE_BUILD),$(TILE_ECO)) || status=1; \
	$(call eco_xor,$(CLUSTER),$(CLUSTER_BUILD),$(CLUSTER_ECO)) || status=1; \
	exit $$status
