import itertools
import os
import sys

import pya

# UNITS
# Name, colour, and the instance names that belong to the unit. The lanes run from navy to pale
# cyan in the order of their slices.
UNITS = [(f"lane {lane}", colour, rf"u_filter\.g_lane\[{lane}\]\.u_lane\.")
         for lane, colour in enumerate([0x0B2A5B, 0x173F93, 0x1F5CC4, 0x2C7FDC,
                                        0x2E9FD8, 0x22BACB, 0x3FD0C0, 0x84E2D4])]
UNITS += [
    ("capture and alignment", 0xF28E2B, r"u_(capture|align|tx_ram\d|fb_ram\d)\."),
    ("LMS engine and sequencer", 0xE15759, r"u_(lms|seq)\."),
    ("coefficient store", 0x8E5EA2, r"u_(coef|coef_ram)\."),
    ("ring node", 0x59A14F, r"u_(ring|ring_rst_sync)\."),
    ("other: clock tree, core reset, ties", 0x8C8C8C, r"u_core_rst_sync\."),
]
OTHER = len(UNITS) - 1

# CELLS AND UNITS
# The project's scripts folder holds the reading of the LEF and DEF and the attribution of cells to
# units, which the region budget shares.
sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
import unit_map

masters = unit_map.read_lefs(os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split())
placed = unit_map.read_def(os.environ["PICTURE_DEF"])
dbu, die, rows, cells = placed["dbu"], placed["die"], placed["rows"], placed["cells"]
core = unit_map.core_box(rows)
unit, physical, counts = unit_map.assign_units(placed, masters, [pattern for _, _, pattern in UNITS], OTHER)

print(f"cells {counts['cells']}, of which fill, decap and tap {counts['physical']}")
print(f"by name {counts['named']}, clock tree {counts['clock_tree']}, by fan-out {counts['by_fanout']}, "
      f"by fan-in {counts['by_fanin']}, unassigned {counts['unassigned']}, split votes {counts['split']}")
for index, (label, _, _) in enumerate(UNITS):
    print(f"{sum(1 for value in unit.values() if value == index):8d} {label}")

# LAYOUT
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
unit_layers = [layout.layer(index, 0) for index in range(len(UNITS))]
physical_layer = layout.layer(100, 0)
core_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
macro_layer = layout.layer(103, 0)
text_layer = layout.layer(104, 0)

def outline(cell):
    width, height = masters[cell["master"]]["size"]
    return pya.Box(cell["x"], cell["y"], cell["x"] + round(width * dbu), cell["y"] + round(height * dbu))

top.shapes(die_layer).insert(pya.Box(*die))
top.shapes(core_layer).insert(pya.Box(*core))
for name, cell in cells.items():
    if name in physical:
        top.shapes(physical_layer).insert(outline(cell))
    elif masters[cell["master"]]["class"] == "BLOCK":
        box = outline(cell)
        top.shapes(macro_layer).insert(box)
        label = pya.Text(name.split(".")[0], box.center().x, box.center().y)
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
        top.shapes(text_layer).insert(label)
    else:
        top.shapes(unit_layers[unit[name]]).insert(outline(cell))

# LEGEND
# Text is drawn in the viewer's own font at a fixed size in pixels, so the legend is spaced in
# pixels too.
width = 2400
legend_width = 680
scale = (die[2] / dbu + 4) / (width - legend_width)
frame = pya.DBox(-2, -2, die[2] / dbu + 2 + legend_width * scale, die[3] / dbu + 2)
height = round(frame.height() / scale)
pixel = round(scale * dbu)

def entry(layer, label):
    global line
    top.shapes(layer).insert(pya.Box(left, line - 9 * pixel, left + 18 * pixel, line + 9 * pixel))
    text = pya.Text(label, left + 30 * pixel, line)
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)
    line -= 30 * pixel

left = die[2] + 4 * dbu
line = die[3] - 14 * pixel
for index, (label, _, _) in enumerate(UNITS):
    entry(unit_layers[index], label)
line -= 10 * pixel
entry(physical_layer, "fill, decap and tap")
entry(macro_layer, "SRAM macro")
entry(die_layer, "die")
entry(core_layer, "core")
line -= 10 * pixel
for note in ("signal routing not drawn", f"die {die[2] / dbu:.1f} x {die[3] / dbu:.1f} um"):
    text = pya.Text(note, left, line)
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)
    line -= 30 * pixel

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "4")
view.set_config("text-color", "#000000")
view.clear_layers()

colours = {0xFFFFFF}
def show(layer, fill, frame, pattern=0, line_width=0):
    colours.update((fill, frame))
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

show(physical_layer, 0xEBEBEB, 0xEBEBEB)
for index, (_, colour, _) in enumerate(UNITS):
    show(unit_layers[index], colour, colour)
show(core_layer, 0x000000, 0x707070, 1, 1)
show(die_layer, 0x000000, 0x000000, 1, 2)
show(macro_layer, 0xFFFFFF, 0x000000, 0, 2)
show(text_layer, 0x000000, 0x000000)

view.max_hier()

# IMAGE
# The image is oversampled, and then cut down to a palette of the layer colours and the midpoints of
# every pair, which keeps the file small without shifting a colour.
image = view.get_image_with_options(width, height, 0, 2, 0, frame, False)
palette = sorted(colours)
palette += [sum((((first >> shift) & 255) + ((second >> shift) & 255)) // 2 << shift for shift in (0, 8, 16))
            for first, second in itertools.combinations(sorted(colours), 2)]
flags = pya.Qt_ImageConversionFlag.ThresholdDither | pya.Qt_ImageConversionFlag.AvoidDither
image = image.convertToFormat(pya.QImage.Format_Indexed8, [0xFF000000 | colour for colour in palette], flags)
if not image.save(os.environ["PICTURE"]):
    raise SystemExit(f"could not write {os.environ['PICTURE']}")
print(f"wrote {os.environ['PICTURE']}, {width} x {height} pixels")
