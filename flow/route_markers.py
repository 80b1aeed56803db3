#!/usr/bin/env python3
# ==============================================================================
# route_markers.py : router markers left after the last ECO stage
# ==============================================================================

import re
import sys

# The ECO stage prints one line such as
#   eco: 47950 cells before, 47950 after, 0 router markers left
# A log without it, or with any marker left, fails.
path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"route-markers: {error}")
found = re.findall(r"^eco: (\d+) cells before, (\d+) after, (\d+) router markers left$", text, re.M)
if len(found) != 1:
    sys.exit(f"route-markers: {path} holds {len(found)} ECO result lines, not one")
markers = int(found[0][2])
print(f"route-markers {path}: {markers} markers left: {'PASS' if markers == 0 else 'FAIL'}")
sys.exit(0 if markers == 0 else 1)
