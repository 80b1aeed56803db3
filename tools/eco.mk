# ==============================================================================
# eco.mk : the equivalence checker's comparison of two synthesized netlists
# ==============================================================================

# $(call cones,TOP,BASE_NETLIST,NEW_NETLIST,WORK_DIR,CLOCKS,LIBS)
# Both netlists come from the same synthesis script, so registers pair by
# name. The checker ends with 1 where they differ, which is the expected
# outcome here: the caller reads the report and judges it.
define cones
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(2) $(4)/in/base.v
	cp $(3) $(4)/in/new.v
	sed -e 's|@TOP@|$(1)|g' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    -e "s|@CLOCKS@|'$(subst $(space),' $(comma) ',$(strip $(5)))'|" \
	    -e "s|@LIBS@|'$(subst $(space),' $(comma) ',$(strip $(abspath $(6))))'|" \
	    tools/equiv_netlists.yml.in > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; echo "exit $$?" > exit.txt
endef
