# =============================================================================
# layout_image.py  PNG picture of a placed or routed DEF
# =============================================================================
# usage: layout_image.py DEF PNG LEF...

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

# ------------------------------------------------------------------------------
# Read the DEF with the technology and cell abstracts
# ------------------------------------------------------------------------------
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_fills = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)

# standard cells as boxes in the top cell, since the view drops cells this small
top = layout.top_cell()
cells = layout.layer(db.LayerInfo(100, 0, "CELLS"))
for instance in top.each_inst():
    box = instance.bbox()
    if box.height() < 2000:
        top.shapes(cells).insert(box)

# ------------------------------------------------------------------------------
# Draw
# ------------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.set_config("text-visible", "false")
view.set_config("drop-small-cells", "true")
view.set_config("drop-small-cells-value", "1")
view.max_hier()
view.add_missing_layers()

# cell and macro outlines only, so the placement is not hidden under the grid
colours = {"CELLS": 0x4070c0, "PLACEMENT_BLK": 0xe07000, "OUTLINE": 0x202020}
entry = view.begin_layers()
while not entry.at_end():
    node = entry.current()
    index = node.layer_index()
    name = layout.get_info(index).name if index >= 0 else ""
    properties = node.dup()
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name == "CELLS" else 1
    view.set_layer_properties(entry, properties)
    entry.next()
view.zoom_fit()
view.save_image(png_file, 900, 1100)
