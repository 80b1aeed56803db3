#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py : netlist copy with output ports turned into wires
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(";", text.index("module ")) + 1
    header, body = text[:header_end], text[header_end:]

    for port in args.port:
        escaped = re.escape(port)
        header, count = re.subn(r",\s*\\?" + escaped + r"\b(?=\s*[,)])", "", header)
        if count == 0:
            header, count = re.subn(r"\\?" + escaped + r"\b\s*,\s*", "", header, count=1)
        if count == 0:
            sys.exit(f"drop_ports: {port} is not in the module header")
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + escaped + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count == 0:
            sys.exit(f"drop_ports: no output declaration of {port}")

    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
