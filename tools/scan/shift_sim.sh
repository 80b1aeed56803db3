#!/usr/bin/env bash
# ==============================================================================
# shift_sim.sh : scan shift simulation of a netlist in Poppy
# ==============================================================================

set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 TESTBENCH PIN_MAP OUT_DIR NETLIST_OR_MODEL..." >&2
  exit 2
fi

bench=$1
pin_map=$2
out_dir=$3
shift 3
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
seed=${SCAN_SEED:-1}
threads=${SCAN_THREADS:-2}

for file in "$pin_map" "$@"; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL: missing $file" >&2
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Cell models for every threshold flavour
# ------------------------------------------------------------------------------

# The kit ships models for the regular flavour only, so copies are renamed
# for the low and super-low flavours that repair may have used.
mkdir -p "$out_dir/models"
: > "$out_dir/files.f"
for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  base=$(basename "$model" .v)
  for flavour in R L SL; do
    copy="$out_dir/models/${base}_$flavour.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    echo "$copy" >> "$out_dir/files.f"
  done
done

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

lengths=$(awk '!/^#/ && NF >= 4 { printf "+chain_length%d=%d ", $1, $4 }' "$pin_map")
if [ -z "$lengths" ]; then
  echo "SCAN SHIFT FAIL: no chains in $pin_map" >&2
  exit 1
fi

top=$(basename "$bench" .sv)
log="$out_dir/shift.log"
status=0
timeout "${SCAN_TIMEOUT_S:-900}" \
  poppy sim -nospecify --threads "$threads" --top "$top" --seed "$seed" \
  -f "$out_dir/files.f" \
  "$root/tests/scan/scan_chain_checker.sv" "$root/tests/scan/scan_port_rules.sv" \
  "$root/tests/scan/lockup_phase_check.sv" "$bench" "$@" \
  $lengths +seed="$seed" ${SCAN_PLUSARGS:-} > "$log" 2>&1 || status=$?

grep -E "^chain |SCAN SHIFT|scan port rules|lockup latches" "$log" || true
if [ $status -ne 0 ] || ! grep -q "SCAN SHIFT PASS" "$log"; then
  echo "SCAN SHIFT FAIL: see $log" >&2
  exit 1
fi
