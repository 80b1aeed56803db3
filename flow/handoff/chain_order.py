#!/usr/bin/env python3
# ==============================================================================
# chain_order.py : scan chain order read from the final layout
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^SDF[HL]")
LATCH = re.compile(r"^D[HL]L")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE = re.compile(r"^spare_g\d+_")
TIE_LOW = re.compile(r"^TIELO")


class ChainError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef_pins(paths):
    """Pin directions and heights of every macro in the LEF files."""
    directions = defaultdict(dict)
    heights = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                heights[macro] = float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, heights


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> direction
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> cell
        self.connections = {}    # name -> {pin: [net bits, msb first]}
        self.aliases = {}


def read_netlist(path):
    """Structural Verilog as written by the layout flow, one module a file."""
    stream = tokens(path)
    buffer = []

    def take():
        if buffer:
            return buffer.pop()
        return next(stream, (None, None))

    def give(token):
        buffer.append(token)

    def expect(value):
        kind, text = take()
        if text != value:
            raise ChainError(f"{path}: expected '{value}', found '{text}'")

    def expression():
        kind, text = take()
        if text == "{":
            bits = []
            while True:
                bits.extend(expression())
                kind, text = take()
                if text == "}":
                    return bits
                if text != ",":
                    raise ChainError(f"{path}: bad concatenation near '{text}'")
        if kind == "const":
            return [("const", text)]
        if kind != "id":
            give((kind, text))
            return []
        kind, mark = take()
        if mark == "[":
            _, index = take()
            expect("]")
            return [f"{text}[{index}]"]
        give((kind, mark))
        return [text]

    modules = {}
    module = None
    while True:
        kind, text = take()
        if kind is None:
            break
        if text == "module":
            _, name = take()
            module = Module(name)
            modules[name] = module
            while take()[1] != ";":
                pass
        elif text == "endmodule":
            module = None
        elif text in ("input", "output", "inout", "wire"):
            kind, mark = take()
            width = None
            if mark == "[":
                _, msb = take()
                expect(":")
                _, lsb = take()
                expect("]")
                width = (int(msb), int(lsb))
            else:
                give((kind, mark))
            while True:
                _, name = take()
                if width:
                    module.ranges[name] = width
                if text != "wire":
                    module.ports[name] = text
                _, mark = take()
                if mark == ";":
                    break
        elif text == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            for a, b in zip(left, right):
                module.aliases[a] = b
        elif kind == "id" and module is not None:
            _, instance = take()
            expect("(")
            pins = {}
            while True:
                _, mark = take()
                if mark == ")":
                    break
                if mark == ",":
                    continue
                if mark != ".":
                    raise ChainError(f"{path}: bad connection on {instance} near '{mark}'")
                _, pin = take()
                expect("(")
                pins[pin] = expression()
                expect(")")
            expect(";")
            module.instances[instance] = text
            module.connections[instance] = pins
    return modules


def read_def(path):
    """Die, port placements and component origins of a DEF."""
    units = 1000.0
    die = None
    ports = {}
    places = {}
    section = None
    port = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                places[words[1].replace("\\", "")] = (words[2], float(match.group(1)) / units,
                                                      float(match.group(2)) / units, match.group(3))
        elif section == "PINS":
            if words[0] == "-":
                port = words[1].replace("\\", "")
                ports[port] = {"direction": None, "layer": None, "x": None, "y": None}
            if port is None:
                continue
            match = re.search(r"\+ DIRECTION (\S+)", line)
            if match:
                ports[port]["direction"] = match.group(1)
            match = re.search(r"\+ LAYER (\S+)", line)
            if match and ports[port]["layer"] is None:
                ports[port]["layer"] = match.group(1)
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
            if match and ports[port]["x"] is None:
                ports[port]["x"] = float(match.group(1)) / units
                ports[port]["y"] = float(match.group(2)) / units
    if die is None:
        raise ChainError(f"{path}: no DIEAREA")
    return die, ports, places


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Level:
    """Drivers and pins of one netlist, with its macros' pin directions."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.pin_nets = {}
        self.drivers = defaultdict(list)
        for instance, cell in module.instances.items():
            self.pin_nets[instance] = {}
            for pin, bits in module.connections[instance].items():
                names = self.pin_bits(cell, pin, len(bits))
                for name, net in zip(names, bits):
                    if isinstance(net, tuple):
                        continue
                    net = self.resolve(net)
                    self.pin_nets[instance][name] = net
                    if self.direction(cell, name) == "OUTPUT":
                        self.drivers[net].append((instance, name))
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in expand(module, port):
                    self.drivers[self.resolve(bit)].append((None, bit))

    def resolve(self, net):
        seen = 0
        while net in self.module.aliases and seen < 100:
            net = self.module.aliases[net]
            seen += 1
        return net

    def pin_bits(self, cell, pin, count):
        if count == 1 and (pin in self.directions.get(cell, {}) or f"{pin}[0]" not in self.directions.get(cell, {})):
            return [pin]
        indices = sorted((int(name[len(pin) + 1:-1]) for name in self.directions.get(cell, {})
                          if name.startswith(pin + "[")), reverse=True)
        if len(indices) != count:
            raise ChainError(f"{self.module.name}: pin {pin} of {cell} has {count} bits in the netlist, "
                             f"{len(indices)} in its view")
        return [f"{pin}[{index}]" for index in indices]

    def direction(self, cell, pin):
        return self.directions.get(cell, {}).get(pin)

    def net(self, instance, pin):
        net = self.pin_nets[instance].get(pin)
        if net is None:
            raise ChainError(f"{self.module.name}: {instance} ({self.module.instances[instance]}) "
                             f"has nothing on pin {pin}")
        return net

    def driver(self, net, where):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise ChainError(f"{self.module.name}: net {net} ahead of {where} has "
                             f"{len(drivers)} drivers")
        return drivers[0]


def expand(module, port):
    """Bits of a port or wire, most significant first."""
    if port not in module.ranges:
        return [port]
    msb, lsb = module.ranges[port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def block_directions(module):
    return {bit: direction.upper() for port, direction in module.ports.items() for bit in expand(module, port)}


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
def trace(level, chain, in_port, out_port, blocks, owners):
    """Walks back from the scan output to the scan input. Returns the chain's
    elements from the input on, as (kind, name, instance path), with each
    inverter as its own element so that the polarity can be counted."""
    elements = []
    net = level.resolve(f"{out_port}[{chain}]")
    where = f"{out_port}[{chain}]"
    for _ in range(1000000):
        instance, pin = level.driver(net, where)
        if instance is None:
            if pin != f"{in_port}[{chain}]":
                raise ChainError(f"{level.module.name}: chain {chain} reaches input {pin}, "
                                 f"not {in_port}[{chain}]")
            elements.reverse()
            return elements
        if instance in owners:
            raise ChainError(f"{level.module.name}: {instance} is on chain {owners[instance]} "
                             f"and on chain {chain}")
        cell = level.module.instances[instance]
        where = f"{instance} ({cell})"
        if cell in blocks:
            if pin != f"{out_port}[{chain}]":
                raise ChainError(f"{level.module.name}: chain {chain} leaves {instance} on {pin}")
            if f"{instance}/{chain}" in owners:
                raise ChainError(f"{level.module.name}: chain {chain} passes {instance} twice")
            owners[f"{instance}/{chain}"] = chain
            for kind, name in reversed(blocks[cell][chain]):
                elements.append((kind, f"{instance}/{name}"))
            net = level.net(instance, f"{in_port}[{chain}]")
            continue
        owners[instance] = chain
        if FLOP.match(cell):
            if pin != "QN" and pin != "Q":
                raise ChainError(f"{level.module.name}: chain {chain} leaves {instance} on {pin}")
            elements.append(("flop", instance) if pin == "Q" else ("flop_qn", instance))
            net = level.net(instance, "SI")
        elif LATCH.match(cell):
            elements.append(("latch", instance))
            net = level.net(instance, "D")
        elif BUFFER.match(cell):
            net = level.net(instance, "A")
        elif INVERTER.match(cell):
            elements.append(("inverter", instance))
            net = level.net(instance, "A")
        else:
            raise ChainError(f"{level.module.name}: chain {chain} is driven by {instance} ({cell}), "
                             f"which is neither a scan cell, a latch nor a buffer")
    raise ChainError(f"{level.module.name}: chain {chain} does not end")


def scan_enable(level, instance, port):
    """Follows a scan flop's SE back through buffers and inverters to the port."""
    net = level.net(instance, "SE")
    inverted = False
    for _ in range(64):
        driver, pin = level.driver(net, f"SE of {instance}")
        if driver is None:
            if pin != port or inverted:
                raise ChainError(f"{level.module.name}: SE of {instance} comes from "
                                 f"{'inverted ' if inverted else ''}{pin}, not {port}")
            return
        cell = level.module.instances[driver]
        if BUFFER.match(cell):
            net = level.net(driver, "A")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = level.net(driver, "A")
        else:
            raise ChainError(f"{level.module.name}: SE of {instance} is driven by {driver} ({cell})")
    raise ChainError(f"{level.module.name}: SE of {instance} passes more than 64 cells")


def level_chains(level, count, in_port, out_port, enable_port, blocks):
    owners = {}
    chains = [trace(level, chain, in_port, out_port, blocks, owners) for chain in range(count)]

    # every scan flop and latch on a chain, every scan enable from its port;
    # spare flops stay off the chains with SE tied low
    missing = [name for name, cell in level.module.instances.items()
               if (FLOP.match(cell) or LATCH.match(cell)) and name not in owners and not SPARE.match(name)]
    if missing:
        raise ChainError(f"{level.module.name}: {len(missing)} scan flops or latches on no chain, "
                         f"first {sorted(missing)[0]}")
    spares = 0
    for name, cell in level.module.instances.items():
        if FLOP.match(cell) and SPARE.match(name):
            if name in owners:
                raise ChainError(f"{level.module.name}: spare flop {name} is on a chain")
            driver, _ = level.driver(level.net(name, "SE"), f"SE of {name}")
            if driver is None or not TIE_LOW.match(level.module.instances[driver]):
                raise ChainError(f"{level.module.name}: SE of spare flop {name} is not tied low")
            spares += 1
        elif FLOP.match(cell):
            scan_enable(level, name, enable_port)
    print(f"chain-order: {level.module.name}: {spares} spare flops off the chains, SE tied low")
    for name, cell in level.module.instances.items():
        if cell in blocks:
            skipped = [chain for chain in range(count) if f"{name}/{chain}" not in owners]
            if skipped:
                raise ChainError(f"{level.module.name}: chain {skipped[0]} does not pass {name}")
            # The router's repair may put an inverter pair on the block's
            # enable, so inverters count as they do for a flop's SE.
            net = level.net(name, enable_port)
            driver, port = level.driver(net, f"{enable_port} of {name}")
            inverted = False
            for _ in range(64):
                if driver is None:
                    break
                cell = level.module.instances[driver]
                if INVERTER.match(cell):
                    inverted = not inverted
                elif not BUFFER.match(cell):
                    break
                driver, port = level.driver(level.net(driver, "A"), f"{enable_port} of {name}")
            if driver is not None or port != enable_port or inverted:
                raise ChainError(f"{level.module.name}: {enable_port} of {name} does not come "
                                 f"from the port{' (inverted)' if inverted and driver is None else ''}")
    return chains


# ------------------------------------------------------------------------------
# Placement of each element
# ------------------------------------------------------------------------------
def locate(name, places, blocks_places, heights):
    """Origin of an element in the level's coordinates, through one block."""
    if "/" not in name:
        _, x, y, _ = places[name]
        return x, y
    block, inner = name.split("/", 1)
    cell, bx, by, orient = places[block]
    inner_cell, x, y, _ = blocks_places[cell][1][inner]
    die = blocks_places[cell][0]
    height = die[3] - die[1]
    cell_height = heights.get(inner_cell, 0.27)
    if orient == "N":
        return bx + x, by + y
    if orient == "FS":
        return bx + x, by + height - y - cell_height
    raise ChainError(f"{block} is placed {orient}, which the order file does not handle")


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST,DEF")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--stitched", help="the stitch's own list, which the layout must match")
    parser.add_argument("--test-pins", default="", help="port name patterns for the test pin map")
    parser.add_argument("--output", required=True, help="order file")
    parser.add_argument("--pins", required=True, help="chain and test pin map file")
    args = parser.parse_args()

    try:
        lef_directions, heights = read_lef_pins(args.lef)

        # blocks first, each traced in its own netlist
        blocks = {}
        blocks_places = {}
        block_pins = {}
        for item in args.block:
            name, files = item.split("=", 1)
            netlist, def_file = files.split(",")
            modules = read_netlist(netlist)
            if name not in modules:
                raise ChainError(f"{netlist}: no module {name}")
            level = Level(modules[name], lef_directions)
            chains = level_chains(level, args.chains, args.scan_in, args.scan_out, args.scan_enable, {})
            blocks[name] = chains
            die, _, places = read_def(def_file)
            blocks_places[name] = (die, places)
            block_pins[name] = block_directions(modules[name])

        modules = read_netlist(args.netlist)
        top = [name for name in modules if name not in blocks]
        if len(top) != 1:
            raise ChainError(f"{args.netlist}: holds modules {', '.join(top)}, not one top")
        directions = dict(lef_directions)
        directions.update(block_pins)
        level = Level(modules[top[0]], directions)
        chains = level_chains(level, args.chains, args.scan_in, args.scan_out, args.scan_enable, blocks)
        die, ports, places = read_def(args.def_file)
    except (ChainError, OSError, KeyError, StopIteration) as error:
        sys.exit(f"chain-order: {error}")

    # polarity of each element against the bit applied at the scan input
    rows = []
    summary = []
    for chain, elements in enumerate(chains):
        inverted = 0
        bit = 0
        latches = 0
        for kind, name in elements:
            if kind == "inverter":
                inverted ^= 1
                continue
            try:
                x, y = locate(name, places, blocks_places, heights)
            except KeyError:
                sys.exit(f"chain-order: {name} is in the netlist but not in the DEF")
            if kind == "latch":
                rows.append(f"{chain} - latch {inverted} {x:.3f} {y:.3f} {name}")
                latches += 1
                continue
            rows.append(f"{chain} {bit} flop {inverted} {x:.3f} {y:.3f} {name}")
            bit += 1
            if kind == "flop_qn":
                inverted ^= 1
        summary.append((chain, bit, latches, inverted))

    lengths = [length for _, length, _, _ in summary]
    if min(lengths) == 0:
        sys.exit(f"chain-order: chain {lengths.index(0)} holds no flop")

    # the stitch's own list, flop by flop
    if args.stitched:
        expected = defaultdict(list)
        for line in open(args.stitched):
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.split(None, 2)
            expected[int(chain)].append(name.strip())
        for chain, elements in enumerate(chains):
            found = [name for kind, name in elements if kind.startswith("flop")]
            if found != expected[chain]:
                spot = next((i for i, (a, b) in enumerate(zip(found, expected[chain])) if a != b),
                            min(len(found), len(expected[chain])))
                sys.exit(f"chain-order: chain {chain} differs from {args.stitched} at bit {spot} "
                         f"({len(found)} flops in the layout, {len(expected[chain])} stitched)")

    with open(args.output, "w") as stream:
        stream.write(f"# {level.module.name} scan chains read from {args.netlist}\n")
        stream.write("# chain bit kind inverted x_um y_um instance\n")
        stream.write("\n".join(rows) + "\n")

    patterns = [re.compile(pattern.replace("*", ".*") + r"(\[\d+\])?$") for pattern in args.test_pins.split()]
    with open(args.pins, "w") as stream:
        stream.write(f"# {level.module.name} scan chains and test pins read from {args.def_file}\n")
        stream.write("# chain scan_in scan_out flops latches inverted\n")
        for chain, length, latches, inverted in summary:
            stream.write(f"{chain} {args.scan_in}[{chain}] {args.scan_out}[{chain}] {length} {latches} {inverted}\n")
        stream.write("# pin direction edge layer x_um y_um\n")
        for name in sorted(ports, key=lambda port: (re.sub(r"\[\d+\]", "", port),
                                                     int((re.findall(r"\[(\d+)\]", port) or ["0"])[0]))):
            if not any(pattern.match(name) for pattern in patterns):
                continue
            port = ports[name]
            if port["x"] is None:
                sys.exit(f"chain-order: port {name} is not placed")
            stream.write(f"{name} {port['direction'].lower()} {edge_of(die, port['x'], port['y'])} "
                         f"{port['layer']} {port['x']:.3f} {port['y']:.3f}\n")

    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    print(f"chain-order: {level.module.name}: {args.chains} chains of {min(lengths)} to {max(lengths)} "
          f"flops ({spread:.2f}%), {sum(s[2] for s in summary)} latches")


if __name__ == "__main__":
    main()
