import os
import re
import struct
import sys
import zlib

import numpy

# INPUTS
report_path, def_path, picture_path = sys.argv[1:4]
lefs = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
scale = 4                                           # pixels per um

sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

design = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", design).groups()]
die_width, die_height = die[2], die[3]
image = numpy.full((int(die_height * scale) + 1, int(die_width * scale) + 1, 3), 255, numpy.uint8)


def box(x0, y0, x1, y1):
    return slice(int((die_height - y1) * scale), int((die_height - y0) * scale) + 1), slice(int(x0 * scale), int(x1 * scale) + 1)


# CELLS AND MACROS
# Cells are grey, fill, decap and taps left out, and macros pale blue with a dark edge.
macros = []
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", design, re.M)
if not placed:
    sys.exit("no placed components in " + def_path)
for name, master, x, y, orient in placed:
    if master not in sizes:
        sys.exit("no LEF size for " + master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master.startswith("fakeram"):
        macros.append((x, y, x + width, y + height))
        continue
    image[box(x, y, x + width, y + height)] = (190, 190, 190)
for x0, y0, x1, y1 in macros:
    image[box(x0, y0, x1, y1)] = (40, 60, 140)
    image[box(x0 + 0.5, y0 + 0.5, x1 - 0.5, y1 - 0.5)] = (205, 215, 240)

# OVERFLOW
# Each gcell that the router reports over its adjusted capacity, from orange at one track to dark red
# at eight or more.
text = open(report_path).read()
entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
if len(entries) != text.count("violation type:"):
    sys.exit("unparsed entries in " + report_path)
total = 0
for over, x0, y0, x1, y1 in entries:
    over = int(over)
    total += over
    share = min(1.0, (over - 1) / 7.0)
    image[box(float(x0), float(y0), float(x1), float(y1))] = (int(255 - 105 * share), int(150 * (1 - share)), 0)


# PICTURE
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + row.tobytes() for row in image)
header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"{len(entries)} gcells reported over capacity, {total} tracks in all")
