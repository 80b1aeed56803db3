# ==============================================================================
# sim.mk : cluster testbench and unknown-state check in Poppy
# ==============================================================================

SIM_BENCH   := tools/sim/bench.sh
SIM_XCHECK  := tools/sim/xcheck.sh
SIM_ILLEGAL := tools/sim/illegal.sh
SIM_RUNS    ?= workload latency contention stride errors resets tables tap mbist \
               bist_fault,+sram_fault=2 stalls resets,--two-state=random:606,--two-state-module,floe_cluster

.PHONY: sim-bench sim-xcheck

# The testbench runs, as Verilator runs them for sign-off, the resets run
# also from a random two-state start
sim-bench:
	$(SIM_BENCH) build/sim/bench $(SIM_RUNS)

# No control output unknown once each reset has acted
sim-xcheck:
	$(SIM_XCHECK) build/sim/xcheck
