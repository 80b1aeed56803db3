#!/usr/bin/env python3
# ==============================================================================
# spare_list.py : the hand-off's spare cell list, from a spare report
# ==============================================================================
"""Writes one line a spare cell: instance, cell, group, kind, lower-left corner
and size in um, and what each input is on (the group's tie net, or clk)."""

import argparse
import re
import sys

NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", help="spares that a metal-only change wired into logic, one a row")
    args = parser.parse_args()

    used = None
    if args.used:
        used = set()
        for line in open(args.used):
            words = line.split()
            if words and not words[0].startswith("#"):
                used.add(words[0])

    cells, pins = {}, {}
    for number, line in enumerate(open(args.report), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "inst" and len(words) == 9:
            cells[words[1]] = words[2:]
        elif words[0] == "pin" and len(words) == 7:
            pins.setdefault(words[1], []).append(words[2:])
        elif words[0] != "net":
            sys.exit(f"spare_list: {args.report}:{number}: cannot read '{line.strip()}'")
    if not cells:
        sys.exit(f"spare_list: {args.report} lists no spare cells")
    if used is not None and used - set(cells):
        sys.exit(f"spare_list: {args.used} names {sorted(used - set(cells))[0]}, which is no spare in {args.report}")

    groups = set()
    with open(args.output, "w") as out:
        out.write(f"# Spare cells of {args.level}, from {args.report} (flow/handoff/spare_list.py)\n")
        out.write("# Inputs not on clk are tied low by the group's TIELO (net spare_gNN_lo);\n")
        out.write("# outputs are open. Coordinates are the cell's lower-left corner in the\n")
        out.write("# level's own frame, in um.\n")
        if used is not None:
            out.write(f"# Cells marked used were wired into logic by the metal-only change ({args.used}),\n")
            out.write("# and their pins list the nets they are on now.\n")
        out.write(f"# {'instance':<22} {'cell':<22} {'group':>5} {'kind':<6} {'x':>9} {'y':>9} "
                  f"{'width':>6} {'height':>6}  inputs\n")
        for name in sorted(cells):
            match = NAME.match(name)
            if not match:
                sys.exit(f"spare_list: {name} is not named spare_gNN_KIND_N")
            cell, x, y, width, height, _, _ = cells[name]
            groups.add(match.group(1))
            inputs = " ".join(f"{pin}={net}" for pin, direction, net, _, _ in pins.get(name, [])
                              if direction == "INPUT")
            if used is not None and name in used:
                outputs = " ".join(f"{pin}={net}" for pin, direction, net, _, _ in pins.get(name, [])
                                   if direction == "OUTPUT")
                inputs = f"{inputs} {outputs}  used"
            out.write(f"{name:<24} {cell:<22} {int(match.group(1)):>5} {match.group(2):<6} "
                      f"{float(x):>9.3f} {float(y):>9.3f} {float(width):>6.3f} {float(height):>6.3f}  "
                      f"{inputs or '-'}\n")
        out.write(f"# {len(cells)} spare cells in {len(groups)} groups"
                  + (f", {len(used)} used" if used is not None else "") + "\n")
    print(f"spare_list: {args.level}: {len(cells)} cells in {len(groups)} groups -> {args.output}")


if __name__ == "__main__":
    main()
