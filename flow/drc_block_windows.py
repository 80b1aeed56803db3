#!/usr/bin/env python3
# ==============================================================================
# drc_block_windows.py : drc windows inside hardened blocks
# ==============================================================================
"""Counts the 10 um windows of a level that lie wholly inside a placed block.

    drc_block_windows.py --block floe_tile --size 91.584x62.100 DEF UNION_TXT

DEF is the level's final DEF, UNION_TXT the output of drc_windows.py (its
"not checked:" line). A window counts as inside when it lies within one
placement of the block, whose outline is --size whatever its orientation
(the block is placed unrotated or mirrored only).
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0


def fail(text):
    print(f"drc-block-windows: FAIL: {text}")
    sys.exit(1)


def read_def(path, block):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    places = re.findall(rf"- (\S+) {re.escape(block)} \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not places:
        fail(f"{path}: no placed instance of {block}")
    for name, _, _, orient in places:
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"{path}: {name} is placed {orient}, which turns its outline")
    return die, [(int(x) / scale, int(y) / scale) for _, x, y, _ in places]


def read_unchecked(path):
    try:
        lines = [line for line in open(path) if line.strip().startswith("not checked:")]
    except OSError as error:
        fail(str(error))
    if len(lines) != 1:
        fail(f"{path}: {len(lines)} 'not checked:' lines, expected one")
    unchecked = set()
    for word in lines[0].split(":", 1)[1].split():
        try:
            column, row = (int(value) for value in word.split(","))
        except ValueError:
            fail(f"{path}: window '{word}' is not COL,ROW")
        unchecked.add((column, row))
    return unchecked


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block", required=True)
    parser.add_argument("--size", required=True, help="WIDTHxHEIGHT of the block in um")
    parser.add_argument("def_file")
    parser.add_argument("union")
    args = parser.parse_args()
    try:
        width, height = (float(value) for value in args.size.split("x"))
    except ValueError:
        fail(f"--size {args.size} is not WIDTHxHEIGHT")

    die, places = read_def(args.def_file, args.block)
    unchecked = read_unchecked(args.union)
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    step_x = (die[2] - die[0]) / columns
    step_y = (die[3] - die[1]) / rows
    if any(not (0 <= column < columns and 0 <= row < rows) for column, row in unchecked):
        fail(f"{args.union}: a window lies outside the {columns} x {rows} grid")

    inside = set()
    for column in range(columns):
        for row in range(rows):
            left = die[0] + column * step_x
            bottom = die[1] + row * step_y
            for x, y in places:
                if x <= left and left + step_x <= x + width and y <= bottom and bottom + step_y <= y + height:
                    inside.add((column, row))
    others = columns * rows - len(inside)
    print(f"drc-block-windows {args.block}: {len(places)} placements, {len(inside)} of {columns * rows} windows"
          f" inside them, {len(inside - unchecked)} drawn; {others - len(unchecked - inside)} of the other"
          f" {others} drawn")


if __name__ == "__main__":
    main()
