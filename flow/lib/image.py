# ============================================================================
# image.py : layout picture of a placed or routed DEF with KLayout
# ============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--size", type=int, default=1200)
parser.add_argument("--routes", action="store_true",
                    help="draw the wires of M3 to M6 as well")
arguments = parser.parse_args()

# KLayout takes relative LEF paths from the DEF's folder, and hands out a
# copy of the LEF/DEF settings, which must be set back. The cells name a
# FOREIGN GDS cell, so LEF geometry is asked for outright.
options = db.LoadLayoutOptions()
settings = options.lefdef_config
settings.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
settings.read_lef_with_def = False
settings.macro_resolution_mode = 1
options.lefdef_config = settings
source = db.Layout()
source.read(arguments.def_file, options)
top = source.top_cell()

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------
# Each instance is drawn as its outline, by kind. Supply straps, signal
# pins and, for a routed layout, the wires are copied.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
# M2 is left out: its supply rails would cover every row.
wires = [
    ("M3", "#c04040", "#c04040", 2),
    ("M4", "#4060c0", "#4060c0", 2),
]
styles = [
    ("die",    "#404040", "#ffffff", 1),
    ("cells",  "#6080c0", "#a8c0e8", 0),
    ("taps",   "#208040", "#208040", 0),
    ("macros", "#404040", "#a0a0a0", 0),
] + (wires if arguments.routes else []) + [
    ("M5",     "#f0c080", "#f0c080", 2),
    ("M6",     "#e0a060", "#e0a060", 2),
    ("pins",   "#d00000", "#d00000", 0),
]
layers = {name: picture.layer(db.LayerInfo(name)) for name, *_ in styles}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("fakeram"):
        kind = "macros"
    elif name.startswith("FILLER"):
        continue
    elif name.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "cells"
    canvas.shapes(layers[kind]).insert(instance.bbox())

for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name in layers and info.name.startswith("M"):
        canvas.shapes(layers[info.name]).insert(top.shapes(index))
    elif info.name in ("M4.PIN", "M5.PIN"):
        canvas.shapes(layers["pins"]).insert(top.shapes(index))

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, frame, fill, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@1"
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(arguments.png_file, arguments.size, arguments.size)
print(f"image.py: wrote {arguments.png_file}")
