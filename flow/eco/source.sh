#!/usr/bin/env bash
# ==============================================================================
# source.sh : patched copy of the sources for the metal revision
# ==============================================================================
set -euo pipefail
out=$1
shift

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model tests "$out"/

# Patches in name order
for patch in "$@"; do
  patch --quiet --batch -p1 -d "$out" < "$patch"
done

# Cases from the patched model, which reads VC_DEPTH from the copy's package
rm -f "$out"/tests/cases/*.hex
python3 "$out"/model/make_cases.py --out "$out"/tests/cases
