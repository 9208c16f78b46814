# ------------------------------------------------------------------
# layout_picture.py: small picture of the routed layout
# ------------------------------------------------------------------

import pya

# Signal layers M2 to M7 in solid colours, lowest first. M1, the cell
# outlines and the M8 and M9 straps would cover the picture.
colors = {
    20: 0x4A90D9,
    30: 0x50C878,
    40: 0xF5A623,
    50: 0x9B59B6,
    60: 0xE74C3C,
    70: 0xF1C40F,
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
