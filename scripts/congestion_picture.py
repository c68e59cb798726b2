import struct
import sys
import zlib
from collections import defaultdict

import odb
from openroad import Design, Tech

SCALE = 4  # pixels per um
ADJUSTMENT = 0.25  # share of tracks that global routing holds back
BACKGROUND = (255, 255, 255)
MACRO = (40, 40, 40)


# COLOUR SCALE
# Green up to half of a tile's capacity, through yellow to red at full, and magenta for overflow.
def colour_of(percent):
    if percent > 100.0:
        return (200, 0, 200)
    share = max(0.0, min(1.0, percent / 100.0))
    if share < 0.5:
        return (int(510 * share), 200, 60)
    return (255, int(200 * (2.0 - 2.0 * share)), 40)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Segments of one net, keyed by net name, each as (x0, y0, x1, y1, layer) on one layer.
def read_segments(path):
    segments = defaultdict(list)
    net = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 6 and fields[2] == fields[5]:
                segments[net].append((int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4]), fields[2]))
    return segments


tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()

# TILES AND CAPACITY
# Segments join tile centres, so the shortest step between them is the tile size. A layer's capacity
# at a tile edge is its track count across the tile, less the adjustment.
nets = read_segments(sys.argv[2])
segments = [segment for net_segments in nets.values() for segment in net_segments]
tile = min(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1, _ in segments if (x0, y0) != (x1, y1))
origin_x = min(min(x0, x1) for x0, _, x1, _, _ in segments) % tile
origin_y = min(min(y0, y1) for _, y0, _, y1, _ in segments) % tile
capacity = {}
for layer in block.getDataBase().getTech().getLayers():
    if layer.getType() == "ROUTING" and layer.getName() != "M1":
        capacity[layer.getName()] = tile / layer.getPitch() * (1.0 - ADJUSTMENT)

# USAGE
# Each step of a wire takes one track at the edge between two tiles, counted on the lower tile. Branches
# of one net that share an edge take it once.
usage = defaultdict(int)
for net_segments in nets.values():
    edges = set()
    for x0, y0, x1, y1, layer in net_segments:
        if layer not in capacity:
            continue
        column0, column1 = sorted(((x0 - origin_x) // tile, (x1 - origin_x) // tile))
        row0, row1 = sorted(((y0 - origin_y) // tile, (y1 - origin_y) // tile))
        if row0 == row1:
            edges.update((column, row0, layer) for column in range(column0, column1))
        else:
            edges.update((column0, row, layer) for row in range(row0, row1))
    for edge in edges:
        usage[edge] += 1

worst = defaultdict(float)
for (column, row, layer), count in usage.items():
    worst[(column, row)] = max(worst[(column, row)], 100.0 * count / capacity[layer])

# PICTURE
width = int((die.xMax() - die.xMin()) / units * SCALE) + 1
height = int((die.yMax() - die.yMin()) / units * SCALE) + 1
pixels = bytearray(BACKGROUND * (width * height))
size = tile / units * SCALE
for (column, row), percent in worst.items():
    colour = bytes(colour_of(percent))
    for y in range(int(row * size), min(height, int((row + 1) * size))):
        offset_row = height - 1 - y
        for x in range(int(column * size), min(width, int((column + 1) * size))):
            offset = (offset_row * width + x) * 3
            pixels[offset:offset + 3] = colour
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        x0, x1 = int(box.xMin() / units * SCALE), int(box.xMax() / units * SCALE)
        y0, y1 = int(box.yMin() / units * SCALE), int(box.yMax() / units * SCALE)
        for y in range(y0, min(y1, height)):
            for x in range(x0, min(x1, width)):
                if x in (x0, x1 - 1) or y in (y0, y1 - 1):
                    offset = ((height - 1 - y) * width + x) * 3
                    pixels[offset:offset + 3] = bytes(MACRO)

write_png(sys.argv[3], width, height, pixels)
values = sorted(worst.values())
print(f"wrote {sys.argv[3]}, {width} x {height} pixels, tile {tile / units:.2f} um, {len(values)} tiles, "
      f"median {values[len(values) // 2]:.1f}%, worst {values[-1]:.1f}%, over 100%: {sum(v > 100.0 for v in values)}")
