#!/usr/bin/env python3
"""Draw a placed or routed database as a PNG: cell density, macros and blocks.

Usage: openroad -no_init -exit -python scripts/layout_picture.py DESIGN.odb OUT.png
"""

import struct
import sys
import zlib

import odb

WIDTH_PX = 900
BACKGROUND = (255, 255, 255)
OUTSIDE = (235, 235, 235)
MACRO = (208, 128, 64)
BLOCK = (112, 176, 112)
EDGE = (40, 40, 40)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH_PX / die.dx()
    width, height = WIDTH_PX, max(1, int(die.dy() * scale))

    def span(rect):
        x0 = int((rect.xMin() - die.xMin()) * scale)
        x1 = int((rect.xMax() - die.xMin()) * scale)
        y0 = int((die.yMax() - rect.yMax()) * scale)
        y1 = int((die.yMax() - rect.yMin()) * scale)
        return max(0, x0), min(width, max(x1, x0 + 1)), max(0, y0), min(height, max(y1, y0 + 1))

    # standard-cell area a pixel, shaded from light to dark blue
    density = [0.0] * (width * height)
    pixels = bytearray(OUTSIDE * (width * height))
    for row in block.getRows():
        x0, x1, y0, y1 = span(row.getBBox())
        for y in range(y0, y1):
            pixels[(y * width + x0) * 3:(y * width + x1) * 3] = bytes(BACKGROUND) * (x1 - x0)
    pixel_area = (1 / scale) ** 2
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        box = inst.getBBox()
        x = min(width - 1, max(0, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)))
        y = min(height - 1, max(0, int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)))
        density[y * width + x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area
    for index, value in enumerate(density):
        if value > 0:
            level = min(1.0, value)
            pixels[index * 3:index * 3 + 3] = bytes((int(200 - 160 * level), int(215 - 130 * level), int(245 - 70 * level)))

    # macros and hardened blocks with a dark edge
    for inst in macros:
        x0, x1, y0, y1 = span(inst.getBBox())
        colour = MACRO if inst.getMaster().getName().startswith("fake") else BLOCK
        for y in range(y0, y1):
            for x in range(x0, x1):
                edge = x in (x0, x1 - 1) or y in (y0, y1 - 1)
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(EDGE if edge else colour)

    write_png(sys.argv[2], width, height, pixels)
    print(f"{sys.argv[2]}: {die.dx() / block.getDbUnitsPerMicron():.1f} x {die.dy() / block.getDbUnitsPerMicron():.1f} um, "
          f"{width} x {height} px, {len(macros)} macros")


if __name__ == "__main__":
    main()
