#!/usr/bin/env python3
# ==============================================================================
# changed.py : registers whose next state the patched RTL changes
# ==============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="List the differing points of a register-paired comparison.")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"changed: {args.report} can't be read: {error}")

    # A comparison that ends equal, or with open points, finds no change. One
    # that pairs every register but finds no trace to an output for a
    # differing point (the TAP's shift bits reach jtag_tdo only after 28
    # shifts) ends INCONCLUSIVE on unmatched registers alone; its diagnosis
    # still decides every point, and is read as below.
    reasons = {reason.get("code") for reason in report.get("reasons", [])}
    if verdict == "INCONCLUSIVE" and reasons == {"unmatched-registers"}:
        print("# verdict INCONCLUSIVE, reasons: unmatched-registers alone; points from the diagnosis")
    elif verdict != "NOT-EQUIVALENT":
        sys.exit(f"changed: the comparison ended {verdict}, so it names no changed register")
    try:
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        suspects = diagnosis["suspects"]
        undecided = diagnosis["undecided"]
    except KeyError as error:
        sys.exit(f"changed: {args.report} has no {error} in its diagnosis")
    if not failing:
        sys.exit("changed: the comparison differs but names no register")
    if undecided:
        sys.exit(f"changed: {undecided} points were left undecided")
    for key in ("unmatched", "open"):
        if diagnosis.get(key):
            sys.exit(f"changed: the diagnosis leaves {len(diagnosis[key])} points {key}")

    print("# registers whose next state differs, and the cells on their differing cones")
    for point in failing:
        print(f"register {point['candidate'].rsplit(':', 1)[0]}")
    for cell in suspects:
        print(f"suspect {cell['cell']} {cell['type']} {cell['net']} {cell['group']}")


if __name__ == "__main__":
    main()
