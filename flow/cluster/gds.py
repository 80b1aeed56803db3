# ==============================================================================
# gds.py : routed cluster DEF merged with cell and tile layouts
# ==============================================================================

import os

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder, where it finds no
# tile abstract and draws the mirrored tiles off the die.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
for path in gds.split():
    layout.read(path)

# The kit ships no layout for its fakeram SRAMs, so they stay empty cells,
# as in the platform's own flow. Every other cell must have its layout.
allowed = set(empty.split())
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.name not in allowed]
if missing:
    raise SystemExit("gds: no layout for " + " ".join(sorted(missing)[:10]))

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.delete()

layout.write(out_gds)
print(f"gds: {out_gds} with top cell {top.name}")
