#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# steps.sh : the landing checks, one line of verdict each
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# Verdict of a sign-off run: OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/signoff/ci_$name"
}

# Reference model
step model_tests python3 -m pytest -q model

# Function: lock, design description, testbench, coverage and mutants
signoff_step cluster_function signoff/floe_cluster.toml --only lock,design,bench,coverage,mutants
signoff_step tile_function signoff/floe_tile.toml --only lock,design,bench,coverage,mutants

# Release 1.4: patched copy with its cases, its model tests, and the
# testbench on the patched RTL. Both levels share the testbench, so it runs
# once.
step eco_source make eco-source
step eco_model_tests python3 -m pytest -q build/eco/model
signoff_step eco_function signoff/floe_tile_eco.toml --only design,bench
signoff_step eco_cluster_design signoff/floe_cluster_eco.toml --only design

# Release 1.4's RTL checks catch a link that sends beyond its credits, and
# other draws of the permutation workload hold the listed figure
step eco_overrun make eco-overrun
step eco_workload_seeds make eco-workload-seeds SEEDS=60 JOBS=4

# Tile through placement, equivalence and early sign-off
step tile_place make tile-place
step tile_equiv make tile-equiv
step tile_early make tile-early

# Cluster constraints on the synthesized netlist
step cluster_early make cluster-early

# Floorplan and scan targets, four-state check, chain shift
step targets make cluster-targets
step xcheck make sim-xcheck
step tile_shift make tile-shift SCAN_TILE_NETLIST=build/floe_tile/3_place.v

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
