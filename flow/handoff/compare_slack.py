#!/usr/bin/env python3
# ==============================================================================
# compare_slack.py : hand-off slack table against sign-off
# ==============================================================================

import argparse
import hashlib
import json
import re
import sys

CHECKS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")
REQUIRED = ("setup", "hold")


def fail(message):
    sys.exit(f"compare_slack: FAIL, {message}")


def read_slack(paths, top, modes, corners):
    found = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        if not lines:
            fail(f"{path} is empty")
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 8 or fields[0] != "slack" or \
                    not re.fullmatch(r"-?\d+\.\d+", fields[5]):
                fail(f"unparsed line in {path}: {line!r}")
            _, level, mode, corner, check, slack, start, end = fields
            if level != top or mode not in modes or corner not in corners:
                fail(f"{path} holds {level} {mode} {corner}, not one of this table's")
            if (mode, corner, check) in found:
                fail(f"{mode} {corner} {check} is given twice")
            found[(mode, corner, check)] = (float(slack), start, end)

    for mode in modes:
        for corner in corners:
            for check in REQUIRED:
                if (mode, corner, check) not in found:
                    fail(f"no {check} slack for {mode} at {corner}")
    return found


def read_signoff(path, layout):
    try:
        with open(path) as stream:
            report = json.load(stream)
        items = report["checks"]["slack"]["items"]
        inputs = report["inputs"]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        fail(f"{path} has no slack items or inputs")

    # The report must be of the layout whose files are handed off
    try:
        with open(layout, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
    except OSError as error:
        fail(f"cannot read {layout}: {error.strerror}")
    if inputs.get(layout) != digest:
        fail(f"{path} was not made from this {layout}")

    figures = {}
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[0] not in CHECKS:
            continue
        match = re.match(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", item.get("text", ""))
        if not match:
            fail(f"unparsed sign-off item {item.get('name')}: {item.get('text')!r}")
        figures[tuple(parts[1:]) + (parts[0],)] = float(match.group(1)) * 1000.0
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--signoff")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--output", required=True)
    parser.add_argument("slack", nargs="+")
    args = parser.parse_args()

    modes = args.modes.split()
    corners = args.corners.split()
    found = read_slack(args.slack, args.top, modes, corners)

    signoff = {}
    if args.signoff:
        if not args.layout:
            fail("--signoff needs --def, the layout that the report must be of")
        signoff = read_signoff(args.signoff, args.layout)
        for mode in modes:
            for corner in corners:
                for check in REQUIRED:
                    if (mode, corner, check) not in signoff:
                        fail(f"{args.signoff} has no item {check}/{mode}/{corner}")

    keys = sorted(set(found) | set(key for key in signoff if key[0] in modes and key[1] in corners),
                  key=lambda key: (modes.index(key[0]), corners.index(key[1]), CHECKS.index(key[2])
                                   if key[2] in CHECKS else len(CHECKS)))
    rows = []
    misses = []
    for key in keys:
        mode, corner, check = key
        ours = found.get(key)
        theirs = signoff.get(key)
        if theirs is not None and ours is None:
            misses.append(f"{check}/{mode}/{corner} is in the sign-off report only")
            result = "MISSING"
        elif theirs is not None:
            gap = ours[0] - theirs
            result = "ok" if abs(gap) <= args.tolerance_ps else "FAIL"
            if result == "FAIL":
                misses.append(f"{check}/{mode}/{corner} differs by {gap:+.1f} ps")
        else:
            result = ""
        rows.append((mode, corner, check,
                     f"{ours[0]:.1f}" if ours else "-",
                     f"{theirs:.1f}" if theirs is not None else "-",
                     f"{ours[0] - theirs:+.1f}" if ours and theirs is not None else "-",
                     result,
                     f"{ours[1]} -> {ours[2]}" if ours else ""))

    header = ("Mode", "Corner", "Check", "Hand-off ps", "Sign-off ps", "Gap ps", "Result", "Worst path (hand-off)")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(7)]
    lines = [f"{args.top}: worst slack from the hand-off files in a plain timer session"]
    if args.signoff:
        lines.append(f"against {args.signoff}, tolerance {args.tolerance_ps:g} ps")
    else:
        lines.append("no sign-off report given, so nothing is compared")
    lines.append("")
    for row in [header] + rows:
        cells = [row[index].rjust(widths[index]) if index in (3, 4, 5) else row[index].ljust(widths[index])
                 for index in range(7)]
        lines.append("  ".join(cells + [row[7]]).rstrip())
    verdict = "FAIL" if misses else "PASS"
    lines.append("")
    lines.append(f"compare_slack {args.top}: {verdict}, {len(rows)} items" +
                 (f", {len(misses)} over the tolerance or missing" if misses else ""))
    text = "\n".join(lines) + "\n"

    print(text, end="")
    for miss in misses:
        print(f"  {miss}")
    if misses:
        return 1
    with open(args.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
