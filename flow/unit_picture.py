# ------------------------------------------------------------------
# unit_picture.py: floorplan picture of the units and pins
# ------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: unit_picture.py DATABASE PICTURE")
database, picture = sys.argv[1:]
if not os.path.isfile(database):
    sys.exit(f"unit-picture: {database} is missing")

# ---------------------------------------------------------------- cell boxes

# The cells are assigned to units in OpenROAD by unit_picture.tcl, which
# states the rule.
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_picture.tcl")
with tempfile.TemporaryDirectory() as work:
    boxes_path = os.path.join(work, "boxes.txt")
    environment = dict(os.environ, ODB=os.path.abspath(database), BOXES=boxes_path)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            env=environment, capture_output=True, text=True)
    summary = [line for line in result.stdout.splitlines() if line.startswith("unit-picture:")]
    if result.returncode != 0 or not os.path.isfile(boxes_path):
        sys.exit(result.stdout + result.stderr + "\nunit-picture: FAIL the cell dump did not finish")
    print("\n".join(summary))
    with open(boxes_path) as stream:
        records = [line.split() for line in stream]

# ---------------------------------------------------------------- colors

units = [
    ("ingress",    "Ingress",                    0x1f77b4),
    ("coord",      "Coordinate generator",       0x17becf),
    ("sched",      "Patch scheduler",            0x9467bd),
    ("stores",     "Grid stores (bank regs)",    0x2ca02c),
    ("patch",      "Patch and crossbar",         0xd62728),
    ("lanes",      "Lanes",                      0xff7f0e),
    ("collect",    "Write collector",            0xbcbd22),
    ("egress",     "Egress",                     0xe377c2),
    ("registers",  "Register port and clocks",   0x8c564b),
]
neutral = [
    ("clock",      "Clock tree and gates",       0x202020),
    ("fill",       "Fill, decap and taps",       0xe6e6e6),
    ("unassigned", "Unassigned",                 0xff00ff),
]
sram_fill = 0x9aa5b1
outline = 0x000000

# Pins are drawn enlarged outside the die, in the color of their interface.
pin_unit = [
    ("s_axis_", "ingress"),
    ("m_axis_", "egress"),
    ("", "registers"),
]

# ---------------------------------------------------------------- layout

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ofd")
layers = []


def add_layer(color, filled=True):
    layers.append((len(layers) + 1, color, filled))
    return layout.layer(len(layers), 0)


fill_layer = add_layer(neutral[1][2])
sram_layer = add_layer(sram_fill)
unit_layers = {name: add_layer(color) for name, _, color in units}
unit_layers["clock"] = add_layer(neutral[0][2])
unit_layers["unassigned"] = add_layer(neutral[2][2])
unit_layers["fill"] = fill_layer
outline_layer = add_layer(outline, filled=False)
text_layer = add_layer(outline)

die = None
present = set()
pins = []
for kind, name, *numbers in records:
    box = db.Box(*map(int, numbers))
    if kind == "die":
        die = box
        top.shapes(outline_layer).insert(box)
    elif kind == "sram":
        top.shapes(sram_layer).insert(box)
        top.shapes(outline_layer).insert(box)
    elif kind == "cell":
        present.add(name)
        top.shapes(unit_layers[name]).insert(box)
    elif kind == "pin":
        pins.append((name, box))

# Each pin is a 3 um tick, 0.5 um wide, outside the die edge that it lies on.
tick = 3000
half = 250
for name, box in pins:
    unit = next(unit for prefix, unit in pin_unit if name.startswith(prefix))
    center = box.center()
    if box.left == die.left:
        mark = db.Box(die.left - tick, center.y - half, die.left, center.y + half)
    elif box.right == die.right:
        mark = db.Box(die.right, center.y - half, die.right + tick, center.y + half)
    elif box.top == die.top:
        mark = db.Box(center.x - half, die.top, center.x + half, die.top + tick)
    else:
        mark = db.Box(center.x - half, die.bottom - tick, center.x + half, die.bottom)
    top.shapes(unit_layers[unit]).insert(mark)

# ---------------------------------------------------------------- legend

entries = [(name, label) for name, label, _ in units]
entries += [("sram", "SRAM fakeram_256x128")]
entries += [(name, label) for name, label, _ in neutral if name in present]
entries += [("pins", "Pins, enlarged, by interface")]
step = 11000
swatch = 7000
left = die.right + 14000
y = die.top - swatch
for name, label in entries:
    swatch_box = db.Box(left, y, left + swatch, y + swatch)
    if name == "sram":
        top.shapes(sram_layer).insert(swatch_box)
        top.shapes(outline_layer).insert(swatch_box)
    elif name == "pins":
        for offset, unit in enumerate(("ingress", "egress", "registers")):
            x = left + offset * 2500
            top.shapes(unit_layers[unit]).insert(db.Box(x, y, x + 1200, y + swatch))
    else:
        top.shapes(unit_layers[name]).insert(swatch_box)
        if name == "fill":
            top.shapes(outline_layer).insert(swatch_box)
    top.shapes(text_layer).insert(db.Text(label, db.Trans(db.Vector(left + swatch + 3000, y + swatch // 2))))
    y -= step
top.shapes(text_layer).insert(db.Text("Data flows west to east", db.Trans(db.Vector(left, y + swatch // 2))))

# ---------------------------------------------------------------- picture

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
index = view.show_layout(layout, False)
view.clear_layers()
for number, color, filled in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 6000
width = 900
region = db.DBox(die.left * 0.001 - margin * 0.001, die.bottom * 0.001 - margin * 0.001,
                 die.right * 0.001 + 125.0, die.top * 0.001 + margin * 0.001)
height = round(width * region.height() / region.width())
view.zoom_box(region)
view.save_image(picture, width, height)
print(f"unit-picture: wrote {picture}, {width} x {height} px")
