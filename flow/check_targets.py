#!/usr/bin/env python3
# ==============================================================================
# check_targets.py : placed layout against floorplan and scan targets
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
TILE_UTILIZATION = 0.52         # routed cells over core
TILE_UTILIZATION_SLACK = 0.02
PLACED_UTILIZATION_MAX = 0.75   # any stage, after buffers and sizing
M6_RESERVED_SHARE = 1 / 3
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.02
CHANNEL_MAX = 10.0
EDGE_MARGIN_MIN = 5.0
KEEP_OUT = 1.0
CLOCK_OFFSET_MAX = 2.0          # clk pin from the spine's centre line
TILE_ORIENT = {"N": "R0", "FS": "MX"}
CHAIN_TILE_ORDER = [0, 1, 2, 3, 7, 6, 5, 4]
TOP_LAYER = {"tile": "M6", "cluster": "M7"}
PIN_LAYERS = {"tile": {"M3", "M5"}, "cluster": {"M4", "M5", "M6", "M7"}}

faults = []
figures = []


def check(condition, message):
    if not condition:
        faults.append(message)
    return condition


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups()
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": []}
    units = 1000.0
    section = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]) / units, float(words[4]) / units,
                                   int(words[7]) * float(words[11]) / units))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                design["components"][words[1].replace("\\", "")] = (
                    words[2], float(match.group(2)) / units, float(match.group(3)) / units, match.group(4))
            else:
                design["components"][words[1].replace("\\", "")] = (words[2], None, None, None)
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1].replace("\\", "")
                design["pins"][pin] = {"direction": None}
            match = re.search(r"DIRECTION (\w+)", line)
            if match and pin:
                design["pins"][pin]["direction"] = match.group(1)
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                design["pins"][pin]["layer"] = match.group(1)
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                design["pins"][pin]["at"] = (float(match.group(2)) / units, float(match.group(3)) / units)
        elif section == "BLOCKAGES":
            match = re.search(r"LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                design["blockages"].append((match.group(1),) + tuple(float(v) / units for v in match.groups()[1:]))
    return design


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"set\s+(\S+)\s+(.*)", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_scan(pins_path, chains_path):
    lengths = []
    for line in open(pins_path):
        if line.startswith("#") or not line.strip():
            continue
        chain, scan_in, scan_out, flops, inverted, lockups = line.split()
        lengths.append((int(chain), scan_in, scan_out, int(flops), int(lockups)))
    members = {}
    for line in open(chains_path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split(maxsplit=2)
        members.setdefault(int(chain), []).append(name.strip())
    return lengths, members


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# ------------------------------------------------------------------------------
# Shared checks
# ------------------------------------------------------------------------------
def check_common(level, design, sizes, routing_script):
    unplaced = [name for name, (_, x, _, _) in design["components"].items() if x is None]
    check(not unplaced, f"{len(unplaced)} cells unplaced, such as {unplaced[:3]}")
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        check("at" in pin, f"pin {name} unplaced")
        check(pin.get("layer") in PIN_LAYERS[level], f"pin {name} on {pin.get('layer')}")

    # Routing layers of the flow
    text = open(routing_script).read()
    match = re.search(r"set_routing_layers\s+-signal\s+\S+-(M\d)", text)
    if check(match is not None, f"{routing_script} sets no signal routing layers"):
        check(match.group(1) == TOP_LAYER[level],
              f"{routing_script} routes signals to {match.group(1)}, target {TOP_LAYER[level]}")


def standard_cell_area(design, sizes):
    area = 0.0
    for name, (master, _, _, _) in design["components"].items():
        if master in ("floe_tile", "fakeram_256x64") or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        width, height = sizes[master]
        area += width * height
    return area


# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
def check_tile(design, sizes, settings, final):
    die = design["die"]
    core = [float(v) for v in settings["core_box"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    planned = float(settings["planned_area"]) / core_area
    figures.append(f"planned utilization {100 * planned:.1f}%")
    check(abs(planned - TILE_UTILIZATION) <= TILE_UTILIZATION_SLACK,
          f"planned utilization {100 * planned:.1f}%, target {100 * TILE_UTILIZATION:.0f}%")
    placed = standard_cell_area(design, sizes) / core_area
    stage = "final" if final else "placed"
    figures.append(f"{stage} utilization {100 * placed:.1f}%")
    check(placed <= PLACED_UTILIZATION_MAX, f"{stage} utilization {100 * placed:.1f}%")
    if final:
        check(abs(placed - TILE_UTILIZATION) <= TILE_UTILIZATION_SLACK,
              f"final utilization {100 * placed:.1f}%, target {100 * TILE_UTILIZATION:.0f}%")

    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check(abs(aspect - 1.5) <= 0.05, f"tile aspect {aspect:.2f}, target 1.5")

    # Reserved M6 bands as blockages over the whole width
    m6 = [b for b in design["blockages"] if b[0] == "M6"]
    reserved = sum(b[4] - b[2] for b in m6 if b[1] <= die[0] and b[3] >= die[2])
    figures.append(f"reserved M6 {100 * reserved / (die[3] - die[1]):.1f}% of the height")
    check(reserved / (die[3] - die[1]) >= M6_RESERVED_SHARE - 0.01,
          f"reserved M6 bands cover {100 * reserved / (die[3] - die[1]):.1f}% of the height")

    # Pin sides
    width = die[2] - die[0]
    for name, pin in design["pins"].items():
        if "at" not in pin or name in ("VDD", "VSS"):
            continue
        x, y = pin["at"]
        edge = edge_of((x, y), die)
        if name.startswith(("rx_", "tx_")):
            check(edge == "north", f"link pin {name} on the {edge} edge")
            half = "west" if x < width / 2 else "east"
            check(half == ("west" if name.startswith("rx_") else "east"), f"link pin {name} on the {half} half")
        else:
            check(edge == "south", f"spine pin {name} on the {edge} edge")
            if name.startswith("xb_out_"):
                check(x < width / 2, f"{name} east of the middle")
            if name.startswith("xb_in_"):
                check(x > width / 2, f"{name} west of the middle")
    clock = design["pins"].get("clk", {}).get("at")
    if check(clock is not None, "no clk pin"):
        check(abs(clock[0] - width / 2) <= 0.1 * width, f"clk at x {clock[0]:.1f}, not mid-edge")


# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
def check_cluster(design, sizes):
    die = design["die"]
    tiles, srams = {}, {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == "floe_tile":
            tiles[int(re.search(r"(\d+)$", name).group(1))] = (x, y, orient)
        elif master == "fakeram_256x64":
            srams[int(re.search(r"u_bank(\d+)", name).group(1))] = (x, y, orient)
    if not check(len(tiles) == 8 and len(srams) == 4, f"{len(tiles)} tiles and {len(srams)} SRAMs placed"):
        return
    tile_w, tile_h = sizes["floe_tile"]
    sram_w, sram_h = sizes["fakeram_256x64"]

    # Tile rows, orientation, channels and edge margins
    for port, (x, y, orient) in tiles.items():
        north = port < 4
        check(TILE_ORIENT.get(orient) == ("R0" if north else "MX"), f"u_tile{port} is {orient}")
        if north:
            check(die[3] - (y + tile_h) >= EDGE_MARGIN_MIN - 0.01, f"u_tile{port} within {EDGE_MARGIN_MIN} um of north")
        else:
            check(y - die[1] >= EDGE_MARGIN_MIN - 0.01, f"u_tile{port} within {EDGE_MARGIN_MIN} um of south")
    for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
        xs = [tiles[p][0] for p in row]
        check(xs == sorted(xs), f"tiles {row} are not west to east")
        check(xs[0] - die[0] >= EDGE_MARGIN_MIN - 0.01, f"u_tile{row[0]} within {EDGE_MARGIN_MIN} um of west")
        check(die[2] - (xs[-1] + tile_w) >= EDGE_MARGIN_MIN - 0.01, f"u_tile{row[-1]} within {EDGE_MARGIN_MIN} um of east")
        for a, b in zip(xs, xs[1:]):
            check(b - (a + tile_w) <= CHANNEL_MAX, f"channel of {b - a - tile_w:.2f} um in row {row}")

    # Spine, SRAM pairs and their pin edges
    spine_low = max(tiles[p][1] + tile_h for p in range(4, 8))
    spine_high = min(tiles[p][1] for p in range(4))
    for bank, (x, y, orient) in srams.items():
        check(y >= spine_low and y + sram_h <= spine_high, f"SRAM {bank} outside the spine")
        partner = srams[bank ^ 1]
        west = x < partner[0]
        check(orient == ("FN" if west else "N"), f"SRAM {bank} is {orient}, pins must face its pair")
        centre = (die[2] - die[0]) * (0.25 if bank < 2 else 0.75)
        check(abs((x + sram_w / 2) - centre) <= 30, f"SRAM {bank} far from its quarter of the width")

    # Keep-outs: no cell within the halo of a macro
    macros = [(x, y, x + tile_w, y + tile_h) for x, y, _ in tiles.values()]
    macros += [(x, y, x + sram_w, y + sram_h) for x, y, _ in srams.values()]
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master in ("floe_tile", "fakeram_256x64") or x is None:
            continue
        width, height = sizes[master]
        for mx0, my0, mx1, my1 in macros:
            if x < mx1 + KEEP_OUT and x + width > mx0 - KEEP_OUT and y < my1 + KEEP_OUT and y + height > my0 - KEEP_OUT:
                intruders.append(name)
                break
    check(not intruders, f"{len(intruders)} cells inside a macro keep-out, such as {intruders[:3]}")

    # Utilization of the rows
    row_area = sum(width * 0.27 for _, _, width in design["rows"])
    placed = standard_cell_area(design, sizes) / row_area
    figures.append(f"placed utilization {100 * placed:.1f}% of the rows")
    check(placed <= PLACED_UTILIZATION_MAX, f"placed utilization {100 * placed:.1f}% of the rows")

    # Pin sides
    for name, pin in design["pins"].items():
        if "at" not in pin or name in ("VDD", "VSS"):
            continue
        x, y = pin["at"]
        edge = edge_of((x, y), die)
        match = re.match(r"(rx|tx)(\d)_", name)
        if match:
            port = int(match.group(2))
            check(edge == ("north" if port < 4 else "south"), f"{name} on the {edge} edge")
            tx = tiles[port][0]
            check(tx <= x <= tx + tile_w, f"{name} not over u_tile{port}")
        else:
            check(edge == "west", f"{name} on the {edge} edge")
    clock = design["pins"].get("clk", {}).get("at")
    if check(clock is not None, "no clk pin"):
        check(abs(clock[1] - (spine_low + spine_high) / 2) <= CLOCK_OFFSET_MAX,
              f"clk {clock[1]:.2f} um high, spine centre {(spine_low + spine_high) / 2:.2f}")


# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
def check_scan(level, design, lengths, members):
    check(len(lengths) == CHAIN_COUNT, f"{len(lengths)} chains, target {CHAIN_COUNT}")
    if not lengths:
        return
    flops = [flops for _, _, _, flops, _ in lengths]
    figures.append(f"{len(lengths)} chains of {min(flops)} to {max(flops)} flops")
    if level == "tile":
        check((max(flops) - min(flops)) / max(flops) <= CHAIN_BALANCE,
              f"chains of {min(flops)} to {max(flops)} flops, over {100 * CHAIN_BALANCE:.0f}% apart")
    for chain, scan_in, scan_out, _, lockups in lengths:
        for port in (scan_in, scan_out):
            check(port in design["pins"], f"chain {chain} ends on missing port {port}")
        if level == "cluster":
            for port in (scan_in, scan_out):
                at = design["pins"].get(port, {}).get("at")
                check(at is not None and edge_of(at, design["die"]) == "west", f"{port} not on the west edge")
            order = []
            for name in members.get(chain, []):
                match = re.match(r"u_tile(\d)/", name)
                if match and (not order or order[-1] != int(match.group(1))):
                    order.append(int(match.group(1)))
            check(order == CHAIN_TILE_ORDER, f"chain {chain} passes tiles {order}")
            check(lockups >= len(CHAIN_TILE_ORDER) + 1, f"chain {chain} has {lockups} lockup latches")
            top = [name for name in members.get(chain, []) if "/" not in name]
            check(not top or "first_stage" not in top[-1], f"chain {chain} ends its segment on a synchronizer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "cluster"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routing", required=True, help="flow script that sets the routing layers")
    parser.add_argument("--sizes", help="tile floorplan settings")
    parser.add_argument("--final", action="store_true", help="the DEF is the routed layout")
    parser.add_argument("--scan-pins", required=True)
    parser.add_argument("--scan-chains", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
        lengths, members = read_scan(args.scan_pins, args.scan_chains)
        check_common(args.level, design, sizes, args.routing)
        if args.level == "tile":
            check_tile(design, sizes, read_settings(args.sizes), args.final)
        else:
            check_cluster(design, sizes)
        check_scan(args.level, design, lengths, members)
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        faults.append(f"check could not run: {error!r}")

    for figure in figures:
        print(f"figure: {figure}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_targets {args.level}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
