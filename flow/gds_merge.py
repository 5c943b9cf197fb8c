# Routed DEF to GDS in KLayout, with each cell's layout from its GDS file
import os
import sys

import pya

lef_files = [os.path.abspath(path) for path in os.environ["KLAYOUT_LEF"].split()]
gds_files = os.environ["KLAYOUT_GDS"].split()
tech_file = os.path.abspath(os.environ["KLAYOUT_TECH"])
def_file = os.environ["KLAYOUT_DEF"]
out_file = os.environ["KLAYOUT_OUT"]

# The technology's LEF and map paths count from the DEF's folder, so they
# are given in full here; a via that can't be found is lost with a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech_file), "sg13g2.map")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts. Cells that the DEF names stand empty until a GDS file fills
# them. A cell that a file holds twice, such as a standard cell inside the
# lane's GDS, keeps its first layout.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds_files:
    layout.read(path, gds_options)

# The SRAMs hold placeholder cells of their bit cell kit that are empty by
# design; every other cell that the design uses must have a layout.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and "_BITKIT_" not in cell.name:
        missing.append(cell.name)
if missing:
    print("no layout for: " + " ".join(sorted(set(missing))))
    sys.exit(1)

top.write(out_file)
print("wrote %s, top cell %s, %d cells" % (out_file, top.name, len(top.called_cells()) + 1))
