import os
import re
import sys

import pya

# SETTINGS
definition = os.environ["STREAM_DEF"]
output = os.environ["STREAM_GDS"]
top_name = os.environ["STREAM_TOP"]
technology_file = os.environ["STREAM_TECHNOLOGY"]
lefs = os.environ["STREAM_LEFS"].split()
cell_layouts = os.environ["STREAM_CELLS"].split()
allowed_empty = re.compile(os.environ.get("STREAM_ALLOW_EMPTY", "^$"))

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEFs are named by absolute path, since the technology file's own paths count from the DEF's folder and
# a GDS streamed with them elsewhere loses its vias.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(definition, options)

# CELL LAYOUTS
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

result.write(output)
print(f"stream: {output} written with {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
