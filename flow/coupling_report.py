#!/usr/bin/env python3
# ==============================================================================
# coupling_report.py : routed length and coupling of the longest nets
# ==============================================================================

import argparse
import hashlib
import sys

SUPPLY_USES = {"POWER", "GROUND"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
CAPACITANCE_UNITS = {"PF": 1000.0, "FF": 1.0}
REPEATERS = ("BUF", "INV", "CKINV", "HB")


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------
class Net:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.connections = []
        self.layer_length = {}
        self.wired = False
        self.ground = 0.0
        self.coupling = 0.0
        self.driver = None
        self.loads = []
        self.in_spef = False

    @property
    def length(self):
        return sum(self.layer_length.values())

    @property
    def fanout(self):
        return len(self.loads)

    @property
    def total(self):
        return self.ground + self.coupling


def parse_point(tokens, index, previous, where):
    """A point ( x y [ext] ) at tokens[index], with * for the previous value."""
    end = tokens.index(")", index)
    fields = tokens[index + 1:end]
    if len(fields) not in (2, 3):
        raise ReportError(f"{where}: point ( {' '.join(fields)} ) not understood")
    point = []
    for axis, field in enumerate(fields[:2]):
        if field == "*":
            if previous is None:
                raise ReportError(f"{where}: '*' in the first point of a path")
            point.append(previous[axis])
        else:
            try:
                point.append(int(field))
            except ValueError:
                raise ReportError(f"{where}: coordinate '{field}' not understood")
    return tuple(point), end + 1


def parse_wiring(net, tokens, index, scale, where):
    """Paths after ROUTED and its NEW continuations, up to the next + or ;."""
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        layer = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index] == "TAPER":
            index += 1
        elif index < len(tokens) and tokens[index] == "TAPERRULE":
            index += 2
        if index < len(tokens) and tokens[index] == "STYLE":
            index += 2
        previous = None
        after_via = False
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                if after_via:
                    raise ReportError(f"{where}: a path that goes on after a via is not handled")
                point, index = parse_point(tokens, index, previous, where)
                if previous is not None:
                    dx = abs(point[0] - previous[0])
                    dy = abs(point[1] - previous[1])
                    if dx and dy:
                        raise ReportError(f"{where}: diagonal segment on {layer}")
                    net.layer_length[layer] = net.layer_length.get(layer, 0.0) + (dx + dy) / scale
                previous = point
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                previous, index = parse_point(tokens, index + 1, previous, where)
            else:
                # a via name, with an optional orientation after it
                after_via = True
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
        net.wired = True
    return index


def parse_net(tokens, scale, line_number):
    where = f"DEF line {line_number}"
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise ReportError(f"{where}: net statement not understood")
    net = Net(plain(tokens[1]))
    where = f"DEF line {line_number} (net {net.name})"
    index = 2
    while tokens[index] == "(":
        end = tokens.index(")", index)
        fields = tokens[index + 1:end]
        if len(fields) < 2:
            raise ReportError(f"{where}: connection ( {' '.join(fields)} ) not understood")
        net.connections.append((plain(fields[0]), plain(fields[1])))
        index = end + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ReportError(f"{where}: '{tokens[index]}' where a + was expected")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRING_KEYWORDS:
            index = parse_wiring(net, tokens, index, scale, where)
        elif keyword == "USE":
            net.use = tokens[index]
            index += 1
        else:
            while tokens[index] not in ("+", ";"):
                index += 1
    return net


def read_def(path):
    design = None
    scale = None
    masters = {}
    nets = {}
    section = None
    statement = []
    start = 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "UNITS":
                    if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit() \
                            or int(words[3]) == 0:
                        raise ReportError(f"DEF line {line_number}: units '{line.strip()}' not understood")
                    scale = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise ReportError(f"DEF line {start}: statement not closed before END {section}")
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    masters[plain(words[1])] = words[2]
            elif section == "NETS":
                if not statement:
                    start = line_number
                statement.extend(words)
                if words[-1] == ";":
                    if scale is None:
                        raise ReportError("DEF: no UNITS DISTANCE MICRONS line before NETS")
                    try:
                        net = parse_net(statement, scale, start)
                    except (IndexError, ValueError):
                        raise ReportError(f"DEF line {start}: net statement not understood")
                    if net.name in nets:
                        raise ReportError(f"DEF line {start}: net {net.name} given twice")
                    nets[net.name] = net
                    statement = []
    if design is None or scale is None:
        raise ReportError(f"{path}: no DESIGN or UNITS line")
    if not nets:
        raise ReportError(f"{path}: no NETS section")
    if section is not None:
        raise ReportError(f"{path}: ends inside {section}")
    return design, scale, masters, nets


# ------------------------------------------------------------------------------
# SPEF reader
# ------------------------------------------------------------------------------
def capacitance(field, where):
    try:
        return float(field)
    except ValueError:
        raise ReportError(f"{where}: capacitance '{field}' not understood")


def read_spef(path, nets):
    header = {}
    names = {}
    coupling_lines = 0
    net = None
    section = None
    declared = 0.0
    seen = set()

    def resolve(reference):
        if reference.startswith("*"):
            if reference not in names:
                raise ReportError(f"SPEF: name {reference} not in the name map")
            return names[reference]
        return plain(reference)

    def close(line_number):
        found = net.ground + net.coupling
        if abs(found - declared) > 1e-3 * max(declared, found) + 1e-6:
            raise ReportError(f"SPEF line {line_number}: net {net.name} declares {declared:.4f} fF, "
                              f"its *CAP lines add up to {found:.4f} fF")

    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            where = f"SPEF line {line_number}"
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "NAME_MAP"
                for key in ("*C_UNIT", "*DIVIDER", "*DELIMITER", "*DESIGN"):
                    if key not in header:
                        raise ReportError(f"SPEF: no {key} line in the header")
                continue
            if keyword == "*PORTS":
                section = "PORTS"
                continue
            if keyword == "*R_NET":
                raise ReportError(f"{where}: reduced net {words[1]} is not handled")
            if keyword == "*D_NET":
                if "*C_UNIT" not in header:
                    raise ReportError(f"{where}: *D_NET before the header's units")
                if net is not None:
                    raise ReportError(f"{where}: *D_NET inside net {net.name}")
                if len(words) != 3:
                    raise ReportError(f"{where}: '*D_NET' line not understood")
                name = resolve(words[1])
                if name in seen:
                    raise ReportError(f"{where}: net {name} given twice")
                seen.add(name)
                if name not in nets:
                    raise ReportError(f"{where}: net {name} has no net of that name in the DEF")
                net = nets[name]
                net.in_spef = True
                declared = capacitance(words[2], where) * header["scale"]
                section = None
                continue
            if keyword == "*END":
                if net is None:
                    raise ReportError(f"{where}: *END outside a net")
                close(line_number)
                net = None
                section = None
                continue
            if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    raise ReportError(f"{where}: {keyword} outside a net")
                section = keyword
                continue

            if section == "NAME_MAP":
                if len(words) != 2 or not words[0].startswith("*"):
                    raise ReportError(f"{where}: name map line not understood")
                names[words[0]] = plain(words[1])
            elif section == "*CONN":
                if words[0] not in ("*P", "*I") or len(words) < 3 or words[2] not in ("I", "O", "B"):
                    raise ReportError(f"{where}: connection line not understood")
                if words[0] == "*P":
                    pin = resolve(words[1])
                    drives = words[2] == "I"
                else:
                    if ":" not in words[1]:
                        raise ReportError(f"{where}: pin '{words[1]}' not understood")
                    instance, pin_name = words[1].rsplit(":", 1)
                    pin = f"{resolve(instance)}/{pin_name}"
                    drives = words[2] == "O"
                if drives and net.driver is None:
                    net.driver = pin
                else:
                    net.loads.append(pin)
            elif section == "*CAP":
                if len(words) == 3:
                    net.ground += capacitance(words[2], where) * header["scale"]
                elif len(words) == 4:
                    net.coupling += capacitance(words[3], where) * header["scale"]
                    coupling_lines += 1
                else:
                    raise ReportError(f"{where}: *CAP line not understood")
            elif section in ("*RES", "*INDUC", "PORTS"):
                pass
            elif net is None and keyword.startswith("*"):
                value = line.strip()[len(keyword):].strip()
                header[keyword] = value
                if keyword == "*C_UNIT":
                    unit = value.split()
                    if len(unit) != 2 or unit[1].upper() not in CAPACITANCE_UNITS:
                        raise ReportError(f"{where}: capacitance unit '{value}' not understood")
                    try:
                        header["scale"] = float(unit[0]) * CAPACITANCE_UNITS[unit[1].upper()]
                    except ValueError:
                        raise ReportError(f"{where}: capacitance unit '{value}' not understood")
                elif keyword == "*DIVIDER" and value != "/":
                    raise ReportError(f"{where}: hierarchy divider '{value}', '/' expected")
                elif keyword == "*DELIMITER" and value != ":":
                    raise ReportError(f"{where}: pin delimiter '{value}', ':' expected")
            else:
                raise ReportError(f"{where}: line not understood")
    if net is not None:
        raise ReportError(f"SPEF: ends inside net {net.name}")
    if not seen:
        raise ReportError(f"{path}: no *D_NET")
    return header, coupling_lines


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def layer_text(net):
    length = net.length
    shares = sorted(net.layer_length.items(), key=lambda item: -item[1])
    parts = [f"{layer} {100.0 * value / length:.0f}%" for layer, value in shares
             if 100.0 * value / length >= 0.5]
    return ", ".join(parts)


def share(net):
    return 100.0 * net.coupling / net.total if net.total > 0 else 0.0


def aligned(heading, rows, left):
    """Rows under a heading, text columns to the left and numbers to the right."""
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading))]
    lines = []
    for row in [heading, ["-" * width for width in widths]] + rows:
        cells = [cell.ljust(widths[column]) if column in left else cell.rjust(widths[column])
                 for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def net_table(nets):
    heading = ["net", "length um", "layers", "total fF", "coupling fF", "coupling %", "driver", "fanout",
               "first load"]
    rows = [[net.name, f"{net.length:.1f}", layer_text(net), f"{net.total:.2f}", f"{net.coupling:.2f}",
             f"{share(net):.1f}", net.driver or "-", str(net.fanout), net.loads[0] if net.loads else "-"]
            for net in nets]
    return aligned(heading, rows, {0, 2, 6, 8})


def path_table(paths):
    heading = ["tile pin", "nets", "repeaters in series", "wire um", "largest coupling %", "load pins"]
    rows = [[path["pin"], str(path["nets"]), str(path["stages"]), f"{path['wire']:.1f}",
             f"{path['share']:.1f}", str(path["ends"])] for path in paths]
    return aligned(heading, rows, {0})


# ------------------------------------------------------------------------------
# Repeater trees
# ------------------------------------------------------------------------------
def repeater_tree(net, masters, outputs):
    """Nets, wire and repeater depth from a tile pin to the logic it feeds."""
    tree = {"pin": net.driver or "-", "nets": 0, "wire": 0.0, "stages": 0, "share": 0.0, "ends": 0,
            "repeaters": set()}
    pending = [(net, 0)]
    seen = {net.name}
    while pending:
        current, depth = pending.pop()
        tree["nets"] += 1
        tree["wire"] += current.length
        tree["stages"] = max(tree["stages"], depth)
        tree["share"] = max(tree["share"], share(current))
        driver = current.driver.rsplit("/", 1)[0] if current.driver else None
        for instance, pin in current.connections:
            if instance == driver:
                continue
            if not masters.get(instance, "").startswith(REPEATERS):
                tree["ends"] += 1
                continue
            if instance not in outputs:
                raise ReportError(f"repeater {instance} on net {current.name} drives no routed net")
            tree["repeaters"].add(instance)
            following = outputs[instance]
            if following.name not in seen:
                seen.add(following.name)
                pending.append((following, depth + 1))
    return tree


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Routed length and coupling of the longest nets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--count", type=int, default=15)
    parser.add_argument("--long-um", type=float, default=100.0)
    parser.add_argument("--tile-master", default="floe_tile")
    parser.add_argument("--pin-prefix", default="xb_out")
    arguments = parser.parse_args()

    try:
        checksum = sha256(arguments.def_path)
        design, scale, masters, nets = read_def(arguments.def_path)
    except OSError as error:
        raise ReportError(f"{arguments.def_path}: {error.strerror}")
    signal = {name: net for name, net in nets.items() if net.use not in SUPPLY_USES}
    try:
        header, coupling_lines = read_spef(arguments.spef, signal)
    except OSError as error:
        raise ReportError(f"{arguments.spef}: {error.strerror}")
    if header["*DESIGN"].strip('"') != design:
        raise ReportError(f"SPEF design {header['*DESIGN']} is not the DEF's {design}")

    # Every routed net needs parasitics. A net without wiring may lack them
    # only when it has one connection (an unused output).
    unrouted = []
    for net in signal.values():
        if net.wired and not net.in_spef:
            raise ReportError(f"routed net {net.name} has no *D_NET in the SPEF")
        if not net.wired:
            if len(net.connections) > 1:
                raise ReportError(f"net {net.name} has {len(net.connections)} connections and no wiring")
            unrouted.append(net)
    routed = [net for net in signal.values() if net.wired]

    tiles = {name for name, master in masters.items() if master == arguments.tile_master}
    if not tiles:
        raise ReportError(f"DEF: no instance of {arguments.tile_master}")
    crossbar_inputs = [net for net in routed
                       if any(instance in tiles and pin.startswith(arguments.pin_prefix)
                              for instance, pin in net.connections)]
    if not crossbar_inputs:
        raise ReportError(f"DEF: no net on a {arguments.tile_master} {arguments.pin_prefix}* pin")
    to_tiles = [net for net in crossbar_inputs
                if sum(1 for instance, pin in net.connections if instance in tiles) > 1]
    outputs = {net.driver.rsplit("/", 1)[0]: net for net in routed if net.driver and "/" in net.driver}
    paths = sorted((repeater_tree(net, masters, outputs) for net in crossbar_inputs),
                   key=lambda path: -path["wire"])

    print(f"DEF   {arguments.def_path}: design {design}, {scale:.0f} units a micron, sha256 {checksum[:16]}")
    print(f"SPEF  {arguments.spef}: {header.get('*PROGRAM', '')} {header.get('*VERSION', '')}, "
          f"C_UNIT {header['*C_UNIT']}, corner not named in the header, "
          f"{coupling_lines} coupling capacitors in *CAP")
    print(f"Nets  {len(routed)} routed signal and clock nets, {len(unrouted)} unrouted with one connection, "
          f"power and ground left out")
    print("Layers under 0.5% of a net's length are left out of its layer list. "
          "Total is ground plus coupling capacitance, without pin capacitance.")
    print()

    count = arguments.count
    longest = sorted(routed, key=lambda net: -net.length)[:count]
    print(f"Longest {len(longest)} nets")
    print(net_table(longest))
    print()

    longest_inputs = sorted(crossbar_inputs, key=lambda net: -net.length)[:count]
    print(f"Longest {len(longest_inputs)} crossbar input nets (on a {arguments.tile_master} "
          f"{arguments.pin_prefix}* pin), of {len(crossbar_inputs)}")
    print(net_table(longest_inputs))
    print(f"{len(to_tiles)} of the {len(crossbar_inputs)} connect two tiles.")
    print()

    direct = [path for path in paths if path["stages"] == 0]
    print(f"Longest {min(count, len(paths))} crossbar input paths from the tile pin through repeaters "
          f"to the crossbar's gates")
    print(path_table(paths[:count]))
    text = f"{len(direct)} of the {len(paths)} reach the crossbar's gates without a repeater"
    if direct:
        text += f", the longest over {max(path['wire'] for path in direct):.1f} um of wire"
    repeaters = set().union(*(path["repeaters"] for path in paths))
    print(f"{text}. The others pass up to {max(path['stages'] for path in paths)} repeaters in series, "
          f"{len(repeaters)} repeaters in all.")
    print()

    long_nets = [net for net in routed if net.length > arguments.long_um]
    if long_nets:
        worst = max(long_nets, key=share)
        print(f"Largest coupling share over {arguments.long_um:.0f} um: {worst.name}, {share(worst):.1f}% "
              f"({worst.coupling:.2f} of {worst.total:.2f} fF, {worst.length:.1f} um, {layer_text(worst)})")
        print(net_table([worst]))
    else:
        print(f"No net is over {arguments.long_um:.0f} um.")
    print()

    total_length = sum(net.length for net in routed)
    total_cap = sum(net.total for net in routed)
    total_coupling = sum(net.coupling for net in routed)
    long_inputs = [net for net in crossbar_inputs if net.length > arguments.long_um]
    inputs_text = f"crossbar input nets up to {max(net.length for net in crossbar_inputs):.1f} um"
    if long_inputs:
        inputs_text += (f", {len(long_inputs)} over {arguments.long_um:.0f} um with up to "
                        f"{max(share(net) for net in long_inputs):.1f}% coupling")
    print(f"Summary: {len(routed)} nets, {total_length / 1000.0:.1f} mm routed, coupling "
          f"{100.0 * total_coupling / total_cap:.1f}% of {total_cap / 1000.0:.1f} pF, "
          f"{len(long_nets)} nets over {arguments.long_um:.0f} um, {inputs_text}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"coupling-report: FAIL: {error}")
        sys.exit(1)
