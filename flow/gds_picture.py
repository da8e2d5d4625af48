"""Render a GDS as a small PNG of two routing layers, on which the macros show as gaps."""
import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="layer properties file of the kit")
parser.add_argument("--show", default="40/0,60/0", help="layer/datatype pairs to draw, M4 and M6 by default")
parser.add_argument("--size", type=int, default=600, help="pixels along the longer side")
parser.add_argument("--out", required=True)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)

# two metals only, since the fill, the wells and the lower metals cover everything at this size
shown = set(args.show.split(","))
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = f"{props.source_layer}/{props.source_datatype}" in shown
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
scale = args.size / max(box.width(), box.height())
width = round(box.width() * scale)
height = round(box.height() * scale)
view.save_image(args.out, width, height)
print(f"picture: {args.out}, {width} x {height} pixels")
