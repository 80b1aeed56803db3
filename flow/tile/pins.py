#!/usr/bin/env python3
# ==============================================================================
# pins.py : tile pin places on the link and spine edges
# ==============================================================================

import argparse
import re

# Vertical pin layers with their track offset and pitch (um)
LAYERS = (("M3", 0.009, 0.036), ("M5", 0.012, 0.048))
PIN_LENGTH = 0.2

# Link edge (north), west to east
NORTH_WEST = ("rx_valid", "rx_flit", "rx_credit")
NORTH_EAST = ("tx_credit", "tx_flit", "tx_valid")

# Spine edge (south), west to east, with clk at the middle of the edge
SOUTH_WEST = ("xb_out_valid", "xb_out_flit",
              "rt_req_valid", "rt_req_id",
              "sa_req_valid", "sa_req_port", "sa_req_head", "sa_req_tail", "sa_req_more", "sa_req_tail2",
              "cr_ret", "cr_refund", "ev_crc_error", "ev_hop_drop", "ev_route_miss",
              "scan_out")
SOUTH_EAST = ("scan_in", "scan_en", "test_mode", "rst_n",
              "sa_gnt_valid", "sa_gnt_vc",
              "rt_rsp_valid", "rt_rsp_entry", "cr_level",
              "xb_in_valid", "xb_in_flit")


def bits_of(ports, groups):
    found = []
    for group in groups:
        members = [name for name in ports if re.sub(r"\[\d+\]$", "", name) == group]
        if not members:
            raise SystemExit(f"pins: no port of group {group}")
        members.sort(key=lambda name: int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else 0)
        found.extend(members)
    return found


def spread(names, low, high):
    step = (high - low) / len(names)
    return [(name, low + (index + 0.5) * step) for index, name in enumerate(names)]


def on_track(x, layer, taken):
    name, offset, pitch = layer
    track = round((x - offset) / pitch)
    while track in taken[name]:
        track += 1
    taken[name].add(track)
    return offset + track * pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="one port name a line")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--spine-margin", type=float, default=1.0, help="spine edge kept free at each end, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.ports) as stream:
        ports = [line.split()[0] for line in stream if line.strip()]
    supplies = {"VDD", "VSS"}
    ports = [name for name in ports if name not in supplies]

    middle = args.width / 2
    edge_gap = 1.0
    placed = []
    placed += [("north", name, x) for name, x in spread(bits_of(ports, NORTH_WEST), edge_gap, middle - edge_gap)]
    placed += [("north", name, x) for name, x in spread(bits_of(ports, NORTH_EAST), middle + edge_gap, args.width - edge_gap)]
    placed += [("south", name, x) for name, x in spread(bits_of(ports, SOUTH_WEST), args.spine_margin, middle - 0.5)]
    placed += [("south", "clk", middle)]
    placed += [("south", name, x) for name, x in spread(bits_of(ports, SOUTH_EAST), middle + 0.5,
                                                          args.width - args.spine_margin)]

    left = set(ports) - {name for _, name, _ in placed}
    if left:
        raise SystemExit("pins: no edge for " + " ".join(sorted(left)))

    taken = {"north": {name: set() for name, _, _ in LAYERS}, "south": {name: set() for name, _, _ in LAYERS}}
    with open(args.output, "w") as stream:
        for index, (edge, name, x) in enumerate(sorted(placed, key=lambda item: (item[0], item[2]))):
            layer = LAYERS[index % 2]
            x = on_track(x, layer, taken[edge])
            y = args.height - PIN_LENGTH / 2 if edge == "north" else PIN_LENGTH / 2
            width = 0.018 if layer[0] == "M3" else 0.024
            stream.write(f"place_pin -pin_name {{{name}}} -layer {layer[0]} "
                         f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{width} {PIN_LENGTH}}}\n")


if __name__ == "__main__":
    main()
