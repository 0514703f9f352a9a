#!/usr/bin/env python3
# Routing congestion picture from global route guides
"""Draw the use of each routing cell, from the guides that global routing writes.

    congestion_map.py GUIDES PNG LAYER:CAPACITY...

A guide that spans n routing cells on a layer crosses n - 1 cell edges, which are
spread over its cells, so a guide that only reaches a pin counts for nothing. The
picture shows, per cell, the highest ratio of nets to usable tracks over the layers
given, from dark blue (empty) through green and yellow to red (full or over).
"""

import re
import struct
import sys
import zlib

guides, picture = sys.argv[1], sys.argv[2]
capacity = {}
for argument in sys.argv[3:]:
    layer, tracks = argument.split(":")
    capacity[layer] = float(tracks)

# Read the guides, one set of cells per net and layer
demand = {}
cell = None
xmax = ymax = 0
with open(guides) as handle:
    covered = set()
    for line in handle:
        words = line.split()
        if len(words) == 5:
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            layer = words[4]
            if layer not in capacity:
                continue
            size = min(x1 - x0, y1 - y0)
            cell = size if cell is None else min(cell, size)
            covered.add((layer, x0, y0, x1, y1))
            xmax = max(xmax, x1)
            ymax = max(ymax, y1)
        elif words == [")"]:
            # Spread the edges that a guide crosses over its cells, as global routing counts them
            cells = {}
            for layer, x0, y0, x1, y1 in covered:
                length = max(x1 - x0, y1 - y0) // cell
                share = (length - 1) / length
                for x in range(x0, x1, cell):
                    for y in range(y0, y1, cell):
                        key = (layer, x // cell, y // cell)
                        cells[key] = max(cells.get(key, 0.0), share)
            for key, share in cells.items():
                demand[key] = demand.get(key, 0.0) + share
            covered = set()
print(f"congestion_map: routing cells of {cell} database units, {len(demand)} used", flush=True)

# Take the fullest layer of each cell
columns = xmax // cell + 1
rows = ymax // cell + 1
use = [[0.0] * columns for _ in range(rows)]
for (layer, x, y), nets in demand.items():
    use[y][x] = max(use[y][x], nets / capacity[layer])
full = sum(1 for row in use for value in row if value >= 1.0)
busy = sum(1 for row in use for value in row if value >= 0.8)
print(f"congestion_map: {busy} cells at 80% or more, {full} at 100% or more", flush=True)


def colour(value):
    stops = [(0.0, (16, 24, 96)), (0.5, (32, 160, 64)), (0.8, (240, 220, 32)), (1.0, (224, 32, 32))]
    value = max(0.0, min(1.0, value))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return bytes(round(a + (b - a) * share) for a, b in zip(first, second))
    return bytes(stops[-1][1])


# Write the picture, north up, three pixels a cell
scale = 3
lines = []
for y in reversed(range(rows)):
    line = b"".join(colour(value) * scale for value in use[y])
    lines.extend([b"\x00" + line] * scale)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                 + chunk(b"IDAT", zlib.compress(b"".join(lines), 9)) + chunk(b"IEND", b""))
print(f"congestion_map: wrote {picture} ({columns * scale} x {rows * scale})", flush=True)
