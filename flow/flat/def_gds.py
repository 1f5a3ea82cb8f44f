import sys

import klayout.db as db

# The wiring of a stage's DEF as GDS, cells left empty, for a layout check before the final GDS exists.
def_file, out, map_file = sys.argv[1:4]
lefs = sys.argv[4:]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = map_file
options.lefdef_config.produce_cell_outlines = False
layout = db.Layout()
layout.read(def_file, options)
layout.write(out)
print(f"wrote {out} from {def_file}")
