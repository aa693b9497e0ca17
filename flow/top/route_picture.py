"""Routed top picture"""

import os
import re
import sys

import klayout.lay as lay

# Open the stream with the kit's layer colours
gds_file, png_file = sys.argv[1], sys.argv[2]
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
print(f"route picture: reading {gds_file}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(properties)

# Show the routing layers only, so that the wiring is not hidden under the cells
shown = 0
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    name = layer.name or ""
    visible = re.search(r"\bM[2-7] drawing", name) is not None
    layer.visible = visible
    shown += visible
    node.next()
if shown == 0:
    sys.exit("route picture: no routing layer found in the layer properties")

# Write a small picture of the whole die
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 600, 889)
print(f"route picture: wrote {png_file} with {shown} layers shown")
