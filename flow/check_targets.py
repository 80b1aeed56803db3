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

# Spare cell plan (specification, floorplan section)
SPARE_REACH = 20.0              # any standard cell to the centre of a complete group
SPARE_SHARE = (0.01, 0.02)      # of the level's standard-cell area, the tiles' within the cluster's
SPARE_SPINE_SHARE_MAX = 0.03    # the cluster's own groups over the cluster's own cells
SPARE_GROUPS_MIN = {"tile": 24, "cluster": 60}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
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
        if master in ("floe_tile", "fakeram_256x64") or master.startswith(("FILLER", "DECAP")):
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


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")


def read_spare_group(path):
    kinds = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind, cell, count, role = words
        kinds[kind] = (cell, int(count), role)
    if not kinds:
        raise ValueError(f"{path} lists no spare cells")
    return kinds


def read_spare_report(path):
    report = {"inst": {}, "pins": {}, "nets": {}, "access": None}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if "access points" in line:
                report["access"] = line.rstrip().endswith("access points counted")
            continue
        if words[0] == "inst" and len(words) == 9:
            name, cell, x, y, width, height, status, touch = words[1:]
            report["inst"][name] = (cell, float(x), float(y), float(width), float(height), status, touch == "1")
        elif words[0] == "pin" and len(words) == 7:
            inst, pin, direction, net, source, points = words[1:]
            report["pins"].setdefault(inst, {})[pin] = (direction, net, source, points)
        elif words[0] == "net" and len(words) == 3:
            report["nets"][words[1]] = words[2] == "1"
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if report["access"] is None:
        raise ValueError(f"{path} has no header")
    return report


def spare_used(report, name):
    """A spare whose output drives anything but its group's tie net is in use"""
    tie_net = f"spare_g{SPARE_NAME.match(name).group(1)}_lo"
    return any(direction == "OUTPUT" and net not in ("-", tie_net)
               for direction, net, _, _ in report["pins"].get(name, {}).values())


def read_eco_spares(path):
    """Spares that a recorded metal-only change used, the first word of each row"""
    names = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            names.append(words[0])
    return names


def check_eco_spares(report, spares, roles, recorded):
    """Each recorded spare is wired into logic, and each spare in use is recorded"""
    used = {name for name in spares if SPARE_NAME.match(name) and spare_used(report, name)}
    for name in recorded:
        match = SPARE_NAME.match(name)
        if not check(name in spares and match is not None, f"the change records {name}, which is no spare here"):
            continue
        tie_net = f"spare_g{match.group(1)}_lo"
        role = roles.get(match.group(2))
        if match.group(2) == "tielo":
            figures.append(f"{name} is recorded; its output is {tie_net}, whose other loads the report leaves out")
            continue
        inputs = {pin: net for pin, (direction, net, _, _) in report["pins"].get(name, {}).items()
                  if direction == "INPUT" and not (role == "clocked" and pin == "CLK")}
        wired = [pin for pin, net in inputs.items() if net not in ("-", tie_net)]
        check(name in used, f"the change records {name}, but its output drives no logic")
        check(wired or role == "tie", f"the change records {name}, but every input is still on {tie_net}")
        tied = sorted(set(inputs) - set(wired))
        if name in used and wired and tied:
            figures.append(f"{name} keeps {', '.join(tied)} on {tie_net}")
    unrecorded = sorted(used - set(recorded))
    check(not unrecorded, f"{len(unrecorded)} spares drive logic but the change does not record them, "
                          f"such as {unrecorded[:3]}")
    check(len(set(recorded)) == len(recorded), "the change records a spare twice")
    return used


def level_areas(design, sizes):
    """Standard-cell area, spare area and spare groups' members of a DEF"""
    logic, spare = 0.0, 0.0
    for name, (master, _, _, _) in design["components"].items():
        if master in ("floe_tile", "fakeram_256x64") or master.startswith(PHYSICAL_ONLY):
            continue
        width, height = sizes[master]
        if SPARE_NAME.match(name):
            spare += width * height
        else:
            logic += width * height
    return logic, spare


def check_spares(level, design, sizes, kinds, report, plan_path, members, final, tile_design, recorded=None):
    spares = {name: comp for name, comp in design["components"].items() if name.startswith("spare_")}
    if not check(spares, "no spare cells"):
        return
    roles = {kind: role for kind, (_, _, role) in kinds.items()}
    used = check_eco_spares(report, spares, roles, recorded) if recorded is not None else set()
    groups = {}
    for name, (master, x, y, _) in spares.items():
        match = SPARE_NAME.match(name)
        if not check(match is not None, f"spare {name} is not named spare_gNN_KIND_N"):
            continue
        check(name in report["inst"], f"spare {name} is missing from the spare report")
        group, kind = int(match.group(1)), match.group(2)
        groups.setdefault(group, []).append((name, kind, master, x, y))

    # Groups and their completeness. A spare that the recorded change used
    # leaves its group short without a fault, but the group no longer counts
    # as complete.
    complete = {}
    for group, cells in sorted(groups.items()):
        missing = []
        for kind, (cell, count, _) in kinds.items():
            placed = [c for c in cells if c[1] == kind and c[2] == cell]
            have = placed if recorded is not None else [c for c in placed if not spare_used(report, c[0])]
            if len(have) < count:
                missing.append(f"{count - len(have)} {kind}")
        extra = [c[0] for c in cells if c[1] not in kinds or kinds[c[1]][0] != c[2]]
        check(not extra, f"group {group} holds cells outside the plan: {extra[:3]}")
        if check(not missing, f"group {group} lacks {', '.join(missing)}") and \
                not any(c[0] in used for c in cells):
            centres = []
            for name, _, master, x, y in cells:
                width, height = sizes[master]
                centres.append((x + width / 2, y + height / 2))
            complete[group] = (sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres))
    planned = None
    for line in open(plan_path):
        match = re.match(r"#.*: (\d+) groups, (\d+) more", line)
        if match:
            planned = int(match.group(1)) + int(match.group(2))
    check(planned is not None, f"{plan_path} gives no group count")
    figures.append(f"{len(complete)} complete spare groups of {len(groups)}, {planned} planned at global "
                   f"placement, {len(groups) - (planned or 0)} added later")
    check(planned is not None and len(groups) >= planned,
          f"{len(groups)} spare groups, the plan at global placement gives {planned}")
    if recorded is None:
        check(len(complete) >= SPARE_GROUPS_MIN[level],
              f"{len(complete)} complete spare groups, at least {SPARE_GROUPS_MIN[level]}")
    else:
        kinds_used = {}
        for name in used:
            kind = SPARE_NAME.match(name).group(2)
            kinds_used[kind] = kinds_used.get(kind, 0) + 1
        figures.append(f"after the change: {len(used)} spares used"
                       + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds_used.items()))})"
                          if used else "")
                       + f", {len(spares) - len(used)} left; {len(complete)} complete groups left of {len(groups)}")

    # Reach: every standard cell to the centre of a complete group
    worst = (0.0, None)
    if complete:
        centres = list(complete.values())
        for name, (master, x, y, _) in design["components"].items():
            if (x is None or name in spares or master in ("floe_tile", "fakeram_256x64")
                    or master.startswith(PHYSICAL_ONLY)):
                continue
            width, height = sizes[master]
            cx, cy = x + width / 2, y + height / 2
            distance = min((cx - gx) ** 2 + (cy - gy) ** 2 for gx, gy in centres) ** 0.5
            if distance > worst[0]:
                worst = (distance, name)
    figures.append(f"farthest cell from a complete spare group {worst[0]:.1f} um ({worst[1]})"
                   + (" after the change" if recorded is not None else ""))
    if recorded is None:
        check(complete and worst[0] <= SPARE_REACH,
              f"{worst[1]} lies {worst[0]:.1f} um from a complete spare group, at most {SPARE_REACH}")
    else:
        check(complete, "no complete spare group is left")

    # Share of the standard-cell area
    logic, spare = level_areas(design, sizes)
    own = spare / (logic + spare)
    if level == "tile":
        figures.append(f"spares {spare:.1f} um2, {100 * own:.2f}% of {logic + spare:.1f} um2 of standard cells")
        check(SPARE_SHARE[0] <= own <= SPARE_SHARE[1],
              f"spares {100 * own:.2f}% of the standard-cell area, plan {100 * SPARE_SHARE[0]:.0f} to "
              f"{100 * SPARE_SHARE[1]:.0f}%")
    else:
        tile_logic, tile_spare = level_areas(tile_design, sizes)
        tiles = sum(1 for master, _, _, _ in design["components"].values() if master == "floe_tile")
        whole = (spare + tiles * tile_spare) / (logic + spare + tiles * (tile_logic + tile_spare))
        figures.append(f"spine spares {spare:.1f} um2, {100 * own:.2f}% of the spine's "
                       f"{logic + spare:.1f} um2; with the {tiles} tiles' {100 * whole:.2f}%")
        check(SPARE_SHARE[0] <= whole <= SPARE_SHARE[1],
              f"spares {100 * whole:.2f}% of the cluster's standard-cell area with the tiles', plan "
              f"{100 * SPARE_SHARE[0]:.0f} to {100 * SPARE_SHARE[1]:.0f}%")
        check(own <= SPARE_SPINE_SHARE_MAX,
              f"spine spares {100 * own:.2f}% of the spine's cells, at most {100 * SPARE_SPINE_SHARE_MAX:.0f}%")

    # Ties, clock pins, dont_touch, placement and router access
    roles = {kind: role for kind, (_, _, role) in kinds.items()}
    if final:
        check(report["access"], "the spare report of the final layout counts no access points")
    faults_before = len(faults)
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        if not match or name not in report["inst"]:
            continue
        group, kind = match.group(1), match.group(2)
        role = roles.get(kind)
        _, _, _, _, _, status, touch = report["inst"][name]
        tie_net = f"spare_g{group}_lo"
        check(status in ("FIRM", "FIXED", "LOCKED"), f"{name} is {status}, not fixed")
        check(touch == (role != "clocked"), f"{name} dont_touch is {touch}")
        if spare_used(report, name):
            continue
        for pin, (direction, net, source, points) in report["pins"].get(name, {}).items():
            if final:
                check(points not in ("-", "0"), f"{name}/{pin} has no router access point")
            if direction != "INPUT":
                if role == "tie" and kind == "tielo":
                    check(net == tie_net, f"{name}/{pin} drives {net}, not {tie_net}")
                continue
            if role == "clocked" and pin == "CLK":
                check(source == "clk", f"{name}/CLK is clocked from {source}, not clk")
            else:
                check(net == tie_net, f"{name}/{pin} is on {net}, not tied by {tie_net}")
        if len(faults) - faults_before > 20:
            faults.append("more spare faults left out")
            break
    for group in groups:
        net = f"spare_g{group:02d}_lo"
        check(report["nets"].get(net) is True, f"tie net {net} is {'not dont_touch' if net in report['nets'] else 'missing'}")

    # Scan chains
    chained = [n for names in members.values() for n in names if n.split("/")[-1].startswith("spare_")]
    check(not chained, f"{len(chained)} spares in the scan chains, such as {chained[:3]}")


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
    parser.add_argument("--spare-group", required=True, help="flow/spares/group.txt")
    parser.add_argument("--spares", required=True, help="spare report of the same database")
    parser.add_argument("--spare-plan", required=True, help="the level's spare plan from global placement")
    parser.add_argument("--tile-def", help="the tile's DEF, for the cluster's spare share")
    parser.add_argument("--eco-spares", help="spares that a recorded metal-only change used, one a row")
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
        tile_design = read_def(args.tile_def) if args.level == "cluster" else None
        recorded = read_eco_spares(args.eco_spares) if args.eco_spares else None
        check_spares(args.level, design, sizes, read_spare_group(args.spare_group), read_spare_report(args.spares),
                     args.spare_plan, members, args.final, tile_design, recorded)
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
