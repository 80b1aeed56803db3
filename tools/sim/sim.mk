# ==============================================================================
# sim.mk : cluster testbench and unknown-state check in Poppy
# ==============================================================================

SIM_BENCH  := tools/sim/bench.sh
SIM_XCHECK := tools/sim/xcheck.sh
SIM_RUNS   ?= workload latency contention stride errors resets tables tap mbist

.PHONY: sim-bench sim-xcheck

# The nine testbench runs, as Verilator runs them for sign-off
sim-bench:
	$(SIM_BENCH) build/sim/bench $(SIM_RUNS)

# No control output unknown once each reset has acted
sim-xcheck:
	$(SIM_XCHECK) build/sim/xcheck
