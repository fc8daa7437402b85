"""Placement picture of a database: openroad -python scripts/layout_picture.py ODB PNG [WIDTH]

Macros are grey, standard-cell density is shaded blue (dark is dense), clock
gates and clock buffers are red and the die outline is black.
"""

import struct
import sys
import zlib

import numpy as np
import odb
from openroad import Design, Tech

odb_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = int((die.yMax() - die.yMin()) * scale) + 1

# cell area per pixel, as a share of the pixel
density = np.zeros((height, width))
macro = np.zeros((height, width), dtype=bool)
clock = np.zeros((height, width), dtype=bool)
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    master = inst.getMaster()
    if master.isBlock():
        macro[y0:y1, x0:x1] = True
        continue
    name = master.getName()
    if "sdlclkp" in name or "clkbuf" in name:
        clock[y0:y1, x0:x1] = True
    pixel_area = (1.0 / scale) ** 2
    share = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area / ((x1 - x0) * (y1 - y0))
    density[y0:y1, x0:x1] += share

# mean over 5 x 5 pixels, so the shade reads as local density
padded = np.pad(np.clip(density, 0.0, 1.0), 2)
density = sum(padded[dy:dy + height, dx:dx + width] for dy in range(5) for dx in range(5)) / 25.0
density = np.round(np.clip(density * 1.4, 0.0, 1.0) * 6) / 6
image = np.empty((height, width, 3), dtype=np.uint8)
image[..., 0] = (255 - 215 * density).astype(np.uint8)
image[..., 1] = (255 - 165 * density).astype(np.uint8)
image[..., 2] = (255 - 55 * density).astype(np.uint8)
image[macro] = (150, 150, 150)
image[clock] = (220, 30, 30)
image[0, :] = image[-1, :] = 0
image[:, 0] = image[:, -1] = 0
image = image[::-1]

# PNG, written by hand to need no imaging package
raw = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"layout_picture: wrote {png_file} ({width} x {height})")
