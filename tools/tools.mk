# ==============================================================================
# tools.mk : the tools that run each step, and their options
# ==============================================================================

THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH := gatesyn

# $(call synth,TOP,FILES,SDC,OUT_DIR)
synth = env SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
        SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
        SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
        $(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
PNR := laypnr
export TOOL_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl

# $(call pnr,SCRIPT,LOG)
pnr = $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level down.
EQUIV := eqcheck
EQUIV_WALL_S := 1200

# $(call equiv,TOP,RTL_FILES,NETLIST,STAGES,WORK_DIR,REMOVED_PORT,CONSTANT[,JOB])
# JOB is the job template: tools/equiv.yml.in proves the outputs with the
# registers free; tools/equiv_paired.yml.in pairs every register with its
# RTL twin (strict mode, complements allowed). The paired job needs
# control_rule off: with it on, the tile stopped as inconclusive on a
# control net with a reader that the RTL lacks. The clocks and resets of
# every register are proved equal to the RTL by sign-off's rtl and equiv
# checks.
define equiv
	rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port $(6) \
	    -o $(5)/in/ref.v --findings $(5)/ref_findings.txt $(2) > $(5)/ref.log 2>&1 \
	    || { tail -20 $(5)/ref.log; exit 1; }
	python3 flow/drop_ports.py --port $(6) $(3) > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@CONSTANT@|$(7)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    -e "s|@LIBS@|'$(subst $(space),' $(comma) ',$(LIBS_SS))'|" $(or $(8),tools/equiv.yml.in) > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -5 equiv.log; exit $$status
endef
comma := ,
space := $(empty) $(empty)
