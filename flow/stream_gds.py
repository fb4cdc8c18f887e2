# Final GDS

import re
import sys

import pya

# Read the arguments
# KLayout passes each -rd name=value as a global of the script.
def_path = globals()["def_file"]
gds_path = globals()["gds_file"]
lef_paths = globals()["lef_files"].split()
layout_paths = globals()["cell_gds"].split()
map_path = globals()["layer_map"]
allow_empty = re.compile(globals().get("allow_empty", "^$"))

# Read the DEF with the cells' own layouts
# The LEF files are named in full, because a technology file's LEF paths count from the DEF's folder and
# the vias would be lost without more than a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_path
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_layout_files = layout_paths
config.macro_resolution_mode = 0
config.read_all_layers = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.dbu = 0.001
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"stream_gds: {top.name} from {def_path}, {layout.cells()} cells")

# Stop on a cell without a layout
# The SRAMs hold a few empty cells of their own, which the pattern allows.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not allow_empty.search(cell.name)]
if empty:
    print(f"stream_gds: {len(empty)} cells have no layout, first {sorted(empty)[0]}")
    sys.exit(1)

# Write GDSII whatever the file's name, so that make can rename a finished file into place
# The library and structure headers get no date, so that a rebuild of the same DEF gives the same bytes
# and a later change can check its start against the released layout's digest.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_path, save)
print(f"stream_gds: wrote {gds_path}")
