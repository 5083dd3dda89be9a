"""Draws a layout picture from the boxes that scripts/layout_boxes.tcl dumps.

Standard cells are shown as a density map, macros in grey, the keep-out in red. Wires are never drawn.
usage: python3 scripts/layout_picture.py BOXES.txt OUT.png [--tile UM] [--count cell,tap] [--legend]
"""

import argparse
import math

from png_writer import write_png

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--tile", type=float, default=0.0, help="density tile in um; 0 puts each cell into its pixel")
parser.add_argument("--count", default="cell,tap", help="kinds of box counted in the density")
parser.add_argument("--legend", action="store_true", help="a density scale from 0 to 100% below the layout")
args = parser.parse_args()

WIDTH = args.width
counted = set(args.count.split(","))

rows = [line.split() for line in open(args.boxes) if line.strip()]
die = next([float(value) for value in row[1:]] for row in rows if row[0] == "die")
scale = WIDTH / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
macros = [[float(value) for value in row[1:]] for row in rows if row[0] == "macro"]
blockages = [[float(value) for value in row[1:]] for row in rows if row[0] == "blockage"]


def pixels(x0, y0, x1, y1):
    left, right = int((x0 - die[0]) * scale), min(WIDTH - 1, int((x1 - die[0]) * scale))
    bottom, top = int((y0 - die[1]) * scale), min(height - 1, int((y1 - die[1]) * scale))
    return left, right, bottom, top


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    depth = min(box[3], other[3]) - max(box[1], other[1])
    return width * depth if width > 0 and depth > 0 else 0.0


# cell area into the pixel, or the tile, of its centre
step = args.tile or 1 / scale
columns = math.ceil((die[2] - die[0]) / step)
tile_rows = math.ceil((die[3] - die[1]) / step)
area = [[0.0] * columns for _ in range(tile_rows)]
for kind, *values in rows:
    if kind not in counted:
        continue
    x0, y0, x1, y1 = (float(value) for value in values)
    column = min(columns - 1, int(((x0 + x1) / 2 - die[0]) / step))
    row = min(tile_rows - 1, int(((y0 + y1) / 2 - die[1]) / step))
    area[row][column] += (x1 - x0) * (y1 - y0)

# a tile's density is taken over its area outside macros and blockages, so that tiles at a macro edge read true
density = [[0.0] * columns for _ in range(tile_rows)]
for row in range(tile_rows):
    for column in range(columns):
        tile = [die[0] + column * step, die[1] + row * step, die[0] + (column + 1) * step, die[1] + (row + 1) * step]
        free = step * step
        if args.tile:
            free -= sum(overlap(tile, box) for box in macros + blockages)
        if free > 0.2 * step * step:
            density[row][column] = area[row][column] / free

kind_at = [[None] * WIDTH for _ in range(height)]
for kind, boxes in (("blockage", blockages), ("macro", macros)):
    for box in boxes:
        left, right, bottom, top = pixels(*box)
        for row in range(bottom, top + 1):
            for column in range(left, right + 1):
                edge = row in (bottom, top) or column in (left, right)
                kind_at[row][column] = kind + "_edge" if edge and kind == "macro" else kind


def ramp(level):
    level = min(1.0, level)
    return (int(255 - 215 * level), int(255 - 175 * level), int(255 - 95 * level))


# macros grey with a dark edge each, keep-out red, cells from white to dark blue by density. the small addition
# keeps a pixel on its own tile where the division lands a hair under a whole number
image = bytearray()
for row in reversed(range(height)):
    image.append(0)
    tile_row = min(tile_rows - 1, int(row / scale / step + 1e-9))
    for column in range(WIDTH):
        kind = kind_at[row][column]
        if kind == "macro_edge":
            colour = (60, 60, 60)
        elif kind == "macro":
            colour = (170, 170, 170)
        elif kind == "blockage":
            colour = (220, 60, 60)
        else:
            colour = ramp(density[tile_row][min(columns - 1, int(column / scale / step + 1e-9))])
        image.extend(colour)

# scale of the density: 0 to 100% from left to right, with ticks every 25%
if args.legend:
    bar = WIDTH // 12 * 4 + 1
    for row in range(28):
        image.append(0)
        for column in range(WIDTH):
            inside = 8 <= column < 8 + bar
            if inside and 8 <= row < 20:
                colour = ramp((column - 8) / (bar - 1))
            elif inside and 20 <= row < 25 and (column - 8) % ((bar - 1) // 4) == 0:
                colour = (0, 0, 0)
            elif inside and row in (7, 20) or column in (7, 8 + bar) and 7 <= row <= 20:
                colour = (60, 60, 60)
            else:
                colour = (255, 255, 255)
            image.extend(colour)
    height += 28

write_png(args.picture, WIDTH, height, image)
