# ------------------------------------------------------------------
# layout_picture.py: small picture of the routed layout
# ------------------------------------------------------------------

import pya

# Drawn metal from M2 up and the die outline only. M1 and the cell
# outlines cover the rows, and labels clutter a picture this small.
shown = {20, 30, 40, 50, 60, 70, 80, 90, 235}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if properties.source_layer not in shown or properties.source_datatype != 0:
        properties.visible = False
        view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
view.save_image(picture, 800, 650)
