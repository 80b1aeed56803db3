#!/usr/bin/env python3
# ==============================================================================
# stamp.py : rerun a step only when its inputs change
# ==============================================================================

import hashlib
import os
import subprocess
import sys

USAGE = "usage: stamp.py STAMP --in FILE... --out FILE... -- COMMAND..."


def digest(inputs, command):
    total = hashlib.sha256()
    total.update(" ".join(command).encode())
    for path in inputs:
        total.update(b"\0" + path.encode() + b"\0")
        if os.path.isdir(path):
            for root, dirs, files in sorted(os.walk(path)):
                dirs.sort()
                for name in sorted(files):
                    with open(os.path.join(root, name), "rb") as stream:
                        total.update(hashlib.sha256(stream.read()).digest())
        else:
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


# The step runs when the hash of its inputs and command differs from the one
# in the stamp, or when an output is missing. File dates play no part.
def main(argv):
    if "--" not in argv or len(argv) < 2:
        sys.exit(USAGE)
    split = argv.index("--")
    stamp, options, command = argv[0], argv[1:split], argv[split + 1:]
    inputs, outputs, target = [], [], None
    for word in options:
        if word in ("--in", "--out"):
            target = inputs if word == "--in" else outputs
        elif target is None:
            sys.exit(USAGE)
        else:
            target.append(word)

    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        sys.exit("stamp: missing input " + " ".join(missing))

    wanted = digest(inputs, command)
    if os.path.exists(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as stream:
            if stream.read().strip() == wanted:
                print(f"stamp: {os.path.basename(stamp)} is up to date")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    lost = [path for path in outputs if not os.path.exists(path)]
    if lost:
        sys.exit("stamp: step wrote no " + " ".join(lost))
    with open(stamp, "w") as stream:
        stream.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
