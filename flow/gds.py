# ==============================================================================
# gds.py : routed DEF merged with the cell layouts into GDS
# ==============================================================================

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Cells come in as empty references from the DEF and take their drawn
# contents from the kit's GDS, never from the LEF abstracts.
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

for path in gds.split():
    layout.read(path)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit("gds: no layout for " + " ".join(sorted(missing)[:10]))

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.delete()

layout.write(out_gds)
print(f"gds: {out_gds} with top cell {top.name}")
