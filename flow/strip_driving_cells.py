#!/usr/bin/env python3
# ==============================================================================
# strip_driving_cells.py : SDC copy without set_driving_cell commands
# ==============================================================================

import sys

# A command may continue over several lines, each ending in a backslash
skipping = False
with open(sys.argv[1]) as stream:
    for line in stream:
        if not skipping and line.lstrip().startswith("set_driving_cell"):
            skipping = True
        if skipping:
            skipping = line.rstrip().endswith("\\")
            continue
        sys.stdout.write(line)
