# Routed layout picture

import pya

# Read the GDS with every level of the hierarchy.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
print("image: read %s" % gds)

# Draw each metal layer up to M7 in a colour of its own, lower layers
# first, and leave out the rest. M8 and M9 carry only the supply, and the
# top's M9 straps at a 5 um pitch hid every wire below them (R44). The GDS
# numbers follow the kit's layer map.
metals = [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)]
colours = ["#9db7d8", "#e07b6a", "#6fb36f", "#e0a040", "#9a72c0", "#3fb0c0", "#d0c040"]
view.clear_layers()
for (name, number), colour in zip(metals, colours):
  node = pya.LayerPropertiesNode()
  node.source = "%d/0@1" % number
  node.name = name
  node.fill_color = int(colour[1:], 16)
  node.frame_color = int(colour[1:], 16)
  node.dither_pattern = 0
  node.width = 0
  view.insert_layer(view.end_layers(), node)

# Write the picture at the requested width.
layout = view.cellview(index).layout()
box = layout.top_cell().dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
width_px = int(width)
height_px = int(round(width_px * box.height() / box.width()))
view.save_image(image, width_px, height_px)
print("image: written %s, %d x %d px" % (image, width_px, height_px))
