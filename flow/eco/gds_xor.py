#!/usr/bin/env python3
# ==============================================================================
# gds_xor.py : layer-by-layer XOR of two releases' GDS
# ==============================================================================

import argparse
import hashlib
import math
import os
import re
import sys

import klayout.db as db

DIE_AREA = (235, 0)
WINDOW_UM = 10.0
LISTED_BOXES = 10


def fail(text):
    print(f"gds_xor: FAIL, {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_layer_names(path):
    """GDS layer and datatype to the kit's name, from its layer properties"""
    names = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for layer, datatype, name, purpose in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(.*?)\s*</name>", text):
        names[(int(layer), int(datatype))] = name if purpose == "drawing" else f"{name}.{purpose.replace(' ', '_')}"
    if not names:
        fail(f"{path} names no layers")
    return names


def read_allowed(path, level):
    """Frozen layers that may change at this level, each with its reason"""
    allowed = {}
    if not path:
        return allowed
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split(maxsplit=2)
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3:
            fail(f"{path}:{number}: a row is LEVEL LAYER REASON")
        if words[0] == level:
            allowed[words[1]] = words[2]
    return allowed


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    with open(path, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    return layout, tops[0], digest


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def die_of(layout, top, path):
    index = layers_of(layout).get(DIE_AREA)
    if index is None:
        fail(f"{path} has no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
    region = db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        fail(f"{path} has no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
    return region.bbox().to_dtype(layout.dbu)


# ------------------------------------------------------------------------------
# Windows of the DRC sample grid
# ------------------------------------------------------------------------------
def windows_near(boxes, die, margin):
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    width = die.width() / columns
    height = die.height() / rows
    found = set()
    for box in boxes:
        grown = box.enlarged(margin, margin)
        first_column = max(0, math.floor((grown.left - die.left) / width))
        last_column = min(columns - 1, math.floor((grown.right - die.left) / width))
        first_row = max(0, math.floor((grown.bottom - die.bottom) / height))
        last_row = min(rows - 1, math.floor((grown.top - die.bottom) / height))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                found.add((column, row))
    return sorted(found), columns, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the revision")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--open", required=True, help="layer names that the revision may change")
    parser.add_argument("--allowed", help="file of LEVEL LAYER REASON rows for frozen layers that may change")
    parser.add_argument("--margin-um", type=float, default=1.0, help="reach of a difference into the windows")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    parser.add_argument("--boxes", required=True, help="every difference's box, one a line")
    parser.add_argument("--windows", required=True, help="windows within the margin of a difference, COL,ROW")
    args = parser.parse_args()

    names = read_layer_names(args.layers)
    open_layers = set(args.open.split())
    allowed = read_allowed(args.allowed, args.level)
    before, before_top, before_digest = read_gds(args.before)
    after, after_top, after_digest = read_gds(args.after)
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} and {after_top.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu}")
    die = die_of(before, before_top, args.before)
    if die != die_of(after, after_top, args.after):
        fail("the die areas differ")

    # XOR of each layer, hierarchically
    store = db.DeepShapeStore()
    store.threads = args.threads
    before_layers = layers_of(before)
    after_layers = layers_of(after)
    rows = []
    all_boxes = []
    for key in sorted(set(before_layers) | set(after_layers)):
        if key == DIE_AREA:
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        base = name.split(".")[0]
        empty = db.Region()
        old = db.Region(before_top.begin_shapes_rec(before_layers[key]), store) if key in before_layers else empty
        new = db.Region(after_top.begin_shapes_rec(after_layers[key]), store) if key in after_layers else empty
        difference = (old ^ new).merged()
        polygons = [polygon.bbox().to_dtype(before.dbu) for polygon in difference.each()] \
            if not difference.is_empty() else []
        if difference.is_empty():
            state = "equal"
        elif base in open_layers:
            state = "changed"
        elif base in allowed or name in allowed:
            state = "changed, allowed"
        else:
            state = "CHANGED, FROZEN"
        area = difference.area() * before.dbu ** 2 if polygons else 0.0
        rows.append((name, key, len(polygons), area, polygons, state))
        all_boxes += [(name, box) for box in polygons]

    windows, columns, grid_rows = windows_near([box for _, box in all_boxes], die, args.margin_um)
    changed = [row for row in rows if row[2]]
    frozen = [row for row in changed if row[5] == "CHANGED, FROZEN"]
    masks = sorted({row[0].split(".")[0] for row in changed})

    # Report
    lines = [f"GDS XOR of {args.level} by layer",
             f"before  {args.before}  sha256 {before_digest}",
             f"after   {args.after}  sha256 {after_digest}",
             f"Layers {' '.join(args.open.split())} may change; every other layer must be equal"
             + (f", but {', '.join(f'{layer} ({reason})' for layer, reason in sorted(allowed.items()))}" if allowed else "")
             + ".",
             ""]
    lines.append(f"{'Layer':<14} {'GDS':>7} {'Shapes':>7} {'Area um2':>10}  {'Extent of the differences':<34} Result")
    for name, key, count, area, polygons, state in rows:
        extent = "-"
        if polygons:
            box = polygons[0]
            for other in polygons[1:]:
                box = box + other
            extent = f"({box.left:.3f},{box.bottom:.3f})-({box.right:.3f},{box.top:.3f})"
        lines.append(f"{name:<14} {f'{key[0]}/{key[1]}':>7} {count:>7} {area:>10.4f}  {extent:<34} {state}")
    lines.append("")
    for name, key, count, area, polygons, state in changed:
        lines.append(f"{name} differs at:")
        for box in polygons[:LISTED_BOXES]:
            lines.append(f"    ({box.left:.3f},{box.bottom:.3f})-({box.right:.3f},{box.top:.3f})")
        if count > LISTED_BOXES:
            lines.append(f"    and {count - LISTED_BOXES} more, in {args.boxes}")
    if changed:
        lines.append("")
    lines.append(f"Masks changed: {', '.join(masks) if masks else 'none'}")
    lines.append(f"Frozen masks changed: {', '.join(row[0] for row in frozen) if frozen else 'none'}")
    lines.append(f"Windows of the {columns} x {grid_rows} grid of {WINDOW_UM:g} um within {args.margin_um:g} um "
                 f"of a difference: {len(windows)} ({' '.join(f'{c},{r}' for c, r in windows) or 'none'})")
    verdict = "FAIL" if frozen else "PASS"
    lines.append(f"gds_xor {args.level}: {verdict}, {len(masks)} masks changed, {len(frozen)} frozen layers changed")
    text = "\n".join(lines) + "\n"
    print(text, end="")

    with open(args.report, "w") as stream:
        stream.write(text)
    with open(args.boxes, "w") as stream:
        stream.write(f"# differences of {args.after} against {args.before}, um: LAYER X1 Y1 X2 Y2\n")
        for name, box in all_boxes:
            stream.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
    with open(args.windows, "w") as stream:
        stream.write(f"# {args.level}: windows of the {columns} x {grid_rows} grid of {WINDOW_UM:g} um within "
                     f"{args.margin_um:g} um of a difference, COL,ROW from the lower left\n")
        for column, row in windows:
            stream.write(f"{column},{row}\n")
    return 1 if frozen else 0


if __name__ == "__main__":
    sys.exit(main())
