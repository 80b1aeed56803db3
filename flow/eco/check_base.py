#!/usr/bin/env python3
# ==============================================================================
# check_base.py : refuse a base layout other than release 1.3's
# ==============================================================================

import argparse
import hashlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare a base DEF with its recorded checksum.")
    parser.add_argument("--list", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    expected = None
    for line in open(args.list):
        words = line.split()
        if words and not words[0].startswith("#") and words[0] == args.level:
            expected = words[1]
    if expected is None:
        sys.exit(f"base: no checksum for {args.level} in {args.list}")

    digest = hashlib.sha256()
    with open(args.def_path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    found = digest.hexdigest()
    if found != expected:
        sys.exit(f"base: {args.def_path} has SHA-256 {found}, not release 1.3's {expected}; the revision is not made")
    print(f"base: {args.def_path} is release 1.3's {args.level} ({found[:8]})")


if __name__ == "__main__":
    main()
