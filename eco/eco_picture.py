# ============================================================================
# eco_picture.py  Layout picture with the ECO's cells marked
# ============================================================================
# Run as: openroad -python -exit eco/eco_picture.py DATABASE CELLS.txt OUT.png
# As scripts/layout_picture.py, with each cell named in CELLS.txt (one name
# a line) drawn as a red box of at least 3 x 3 pixels.

import struct
import sys
import zlib

import numpy
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = 2.0
width = int(die.xMax() / units * scale) + 1
height = int(die.yMax() / units * scale) + 1

density = numpy.zeros((height, width))
macro = numpy.zeros((height, width), dtype=bool)


def pixels(box):
    x0 = int(box.xMin() / units * scale)
    x1 = max(x0 + 1, int(box.xMax() / units * scale))
    y0 = int(box.yMin() / units * scale)
    y1 = max(y0 + 1, int(box.yMax() / units * scale))
    return x0, x1, y0, y1


# Cells and macros
for instance in block.getInsts():
    master = instance.getMaster()
    x0, x1, y0, y1 = pixels(instance.getBBox())
    if master.isBlock():
        macro[y0:y1, x0:x1] = True
    elif not master.isFiller():
        area = (master.getWidth() / units) * (master.getHeight() / units)
        density[y0:y1, x0:x1] += area * scale * scale / max(1, (x1 - x0) * (y1 - y0))

# Picture: white background, blue cells, grey macros, red hatched keep-outs
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
level = numpy.clip(density, 0.0, 1.0)
image[..., 0] = (255 - 200 * level).astype(numpy.uint8)
image[..., 1] = (255 - 150 * level).astype(numpy.uint8)
for blockage in block.getBlockages():
    x0, x1, y0, y1 = pixels(blockage.getBBox())
    region = image[y0:y1, x0:x1]
    yy, xx = numpy.mgrid[y0:y1, x0:x1]
    hatch = ((xx + yy) % 8) < 2
    region[hatch] = (200, 60, 60)
image[macro] = (110, 110, 110)

# ECO cells
with open(sys.argv[2]) as listing:
    names = [line.split()[0] for line in listing if line.strip() and not line.startswith("#")]
marked = 0
for name in names:
    instance = block.findInst(name)
    if instance is None:
        sys.exit(f"eco_picture: {name} is not in the database")
    x0, x1, y0, y1 = pixels(instance.getBBox())
    image[max(0, y0 - 1):y1 + 1, max(0, x0 - 1):x1 + 1] = (220, 0, 0)
    marked += 1
print(f"eco_picture: {marked} cells marked")

# Die outline and pins
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            x0, x1, y0, y1 = pixels(box)
            image[max(0, y0 - 1):y1 + 1, max(0, x0 - 1):x1 + 1] = (230, 140, 0)

# PNG rows run top down
rows = image[::-1]
raw = b"".join(b"\x00" + row.tobytes() for row in rows)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[3], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
