#!/usr/bin/env python3
# ==============================================================================
# abstract_pins.py : join a pin's own wires to the pin in the abstract
# ==============================================================================
"""The abstract writer keeps the wires of a pin's own net as obstructions, so
a wire of the parent that ends on the pin ends beside an obstruction, and the
router's checker reports the parent's end-of-line rules against it. Every
obstruction rectangle that touches a pin on its layer, directly or through
other such rectangles, is the same metal as the pin and becomes part of it.
Rectangles that reach inside the edge band of --band um belong to the flow's
cover obstruction, which the writer merges and cuts into strips, and are
never joined.

The writer leaves out cut layers. --cuts names a file of the tile's own cuts
("LAYER XMIN YMIN XMAX YMAX" in um, one a line), which go into the OBS block
so that the parent's router keeps its own cuts at spacing from them."""

import argparse
import collections
import re
import sys

GRID = 2.0


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def cells_of(rect):
    for x in range(int(rect[0] // GRID), int(rect[2] // GRID) + 1):
        for y in range(int(rect[1] // GRID), int(rect[3] // GRID) + 1):
            yield x, y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--band", type=float, required=True, help="width of the uncovered edge band, um")
    parser.add_argument("--cuts", required=True, help="file of cut rectangles to add as obstructions")
    arguments = parser.parse_args()

    cuts = collections.defaultdict(list)
    for number, line in enumerate(open(arguments.cuts), 1):
        words = line.split()
        if len(words) != 5 or not re.fullmatch(r"V\d+", words[0]):
            sys.exit("abstract_pins: %s line %d is not a cut: %r" % (arguments.cuts, number, line))
        try:
            rect = [float(value) for value in words[1:]]
        except ValueError:
            sys.exit("abstract_pins: %s line %d is not a cut: %r" % (arguments.cuts, number, line))
        if rect[0] >= rect[2] or rect[1] >= rect[3]:
            sys.exit("abstract_pins: %s line %d is an empty rectangle" % (arguments.cuts, number))
        cuts[words[0]].append("RECT %.3f %.3f %.3f %.3f ;" % tuple(rect))
    if not cuts:
        sys.exit("abstract_pins: no cuts in %s" % arguments.cuts)

    lines = open(arguments.lef_in).read().split("\n")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", "\n".join(lines), re.M)
    if not size:
        sys.exit("abstract_pins: no SIZE in %s" % arguments.lef_in)
    width, height = float(size.group(1)), float(size.group(2))
    band = arguments.band

    def in_cover(rect):
        return rect[2] > band and rect[0] < width - band and rect[3] > band and rect[1] < height - band

    # Pins and their port rectangles, by layer
    pin_rects = collections.defaultdict(list)
    pin_end = {}
    pin = None
    layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin:
            pin_end[pin] = number
            pin = None
        elif words[0] == "OBS":
            obs_start = number
        elif obs_start is not None and obs_end is None and line.strip() == "END":
            obs_end = number
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin_rects[layer].append((pin, tuple(float(value) for value in words[1:5])))
    if obs_start is None or obs_end is None or not pin_end:
        sys.exit("abstract_pins: no pins or no OBS block in %s" % arguments.lef_in)

    # Obstruction rectangles on the pin layers, with a grid index
    obstructions = []
    layer = None
    for number in range(obs_start + 1, obs_end):
        words = lines[number].split()
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT" and layer in pin_rects:
            rect = tuple(float(value) for value in words[1:5])
            if not in_cover(rect):
                obstructions.append((number, layer, rect))
    index = collections.defaultdict(list)
    for position, (_, layer, rect) in enumerate(obstructions):
        for cell in cells_of(rect):
            index[layer, cell].append(position)

    # Flood from every pin rectangle through touching obstructions
    owner = {}
    for layer, rects in pin_rects.items():
        for name, rect in rects:
            queue = [rect]
            while queue:
                current = queue.pop()
                for cell in cells_of(current):
                    for position in index[layer, cell]:
                        if not touches(current, obstructions[position][2]):
                            continue
                        if position in owner:
                            if owner[position] != name:
                                sys.exit("abstract_pins: pins %s and %s touch the same metal on %s"
                                         % (owner[position], name, layer))
                            continue
                        owner[position] = name
                        queue.append(obstructions[position][2])

    # Rewrite: joined rectangles leave the OBS block and go into a new port
    joined = collections.defaultdict(lambda: collections.defaultdict(list))
    removed = set()
    for position, name in owner.items():
        number, layer, rect = obstructions[position]
        joined[name][layer].append(lines[number].strip())
        removed.add(number)

    # The joined rectangles go into the pin's last port, ahead of its END
    port_end = {}
    for name, end in pin_end.items():
        if lines[end - 1].strip() != "END":
            sys.exit("abstract_pins: pin %s does not end with a port" % name)
        port_end[end - 1] = name
    output = []
    for number, line in enumerate(lines):
        if number in removed:
            continue
        name = port_end.get(number)
        if name in joined:
            for layer, rects in sorted(joined[name].items()):
                output.append("      LAYER %s ;" % layer)
                output.extend("        " + rect for rect in rects)
        if number == obs_end:
            for layer, rects in sorted(cuts.items()):
                output.append("    LAYER %s ;" % layer)
                output.extend("      " + rect for rect in rects)
        output.append(line)

    # An OBS block must keep a layer statement ahead of every rectangle
    cleaned = []
    for line in output:
        if cleaned and line.strip().startswith("LAYER") and cleaned[-1].strip().startswith("LAYER") \
                and cleaned[-1].startswith("    LAYER"):
            cleaned[-1] = line
            continue
        cleaned.append(line)
    open(arguments.lef_out, "w").write("\n".join(cleaned))
    print("abstract_pins: %d obstruction rectangles joined to %d pins; %d cuts added (%s)"
          % (len(removed), len(joined), sum(len(rects) for rects in cuts.values()),
             ", ".join("%s %d" % (layer, len(rects)) for layer, rects in sorted(cuts.items()))))


if __name__ == "__main__":
    main()
