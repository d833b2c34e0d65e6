#!/usr/bin/env python3
# Draws a placed database as a small PNG: cell density in grey, macros and
# hardened blocks in blue, placement blockages in red, and, where a global route's
# congestion report is given, its congested gcells in orange.
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [WIDTH [CONGESTION_REPORT]]
import re
import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 480
congestion_path = sys.argv[4] if len(sys.argv) > 4 else None

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))

density = [[0.0] * width for _ in range(height)]
macro = [[False] * width for _ in range(height)]
blocked = [[False] * width for _ in range(height)]
pixel_area = (1.0 / scale) ** 2


def pixels(box):
    x0 = min(width - 1, max(0, int((box.xMin() - die.xMin()) * scale)))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = min(height - 1, max(0, int((box.yMin() - die.yMin()) * scale)))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    return x0, x1, y0, y1


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


for instance in block.getInsts():
    if not instance.isPlaced():
        continue
    box = instance.getBBox()
    x0, x1, y0, y1 = pixels(box)
    if instance.getMaster().isBlock():
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                macro[y][x] = True
    else:
        density[y0][x0] += area(box) / pixel_area

for blockage in block.getBlockages():
    x0, x1, y0, y1 = pixels(blockage.getBBox())
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            blocked[y][x] = True

congested = [[False] * width for _ in range(height)]
if congestion_path:
    units = block.getDbUnitsPerMicron()
    boxes = 0
    with open(congestion_path) as report:
        for line in report:
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if not found:
                continue
            xa, ya, xb, yb = (float(value) * units for value in found.groups())
            x0 = min(width - 1, max(0, int((xa - die.xMin()) * scale)))
            x1 = min(width - 1, max(0, int((xb - die.xMin()) * scale)))
            y0 = min(height - 1, max(0, int((ya - die.yMin()) * scale)))
            y1 = min(height - 1, max(0, int((yb - die.yMin()) * scale)))
            for y in range(y0, y1 + 1):
                for x in range(x0, x1 + 1):
                    congested[y][x] = True
            boxes += 1
    if boxes == 0:
        sys.exit(f"no congested gcell read from {congestion_path}")
    print(f"{boxes} congested gcells drawn")

rows = []
for y in range(height - 1, -1, -1):
    row = bytearray([0])
    for x in range(width):
        if congested[y][x]:
            row += bytes((255, 150, 0))
        elif macro[y][x]:
            row += bytes((70, 110, 190))
        elif blocked[y][x]:
            row += bytes((220, 80, 80))
        else:
            level = 255 - int(200 * min(1.0, density[y][x]))
            row += bytes((level, level, level))
    rows.append(bytes(row))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    picture.write(chunk(b"IEND", b""))
