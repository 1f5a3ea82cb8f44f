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

# HARDENED BLOCKS
# The DEF reader places a mirrored or turned block about its origin, off its DEF place, so each block instance is
# placed again from the DEF: orientation as given, and its outline's lower left corner at the DEF location.
block_names = globals().get("blocks", "").split()
if block_names:
    import re
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    orientations = {"N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
                    "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}
    for name in block_names:
        cell = layout.cell(name)
        places = re.findall(r"-\s+(\S+)\s+" + re.escape(name) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        instances = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
        if not places or len(places) != len(instances):
            raise RuntimeError(f"{name}: {len(places)} DEF places against {len(instances)} instances")
        for inst in instances:
            inst.delete()
        box = cell.bbox()
        for instance, x, y, orientation in places:
            rotation = pya.Trans(orientations[orientation], 0, 0)
            corner = box.transformed(rotation).p1
            x = round(int(x) / units / layout.dbu) - corner.x
            y = round(int(y) / units / layout.dbu) - corner.y
            top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(orientations[orientation], x, y)))
            print("placed", instance, name, orientation, "at", x * layout.dbu, y * layout.dbu)

# Kit cells that the partition does not use go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top.name]:
    raise RuntimeError("more than one top cell: " + " ".join(top_cells))
# Without the build time in the headers, a rebuild from the same files gives the same bytes.
save = pya.SaveLayoutOptions()
save.set_format_from_filename(out)
save.gds2_write_timestamps = False
layout.write(out, save)
print("wrote", out, "top", top.name)
