# GDS stream of a routed layout

import os
import sys

import klayout.db as db


def fail(text):
    print(f"stream: ERROR {text}")
    sys.exit(1)


# Read the kit's files that the flow listed
settings = {"tech": [], "lef": [], "gds": []}
with open(os.environ["STREAM_FILE"]) as file:
    for line in file:
        if line.strip() and not line.startswith("#"):
            key, value = line.split(None, 1)
            if key not in settings:
                fail(f"unknown entry {key} in {os.environ['STREAM_FILE']}")
            settings[key].append(value.strip())
for key, values in settings.items():
    if not values:
        fail(f"{os.environ['STREAM_FILE']} names no {key} file")
    for value in values:
        if not os.path.isfile(value):
            fail(f"{key} file {value} does not exist")

# Take the layer map from the kit's technology, with the cells' own layouts
technology = db.Technology()
technology.load(settings["tech"][0])
options = technology.load_layout_options
config = options.lefdef_config
if config.map_file:
    config.map_file = os.path.join(os.path.dirname(settings["tech"][0]), config.map_file)
config.lef_files = settings["lef"]
config.macro_layout_files = settings["gds"]
config.macro_resolution_mode = 0
config.read_lef_with_def = False
options.lefdef_config = config

# Read the layout
layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
print(f"stream: read {os.environ['DEF_FILE']}, top cell {top.name}, {layout.cells()} cells")

# Check that every cell came with its layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")

# Write the top cell and the cells below it
save = db.SaveLayoutOptions()
save.format = "GDS2"
# Leave the write time out of the library and cell headers, so that the same layout always gives the same bytes
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(os.environ["GDS_FILE"], save)
print(f"stream: wrote {os.environ['GDS_FILE']}, {len(list(top.each_child_cell()))} cell masters")
