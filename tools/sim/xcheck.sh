#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# xcheck.sh : four-state unknown check of the cluster outputs
# -----------------------------------------------------------------------------

set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 OUT_DIR [RTL_DIR]" >&2
  exit 2
fi

out_dir=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
threads=${SIM_THREADS:-2}
mkdir -p "$out_dir"

rtl_option=()
if [ $# -ge 2 ]; then
  rtl_option=(--rtl "$2")
fi
if ! python3 "$root/tools/sim/files.py" "${rtl_option[@]}" \
    --bench tb/fakeram_256x64.sv tb/floe_xcheck_tb.sv > "$out_dir/files.f"; then
  echo "XCHECK FAIL: file list" >&2
  exit 1
fi

# Four states throughout, every register unknown at time zero
log="$out_dir/xcheck.log"
status=0
poppy sim --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
  -v "$cells" -f "$out_dir/files.f" --top floe_xcheck_tb > "$log" 2>&1 || status=$?

grep -m 20 -E "ERROR|Error|BENCH|checked" "$log" || true
if [ "$status" -ne 0 ] || ! tail -n 20 "$log" | grep -qx "BENCH PASS"; then
  echo "XCHECK FAIL: exit $status, see $log"
  exit 1
fi
echo "XCHECK PASS"
