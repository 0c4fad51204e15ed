"""Draws a placed block as a small PNG: banks, keep-outs, cells by kind, pins."""

import argparse
import re
import struct
import zlib

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
options = parser.parse_args()

# Palette index by kind
COLOURS = [
    (255, 255, 255),  # outside the core
    (236, 236, 236),  # core
    (170, 200, 235),  # keep-out
    (40, 70, 140),    # bank
    (150, 150, 150),  # logic
    (60, 160, 70),    # scan flop
    (235, 140, 30),   # clock gate
    (210, 40, 40),    # spare cluster
    (0, 0, 0),        # pin
]
CORE, KEEPOUT, BANK, LOGIC, FLOP, GATE, SPARE, PIN = range(1, 9)

database = odb.dbDatabase.create()
odb.read_db(database, options.odb)
block = database.getChip().getBlock()
scale = options.scale / block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = [bytearray(width) for _ in range(height)]


def fill(box, colour):
    left = max(0, int((box.xMin() - die.xMin()) * scale))
    right = min(width, max(left + 1, int((box.xMax() - die.xMin()) * scale)))
    bottom = max(0, int((box.yMin() - die.yMin()) * scale))
    top = min(height, max(bottom + 1, int((box.yMax() - die.yMin()) * scale)))
    for row in range(height - top, height - bottom):
        pixels[row][left:right] = bytes([colour]) * (right - left)


fill(block.getCoreArea(), CORE)
for blockage in block.getBlockages():
    fill(blockage.getBBox(), KEEPOUT)
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.getType() == "BLOCK":
        box = inst.getBBox()
        gap = block.getDbUnitsPerMicron() // 3
        fill(odb.Rect(box.xMin() + gap, box.yMin(), box.xMax() - gap, box.yMax()), BANK)
        continue
    elif re.match(r"spare_[0-9]+_", inst.getName()):
        colour = SPARE
    elif name.startswith("SDF"):
        colour = FLOP
    elif name.startswith("ICG"):
        colour = GATE
    elif name.startswith(("TAPCELL", "FILLER", "DECAP")) or master.getType() == "CORE_SPACER":
        continue
    else:
        colour = LOGIC
    fill(inst.getBBox(), colour)

# Pins drawn 1 um deep so that they show at this scale
reach = int(block.getDbUnitsPerMicron())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        fill(odb.Rect(box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach), PIN)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
palette = b"".join(bytes(colour) for colour in COLOURS)
with open(options.png, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    picture.write(chunk(b"PLTE", palette))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
