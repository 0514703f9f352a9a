#!/usr/bin/env python3
# Release picture of the block
import argparse
import os
import struct
import subprocess
import sys
import tempfile
import time
import zlib

import klayout.db as db
import numpy

parser = argparse.ArgumentParser(description="Draw the block's partitions, SRAMs and cell density.")
parser.add_argument("top", help="final database of lfc_top")
parser.add_argument("partition", help="final database of lfc_partition")
parser.add_argument("output", help="PNG to write")
parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
parser.add_argument("--window", type=float, default=40.0, help="density window in microns")
parser.add_argument("--run", help="run named in the caption")
parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
args = parser.parse_args()
started = time.time()


def progress(message):
    print(f"release_image: {message}", flush=True)


for label, path in (("top database", args.top), ("partition database", args.partition)):
    if not os.path.isfile(path):
        sys.exit(f"release_image: missing {label} {path}")

# Read both levels in OpenROAD, which writes the boxes in the top's coordinates
extractor = os.path.join(os.path.dirname(os.path.abspath(__file__)), "release_image_odb.py")
with tempfile.TemporaryDirectory() as scratch:
    geometry_path = os.path.join(scratch, "geometry.npz")
    command = [args.openroad, "-no_init", "-no_splash", "-python", "-exit", extractor,
               args.top, args.partition, geometry_path]
    progress("reading the databases in OpenROAD")
    try:
        result = subprocess.run(command)
    except OSError as error:
        sys.exit(f"release_image: cannot run {args.openroad}: {error}")
    if result.returncode != 0 or not os.path.isfile(geometry_path):
        sys.exit(f"release_image: reading the databases failed (exit code {result.returncode})")
    with numpy.load(geometry_path) as data:
        geometry = {key: data[key] for key in data.files}

die = geometry["die"]
cells = geometry["cells"]
srams = geometry["sram_boxes"]
partitions = geometry["partition_boxes"]
progress(f"{len(cells)} cells, {len(partitions)} partitions, {len(srams)} SRAMs")

# Picture frame: the strip above a legend band
margin = 6
scale = (args.width - 2 * margin) / (die[2] - die[0])
strip_height = int(round((die[3] - die[1]) * scale))
band = 80
height = margin + strip_height + band
canvas = numpy.ones((height, args.width, 3))


def to_pixels(box):
    """Pixel box (left, top, right, bottom) of a box in microns."""
    return (margin + (box[0] - die[0]) * scale, margin + (die[3] - box[3]) * scale,
            margin + (box[2] - die[0]) * scale, margin + (die[3] - box[1]) * scale)


def coverage(low, high, count):
    """Share of each pixel between low and high, along one axis."""
    edges = numpy.arange(count + 1, dtype=float)
    return numpy.clip(numpy.minimum(edges[1:], high) - numpy.maximum(edges[:-1], low), 0.0, 1.0)


def fill(box, color, opacity=1.0):
    """Paint a pixel box, with its edges antialiased."""
    left, top, right, bottom = box
    alpha = coverage(top, bottom, height)[:, None] * coverage(left, right, args.width)[None, :] * opacity
    canvas[:] = canvas * (1.0 - alpha[..., None]) + numpy.array(color) * alpha[..., None]


def outline(box, color, line):
    left, top, right, bottom = box
    fill((left, top, right, top + line), color)
    fill((left, bottom - line, right, bottom), color)
    fill((left, top, left + line, bottom), color)
    fill((right - line, top, right, bottom), color)


def rgb(code):
    return [int(code[index:index + 2], 16) / 255.0 for index in (1, 3, 5)]


# Cell area on the placement grid. Every cell of both levels lies on the top's sites and rows,
# so a grid of one site by one row counts the area exactly.
progress("counting cell area")
pitch_x, pitch_y = geometry["pitch"]
columns = int(numpy.ceil((die[2] - die[0]) / pitch_x))
rows = int(numpy.ceil((die[3] - die[1]) / pitch_y))


def grid_counts(boxes):
    """Number of boxes over each grid square, from corner marks summed in both directions."""
    marks = numpy.zeros((rows + 1, columns + 1), dtype=numpy.int32)
    left = numpy.clip(numpy.rint((boxes[:, 0] - die[0]) / pitch_x).astype(int), 0, columns)
    right = numpy.clip(numpy.rint((boxes[:, 2] - die[0]) / pitch_x).astype(int), 0, columns)
    bottom = numpy.clip(numpy.rint((boxes[:, 1] - die[1]) / pitch_y).astype(int), 0, rows)
    top = numpy.clip(numpy.rint((boxes[:, 3] - die[1]) / pitch_y).astype(int), 0, rows)
    numpy.add.at(marks, (bottom, left), 1)
    numpy.add.at(marks, (bottom, right), -1)
    numpy.add.at(marks, (top, left), -1)
    numpy.add.at(marks, (top, right), 1)
    return marks.cumsum(axis=0).cumsum(axis=1)[:rows, :columns]


def integral(grid):
    table = numpy.zeros((rows + 1, columns + 1), dtype=numpy.int64)
    table[1:, 1:] = grid.cumsum(axis=0).cumsum(axis=1)
    return table


cell_table = integral(numpy.minimum(grid_counts(cells), 1))
free_table = integral(grid_counts(srams) == 0)

# Density of each pixel: cell area over the free area of a window around it. SRAM area is left
# out of the window, so that a cell row beside a macro shows its own density.
progress(f"averaging over {args.window:g} um windows")
die_left, die_top, die_right, die_bottom = to_pixels(die)
pixel_columns = numpy.arange(int(numpy.floor(die_left)), int(numpy.ceil(die_right)))
pixel_rows = numpy.arange(int(numpy.floor(die_top)), int(numpy.ceil(die_bottom)))
centre_x = (pixel_columns + 0.5 - margin) / scale
centre_y = (die[3] - die[1]) - (pixel_rows + 0.5 - margin) / scale
half = args.window / 2.0
x_low = numpy.clip(numpy.rint((centre_x - half) / pitch_x).astype(int), 0, columns)
x_high = numpy.clip(numpy.rint((centre_x + half) / pitch_x).astype(int), 0, columns)
y_low = numpy.clip(numpy.rint((centre_y - half) / pitch_y).astype(int), 0, rows)
y_high = numpy.clip(numpy.rint((centre_y + half) / pitch_y).astype(int), 0, rows)


def window_sum(table):
    return (table[y_high[:, None], x_high[None, :]] - table[y_low[:, None], x_high[None, :]]
            - table[y_high[:, None], x_low[None, :]] + table[y_low[:, None], x_low[None, :]])


free = window_sum(free_table)
density = numpy.where(free > 0, window_sum(cell_table) / numpy.maximum(free, 1), 0.0)

# Heat map from pale (no cells) to dark blue (every site filled)
stops = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
colors = numpy.array([rgb(code) for code in ("#ffffe0", "#c7e9b4", "#41b6c4", "#225ea8", "#081d58")])


def heat(values):
    return numpy.stack([numpy.interp(values, stops, colors[:, channel]) for channel in range(3)], axis=-1)


canvas[pixel_rows[:, None], pixel_columns[None, :]] = heat(density)


def share(box):
    """Cell area over free area inside a box in microns."""
    x_span = numpy.rint((numpy.array([box[0], box[2]]) - die[0]) / pitch_x).astype(int)
    y_span = numpy.rint((numpy.array([box[1], box[3]]) - die[1]) / pitch_y).astype(int)
    x_span, y_span = numpy.clip(x_span, 0, columns), numpy.clip(y_span, 0, rows)

    def inside(table):
        return (table[y_span[1], x_span[1]] - table[y_span[0], x_span[1]]
                - table[y_span[1], x_span[0]] + table[y_span[0], x_span[0]])

    return inside(cell_table) / max(inside(free_table), 1)


# Report the density of each partition and of the whole block
for name, box in zip(geometry["partition_names"], partitions):
    progress(f"{name}: cells on {100 * share(box):.1f} % of the free area")
progress(f"block: cells on {100 * share(die):.1f} % of the free area, "
         f"densest {args.window:g} um window {100 * density.max():.0f} %")

# Partition outlines, then the SRAMs over them
for box in partitions:
    outline(to_pixels(box), rgb("#202020"), 1.5)
sram_fill = rgb("#f28e2b")
sram_edge = rgb("#7a3a00")
for box in srams:
    fill(to_pixels(box), sram_fill)
    outline(to_pixels(box), sram_edge, 1.0)
outline(to_pixels(die), rgb("#606060"), 1.0)

# Text
font = db.TextGenerator.default_generator()


def text(string, x, y, size, anchor="left"):
    """Write a string with its baseline at y, antialiased by the glyphs' area in each pixel."""
    glyphs = font.text(string, 0.001, size / font.dheight())
    width = glyphs.bbox().right / 1000.0
    if anchor == "centre":
        x -= width / 2.0
    elif anchor == "right":
        x -= width

    # Raster row j lands on canvas row bottom - 1 - j, raster column i on column left + i
    left = int(numpy.floor(x)) - 1
    bottom = int(numpy.ceil(y)) + int(numpy.ceil(size / 2.0))
    columns_used = int(numpy.ceil(width)) + 3
    rows_used = bottom - int(numpy.floor(y - size)) + 1
    origin = db.Point(int(round((left - x) * 1000)), int(round((y - bottom) * 1000)))
    area = numpy.array(glyphs.rasterize(origin, db.Vector(1000, 1000), columns_used, rows_used)) / 1e6
    alpha = numpy.clip(area[::-1], 0.0, 1.0)[..., None]
    region = canvas[bottom - rows_used:bottom, left:left + columns_used]
    region[:] = region * (1.0 - alpha) + numpy.array(rgb("#202020")) * alpha
    return x + width


# Region names under the strip, with a tick under each channel between partitions
text_size = 22
name_line = margin + strip_height + 8 + text_size
strip_bottom = margin + strip_height
for name, box in zip(geometry["partition_names"], partitions):
    left, _, right, _ = to_pixels(box)
    text(name, (left + right) / 2.0, name_line, text_size, "centre")
order = numpy.argsort(partitions[:, 0])
for before, after in zip(partitions[order[:-1]], partitions[order[1:]]):
    gap = after[0] - before[2]
    centre = (to_pixels(before)[2] + to_pixels(after)[0]) / 2.0

    # A gap under 200 um is a channel, and the wide one in the middle holds the top region
    if gap < 200.0:
        fill((centre - 1.0, strip_bottom + 1, centre + 1.0, strip_bottom + 7), rgb("#202020"))
        text(f"{gap:.0f} um channel", centre, name_line, text_size, "centre")
    else:
        text("top region", centre, name_line, text_size, "centre")

# Legend
legend_line = name_line + text_size + 10
swatch_top = legend_line - text_size * 0.85
x = margin
outline((x, swatch_top, x + 40, legend_line), rgb("#202020"), 1.5)
x = text("partition", x + 50, legend_line, text_size) + 50
fill((x, swatch_top, x + 40, legend_line), sram_fill)
outline((x, swatch_top, x + 40, legend_line), sram_edge, 1.0)
x = text(f"SRAM ({len(srams)})", x + 50, legend_line, text_size) + 50
x = text("placed cell area  0 %", x, legend_line, text_size) + 10
bar = numpy.linspace(0.0, 1.0, 240)
canvas[int(swatch_top):int(legend_line), int(x):int(x) + len(bar)] = heat(bar)[None, :, :]
text("100 %", x + len(bar) + 10, legend_line, text_size)
caption = f"Markdale-LFC, {(die[2] - die[0]) / 1000:.2f} x {(die[3] - die[1]) / 1000:.2f} mm"
if args.run:
    caption += f", run {args.run}"
text(caption, args.width - margin, legend_line, text_size, "right")


def write_png(path, image):
    pixels = (numpy.clip(image, 0.0, 1.0) * 255.0 + 0.5).astype(numpy.uint8)
    lines = numpy.concatenate([numpy.zeros((pixels.shape[0], 1), numpy.uint8),
                               pixels.reshape(pixels.shape[0], -1)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(lines.tobytes(), 9)) + chunk(b"IEND", b""))


os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
write_png(args.output, canvas)
progress(f"wrote {args.output} ({args.width} x {height}) in {time.time() - started:.0f} s")
