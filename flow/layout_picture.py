# ------------------------------------------------------------------
# layout_picture.py: small picture of the routed layout
# ------------------------------------------------------------------

import re

import pya

# M3, M4 and M5 only. M2, M6 and M7 carry power straps and rails across the
# whole core, which would hide the signal wiring in a picture this small.
colors = {
    30: 0x50C878,
    40: 0xF5A623,
    50: 0x4A90D9,
}

# Spare clusters are drawn over the wiring on a layer of their own. Each is
# its cells' outline grown by a micron, since two rows are too thin to see.
spare_layer  = 1000
spare_color  = 0xD6246E
spare_margin = 1.0
spare_name   = re.compile(r"spare_(\d+)_")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# ---------------------------------------------------------------- spare clusters

# The DEF reader keeps each instance's name as property 1.
clusters = {}
for instance in top.each_inst():
    name = instance.property(1)
    match = spare_name.match(name) if isinstance(name, str) else None
    if match:
        clusters[match.group(1)] = clusters.get(match.group(1), pya.DBox()) + instance.dbbox()
layer = layout.layer(spare_layer, 0)
for box in clusters.values():
    top.shapes(layer).insert(box.enlarged(spare_margin, spare_margin))
print(f"layout-picture: {len(clusters)} spare clusters drawn")

# ---------------------------------------------------------------- picture

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for number, color in list(colors.items()) + [(spare_layer, spare_color)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(top.dbbox())
view.save_image(picture, 800, 650)
