#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# files.py : simulation file list from the design description
# -----------------------------------------------------------------------------

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="Print the RTL and bench files of design.json, one a line.")
parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's files")
parser.add_argument("--bench", nargs="*", help="bench files instead of the design's own")
parser.add_argument("--design", default="design.json", help="design description, from the project's root")
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent.parent
design = json.loads((root / arguments.design).read_text())
files = [str(Path(arguments.rtl) / Path(name).name) if arguments.rtl else str(root / name) for name in design["files"]]
bench = arguments.bench if arguments.bench is not None else design["bench"]["files"]
missing = [name for name in files + [str(root / name) for name in bench] if not Path(name).is_file()]
if missing:
    raise SystemExit(f"missing: {' '.join(missing)}")
print("\n".join(files + [str(root / name) for name in bench]))
