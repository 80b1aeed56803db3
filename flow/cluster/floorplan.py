#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : cluster outline, tile and SRAM places, port pins
# ==============================================================================

import argparse
import math
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACKS = {
    "M3": (0.036, 0.009),
    "M4": (0.048, 0.012),
    "M5": (0.048, 0.012),
}

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------
EDGE_MARGIN = 5.0       # port buffers between the die edge and the tiles
CHANNEL = 8.0           # between tiles of one row
SPINE_HEIGHT = 50.0     # SRAM height plus room for its hold buffers
BANK_GAP = 16.0         # bank logic between the two SRAMs of a pair
PIN_DEPTH = 0.5
WEST_PIN_PITCH = 0.384  # eight M4 tracks
CLOCK_CLEARANCE = 1.536


def snap(value, step, offset=0.0):
    return round((value - offset) / step) * step + offset


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_lef(path, macro):
    """Size and pin centres of one macro."""
    text = open(path).read()
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}\b", text, re.S).group(1)
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        layer = re.search(r"LAYER\s+(\S+)", pin).group(1)
        x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin).groups())
        pins[name] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
    return width, height, pins


def read_netlist(path, top):
    """Port bits of the top, and instances by master."""
    text = open(path).read()
    module = re.search(rf"module\s+{top}\b(.*?)endmodule", text, re.S).group(1)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module, re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
            else:
                ports.append((name, direction))
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", module, re.M):
        instances.setdefault(master, []).append(name.lstrip("\\"))
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="floe_cluster")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist, args.top)
    tile_width, tile_height, tile_pins = read_lef(args.tile_lef, "floe_tile")
    sram_width, sram_height, _ = read_lef(args.sram_lef, "fakeram_256x64")

    # --------------------------------------------------------------------------
    # Outline
    # --------------------------------------------------------------------------
    die_width = snap_up(2 * EDGE_MARGIN + 4 * tile_width + 3 * CHANNEL, SITE_WIDTH)
    die_height = snap_up(2 * EDGE_MARGIN + 2 * tile_height + SPINE_HEIGHT, ROW_HEIGHT)
    core_margin = 2 * ROW_HEIGHT
    core_box = (core_margin, core_margin, snap(die_width - core_margin, SITE_WIDTH),
                snap(die_height - core_margin, ROW_HEIGHT))

    lines = [
        f"set die_box  {{0 0 {die_width:.3f} {die_height:.3f}}}",
        "set core_box {" + " ".join(f"{value:.3f}" for value in core_box) + "}",
    ]
    macros = []
    pins = []

    # --------------------------------------------------------------------------
    # Tiles
    # --------------------------------------------------------------------------
    # Tiles 0 to 3 are the north row and 4 to 7 the south row, west to east.
    # The north row keeps R0 with its link edge on the die's north edge, the
    # south row is mirrored (MX) so that its link edge faces south. Both rows
    # put their spine edge against the spine.
    tile_x_step = 8 * SITE_WIDTH
    tile_origin = {}
    for name in instances.get("floe_tile", []):
        port = int(re.search(r"(\d+)$", name).group(1))
        column = port % 4
        x = snap(EDGE_MARGIN + column * (tile_width + CHANNEL), tile_x_step)
        if port < 4:
            y, orient = snap(die_height - EDGE_MARGIN - tile_height, ROW_HEIGHT), "R0"
        else:
            y, orient = snap(EDGE_MARGIN, ROW_HEIGHT), "MX"
        tile_origin[port] = (x, y, orient)
        macros.append(f"{{{name}}} {x:.3f} {y:.3f} {orient}")

    spine_low = snap(EDGE_MARGIN, ROW_HEIGHT) + tile_height
    spine_high = snap(die_height - EDGE_MARGIN - tile_height, ROW_HEIGHT)
    spine_centre = (spine_low + spine_high) / 2
    lines.append(f"set spine_box {{0 {spine_low:.3f} {die_width:.3f} {spine_high:.3f}}}")

    # --------------------------------------------------------------------------
    # SRAMs
    # --------------------------------------------------------------------------
    # Banks 0 and 1 form the pair at a quarter of the width, banks 2 and 3
    # the pair at three quarters. The west SRAM of a pair is mirrored (MY), so
    # both pin edges face the bank logic between them. The origin sits on the
    # M4 grid so that the pins lie on tracks.
    sram_y = snap(spine_centre - sram_height / 2, 2 * TRACKS["M4"][0])
    for name in instances.get("fakeram_256x64", []):
        bank = int(re.search(r"u_bank(\d+)", name).group(1))
        centre = die_width * (1 if bank < 2 else 3) / 4
        if bank % 2 == 0:
            x, orient = centre - BANK_GAP / 2 - sram_width, "MY"
        else:
            x, orient = centre + BANK_GAP / 2, "R0"
        x = snap(x, SITE_WIDTH)
        macros.append(f"{{{name}}} {x:.3f} {sram_y:.3f} {orient}")

    # --------------------------------------------------------------------------
    # Link pins
    # --------------------------------------------------------------------------
    # Each link port bit sits on the die edge straight out from the tile pin
    # that it feeds, on M5.
    taken = set()

    def edge_pin(port, x, y):
        pitch, offset = TRACKS["M5"]
        x = snap(x, pitch, offset)
        while (round(x, 3), y) in taken:
            x += pitch
        taken.add((round(x, 3), y))
        pins.append(f"{{{port}}} M5 {x:.3f} {y:.3f} 0.024 {PIN_DEPTH}")

    west = []
    for port, direction in ports:
        match = re.match(r"(rx|tx)(\d)_(.*)$", port)
        if not match:
            west.append(port)
            continue
        side, number, rest = match.group(1), int(match.group(2)), match.group(3)
        tile_x, _, _ = tile_origin[number]
        _, pin_x, _ = tile_pins[f"{side}_{rest}"]
        edge_y = die_height - PIN_DEPTH / 2 if number < 4 else PIN_DEPTH / 2
        edge_pin(port, tile_x + pin_x, edge_y)

    # --------------------------------------------------------------------------
    # West pins
    # --------------------------------------------------------------------------
    # clk sits on the spine's centre line with clear tracks each side. The
    # APB inputs fill the spine edge above it, and reset, the APB outputs,
    # scan and TAP the edge below.
    pitch, offset = TRACKS["M4"]
    clock_y = snap(spine_centre, pitch, offset)

    def group(prefix, direction=None):
        return [port for port, sense in ports
                if port.startswith(prefix) and direction in (None, sense)]

    above = group("apb_", "input")
    below = ["rst_n"] + group("apb_", "output") + group("scan_") + group("jtag_")
    pins.append(f"clk M4 {PIN_DEPTH / 2:.3f} {clock_y:.3f} {PIN_DEPTH} 0.024")
    for sign, names in ((1, above), (-1, below)):
        y = clock_y + sign * CLOCK_CLEARANCE
        for port in names:
            pins.append(f"{{{port}}} M4 {PIN_DEPTH / 2:.3f} {y:.3f} {PIN_DEPTH} 0.024")
            y += sign * WEST_PIN_PITCH
    placed = set(above + below + ["clk"])
    missing = [port for port in west if port not in placed]
    if missing:
        raise SystemExit(f"floorplan.py: no place for ports {missing[:5]}")

    lines.append("set macro_places {\n    " + "\n    ".join(f"{{{m}}}" for m in macros) + "\n}")
    lines.append("set pin_places {\n    " + "\n    ".join(f"{{{p}}}" for p in pins) + "\n}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
