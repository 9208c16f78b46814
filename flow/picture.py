# ------------------------------------------------------------------
# picture.py: KLayout drawings of placement and congestion
# ------------------------------------------------------------------

import pya

placement_colors = {
    "cells":    0xc8c8c8,
    "flops":    0x8c8c8c,
    "front":    0x2e86de,
    "stores":   0x10ac84,
    "crossbar": 0xee5253,
    "lanes":    0xff9f43,
    "egress":   0x8854d0,
    "control":  0x222f3e,
    "sram":     0x576574,
    "pins":     0x000000,
}

# Routing usage of a gcell in percent, by upper bound
congestion_colors = [
    (40, 0xf1f2f6),
    (60, 0xc7ecee),
    (80, 0xfeca57),
    (100, 0xff6b6b),
    (1e9, 0x8b0000),
]


def draw(shapes, outlines, path):
    """Saves a picture of filled shapes by color and of outlines."""
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ofd")
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    layers = [(color, boxes, True) for color, boxes in shapes.items()]
    layers += [(color, boxes, False) for color, boxes in outlines.items()]
    for number, (color, boxes, filled) in enumerate(layers):
        layer = layout.layer(number + 1, 0)
        for box in boxes:
            top.shapes(layer).insert(box)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.frame_color = color
        if filled:
            properties.fill_color = color
            properties.dither_pattern = 0
        else:
            properties.dither_pattern = 1
            properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(pya.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2, die.right * 0.001 + 2, die.top * 0.001 + 2))
    view.save_image(path, 800, 650)


# ---------------------------------------------------------------- placement

groups = {name: [] for name in placement_colors}
die = region = None
with open(boxes) as stream:
    for line in stream:
        group, *numbers = line.split()
        box = pya.Box(*map(int, numbers))
        if group == "die":
            die = box
        elif group == "region":
            region = box
        else:
            groups[group].append(box)

draw({placement_colors[name]: found for name, found in groups.items()}, {0x000000: [die]}, placement)

# ---------------------------------------------------------------- congestion

cells = {color: [] for _, color in congestion_colors}
with open(heatmap) as stream:
    next(stream)
    for line in stream:
        x0, y0, x1, y1, value = map(float, line.split(","))
        color = next(color for bound, color in congestion_colors if value < bound)
        cells[color].append(pya.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))

draw(cells, {0x000000: [die] + groups["sram"], 0x2e86de: [region]}, congestion)
