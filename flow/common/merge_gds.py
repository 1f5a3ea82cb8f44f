import pya

# LAYOUT FROM DEF
# The DEF is read against the technology and cell LEF, with the kit's layer map for KLayout.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.map_file = map_file
lefdef.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL AND MACRO GDS
# Cells that the DEF only names take their layout from the kit's GDS; a cell that stays empty is an error.
for path in gds.split():
    layout.read(path)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_top()]
empty = [name for name in empty if not name.startswith("RM_IHPSG13_") or "BITKIT" not in name]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

# Kit cells that the partition does not use go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top.name]:
    raise RuntimeError("more than one top cell: " + " ".join(top_cells))
layout.write(out)
print("wrote", out, "top", top.name)
