#!/usr/bin/env python3
# ==============================================================================
# bumps.py : bump feed points on the cluster's M9 straps
# ==============================================================================

import argparse
import math
import re

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINTS_PER_STRAP = 4


def read_def(path):
    """Die size and the x of every M9 strap by supply net."""
    units, die, straps, net = 1000.0, None, {"VDD": [], "VSS": []}, None
    in_special = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net in straps:
                width, x0, _, x1, _ = (float(v) / units for v in match.groups())
                if x0 == x1:
                    straps[net].append((x0, width))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    (width, height), straps = read_def(args.def_file)

    # The bump array is centred on the die, with each pad inside it
    columns = math.floor((width - PAD_SIZE) / BUMP_PITCH) + 1
    rows = math.floor((height - PAD_SIZE) / BUMP_PITCH) + 1
    x0 = (width - (columns - 1) * BUMP_PITCH) / 2
    y0 = (height - (rows - 1) * BUMP_PITCH) / 2

    sources = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            cx, cy = x0 + column * BUMP_PITCH, y0 + row * BUMP_PITCH
            under = [x for x, strap in straps[net] if abs(x - cx) + strap / 2 <= PAD_SIZE / 2]
            if len(under) < 2:
                raise SystemExit(f"bumps.py: {net} bump at ({cx:.1f}, {cy:.1f}) covers {len(under)} M9 straps")
            step = PAD_SIZE / POINTS_PER_STRAP
            for x in under:
                for index in range(POINTS_PER_STRAP):
                    y = cy - PAD_SIZE / 2 + (index + 0.5) * step
                    sources[net].append(f'["M9", {x:.3f}, {y:.3f}]')

    with open(args.output, "w") as stream:
        stream.write("# ==============================================================================\n")
        stream.write("# floe_cluster_bumps.toml : bump feed points for static IR drop\n")
        stream.write("# ==============================================================================\n")
        stream.write(f"# {columns} x {rows} bumps on a {BUMP_PITCH:.0f} um pitch, VDD and VSS alternating, "
                     f"with {PAD_SIZE:.0f} um pads.\n")
        stream.write("# Written by flow/cluster/bumps.py from the floorplan's grid.\n\n[power]\n")
        for net, points in sources.items():
            stream.write(f"sources.{net} = [\n")
            for start in range(0, len(points), 4):
                stream.write("    " + ", ".join(points[start:start + 4]) + ",\n")
            stream.write("]\n")
    print(f"bumps: {columns} x {rows}, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points")


if __name__ == "__main__":
    main()
