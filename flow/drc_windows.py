#!/usr/bin/env python3
"""Windows that sign-off's DRC ran on, over several runs of one level.

On ASAP7 sign-off's drc check runs the deck on a sample of the die's 10 um
windows and keeps each window's clip as drc/windowN.gds in its run folder.
This script reads the clips of each run folder given, finds the window each
one covers, and prints the windows of every run and of their union. It
fails when a run's report is missing or unreadable, when a run has neither
clips nor saved windows, when a clip cannot be placed on exactly one
window, when the windows found differ in number from the run's own note,
when a run's drc check did not pass, or when the union covers less than
--min of the die.

    drc_windows.py --min 0.9 [--list] [--save] RUN_FOLDER [RUN_FOLDER ...]
        [--earlier RUN_FOLDER ... --changed COL,ROW ...]

A cluster run folder takes about 2 GB, nearly all of it clips. With --save
the windows found in a folder's clips are written to drc/windows.json there,
with the grid, the note's counts, the level and the SHA-256 of the folder's
report.json, so the clips can be deleted afterwards. A folder without clips
is counted from its windows.json, which must hold the hash of the report as
it stands and the counts of its note. Where both are present the clips are
read again and must give the saved windows.

Runs given with --earlier were made on an earlier layout that differs from
the current one only in the windows named by --changed; their windows count
except those.

The die is divided into an even grid of ceil(W / 10) by ceil(H / 10)
windows, which the run's note ("ran on N of the die's M windows") must
confirm. A clip holds the shapes that touch its window or lie within a
small margin of it, uncut, so each layer's extent (the die boundary layer
aside) meets the window grown by that margin, and most layers' extents,
grown by it, cover the window whole. The clip's window is the one that the
most layers' extents, grown by HALO_UM, cover whole; then the one that
needs the smallest margin for every layer to meet it, which must be less
than HALO_UM; then the one with the larger overlap with the layers'
extents. A tie on all three fails.
"""

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)
WINDOW_UM = 10.0
HALO_UM = 5.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SAVED_KEYS = ("level", "report_sha256", "total", "checked", "grid", "windows")


def fail(text):
    print(f"drc-windows: FAIL: {text}")
    sys.exit(1)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, "rb") as handle:
        content = handle.read()
    try:
        report = json.loads(content)
    except ValueError as error:
        fail(f"{path}: {error}")
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{path} has no drc check")
    if drc.get("status") != "pass":
        fail(f"{path}: drc is {drc.get('status')}, not pass")
    counts = [NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{path}: no note gives the windows checked")
    checked, total = (int(value) for value in counts[0].groups())
    figures = drc.get("figures", {})
    violations = figures.get("drc_violations", {}).get("value")
    if violations != 0:
        fail(f"{path}: drc_violations is {violations}")
    return report.get("top"), checked, total, hashlib.sha256(content).hexdigest()


def clip_extents(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    top = tops[0]
    die = None
    extents = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
        else:
            extents.append(box)
    if die is None:
        fail(f"{path}: no die boundary (layer {BOUNDARY[0]}/{BOUNDARY[1]})")
    if len(extents) < 3:
        fail(f"{path}: only {len(extents)} layers hold shapes")
    return die, extents


def gap(low_a, high_a, low_b, high_b):
    return max(0.0, low_b - high_a, low_a - high_b)


def margin_needed(window, extents):
    return max(max(gap(window.left, window.right, box.left, box.right),
                   gap(window.bottom, window.top, box.bottom, box.top)) for box in extents)


def covers(outer, inner):
    return (outer.left <= inner.left and inner.right <= outer.right
            and outer.bottom <= inner.bottom and inner.top <= outer.top)


def place_clip(path, die, columns, rows, extents):
    width = die.width() / columns
    height = die.height() / rows
    scores = []
    for column in range(columns):
        for row in range(rows):
            window = db.DBox(die.left + column * width, die.bottom + row * height,
                             die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            margin = round(margin_needed(window, extents), 3)
            covering = sum(1 for box in extents if covers(box.enlarged(HALO_UM, HALO_UM), window))
            overlap = round(sum((box & window).area() for box in extents), 3)
            scores.append(((-covering, margin, -overlap), column, row))
    scores.sort()
    best, second = scores[0], scores[1]
    if best[0][1] >= HALO_UM:
        fail(f"{path}: the best window ({best[1]}, {best[2]}) needs a margin of {best[0][1]:.3f} um")
    if second[0] == best[0]:
        fail(f"{path}: windows ({best[1]}, {best[2]}) and ({second[1]}, {second[2]}) fit equally")
    return best[1], best[2]


def read_saved(path):
    try:
        with open(path) as handle:
            saved = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not isinstance(saved, dict) or sorted(saved) != sorted(SAVED_KEYS):
        fail(f"{path}: keys are not {', '.join(SAVED_KEYS)}")
    return saved


def is_pair(value):
    return isinstance(value, list) and len(value) == 2 and all(type(item) is int for item in value)


def saved_windows(path, saved, top, checked, total, digest):
    if saved["report_sha256"] != digest:
        fail(f"{path}: report.json has changed since the windows were saved")
    if (saved["level"], saved["checked"], saved["total"]) != (top, checked, total):
        fail(f"{path}: {saved['level']} with {saved['checked']} of {saved['total']} windows,"
             f" but the report gives {top} with {checked} of {total}")
    grid = saved["grid"]
    if not is_pair(grid) or min(grid) < 1 or grid[0] * grid[1] != total:
        fail(f"{path}: grid {grid} does not hold {total} windows")
    windows = saved["windows"]
    if not isinstance(windows, list) or not all(is_pair(window) for window in windows):
        fail(f"{path}: windows are not a list of COL,ROW pairs")
    found = set(tuple(window) for window in windows)
    if len(found) != len(windows) or windows != sorted(windows):
        fail(f"{path}: windows are not sorted and distinct")
    outside = [window for window in windows
               if not (0 <= window[0] < grid[0] and 0 <= window[1] < grid[1])]
    if outside:
        fail(f"{path}: window {outside[0]} lies outside the {grid[0]} x {grid[1]} grid")
    if len(found) != checked:
        fail(f"{path}: {len(found)} windows, but the note gives {checked}")
    return top, total, tuple(grid), found


def windows_of(folder, save):
    top, checked, total, digest = read_report(folder)
    saved_path = os.path.join(folder, "drc", "windows.json")
    saved = read_saved(saved_path) if os.path.exists(saved_path) else None
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not clips:
        if saved is None:
            fail(f"{folder}/drc holds no window clips and no windows.json")
        return saved_windows(saved_path, saved, top, checked, total, digest)

    found = set()
    die_seen = None
    for clip in sorted(clips):
        die, extents = clip_extents(clip)
        if die_seen is None:
            die_seen = die
        elif die != die_seen:
            fail(f"{clip}: die {die} differs from {die_seen}")
        columns = math.ceil(die.width() / WINDOW_UM)
        rows = math.ceil(die.height() / WINDOW_UM)
        if columns * rows != total:
            fail(f"{folder}: a {columns} x {rows} grid is not the note's {total} windows")
        column, row = place_clip(clip, die, columns, rows, extents)
        if (column, row) in found:
            fail(f"{clip}: window ({column}, {row}) found twice in one run")
        found.add((column, row))
    if len(found) != checked:
        fail(f"{folder}: {len(found)} clips, but the note gives {checked} windows")

    record = {"level": top, "report_sha256": digest, "total": total, "checked": checked,
              "grid": [columns, rows], "windows": [list(window) for window in sorted(found)]}
    if saved is not None and saved != record:
        differing = [key for key in SAVED_KEYS if saved[key] != record[key]]
        fail(f"{saved_path}: {', '.join(differing)} differ from the clips and report")
    if save:
        with open(saved_path, "w") as handle:
            json.dump(record, handle)
            handle.write("\n")
    return top, total, (columns, rows), found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--min", type=float, required=True, help="share of the die the union must cover")
    parser.add_argument("--list", action="store_true", help="print each run's windows")
    parser.add_argument("--save", action="store_true", help="write drc/windows.json in each run read from clips")
    parser.add_argument("--earlier", action="append", default=[],
                        help="a run on an earlier layout, counted outside the changed windows")
    parser.add_argument("--changed", action="append", default=[],
                        help="COL,ROW of a window in which the earlier layout differs")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    changed = set()
    for text in args.changed:
        try:
            column, row = (int(value) for value in text.split(","))
        except ValueError:
            fail(f"--changed {text} is not COL,ROW")
        changed.add((column, row))
    if args.earlier and not changed:
        fail("--earlier runs need the --changed windows")

    union = set()
    level = grid = total = None
    for folder in args.runs + args.earlier:
        top, count, shape, found = windows_of(folder, args.save)
        if folder in args.earlier:
            found = found - changed
        if level is None:
            level, total, grid = top, count, shape
        elif (top, count, shape) != (level, total, grid):
            fail(f"{folder}: {top} with {count} windows, unlike {level} with {total}")
        new = len(found - union)
        union |= found
        label = os.path.basename(os.path.normpath(folder))
        if folder in args.earlier:
            label += " (earlier layout)"
        print(f"{label}: {len(found)} windows, {new} new, union {len(union)} of {total}"
              f" ({100.0 * len(union) / total:.1f}%)")
        if args.list:
            print("    " + " ".join(f"{c},{r}" for c, r in sorted(found)))

    share = len(union) / total
    verdict = "PASS" if share >= args.min else "FAIL"
    print(f"drc-windows {level}: {len(union)} of {total} windows ({100.0 * share:.1f}%,"
          f" at least {100.0 * args.min:.0f}%) over {len(args.runs) + len(args.earlier)} runs: {verdict}")
    if verdict != "PASS":
        missing = sorted(set((c, r) for c in range(grid[0]) for r in range(grid[1])) - union)
        print("    not checked: " + " ".join(f"{c},{r}" for c, r in missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
