# ============================================================================
# strap_image.py
# Picture of a window of the top's upper supply layers from its GDS
# ============================================================================
# TopMetal1, TopVia2 and TopMetal2 alone, so that the straps' spacing shows.
# Usage: strap_image.py --gds GDS --layers LYP --window X1 Y1 X2 Y2 --output PNG

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()


def fail(message):
    print(f"strap_image: {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(args.gds)
window = db.DBox(*args.window)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(args.layers)
kit_colours = {}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    kit_colours[(properties.source_layer, properties.source_datatype)] = properties.fill_color & 0xFFFFFF
    layer.next()
view.clear_layers()

TOP_METAL1, TOP_VIA2, TOP_METAL2 = (126, 0), (133, 0), (134, 0)
for source in (TOP_METAL1, TOP_VIA2, TOP_METAL2):
    if source not in kit_colours:
        fail(f"layer {source[0]}/{source[1]} missing from {args.layers}")
    if layout.find_layer(*source) is None:
        fail(f"layer {source[0]}/{source[1]} missing from {args.gds}")

# Dither 2 is a half-tone, so that TopMetal1 shows under TopMetal2
for source, dither in ((TOP_METAL1, 2), (TOP_METAL2, 2), (TOP_VIA2, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source[0]}/{source[1]}@1"
    properties.fill_color = kit_colours[source]
    properties.frame_color = kit_colours[source]
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

if os.path.exists(args.output):
    os.remove(args.output)
view.max_hier()
height = round(args.width * window.height() / window.width())
view.save_image_with_options(args.output, args.width, height, 0, 1, 0, window, False)
if not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
    fail(f"no picture written to {args.output}")
print(f"strap_image: {args.output}, {args.width} x {height} px, window {window}")
