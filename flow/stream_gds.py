# layout stream of the final DEF: standard cells as instances of the platform's layouts, SRAMs without one as black boxes

import os
import sys

import klayout.db as db

top_name = os.environ["DESIGN_TOP"]
black_boxes = set(os.environ["STREAM_BLACK_BOXES"].split())
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()

# layer map and reader options of the platform; the LEF files by full path, since the technology
# file names them relative to a DEF folder of the stock flow
technology = db.Technology()
technology.load(os.environ["LAYER_MAP_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in the DEF")

# the LEF abstracts of cells and macros give way to the platform's layouts
macro_names = set()
for lef in lef_files:
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro_names.add(words[1])
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in macro_names:
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

# only the design's own tree goes out
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty() and cell.cell_index() != stream_top.cell_index())
missing = [name for name in empty if name not in black_boxes]
if missing:
    sys.exit(f"stream: cells without a layout: {' '.join(missing)}")
print(f"stream: {len(list(stream.each_cell()))} cells, black boxes {' '.join(empty) or 'none'}")

stream.write(os.environ["STREAM_GDS"])
print(f"stream: {os.environ['STREAM_GDS']}")
