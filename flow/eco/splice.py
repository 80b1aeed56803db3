#!/usr/bin/env python3
# ==============================================================================
# splice.py : the base DEF with the touched nets' new wiring
# ==============================================================================

import argparse
import re
import sys


def nets_section(lines, path):
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif line.startswith("END NETS"):
            end = index
    if start is None or end is None:
        sys.exit(f"splice: {path} has no NETS section")
    return start, end


# Each net runs from its '- NAME' line to the line that ends in ';'
def net_blocks(lines, path):
    blocks = {}
    order = []
    current = None
    for line in lines:
        if line.lstrip().startswith("- "):
            if current is not None:
                sys.exit(f"splice: {path}: net {current[0]} has no end")
            current = (line.split()[1], [line])
        elif current is not None:
            current[1].append(line)
        else:
            sys.exit(f"splice: {path}: unparsed line in NETS: {line.rstrip()}")
        if current is not None and line.rstrip().endswith(";"):
            blocks[current[0]] = current[1]
            order.append(current[0])
            current = None
    if current is not None:
        sys.exit(f"splice: {path}: net {current[0]} has no end")
    return blocks, order


def main():
    parser = argparse.ArgumentParser(description="Put the touched nets' routing into the base DEF.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    touched = [line.split()[0] for line in open(args.nets) if line.strip()]
    if not touched:
        sys.exit("splice: no touched nets")

    base_start, base_end = nets_section(base, args.base)
    routed_start, routed_end = nets_section(routed, args.routed)
    base_blocks, base_order = net_blocks(base[base_start + 1:base_end], args.base)
    routed_blocks, _ = net_blocks(routed[routed_start + 1:routed_end], args.routed)

    # Every touched net is routed in the new session
    for name in touched:
        block = routed_blocks.get(name)
        if block is None:
            sys.exit(f"splice: touched net {name} is missing from {args.routed}")
        if not any("ROUTED" in line for line in block):
            sys.exit(f"splice: touched net {name} has no wiring in {args.routed}")

    # Base order, new nets last
    out_blocks = []
    for name in base_order:
        out_blocks.append(routed_blocks[name] if name in touched else base_blocks[name])
    added = [name for name in touched if name not in base_blocks]
    for name in added:
        out_blocks.append(routed_blocks[name])

    count = len(base_order) + len(added)
    with open(args.out, "w") as stream:
        stream.writelines(base[:base_start])
        stream.write(f"NETS {count} ;\n")
        for block in out_blocks:
            stream.writelines(block)
        stream.writelines(base[base_end:])
    print(f"splice: {len(touched)} nets with new wiring ({len(added)} new nets) of {count}")


if __name__ == "__main__":
    main()
