#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_picture.py  Picture of a layout, its spares and patch cells
# ---------------------------------------------------------------------------
import os
import re
import struct
import sys
import zlib

if len(sys.argv) not in (3, 4):
    sys.exit("usage: eco_picture.py LAYOUT.def [PATCH_LIST] IMAGE.png")
def_file, image = sys.argv[1], sys.argv[-1]
patch_list = sys.argv[2] if len(sys.argv) == 4 else None

# Cells that the patch added, and spares that it used
added = set()
used = set()
if patch_list:
    with open(patch_list) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "added" and not fields[2].startswith(("sg13g2_fill_", "sg13g2_decap_")):
                added.add(fields[1])
            elif fields[0] == "spare":
                used.add(fields[1])

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

# Raster of 800 pixels across, white die, grey cells, blue macros, green
# spare islands, red patch cells and used spares
width = 800
scale = width / (x1 - x0)
height = int((y1 - y0) * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

def paint(x, y, w, h, colour):
    left = max(0, int((x - x0) * scale))
    right = min(width, max(left + 1, int((x + w - x0) * scale)))
    top = max(0, int((y - y0) * scale))
    bottom = min(height, max(top + 1, int((y + h - y0) * scale)))
    for row in range(top, bottom):
        pixels[height - 1 - row][3 * left:3 * right] = bytes(colour) * (right - left)

# Macro sizes from the kit's LEF views, turned with their orientation
sizes = {}
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
for lef in os.listdir(sram):
    found = re.search(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(os.path.join(sram, lef)).read(), re.S)
    if found:
        sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))

patch = []
spares = []
for name, master, x, y, orient in re.findall(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section):
    x, y = int(x), int(y)
    if master in sizes:
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        paint(x, y, w * units, h * units, (150, 170, 220))
    elif name in added or name in used:
        patch.append((x, y))
    elif name.startswith("spare_"):
        spares.append((x, y))
    elif not master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        paint(x, y, 2 * units, 3.78 * units, (200, 200, 200))
for x, y in spares:
    paint(x - 2 * units, y - 2 * units, 6 * units, 7.78 * units, (20, 150, 40))
# A patch of a few cells is drawn larger, so that it shows.
mark = 3 if len(patch) > 10 else 15
for x, y in patch:
    paint(x - mark * units, y - mark * units, (2 * mark + 2) * units, (2 * mark + 3.78) * units, (220, 30, 30))

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(image, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print("eco_picture: %d spare and %d patch cells drawn in %s" % (len(spares), len(patch), image))
