import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

# UNIT COLOURS
# Instance names keep the RTL hierarchy as a prefix, so each cell is coloured by its unit.
UNITS = [
    ("u_correlator_bank", (70, 120, 200)),
    ("u_input_stage", (120, 190, 240)),
    ("u_elastic_buffer", (230, 140, 40)),
    ("u_peak_timing", (200, 60, 160)),
    ("u_cascade", (60, 170, 90)),
    ("u_core_control", (150, 110, 60)),
    ("u_apb_registers", (220, 200, 40)),
    ("u_config_sync", (220, 200, 40)),
]
OTHER = (170, 170, 170)
MACRO = (40, 40, 40)
BACKGROUND = (255, 255, 255)
SCALE = 5  # pixels per um


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int((die.xMax() - die.xMin()) / units * SCALE) + 1
height = int((die.yMax() - die.yMin()) / units * SCALE) + 1
pixels = bytearray(BACKGROUND * (width * height))


def paint(box, colour, outline_only=False):
    x0 = int((box.xMin() - die.xMin()) / units * SCALE)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / units * SCALE))
    y0 = int((box.yMin() - die.yMin()) / units * SCALE)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / units * SCALE))
    for y in range(y0, min(y1, height)):
        row = height - 1 - y
        for x in range(x0, min(x1, width)):
            edge = x in (x0, x1 - 1) or y in (y0, y1 - 1)
            if outline_only and not edge:
                continue
            offset = (row * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)


# CELLS, THEN MACROS
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    paint(inst.getBBox(), colour_of(inst.getName()))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), (235, 235, 235))
        paint(inst.getBBox(), MACRO, outline_only=True)

write_png(sys.argv[2], width, height, pixels)
print(f"wrote {sys.argv[2]}, {width} x {height} pixels")
