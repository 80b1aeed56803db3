#!/usr/bin/env bash
# ==============================================================================
# stage.sh : one level's metal-only revision, from base check to netlist
# ==============================================================================
set -euo pipefail
level=$1
script=$2
base=$3
out=$4

python3 flow/eco/check_base.py --list flow/eco/base.txt --level "$level" --def "$base/final.def"

rm -rf "$out/route"
mkdir -p "$out/logs" "$out/route"
export ECO_BASE=$base ECO_OUT=$out/route

# Rewiring on spares, then routing of the touched nets alone
$PNR -threads "$THREADS" -no_splash -exit -log "$out/logs/eco_patch.log" "$script"
$PNR -threads "$THREADS" -no_splash -exit -log "$out/logs/eco_route.log" flow/eco/route.tcl

# Base DEF with the new wiring, then its database and netlist
python3 flow/eco/splice.py --base "$base/final.def" --routed "$out/route/routed.def" \
    --nets "$out/route/eco_nets.txt" --out "$out/route/final.def"
$PNR -threads "$THREADS" -no_splash -exit -log "$out/logs/eco_finish.log" flow/eco/finish.tcl

mv "$out/route/final.def" "$out/route/final.odb" "$out/route/final.v" "$out/"
cp "$out/route/eco_nets.txt" "$out/route/eco_spares.txt" "$out/"
