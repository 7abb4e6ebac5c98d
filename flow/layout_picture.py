import collections
import itertools
import os
import re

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
unit_patterns = [re.compile(pattern) for _, _, pattern in UNITS]

# LEF
# Size and class of every master, and the direction of its pins.
masters = {}
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "class": "", "outputs": set()}
            masters[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS":
            macro["class"] = " ".join(words[1:-1])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            macro["outputs"].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

# DEF
# Placement and connectivity only. Escapes in names are dropped, so that bus bits read as in the RTL.
def unescape(name):
    return name.replace("\\", "")

section = None
dbu = 1000
rows = []
cells = {}
nets = []
statement = ""
collecting = False
for line in open(os.environ["PICTURE_DEF"]):
    words = line.split()
    if not words:
        continue
    if section is None:
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        continue
    if words[0] == "END" and words[1] == section:
        section = None
        continue
    if section == "COMPONENTS":
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        place = words.index("(")
        cells[unescape(words[1])] = {"master": words[2], "x": int(words[place + 1]), "y": int(words[place + 2])}
    elif section == "NETS":
        if words[0] == "-":
            nets.append([])
            collecting = True
            words = words[2:]
        if not collecting:
            continue
        for index, word in enumerate(words):
            if word == "+" or word == ";":
                collecting = False
                break
            if word == "(":
                nets[-1].append((unescape(words[index + 1]), words[index + 2]))

row_bottoms = sorted({row[1] for row in rows})
row_height = min(upper - lower for lower, upper in zip(row_bottoms, row_bottoms[1:]))
core = [min(row[0] for row in rows), row_bottoms[0], max(row[2] for row in rows), row_bottoms[-1] + row_height]

# GRAPH
# Drivers and sinks of every net, by instance. Ports are left out.
drives = collections.defaultdict(list)
driven_by = collections.defaultdict(list)
for net in nets:
    drivers = [inst for inst, pin in net if inst != "PIN" and pin in masters[cells[inst]["master"]]["outputs"]]
    sinks = [(inst, pin) for inst, pin in net if inst != "PIN" and pin not in masters[cells[inst]["master"]]["outputs"]]
    for driver in drivers:
        for sink, pin in sinks:
            drives[driver].append((sink, pin))
            driven_by[sink].append(driver)

# NAMED CELLS
unit = {}
physical = set()
for name, cell in cells.items():
    kind = masters[cell["master"]]["class"]
    if kind in ("CORE SPACER", "CORE WELLTAP"):
        physical.add(name)
    elif kind in ("CORE TIELOW", "CORE TIEHIGH"):
        unit[name] = OTHER
    else:
        for index, pattern in enumerate(unit_patterns):
            if pattern.match(name):
                unit[name] = index
                break
named = len(unit)

# CLOCK TREE
# Every unnamed cell reached from the clock ports through buffers, inverters and clock gates. Named
# clock gates keep their unit.
clock_tree = set()
frontier = [inst for net in nets if ("PIN", "clk") in net or ("PIN", "ring_clk") in net
            for inst, pin in net if inst != "PIN"]
seen = set()
while frontier:
    inst = frontier.pop()
    if inst in seen:
        continue
    seen.add(inst)
    master = cells[inst]["master"]
    if not master.startswith(("BUF", "INV", "ICG")):
        continue
    if inst not in unit:
        unit[inst] = OTHER
        clock_tree.add(inst)
    frontier.extend(sink for sink, pin in drives[inst])

# UNNAMED CELLS
# An unnamed cell takes the unit of the nearest labelled cells in its fan-out, by a breadth-first
# search that stops at labelled cells (every register is one), and by majority where several are
# equally near, the lower unit winning a tie. A cell whose fan-out reaches none takes the nearest in
# its fan-in the same way.
def spread(neighbours):
    assigned = split = 0
    frontier = sorted(name for name in unit if name not in clock_tree)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in unit and other not in physical:
                    votes[other][unit[name]] += 1
        for other, count in votes.items():
            unit[other] = min(count, key=lambda index: (-count[index], index))
            split += len(count) > 1
        assigned += len(votes)
        frontier = sorted(votes)
    return assigned, split

by_fanout, split_fanout = spread(driven_by)
by_fanin, split_fanin = spread({name: [sink for sink, pin in drives[name]] for name in cells})
unassigned = [name for name in cells if name not in unit and name not in physical]
for name in unassigned:
    unit[name] = OTHER

print(f"cells {len(cells)}, of which fill, decap and tap {len(physical)}")
print(f"by name {named}, clock tree {len(clock_tree)}, by fan-out {by_fanout}, by fan-in {by_fanin}, "
      f"unassigned {len(unassigned)}, split votes {split_fanout + split_fanin}")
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
