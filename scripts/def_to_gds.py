import os
import sys

import klayout.db as db

def_file, gds_out, tech_file = sys.argv[1:4]
lef_files = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
empty_allowed = os.environ.get("GDS_EMPTY_ALLOWED", "fakeram").split()

# read the routed design with the kit's layer map
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
# macros are streamed as empty cells of their own name (black boxes), since the kit ships no SRAM layout
options.lefdef_config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts replace the abstracts of the same name
for path in gds_files:
    layout.read(path)

# every cell that the design uses needs a layout, the SRAM black boxes aside
empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and child.child_cells() == 0:
        if not any(child.name.startswith(prefix) for prefix in empty_allowed):
            empty.append(child.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# only the design's own hierarchy goes out
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_out, save)
print("wrote %s, top cell %s" % (gds_out, top.name))
