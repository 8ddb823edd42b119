import struct
import sys
import zlib

import numpy as np
import odb

database_file, png_file = sys.argv[1:3]
pixels_per_micron = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = pixels_per_micron / block.getDbUnitsPerMicron()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)


def paint(box, colour, outline=False):
    x0, x1 = int(box.xMin() * scale), int(box.xMax() * scale)
    y0, y1 = height - 1 - int(box.yMax() * scale), height - 1 - int(box.yMin() * scale)
    if outline:
        image[y0:y1 + 1, [x0, x1]] = colour
        image[[y0, y1], x0:x1 + 1] = colour
    else:
        image[y0:y1 + 1, x0:x1 + 1] = colour


# cells by kind, then macros, supply straps and pins
colours = {"register": (40, 110, 200), "logic": (150, 150, 150), "repeater": (60, 170, 90),
           "physical": (215, 215, 215)}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        continue
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        kind = "physical"
    elif name.startswith(("DFF", "SDF", "ASYNC", "ICG")):
        kind = "register"
    elif name.startswith(("BUF", "HB", "INV")):
        kind = "repeater"
    else:
        kind = "logic"
    paint(inst.getBBox(), colours[kind])
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), (120, 60, 160))
        paint(inst.getBBox(), (0, 0, 0), outline=True)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M6":
                    paint(wire, (200, 60, 60))
# pins drawn a micron deep, so that they show at this scale
depth = block.getDbUnitsPerMicron()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            colour = {"M3": (0, 140, 0), "M5": (220, 130, 0)}.get(layer, (200, 60, 60))
            grown = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            grown.set_ylo(box.yMin() - depth if box.yMin() > die.yMin() else box.yMin())
            grown.set_yhi(box.yMax() + depth if box.yMax() < die.yMax() else box.yMax())
            paint(grown, colour)
paint(die, (0, 0, 0), outline=True)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
