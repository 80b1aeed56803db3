#!/usr/bin/env python3
# ==============================================================================
# tile_insertion.py : tile clock insertion delay from its Liberty view
# ==============================================================================
"""Prints the mean of the tile's shortest and longest clock tree path, in ps,
at the given input slew, from the min and max clock_tree_path arcs of its
clock pin in a Liberty view written by the flow."""

import argparse
import bisect
import re
import sys


def table(text, name):
    match = re.search(r"lu_table_template\(%s\)\s*\{[^}]*index_1\(\"([^\"]+)\"\)" % re.escape(name), text)
    if not match:
        sys.exit(f"tile_insertion: no template {name}")
    return [float(value) for value in match.group(1).split(",")]


def interpolate(index, values, slew):
    if slew <= index[0]:
        return values[0]
    if slew >= index[-1]:
        return values[-1]
    upper = bisect.bisect_left(index, slew)
    low, high = index[upper - 1], index[upper]
    share = (slew - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("slew", type=float, help="input slew at the clock pin, ps")
    parser.add_argument("--pin", default="clk")
    arguments = parser.parse_args()

    text = open(arguments.liberty).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit("tile_insertion: the Liberty view's time unit is not 1ps")
    pin = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(arguments.pin), text)
    if not pin:
        sys.exit(f"tile_insertion: no pin {arguments.pin}")
    body = text[pin.end():]
    end = re.search(r'\n    pin\(', body)
    body = body[:end.start()] if end else body

    paths = {}
    for kind in ("min", "max"):
        arc = re.search(r"timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)"
                        % kind, body)
        if not arc:
            sys.exit(f"tile_insertion: pin {arguments.pin} has no {kind}_clock_tree_path rise arc")
        values = [float(value) for value in arc.group(2).split(",")]
        index = table(text, arc.group(1))
        if len(index) != len(values):
            sys.exit(f"tile_insertion: {kind}_clock_tree_path has {len(values)} values for {len(index)} slews")
        paths[kind] = interpolate(index, values, arguments.slew)

    print(f"{(paths['min'] + paths['max']) / 2:.2f}")


if __name__ == "__main__":
    main()
