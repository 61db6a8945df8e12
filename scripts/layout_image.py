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
config.routing_suffix = ".NET"
config.special_routing_suffix = ".SPNET"
config.special_routing_datatype = 50

layout = db.Layout()
layout.read(def_file, options)

# A routed design is drawn by its signal wires, a placed one by its cells.
# Standard cells become boxes in the top cell, since the view drops cells
# this small.
top = layout.top_cell()
wire_colours = {"M2.NET": 0x9fb8e0, "M3.NET": 0x7fc08f, "M4.NET": 0xd0a060,
                "M5.NET": 0xc05050, "M6.NET": 0x8060c0, "M7.NET": 0x303030}
# the reader joins the names of one layer and datatype with semicolons
def colour_name(index):
    for part in layout.get_info(index).name.split(";"):
        if part in wire_colours or part in ("CELLS", "PLACEMENT_BLK", "OUTLINE"):
            return part
    return ""

routed = any(not top.shapes(index).is_empty()
             for index in layout.layer_indexes()
             if colour_name(index) in wire_colours)
if routed:
    colours = dict(wire_colours, OUTLINE=0x202020)
else:
    colours = {"CELLS": 0x4070c0, "PLACEMENT_BLK": 0xe07000, "OUTLINE": 0x202020}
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

# the power grid stays hidden, so the placement or the wires can be seen
entry = view.begin_layers()
while not entry.at_end():
    node = entry.current()
    index = node.layer_index()
    name = colour_name(index) if index >= 0 else ""
    properties = node.dup()
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name in ("OUTLINE", "PLACEMENT_BLK") else 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.zoom_fit()
view.save_image(png_file, 900, 1100)
