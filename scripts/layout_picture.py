# Small PNG of a placed or routed block: standard cells grey, macros and hardened blocks blue, die outline black
# usage: openroad -python -exit scripts/layout_picture.py DATABASE.odb OUT.png [WIDTH]
import struct
import sys
import zlib

import numpy
import odb

database_file = sys.argv[1]
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))

image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, colour, frame=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
    y1 = height - int((box.yMin() - die.yMin()) * scale)
    if frame:
        image[y0:y1, x0:x0 + 1] = colour
        image[y0:y1, x1 - 1:x1] = colour
        image[y0:y0 + 1, x0:x1] = colour
        image[y1 - 1:y1, x0:x1] = colour
    else:
        image[y0:y1, x0:x1] = colour


def instance_box(instance):
    box = instance.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Standard cells first, so that macros stay on top
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if not instance.isPlaced():
        continue
    if master.isBlock():
        macros.append(instance)
    elif master.isCore() and not master.isFiller() and "TAPCELL" not in master.getName():
        paint(instance_box(instance), (150, 150, 150))

for instance in macros:
    paint(instance_box(instance), (70, 110, 190))
    paint(instance_box(instance), (20, 40, 90), frame=True)

paint(die, (0, 0, 0), frame=True)

# PNG, 8-bit RGB
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print("wrote", picture, width, height)
