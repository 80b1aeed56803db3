#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : SLVT cell share of a final netlist
# ==============================================================================

import argparse
import re
import sys

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "tri", "supply0", "supply1"}
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*\)\s*)?\(", re.S)


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
def read_masters(path, top):
    """Instance count by master of the module named top."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    masters = {}
    module = None
    found = False
    for statement in split_statements(text):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            module = statement.split()[1].split("(")[0]
            found = found or module == top
            continue
        if module != top or word in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: cannot read the statement '{statement[:80]}'")
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not found:
        raise NetlistError(f"{path}: no module {top}")
    if not masters:
        raise NetlistError(f"{path}: module {top} holds no instances")
    return masters


# Escaped names may hold a semicolon, so statements are split outside them
def split_statements(text):
    statements = []
    start = 0
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\\":
            while position < length and not text[position].isspace():
                position += 1
            continue
        if character == ";":
            statements.append(text[start:position])
            start = position + 1
        position += 1
    statements.append(text[start:])
    return statements


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------
def count(path, top, blocks, suffix):
    """Cells and SLVT cells of top alone, and with each block instance counted by its contents."""
    masters = read_masters(path, top)
    for module in blocks:
        if module not in masters:
            raise NetlistError(f"{path}: no instance of {module}")
    own = [0, 0]
    total = [0, 0]
    for master, number in masters.items():
        if master in blocks:
            block = count(blocks[master], master, {}, suffix)[1]
            total = [total[0] + number * block[0], total[1] + number * block[1]]
            continue
        slvt = number if master.endswith(suffix) else 0
        own = [own[0] + number, own[1] + slvt]
        total = [total[0] + number, total[1] + slvt]
    return own, total


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hardened block whose instances count with the cells of its own netlist")
    parser.add_argument("--suffix", default="_SL")
    parser.add_argument("--max-pct", type=float, required=True)
    arguments = parser.parse_args()

    blocks = {}
    for item in arguments.block:
        module, separator, netlist = item.partition("=")
        if not separator or not module or not netlist:
            parser.error(f"--block {item}: give MODULE=NETLIST")
        blocks[module] = netlist

    try:
        own, total = count(arguments.netlist, arguments.top, blocks, arguments.suffix)
    except NetlistError as error:
        print(f"slvt-share {arguments.top}: FAIL, {error}")
        return 1

    if blocks:
        print(f"slvt-share {arguments.top} without blocks: {own[1]} of {own[0]} cells, "
              f"{100.0 * own[1] / own[0]:.2f}%")
    share = 100.0 * total[1] / total[0]
    verdict = "PASS" if share <= arguments.max_pct else "FAIL"
    print(f"slvt-share {arguments.top}: {total[1]} of {total[0]} cells, {share:.2f}% "
          f"(limit {arguments.max_pct:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
