import argparse
import struct
import zlib

import odb

# Generates the README's layout picture: openroad -python scripts/layout_picture.py DB PNG

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
width = args.width
height = int(die.dy() * scale) + 1

# CLASSES
# Standard cells are smaller than a pixel, so each pixel takes the colours
# of what covers it, weighted by area. The top's rows are sparse, so the
# weights are raised by GAIN to keep its cells visible.
COLOURS = {
    "quad": (40, 110, 60),
    "sram": (60, 90, 200),
    "qbuf": (230, 140, 40),
    "egress": (220, 60, 200),
    "csr": (40, 200, 220),
    "pipe": (230, 220, 60),
    "clock": (255, 255, 255),
    "other": (150, 150, 150),
    "pin": (255, 40, 40),
}


def unit(name):
    if name.startswith("u_qbuf_"):
        return "qbuf"
    if name.startswith("u_egress") or name.startswith("u_calendar"):
        return "egress"
    if name.startswith("u_csr") or name.startswith("g_csr_pipe"):
        return "csr"
    if name.startswith("u_blk_pipe"):
        return "pipe"
    if name.startswith(("clkbuf", "clkload", "clock")):
        return "clock"
    return "other"


GAIN = 2.5
cover = [dict() for _ in range(width * height)]


def paint(box, kind, solid=False):
    x0 = (box.xMin() - die.xMin()) * scale
    x1 = (box.xMax() - die.xMin()) * scale
    y0 = (die.yMax() - box.yMax()) * scale
    y1 = (die.yMax() - box.yMin()) * scale
    for y in range(max(int(y0), 0), min(int(y1) + 1, height)):
        dy = min(y1, y + 1) - max(y0, y)
        if dy <= 0:
            continue
        for x in range(max(int(x0), 0), min(int(x1) + 1, width)):
            dx = min(x1, x + 1) - max(x0, x)
            if dx <= 0:
                continue
            pixel = cover[y * width + x]
            pixel[kind] = 1.0 if solid else pixel.get(kind, 0.0) + dx * dy


# INSTANCES
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master.isBlock():
        paint(inst.getBBox(), "quad" if master.getName() == "cfe_quad" else "sram", solid=True)
    else:
        paint(inst.getBBox(), unit(inst.getName()))

# PINS
# Each pin is drawn at least three pixels across, so that the edges show.
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            margin = int(1.5 / scale)
            paint(odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin),
                  "pin", solid=True)

# OUTLINE
outline = [(0, 0, 0)] * (width * height)
for index, pixel in enumerate(cover):
    if not pixel:
        continue
    if "pin" in pixel:
        outline[index] = COLOURS["pin"]
        continue
    red = green = blue = 0.0
    total = 0.0
    for kind, amount in pixel.items():
        amount = min(GAIN * amount, 1.0)
        colour = COLOURS[kind]
        red += colour[0] * amount
        green += colour[1] * amount
        blue += colour[2] * amount
        total += amount
    if total > 1.0:
        red, green, blue = red / total, green / total, blue / total
    outline[index] = (int(red), int(green), int(blue))

# The core's edge is traced from the rows and blocks, which shows the notch.
inside = bytearray(width * height)
boxes = [row.getBBox() for row in block.getRows()]
boxes += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
for box in boxes:
    for y in range(max(int((die.yMax() - box.yMax()) * scale), 0), min(int((die.yMax() - box.yMin()) * scale) + 1, height)):
        start = max(int((box.xMin() - die.xMin()) * scale), 0)
        stop = min(int((box.xMax() - die.xMin()) * scale) + 1, width)
        inside[y * width + start:y * width + stop] = b"\x01" * (stop - start)
for y in range(height):
    for x in range(width):
        index = y * width + x
        if not inside[index] or outline[index] != (0, 0, 0):
            continue
        if x in (0, width - 1) or y in (0, height - 1) or not (
                inside[index - 1] and inside[index + 1] and inside[index - width] and inside[index + width]):
            outline[index] = (200, 200, 200)

rows = b"".join(b"\x00" + bytes(channel for pixel in outline[y * width:(y + 1) * width] for channel in pixel)
                for y in range(height))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(args.picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
