#!/usr/bin/env python3
# ==============================================================================
# power_table.py : full-load power by level and group
# ==============================================================================
"""Power by level and group from sign-off's per-instance power reports.

    power_table.py TILE_TSV CLUSTER_TSV [--tiles N] [--macro-mw CELL=MW ...]
                   [--top N] [--label TEXT]

Each TSV is power/instances.tsv of a sign-off run (instance, cell, internal,
switching, leakage and total power in W). A tile counts with its own run,
as sign-off counts it at the cluster. Every row must parse and fall into a
group, or the script stops with an error.
"""

import argparse
import collections
import csv
import re
import sys

FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = [
    "Clock network (tree buffers and clock gates)",
    "Registers and lockup latches",
    "Datapath and control logic",
    "Repeaters, port and hold buffers",
    "SRAM macros (Liberty)",
    "SRAM macros (3 mW each, declared)",
    "Leakage",
]

CLOCK_NAMES = ("clkbuf", "clk_trunk", "clk_tap", "clk_registers", "apb_pclk_delay")
REPAIR_NAMES = ("rebuffer", "load", "max", "input", "output", "hold", "split", "wire")


def group_of(instance, cell):
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    if cell.startswith("fakeram"):
        return "SRAM macros (Liberty)"
    if cell.startswith("ICG") or (cell.startswith(("BUF", "INV")) and instance.startswith(CLOCK_NAMES)):
        return "Clock network (tree buffers and clock gates)"
    if cell.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "Registers and lockup latches"
    if cell.startswith(("BUF", "INV", "HB")) and instance.startswith(REPAIR_NAMES):
        return "Repeaters, port and hold buffers"
    if re.match(r"[A-Z][A-Za-z0-9]*x[0-9p]+[A-Za-z]*_ASAP7_75t_(R|L|SL)$", cell):
        return "Datapath and control logic"
    raise ValueError(f"no group for {instance} ({cell})")


def read(path, skip_cells=()):
    totals = collections.defaultdict(float)
    counts = collections.Counter()
    top = []
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != FIELDS:
            raise ValueError(f"{path}: header {header} is not {FIELDS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(FIELDS):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            instance, cell = row[0], row[1]
            try:
                internal, switching, leakage = (float(value) for value in row[2:5])
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable power {row[2:5]}") from None
            if cell in skip_cells:
                continue
            group = group_of(instance, cell)
            if group is None:
                continue
            totals[group] += internal + switching
            totals["Leakage"] += leakage
            counts[group] += 1
            top.append((internal + switching + leakage, instance, cell))
    if not counts:
        raise ValueError(f"{path}: no instance")
    return totals, counts, sorted(top, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tile")
    parser.add_argument("cluster")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW")
    parser.add_argument("--top", type=int, default=0, help="list the N largest instances of each level")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    declared = {}
    for item in args.macro_mw:
        name, _, value = item.partition("=")
        declared[name] = float(value)

    try:
        tile, tile_counts, tile_top = read(args.tile)
        spine, spine_counts, spine_top = read(args.cluster, skip_cells=("floe_tile",))
    except (OSError, ValueError) as error:
        sys.exit(f"power_table: {error}")

    srams = spine_counts["SRAM macros (Liberty)"]
    spine["SRAM macros (3 mW each, declared)"] = sum(declared.values()) * srams / 1000.0 if declared else 0.0

    tile_mw = {group: tile[group] * 1000.0 for group in GROUPS}
    spine_mw = {group: spine[group] * 1000.0 for group in GROUPS}
    print(f"{'Group':48s} {'one tile':>9s} {'tiles':>9s} {'spine':>9s} {'cluster':>9s}  {args.label}")
    for group in GROUPS:
        tiles = tile_mw[group] * args.tiles
        print(f"{group:48s} {tile_mw[group]:9.2f} {tiles:9.2f} {spine_mw[group]:9.2f} {tiles + spine_mw[group]:9.2f}")
    tile_total = sum(tile_mw.values())
    spine_total = sum(spine_mw.values())
    print(f"{'Total':48s} {tile_total:9.2f} {tile_total * args.tiles:9.2f} {spine_total:9.2f} "
          f"{tile_total * args.tiles + spine_total:9.2f}")

    for name, counts in (("tile", tile_counts), ("spine", spine_counts)):
        print(f"cells {name}: " + ", ".join(f"{group} {count}" for group, count in sorted(counts.items())))
    for name, top in (("tile", tile_top), ("spine", spine_top)):
        for power, instance, cell in top[:args.top]:
            print(f"largest {name}: {power * 1e6:8.1f} uW {cell} {instance}")


if __name__ == "__main__":
    main()
