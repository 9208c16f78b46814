# ------------------------------------------------------------------
# layout_picture.py: small picture of the routed layout
# ------------------------------------------------------------------

import pya

# M3, M4 and M5 only. M2, M6 and M7 carry power straps and rails across the
# whole core, which would hide the signal wiring in a picture this small.
colors = {
    30: 0x50C878,
    40: 0xF5A623,
    50: 0x4A90D9,
}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for number, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(top.dbbox())
view.save_image(picture, 800, 650)
