"""Draws a placed or routed database as a small PNG.

openroad -python scripts/layout_picture.py DATABASE PICTURE [USED_SPARES]

USED_SPARES lists the spare cells that a metal-only change uses, one a line; each is marked with a ring.
"""
import struct
import sys
import zlib

import odb

WIDTH = 800
COLORS = {
    "background": (255, 255, 255),
    "core": (238, 238, 238),
    "cell": (70, 110, 190),
    "flop": (200, 70, 60),
    "tap": (190, 190, 190),
    "fill": (200, 212, 235),
    "sram": (235, 175, 70),
    "pin": (20, 130, 20),
    "used_spare": (230, 0, 200),
}

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [bytearray(bytes(COLORS["background"]) * WIDTH) for _ in range(height)]


def fill(rect, color, grow=0):
    x0 = max(0, int((rect.xMin() - die.xMin()) * scale) - grow)
    x1 = min(WIDTH - 1, int((rect.xMax() - die.xMin()) * scale) + grow)
    y0 = max(0, int((rect.yMin() - die.yMin()) * scale) - grow)
    y1 = min(height - 1, int((rect.yMax() - die.yMin()) * scale) + grow)
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        row[3 * x0:3 * (x1 + 1)] = bytes(color) * (x1 - x0 + 1)


# core and fill, then cells (flops apart), SRAMs and pins on top
fill(block.getCoreArea(), COLORS["core"])
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(("FILLER", "DECAP")):
        fill(inst.getBBox(), COLORS["fill"])
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith(("FILLER", "DECAP")):
        continue
    elif name.startswith(("SDF", "DFF")):
        kind = "flop"
    else:
        kind = "cell"
    fill(inst.getBBox(), COLORS[kind])
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), COLORS["sram"])
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        fill(pin.getBBox(), COLORS["pin"], grow=1)

# used spares, each ringed so that it shows at this scale
if len(sys.argv) > 3:
    with open(sys.argv[3]) as listing:
        used = [line.strip() for line in listing if line.strip()]
    for name in used:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"{name} is no cell of {sys.argv[1]}")
        fill(inst.getBBox(), COLORS["used_spare"], grow=4)
        fill(inst.getBBox(), COLORS["background"], grow=2)
        fill(inst.getBBox(), COLORS["used_spare"], grow=1)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        picture.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
