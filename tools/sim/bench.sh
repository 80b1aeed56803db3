#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench.sh : cluster testbench runs in Poppy
# -----------------------------------------------------------------------------

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT_DIR RUN..." >&2
  exit 2
fi

out_dir=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
threads=${SIM_THREADS:-2}
mkdir -p "$out_dir"

if ! python3 "$root/tools/sim/files.py" ${SIM_RTL:+--rtl "$SIM_RTL"} ${SIM_DESIGN:+--design "$SIM_DESIGN"} \
    > "$out_dir/files.f"; then
  echo "SIM BENCH FAIL: file list" >&2
  exit 1
fi

# Runs from the project's root, because the bench reads tests/cases there.
# SIM_CASES names another case folder, relative to the root.
cases=()
if [ -n "${SIM_CASES:-}" ]; then
  cases=("+cases=$SIM_CASES")
fi
failed=0
cd "$root"
# A run is a test name, optionally followed by its own options after commas
# (bist_fault,+sram_fault=2)
for item in "$@"; do
  IFS=, read -r -a words <<< "$item"
  run=${words[0]}
  extra=("${words[@]:1}")
  name=$(IFS=_; echo "${words[*]}" | tr -c 'A-Za-z0-9_\n' '_')
  log="$out_dir/$name.log"
  status=0
  poppy sim --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
    -v "$cells" -f "$out_dir/files.f" --top floe_cluster_tb +test="$run" +period_ns=1 "${cases[@]}" "${extra[@]}" \
    > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && tail -n 20 "$log" | grep -qx "BENCH PASS"; then
    echo "$item: BENCH PASS"
  else
    echo "$item: BENCH FAIL (exit $status), see $log"
    grep -m 3 -E "ERROR|FAIL" "$log" || true
    failed=1
  fi
done
exit "$failed"
