# ============================================================================
# block_image.py
# Picture of the whole routed block from its GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--partition", default="corr_sw")
parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()


def fail(message):
    print(f"block_image: {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.dbbox()

# ----------------------------------------------------------------------------
# Partition and macro outlines
# ----------------------------------------------------------------------------

# The SRAMs are found one level down in the top and in the partition, so
# that their own subcells, which share the prefix, are not counted
partitions = []
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    if name == args.partition:
        partitions.append(instance)
        for inner in instance.cell.each_inst():
            if inner.cell.name.startswith(args.macro_prefix):
                macros.append(inner.dbbox().transformed(instance.dcplx_trans))
    elif name.startswith(args.macro_prefix):
        macros.append(instance.dbbox())

if len(partitions) != 1:
    fail(f"{len(partitions)} instances of {args.partition} in {top.name}, expected one")
if not macros:
    fail(f"no cell named {args.macro_prefix}* in {top.name} or {args.partition}")
partition = partitions[0].dbbox()

# Marker layers exist only in memory and are never written back
MACRO_FILL, PARTITION_LINE, DIE_LINE, LABEL_BACK, LABELS = (1000, 0), (1001, 0), (1002, 0), (1003, 0), (1004, 0)


def markers(source):
    return top.shapes(layout.layer(*source))


for box in macros:
    markers(MACRO_FILL).insert(box)
markers(PARTITION_LINE).insert(partition)
markers(DIE_LINE).insert(die)

# Labels are drawn as polygons in the built-in font, each on a dark patch,
# so that they stay legible over the straps
font = db.TextGenerator.default_generator()
label_height = die.height() / 30
magnification = label_height / (font.height() * font.dbu())
always_on = db.DBox(partition.right, die.bottom, die.right, die.top)
for text, box in ((f"{args.partition} (switched)", partition), ("always-on", always_on)):
    letters = font.text(text, layout.dbu, magnification)
    centre = box.center().to_itype(layout.dbu) - letters.bbox().center()
    letters.move(centre)
    markers(LABELS).insert(letters)
    markers(LABEL_BACK).insert(db.Region(letters.bbox()).sized(round(label_height / 4 / layout.dbu)))

# ----------------------------------------------------------------------------
# Layer set
# ----------------------------------------------------------------------------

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


def dimmed(source, factor):
    colour = kit_colours[source]
    red, green, blue = (colour >> 16) & 0xFF, (colour >> 8) & 0xFF, colour & 0xFF
    return (int(red * factor) << 16) | (int(green * factor) << 8) | int(blue * factor)


def add_layer(source, fill, dither, line, frame=None):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source[0]}/{source[1]}@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    properties.width = round(line * args.width / 2400)
    view.insert_layer(view.end_layers(), properties)


# Dither 0 is solid, 1 hollow and 2 a half-tone that lets the cells show
# through the straps. A line width of 0 leaves out the frame, which would
# otherwise fill in each strap. Later layers are drawn on top
ACTIV, TOP_METAL1, TOP_METAL2, SRAM = (1, 0), (126, 0), (134, 0), (25, 0)
for source in (ACTIV, TOP_METAL1, TOP_METAL2, SRAM):
    if source not in kit_colours:
        fail(f"layer {source[0]}/{source[1]} missing from {args.layers}")
    if layout.find_layer(*source) is None:
        fail(f"layer {source[0]}/{source[1]} missing from {args.gds}")

add_layer(ACTIV, dimmed(ACTIV, 0.45), 0, 0)
add_layer(MACRO_FILL, 0x303060, 0, 2, frame=kit_colours[SRAM])
add_layer(TOP_METAL1, dimmed(TOP_METAL1, 0.7), 2, 0)
add_layer(TOP_METAL2, dimmed(TOP_METAL2, 0.9), 2, 0)
add_layer(PARTITION_LINE, 0x00E0FF, 1, 6)
add_layer(DIE_LINE, 0xA0A0A0, 1, 2)
add_layer(LABEL_BACK, 0x000000, 0, 0)
add_layer(LABELS, 0xFFFFFF, 0, 0)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

if os.path.exists(args.output):
    os.remove(args.output)

view.max_hier()
frame = die.enlarged(die.width() / 200, die.width() / 200)
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.output, args.width, height, 0, 1, 0, frame, False)

if not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
    fail(f"no picture written to {args.output}")
print(f"block_image: {args.output}, {args.width} x {height} px, {len(macros)} macros, "
      f"{args.partition} at ({partition.left:.2f}, {partition.bottom:.2f}) to ({partition.right:.2f}, {partition.top:.2f})")
